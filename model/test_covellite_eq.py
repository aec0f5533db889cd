"""Covellite-EQ reference model tests"""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import covellite_eq as eq  # noqa: E402
import make_cases  # noqa: E402

CASE_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
CASE_NAMES = ("workload", "schedule", "taps", "mse", "extremes", "modes")

RADII = [512, 2560, 4608]
M0 = 32
M1 = 16


def one_tile(code=eq.DECISION_16QAM, step=0, leak=31):
    tile = eq.Tile()
    tile.write(eq.STEP, step)
    tile.write(eq.LEAK, leak)
    for index, radius in enumerate(RADII):
        tile.write(eq.RADIUS0 + 4 * index, radius)
    tile.write(eq.LEVELS, M0 | M1 << 8)
    tile.write(eq.CONTROL, 1)
    tile.code = code
    tile.waiting = False
    return tile


def samples(x_earlier=(0, 0), y_earlier=(0, 0), x_later=(0, 0), y_later=(0, 0)):
    return ((x_earlier, x_later), (y_earlier, y_later))


class NumberFormats(unittest.TestCase):
    def test_saturate(self):
        self.assertEqual(eq.saturate(200, 8), 127)
        self.assertEqual(eq.saturate(-200, 8), -128)
        self.assertEqual(eq.saturate(-9, 4), -8)
        self.assertEqual(eq.saturate(140000, 18), 131071)

    def test_sample_packing(self):
        pattern = samples((31, -32), (-1, 1), (5, -6), (-17, 16))
        self.assertEqual(eq.unpack_samples(eq.pack_samples(pattern)), pattern)
        self.assertEqual(eq.pack_samples(samples((-1, 0))), 0x3F)


class Fir(unittest.TestCase):
    def run_symbol(self, weights, pattern):
        tile = one_tile()
        tile.freeze = True
        for address, value in weights.items():
            tile.weights[address] = value
        return tile.clock(True, False, 0, pattern)[0]

    def test_unit_tap_doubles(self):
        unit = {eq.tap_address(1, 0, 0): 65536, eq.tap_address(1, 3, 0): 65536}
        symbol = self.run_symbol(unit, samples((31, -32), (-8, 24)))
        self.assertEqual(symbol, ((62, -64), (-16, 48)))

    def test_coefficient_truncates(self):
        # 1023 gives a coefficient of 0 and -1 gives -1
        weights = {eq.tap_address(0, 0, 0): 1023, eq.tap_address(0, 1, 0): -1}
        symbol = self.run_symbol(weights, samples(x_later=(31, 0), y_later=(16, 0)))
        self.assertEqual(symbol[0], (0, 0))
        symbol = self.run_symbol(weights, samples(x_later=(31, 0), y_later=(17, 0)))
        self.assertEqual(symbol[0], (-1, 0))

    def test_rounding_half_up(self):
        # acc of 16 rounds to 1, acc of -16 to 0 and -48 to -1
        weights = {eq.tap_address(1, 0, 0): 16 << 10}
        self.assertEqual(self.run_symbol(weights, samples((1, 0)))[0], (1, 0))
        self.assertEqual(self.run_symbol(weights, samples((-1, 0)))[0], (0, 0))
        self.assertEqual(self.run_symbol(weights, samples((-3, 0)))[0], (-1, 0))

    def test_complex_product(self):
        # (1 + 2j) * 64 times (3 - 5j) is 64 * (13 + 1j)
        weights = {eq.tap_address(1, 0, 0): 64 << 10, eq.tap_address(1, 0, 1): 128 << 10}
        symbol = self.run_symbol(weights, samples((3, -5)))
        self.assertEqual(symbol[0], (26, 2))

    def test_output_saturates(self):
        weights = {eq.tap_address(n, f, 0): -131072 for n in range(eq.TAPS) for f in range(4)}
        symbol = self.run_symbol(weights, samples((31, -32), (31, -32), (31, -32), (31, -32)))
        self.assertEqual(symbol, ((-128, 127), (-128, 127)))


