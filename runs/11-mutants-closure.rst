Mutant survivors closed and explained
=====================================

The sign-off command's mutant check was run again at both levels, first on
the bench of ``d2d0833`` and then on the bench of the commit that adds these
tests. Each run draws 30 mutants over all modules and 20 more in control
logic, as described in Mutants and the tests they asked for. Between the
two top-level runs the RTL changed only in the crossing's payload gate, and
the draw stayed the same, but a mutant that the prover settles in one run may
stay open in another, and so the tile's first run drew survivors 27
and 28 where the earlier record had others.

Leak sweeps
-----------

The leak sweep of the ``extremes`` case started from the rails and random
values. A term ``leak_select[shift] & weight[bit + shift]`` held at 0 was
therefore seen only where the random start happened to set that weight bit at
that L, and the halving at L = 1 could still hide the difference before the
readback. A weight bit held at 1 in a term was seen only where the random bit
was 0. The tile's first run left such a mutant alive:

.. code-block:: none

   survivor 27 (all): rtl/tap_accum.sv:44: u_taps.g_filter[0].g_tap[2].g_part[0].u_accum.weight[14]
   stuck at 1 in 'leak_select[shift] & weight[bit_index + shift]'

The sweep now runs twice, one update at each L of 31, 24, 17 and 16 down to
0 on zero samples. The first sweep loads every tap of every tile with -20, so
that before the update at each L from 16 down the tap stands at -(L + 1), with
every bit from L up set. The update then reads every term of that shift, and
a term held at 0 leaves the tap 2^bit higher. Every tap is read back after
L = 1. The second sweep raises every tap to 1 with one update of gradient
1 + 1j (a QPSK decision at level 4 on a zero symbol), which reads a 0 in every
term but bit 0 at L = 0, and reads every tap after L = 1 and after L = 0.

The model tests replay both sweeps bit by bit for one accumulator, with each
term held at 0 and with the weight bit of each term held at 1:

.. code-block:: none

   leak sweeps: 171 of 171 terms held at 0 read back
   leak sweeps: 170 of 171 weight bits held at 1 read back

The one left is bit 0 at L = 0, which needs a tap with bit 0 clear before
that update. The check fails on the old plan (a start at the negative rail
and one readback after L = 1 reads back 63 of 171 terms held at 0), and on a
start of -21 (155 of 171).

Tap loads in both orders
------------------------

The tile's first run also left a tap load that reaches a second tap:

.. code-block:: none

   survivor 28 (all): rtl/tap_bank.sv:109: u_config.command_address[3] stuck at 1
   in 'command_address == 6'(INDEX)'

A load of tap 2 then also loads tap 10. The ``taps`` case loaded its tiles in
ascending order only, so tap 10 was always written again after tap 2. The case
now loads tiles 0, 7 and 15 a second time from the last tap down, before the
readback of the single loads while frozen and while adapting.

Clock gate checks
-----------------

The bench now checks the enable of every clock gate against the cycles in
which it must be open: every gate of every tile (74 each), of every tile link,
reply group and symbol field, and of the common registers and the crossing.
Each gate must be open in its domain's reset, except the crossing's read-data
gate, and otherwise exactly in the cycles of its stage, command or reply. The
exact check waits 16 cycles after a reset, which drops the symbols in the
pipeline.

These checks read names inside the design, so they are built only with
``GATE_CHECKS``, which the simulator's file list of the bench defines. The
sign-off command builds the bench without it. Its design check rejects a
bench that reaches inside the design, and its mutant and gate-level runs
simulate flat netlists whose internal names are gone. The checks therefore
catch none of the sign-off command's mutants, and the gate survivors below
stay in its count.

With the checks on, all 11 runs pass in the simulator and under Verilator. A
run of ``modes`` with one gate forced open from 3 us, or shut through the
first reset, failed on that gate by name in 173 of 173 cases: tile 3's 74
gates, link 3's five, reply group 1, symbol field 3, the three gates of
``global_config`` and the three of ``cfg_crossing``, each both ways, but the
read-data gate, which the reset does not open. The payload gate was shut
through a bus reset of the ``resets`` run instead. Four gates shut in
mid-run (a delay stage, an accumulator, the history gate and a result gate)
failed as well. For example:

.. code-block:: none

   BENCH FAIL tile 3: u_taps accumulator 5 is open, expected closed (at 3000.218 ns)
   BENCH FAIL tile 3: u_input.u_sample_gate is closed in reset (at 2.192 ns)
   BENCH FAIL link 3: u_result_gate is closed 4 cycles after a window completed (at 4489.821 ns)

The simulator opens the crossing's payload gate two ``hclk`` edges late in a
bus reset that starts in mid-run, where Verilator opens it at once. That
check therefore asks only that the gate open at some edge of each
``hresetn``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Bench at
     - All modules
     - Control logic
     - Survivors
   * - Top, after the reset tests
     - ``00e182d``
     - 29 of 30
     - 16 of 20
     - 5, 91, 98, 100, 109
   * - Top, with the saturation case
     - ``d2d0833``
     - 29 of 30
     - 16 of 20
     - 5, 91, 98, 100, 109
   * - Top, with these tests
     - the commit that adds these tests
     - 29 of 30
     - 16 of 20
     - 5, 91, 98, 100, 109
   * - Tile, with the saturation case
     - ``d2d0833``
     - 26 of 30
     - 17 of 20
     - 10, 20, 27, 28, 93, 97, 98
   * - Tile, with these tests
     - the commit that adds these tests
     - 28 of 30
     - 17 of 20
     - 10, 20, 93, 97, 98

In the last runs, ``extremes`` caught mutant 21 of the top (the term held at
0 of the earlier record) and 27 of the tile, and ``taps`` caught 28 of the
tile. Coverage is 99.0% of lines and 98.2% of branches at the top, and
100% of both in the tile.

Remaining survivors
-------------------

No output of the block or the tile differs under any of these, which the
prover does not settle in the time that the check gives it.

* Gate enables stuck open (top 5, ``u_fir.g_gate[3]`` of tile 10; top 100,
  delay stage 8 of tile 0; top 109, the input register of tile 10; tile 10,
  the symbol register; tile 20, ``u_fir.g_gate[0]``). Each gate clocks data
  registers without reset. Open in every cycle, a register loads again at the
  edge where the next stage takes it, and that stage loads only under its own
  valid, so it takes the value of the valid cycle before.
* Reset terms of gate enables (top 98, the shift gate of filter 2 in tile 3
  opened out of reset and closed in it; tile 97, delay stage 2 not opened by
  the reset; tile 98, the symbol gate likewise; tile 93, the command gate held
  open). The registers behind them carry no reset, and no register that reaches
  an output reads them before a valid symbol or a command loads them again. The
  tile's ``sym_data`` differs during a reset under tile 98, but the top clears
  the field while ``sym_valid`` is low, and the specification gives the tile's
  ``sym_data`` no value in cycles without ``sym_valid``.
* Top 91, a tile link's command stage without reset. ``global_config`` clears
  the link selects one cycle before the link's reset starts and keeps them
  clear until it ends, so the stage holds only zeros after any reset of the
  specified length.

The clock gate checks catch every mutant of the first two kinds in the
simulator's runs, but the sign-off command does not run them.

Not run
-------

Gate-level simulation was not run on this bench, nor a whole sign-off run at
either level. The bench's runs took 43 s in all at the top and 42 s in the
tile, on a loaded machine, against 29 s before on a quiet one. Most of the
rise is the ``extremes`` case, whose three full tap readbacks add about 33 us
of simulated time. The clock gate checks were run in the simulator and under
Verilator, but not on netlists, where they cannot build.