class ErrorCodes(unittest.TestCase):
    def error(self, code, y_i, y_q):
        return eq.slot_error(code, y_i, y_q, RADII, M0, M1)

    def test_radius_directed(self):
        self.assertEqual(self.error(0, 40, 0), (7, 0))
        self.assertEqual(self.error(0, -40, 0), (-8, 0))
        self.assertEqual(self.error(0, -30, 5), (3, -1))
        self.assertEqual(self.error(0, 16, 16), (0, 0))
        self.assertEqual(self.error(0, 48, 48), (0, 0))
        self.assertEqual(self.error(0, 49, 45), (2, 1))
        self.assertEqual(self.error(0, -16, 0), (-1, 0))

    def test_radius_ring_boundary(self):
        # 2p equal to R0 + R1 takes R1, and equal to R1 + R2 takes R2
        self.assertEqual(eq.slot_error(0, 80, 40, [6000, 10000, 30000], 0, 0), (7, 7))
        self.assertEqual(eq.slot_error(0, 80, 40, [0, 6000, 10000], 0, 0), (7, 7))

    def test_multi_modulus(self):
        self.assertEqual(self.error(1, 50, 18), (-1, -1))
        self.assertEqual(self.error(1, -50, -14), (0, -1))
        self.assertEqual(self.error(1, -128, 127), (7, -8))
        self.assertEqual(self.error(1, 0, 48), (4, 0))

    def test_decision_qpsk(self):
        self.assertEqual(self.error(2, 10, -1), (5, -8))
        self.assertEqual(self.error(2, 0, -128), (7, 7))
        self.assertEqual(self.error(2, 127, 31), (-8, 0))

    def test_decision_16qam(self):
        self.assertEqual(self.error(3, 40, 31), (2, -4))
        self.assertEqual(self.error(3, -32, -5), (-4, -3))
        self.assertEqual(self.error(3, 16, -48), (0, 0))


class TapUpdate(unittest.TestCase):
    def update(self, weight, gradient, step, leak):
        tile = one_tile(step=step, leak=leak)
        tile.weights[0] = weight
        tile.apply_update([gradient] + [0] * (8 * eq.TAPS - 1))
        return tile.weights[0]

    def test_floor_shifts(self):
        self.assertEqual(self.update(0, -3, 1, 31), -2)
        self.assertEqual(self.update(0, 3, 1, 31), 1)
        self.assertEqual(self.update(-5, 0, 0, 17), -4)
        self.assertEqual(self.update(5, 0, 0, 17), 5)
        self.assertEqual(self.update(-100, 0, 0, 3), -87)

    def test_large_leak_on_negative_tap(self):
        for leak in range(17, 32):
            self.assertEqual(self.update(-131072, 0, 0, leak), -131071)

    def test_leak_zero_clears(self):
        self.assertEqual(self.update(54321, 40, 2, 0), 10)

    def test_saturation(self):
        self.assertEqual(self.update(131071, 100, 0, 31), 131071)
        self.assertEqual(self.update(-131072, -5, 0, 31), -131072)
        self.assertEqual(self.update(-131072, -1, 0, 31), -131072)

    def test_freeze_and_load(self):
        tile = one_tile(leak=0)
        tile.weights = list(range(8 * eq.TAPS))
        tile.write(eq.CONTROL, 3)
        tile.apply_update([0] * (8 * eq.TAPS))
        tile.write(4 * 5, 0x3FFFF)
        expected = list(range(8 * eq.TAPS))
        expected[5] = -1
        self.assertEqual(tile.weights, expected)
        self.assertEqual(tile.read(4 * 5), 0xFFFF_FFFF)

    def test_gradient(self):
        tile = one_tile(code=eq.DECISION_QPSK, step=0, leak=31)
        tile.freeze = False
        tile.clock(True, False, 0, samples((2, 1), (0, 0)))
        _, gradients = tile.pending[0]
        # y is zero, so the error is (8 >> 2 saturated) = 7 + 7j on both outputs
        self.assertEqual(gradients[eq.tap_address(1, 0, 0)], 7 * 2 + 7 * 1)
        self.assertEqual(gradients[eq.tap_address(1, 0, 1)], 7 * 2 - 7 * 1)
        self.assertEqual(gradients[eq.tap_address(1, 1, 0)], 0)


WEIGHT_BITS = 18

# Updates that raise the taps in the extremes case, all at L = 31
RAISE_GRADIENTS = (0, 0, 1)


def leak_terms():
    """Every AND term of w >> L in one accumulator: the sign fill of each bit, and
    each bit taken from the weight at each shift."""
    terms = [("fill", bit, None) for bit in range(WEIGHT_BITS)]
    terms += [("select", bit, shift) for shift in range(WEIGHT_BITS - 1) for bit in range(WEIGHT_BITS - 1 - shift)]
    return terms


def leak_value(weight, leak, held=None):
    """w >> L formed bit by bit from the one-hot leak position. held is a term and 0,
    for the term held at 0, or a term and 1, for the weight bit that it reads held at 1."""
    position = min(leak, WEIGHT_BITS - 1)
    term, level = held or (None, None)
    bits = [(weight >> index) & 1 for index in range(WEIGHT_BITS)]
    value = 0
    for bit in range(WEIGHT_BITS):
        sign = level if term == ("fill", bit, None) else bits[-1]
        taken = position >= WEIGHT_BITS - 1 - bit and sign
        for shift in range(WEIGHT_BITS - 1 - bit):
            read = level if term == ("select", bit, shift) else bits[bit + shift]
            taken = taken or (shift == position and read)
        value |= int(bool(taken)) << bit
    return eq.to_signed(value, WEIGHT_BITS)


def leak_update(weight, leak, held=None, gradient=0):
    """One update, saturated only where the weight and the gradient agree in sign."""
    total = eq.to_signed(weight - leak_value(weight, leak, held) + gradient, WEIGHT_BITS)
    if (weight < 0) == (gradient < 0) and (total < 0) != (gradient < 0):
        return -(1 << (WEIGHT_BITS - 1)) if gradient < 0 else (1 << (WEIGHT_BITS - 1)) - 1
    return total


def sweep_readbacks(held=None):
    """The value of one tap at each readback of the two leak sweeps."""
    weight = make_cases.LEAK_SWEEP_STARTS[0]
    readbacks = []
    for sweep, reads in enumerate(make_cases.LEAK_SWEEP_READS):
        if sweep > 0:
            for gradient in RAISE_GRADIENTS:
                weight = leak_update(weight, 31, held, gradient)
        for leak in make_cases.LEAK_SWEEP:
            weight = leak_update(weight, leak, held)
            if leak in reads:
                readbacks.append(weight)
    return readbacks


class LeakSweep(unittest.TestCase):
    def test_bitwise_leak_is_the_shift(self):
        for weight in (-131072, -65537, -20, -1, 0, 1, 77777, 131071):
            for leak in range(32):
                self.assertEqual(leak_value(weight, leak), weight >> leak)

    def test_sweeps_follow_the_model(self):
        tile = one_tile()
        tile.weights[0] = make_cases.LEAK_SWEEP_STARTS[0]
        readbacks = []
        for sweep, reads in enumerate(make_cases.LEAK_SWEEP_READS):
            if sweep > 0:
                tile.write(eq.LEAK, 31)
                for gradient in RAISE_GRADIENTS:
                    tile.apply_update([gradient] + [0] * (8 * eq.TAPS - 1))
                self.assertEqual(tile.weights[0], make_cases.LEAK_SWEEP_STARTS[sweep])
            for leak in make_cases.LEAK_SWEEP:
                tile.write(eq.LEAK, leak)
                tile.apply_update([0] * (8 * eq.TAPS))
                if leak in reads:
                    readbacks.append(tile.weights[0])
        self.assertEqual(readbacks, sweep_readbacks())

    def test_every_term_is_read_back(self):
        # A term held at 0 must change a tap that the extremes case reads back
        plain = sweep_readbacks()
        hidden = [term for term in leak_terms() if sweep_readbacks((term, 0)) == plain]
        print(f"  leak sweeps: {len(leak_terms()) - len(hidden)} of {len(leak_terms())} terms held at 0 read back",
              file=sys.stderr)
        self.assertEqual(hidden, [])

    def test_every_weight_bit_held_at_one_is_read_back(self):
        # Bit 0 at L = 0 would need a tap with bit 0 clear before that update, and
        # the second sweep holds it at 1
        plain = sweep_readbacks()
        hidden = [term for term in leak_terms() if sweep_readbacks((term, 1)) == plain]
        print(f"  leak sweeps: {len(leak_terms()) - len(hidden)} of {len(leak_terms())} weight bits held at 1 read back",
              file=sys.stderr)
        self.assertEqual(hidden, [("select", 0, 0)])


class Timing(unittest.TestCase):
    def test_update_after_twelve_cycles(self):
        tile = one_tile(code=eq.DECISION_QPSK, step=0, leak=31)
        tile.clock(True, False, 0, samples((1, 0)))
        address = eq.tap_address(1, 0, 0)
        for _ in range(eq.UPDATE_LATENCY - 1):
            tile.clock(False, False, 0, samples())
        self.assertEqual(tile.weights[address], 0)
        tile.clock(False, False, 0, samples())
        self.assertEqual(tile.weights[address], 7)

    def test_idle_cycles_count(self):
        # A symbol 11 cycles after another misses its update, one 12 cycles after sees it
        for gap, expected in ((11, 0), (12, 2)):
            tile = one_tile(code=eq.DECISION_QPSK, step=0, leak=31)
            tile.clock(True, False, 0, samples())
            tile.pending[0][1][eq.tap_address(0, 0, 0)] = 7 << 10
            for _ in range(gap - 1):
                tile.clock(False, False, 0, samples())
            symbol = tile.clock(True, False, 0, samples(x_later=(10, 0)))[0]
            self.assertEqual(symbol[0], (expected, 0))

    def test_block_latency(self):
        block = eq.Block()
        block.write(eq.tile_address(0, eq.CONTROL), 1)
        outputs = [block.cycle(cycle == 0, cycle == 0, 0)[0] for cycle in range(12)]
        self.assertEqual(outputs, [False] * 7 + [True] + [False] * 4)


class Schedule(unittest.TestCase):
    def block(self):
        block = eq.Block()
        codes = [slot % 4 for slot in range(eq.SLOTS)]
        schedule = sum(code << (2 * slot) for slot, code in enumerate(codes))
        block.write(eq.tile_address(4, eq.SCHED_LO), schedule & 0xFFFF_FFFF)
        block.write(eq.tile_address(4, eq.SCHED_HI), schedule >> 32)
        return block

    def play(self, block, strobes, length):
        codes = []
        for cycle in range(length):
            block.cycle(True, cycle in strobes, 0)
            codes.append(block.tiles[4].code)
        return codes

    def test_pointer_reset_and_steps(self):
        block = self.block()
        self.assertEqual(block.read(eq.tile_address(4, eq.POINTER)), 31)
        codes = self.play(block, {0, 2, 5}, 8)
        self.assertEqual(codes, [0, 0, 0, 1, 1, 1, 2, 2])
        self.assertEqual(block.read(eq.tile_address(4, eq.POINTER)), 2)
        self.assertEqual(block.read(eq.tile_address(4, eq.CODE)), 2)

    def test_strobes_one_cycle_apart(self):
        block = self.block()
        codes = self.play(block, {0, 1, 3}, 6)
        self.assertEqual(codes, [0, 0, 0, 0, 2, 2])
        self.assertEqual(block.pointer, 2)

    def test_frame_without_valid_is_ignored(self):
        block = self.block()
        block.cycle(False, True, 0)
        block.cycle(False, False, 0)
        self.assertEqual(block.pointer, 31)

    def test_wrap(self):
        block = self.block()
        self.play(block, set(range(0, 68, 2)), 70)
        self.assertEqual(block.pointer, 1)
        self.assertEqual(block.tiles[4].code, 1)


class Modes(unittest.TestCase):
    def test_switch_on_waits_for_strobe(self):
        tile = eq.Tile()
        tile.write(eq.CONTROL, 1)
        self.assertIsNone(tile.clock(True, False, 2, samples((3, 3))))
        self.assertIsNotNone(tile.clock(True, True, 2, samples((3, 3))))
        self.assertEqual(tile.code, 2)
        self.assertIsNotNone(tile.clock(True, False, 1, samples((3, 3))))

    def test_off_clears_history(self):
        tile = one_tile()
        tile.weights[eq.tap_address(2, 0, 0)] = 65536
        tile.freeze = True
        tile.clock(True, False, 0, samples(x_later=(10, 0)))
        self.assertEqual(tile.clock(True, False, 0, samples())[0][0], (20, 0))
        tile.write(eq.CONTROL, 2)
        tile.clock(True, False, 0, samples(x_later=(10, 0)))
        tile.write(eq.CONTROL, 3)
        self.assertEqual(tile.clock(True, True, 0, samples())[0][0], (0, 0))

    def test_off_and_on_between_cycles(self):
        tile = one_tile()
        tile.weights[eq.tap_address(2, 0, 0)] = 65536
        tile.clock(True, False, 0, samples(x_later=(10, 0)))
        tile.write(eq.CONTROL, 0)
        tile.write(eq.CONTROL, 1)
        self.assertEqual(tile.clock(True, True, 0, samples())[0][0], (0, 0))

    def test_off_tile_takes_code(self):
        tile = eq.Tile()
        tile.clock(True, True, 3, samples())
        self.assertEqual(tile.code, 3)

    def test_block_fields_of_idle_tiles_are_zero(self):
        block = eq.Block()
        block.write(eq.tile_address(15, eq.CONTROL), 1)
        block.write(eq.tile_address(15, 4 * eq.tap_address(1, 0, 0)), 65536)
        word = 0
        for tile in range(eq.SUBCARRIERS):
            word |= eq.pack_samples(samples((5, 5))) << (48 * tile)
        outputs = [block.cycle(True, True, word) for _ in range(8)]
        self.assertEqual(outputs[7], (True, 0x0000_0A0A << (32 * 15)))


class Registers(unittest.TestCase):
    def test_map(self):
        block = eq.Block()
        self.assertEqual(block.read(eq.ID), 0x4551_0000 | eq.TAPS)
        block.write(eq.tile_address(3, 0), 0xFFFE_0000)
        self.assertEqual(block.read(eq.tile_address(3, 0)), 0xFFFE_0000)
        block.write(eq.tile_address(3, 4), 0x0001_FFFF)
        self.assertEqual(block.read(eq.tile_address(3, 4)), 0x0001_FFFF)
        block.write(eq.tile_address(3, eq.STEP), 0xFF)
        self.assertEqual(block.read(eq.tile_address(3, eq.STEP)), 0xF)
        block.write(eq.tile_address(3, eq.LEAK), 0xFF)
        self.assertEqual(block.read(eq.tile_address(3, eq.LEAK)), 0x1F)
        block.write(eq.tile_address(3, eq.LEVELS), 0xFFFF_1234)
        self.assertEqual(block.read(eq.tile_address(3, eq.LEVELS)), 0x1234)
        block.write(eq.MSE_WINDOW, 0x1_0005)
        self.assertEqual(block.read(eq.MSE_WINDOW), 5)

    def test_errors(self):
        block = eq.Block()
        for address in (0x0002, 0x000C, 0x0FFC, eq.tile_address(0, 0x20 * eq.TAPS),
                        eq.tile_address(0, 0xE0), eq.tile_address(15, 0x114), 0x3000):
            with self.assertRaises(eq.AccessError):
                block.read(address)
        for address in (eq.ID, eq.STATUS, eq.tile_address(1, eq.CODE), eq.tile_address(1, eq.POINTER)):
            with self.assertRaises(eq.AccessError):
                block.write(address, 0)


class MeanSquareError(unittest.TestCase):
    def test_windows(self):
        block = eq.Block()
        for _ in range(300):
            block.count_error(0, 3)
        self.assertEqual(block.read(eq.tile_address(0, eq.MSE_COUNT)), 300 - 256)
        self.assertEqual(block.read(eq.tile_address(0, eq.MSE_SUM)), 3)
        block.write(eq.MSE_WINDOW, 3)
        for value in (1, 2, 3):
            block.count_error(0, value)
        block.write(eq.MSE_WINDOW, 3)
        for value in (4, 5, 6, 7):
            block.count_error(0, value)
        self.assertEqual(block.read(eq.tile_address(0, eq.MSE_SUM)), 22)
        self.assertEqual(block.read(eq.tile_address(0, eq.MSE_COUNT)), 45)


def read_rows(path):
    with open(path) as handle:
        rows = handle.read().splitlines()
    if not rows or not rows[0].startswith("#") or "make_cases.py" not in rows[0]:
        raise ValueError(f"{path}: missing generator header")
    return [row.split() for row in rows if not row.startswith("#")]


def replay(folder, pause, delay):
    """Run a case as the bench does, with longer barriers and later posted writes."""
    stream = read_rows(os.path.join(folder, "stream.txt"))
    commands = read_rows(os.path.join(folder, "ahb.txt"))
    expected = [row[0] for row in read_rows(os.path.join(folder, "expect.txt"))]
    block = eq.Block()
    outputs = []
    posted = []
    position = 0

    def clock(flags=0, data=0):
        valid, word = block.cycle(bool(flags & 1), bool(flags & 2), data)
        if valid:
            outputs.append(f"{word:0128x}")

    def execute(command):
        op, address, data = command[2], int(command[3], 16), command[4]
        if op == "W":
            block.write(address, int(data, 16))
        elif data != "-" and block.read(address) != int(data, 16):
            raise AssertionError(f"{command}: read {block.read(address):08x}")

    def play_until(end):
        nonlocal position
        while position < end:
            flags, data = stream[position]
            clock(int(flags, 16), int(data, 16))
            while posted and posted[0][0] <= position:
                execute(posted.pop(0)[1])
            position += 1

    finished = False
    for command in commands:
        line = int(command[0])
        if command[1] == "P":
            play_until(line + 1)
            posted.append((line + delay, command))
            continue
        play_until(line)
        while posted:
            execute(posted.pop(0)[1])
        if line == len(stream) and not finished:
            for _ in range(32):
                clock()
            finished = True
        for _ in range(pause):
            clock()
        execute(command)
    play_until(len(stream))
    for _ in range(32):
        clock()
    if outputs != expected:
        mismatch = next((index for index, pair in enumerate(zip(outputs, expected)) if pair[0] != pair[1]),
                        min(len(outputs), len(expected)))
        raise AssertionError(f"{folder}: symbol {mismatch} differs ({len(outputs)} against {len(expected)})")
    return len(stream), len(outputs)


class CaseFiles(unittest.TestCase):
    def test_cases_replay(self):
        for name in CASE_NAMES:
            with self.subTest(case=name):
                lines, symbols = replay(os.path.join(CASE_FOLDER, name), pause=20, delay=40)
                print(f"  {name}: {lines} lines, {symbols} symbols match", file=sys.stderr)


if __name__ == "__main__":
    unittest.main(verbosity=2)
