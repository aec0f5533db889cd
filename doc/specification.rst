Covellite-EQ specification
==========================

Covellite-EQ is the receive equalizer of a 100G-class coherent DSP for
point-to-multipoint links. It equalizes 16 digital subcarriers at once, each
with an adaptive 2x2 butterfly FIR whose taps follow the polarization by leaky
LMS. Every clock cycle it takes two T/2-spaced samples per polarization per
subcarrier and gives one symbol per polarization per subcarrier, so at
1.0625 GHz it carries 17 GBd per polarization in all.

The block is built on ASAP7 as one hardened tile, ``eq_tile``, placed 16 times,
and a control top, ``eq_top``, which you integrate. The top registers the
sample and symbol buses, runs the AHB-Lite register interface on the fabric
clock, steps the error schedule and counts each tile's mean-square error.
There are no memories. Every store is built from flip-flops.

The register map, the port list and the AHB behaviour are given in the
interface description (Covellite-EQ interface, all sections). This document
gives the function, the numbers formats, the timing and the physical plan.
The reference model in ``model/`` follows this document bit for bit.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``TAPS``
     - 4
     - Taps per complex filter, set in ``eq_pkg``; legal values are 2 to 5
   * - Subcarriers
     - 16
     - One tile each, instances ``u_tile_0`` to ``u_tile_15``
   * - Accumulators per tile
     - 8 x ``TAPS``
     - Four complex filters, I and Q of each tap

``TAPS`` was chosen from the first synthesis, as the value whose tile comes
nearest the planned 28,000 cells (see the run records).

Number formats
--------------

All values are two's complement unless named unsigned. All right shifts are
arithmetic and floor towards minus infinity. ``sat_n(v)`` clamps ``v`` to
the range of an ``n``-bit signed number.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Note
   * - Sample component ``x``
     - 6
     - Range -32 to 31
   * - Tap accumulator ``w``
     - 18
     - Range -131072 to 131071; a weight of 1.0 is 65536
   * - FIR coefficient ``c``
     - 8
     - ``c = w >> 10``, the top 8 bits of ``w``, truncated
   * - Symbol component ``y``
     - 8
     - Rounded half up and saturated
   * - Error component ``e``
     - 4
     - Saturated by ``sat_e`` (see Error unit)
   * - Gradient component ``g``
     - 11
     - Before the shift by ``k``
   * - Squared error ``err_sq``
     - 9
     - Unsigned, both polarizations

Tile function
-------------

Sample window
~~~~~~~~~~~~~

Let ``s_b(m)`` be the m-th sample of polarization ``b`` (X or Y) that the tile
has accepted since it was last cleared, counting only valid cycles. A cycle
``t`` with a valid input brings ``s_b(2t)`` (the earlier sample) and
``s_b(2t+1)`` (the later one). The window of that cycle is

.. code-block:: text

   x_b[n] = s_b(2t + 1 - n)        n = 0 .. TAPS-1

so ``x_b[0]`` is the later sample of the cycle, ``x_b[1]`` the earlier one,
and ``x_b[2]`` onwards come from earlier valid cycles. A sample from before
the first valid cycle after a clear is zero. The history is cleared by the
compute reset and while the tile is switched off. Cycles with the input valid
low do not move the window.

Butterfly FIR
~~~~~~~~~~~~~

The four filters are ``h_xx``, ``h_xy``, ``h_yx`` and ``h_yy``. Filter
``h_ab`` takes input polarization ``b`` to output polarization ``a``. Its tap
``n`` has the complex coefficient ``c_ab[n] = (wI >> 10) + j (wQ >> 10)``.
For each output polarization ``a``:

.. code-block:: text

   acc_a = sum over b in {X, Y} and n of c_ab[n] * x_b[n]     (complex, exact)
   y_a   = sat_8((acc_a + 16) >> 5)                           (I and Q apart)

A coefficient of 64 (a weight of 1.0) and a sample of 31 give 1984, so a
single unit tap gives ``y = 2x``. The accumulator never exceeds 18 signed bits
at ``TAPS`` = 5.

Error unit
~~~~~~~~~~

Each symbol carries the 2-bit slot code of its frame (see Error schedule). For
each output polarization, with ``u`` standing for ``yI`` and ``yQ`` in turn:

.. list-table::
   :header-rows: 1

   * - Code
     - Error
     - Formula
   * - 0
     - Radius-directed
     - ``p = yI^2 + yQ^2``. The ring is ``R0`` if ``2p < R0 + R1``, else
       ``R1`` if ``2p < R1 + R2``, else ``R2``. ``d = R - p``, and
       ``e_u = sat_e((u * d) >> 12)``
   * - 1
     - Cascaded multi-modulus
     - ``a1 = |u| - M0``, ``a2 = |a1| - M1``, ``v = -a2`` if ``u`` and ``a1``
       have the same sign bit, else ``v = a2``, and ``e_u = sat_e(v >> 2)``
   * - 2
     - Decision-directed, QPSK
     - ``d_u = -M0`` if ``u < 0``, else ``M0``, and
       ``e_u = sat_e((d_u - u) >> 2)``
   * - 3
     - Decision-directed, 16QAM
     - ``l = M0 + M1`` if ``|u| >= M0``, else ``M0 - M1``; ``d_u = -l`` if
       ``u < 0``, else ``l``, and ``e_u = sat_e((d_u - u) >> 2)``

``sat_e`` clamps each error component. Releases 1.0 to 1.2 clamp to the whole
4-bit range, -8 to 7. ECO 1, which release 1.3 carries in ``eq_tile_eco1`` and
``eq_top_eco1``, clamps symmetrically to -7 to 7, so an in-range -8 reads -7
like any value below it (see ECO 1: symmetric error saturation).

``R0``, ``R1`` and ``R2`` are the ring radii squared (16-bit unsigned) and
``M0`` and ``M1`` the levels (8-bit unsigned), all per tile. The radii are
taken as written; software keeps ``R0 <= R1 <= R2``. All intermediate values
are exact integers, so ``|u|`` of -128 is 128.

The squared error for the top is

.. code-block:: text

   err_sq = eI_X^2 + eQ_X^2 + eI_Y^2 + eQ_Y^2          (0 to 256; 0 to 196 with ECO 1)

Tap update
~~~~~~~~~~

For filter ``h_ab`` and tap ``n`` the gradient uses the error of output
``a`` and the window sample ``x_b[n]`` of the same symbol:

.. code-block:: text

   gI = eI_a * xI + eQ_a * xQ
   gQ = eQ_a * xI - eI_a * xQ
   w  = sat_18(w - (w >> L) + (g >> k))          (I and Q apart)

``k`` runs from 0 to 15 and ``L`` from 0 to 31, and every value is used as the
formula gives it. ``L`` of 17 or more leaves ``w >> L`` at 0 for a positive tap
and -1 for a negative one. ``L`` of 0 clears the tap at each update, which is
legal but of no use.

An update takes place once for each valid symbol, unless the tile is frozen.
Updates keep going for the symbols already in the pipeline after the tile is
switched off or its input stops.

A tap load writes the sign-extended 18-bit value into one accumulator. It
touches no other tap, also while the tile is frozen. A load and an update of
the same tap in one cycle leave the loaded value. The compute reset sets every
tap to zero, so software loads the starting taps (typically 64 x 1024 on the
real part of tap 1 of ``h_xx`` and ``h_yy``, the earlier sample of the
current cycle) before it switches the tile on.

Per-tile mode
~~~~~~~~~~~~~

A tile is either off or equalizing (``CONTROL.enable``). While off, the tile
accepts no samples, its sample history is held at zero and its datapath clocks
are stopped once the pipeline has drained. Configuration, readback, tap loads,
the slot code and the valid flags keep running.

When the tile is switched on, it accepts no sample until the next frame
strobe. The strobe's own symbol is the first one, with the new frame's code.
This keeps a tile from adapting with a stale code after switch-on. Only a
change of ``CONTROL.enable`` from 0 to 1 starts this wait, so a write that
leaves the enable set changes nothing. When the
tile is switched off, the symbols already accepted go through, with their tap
updates, and ``sym_valid`` then falls.

Error schedule
~~~~~~~~~~~~~~

A frame strobe is a cycle with ``samp_valid`` and ``samp_frame`` both set at
the block inputs. The schedule has 32 slots of a 2-bit code per tile. A common
pointer names the current slot. It is 31 after reset and steps by one,
modulo 32, on every strobe, so the first frame after reset uses slot 0. Each
tile holds the code of its current frame and takes the next one at each
strobe, whether it is on or off. The symbols of a frame, from the strobe's own
symbol to the one before the next strobe, use that frame's code.

Strobes must be at least 2 clock cycles apart (the shortest frame is two
symbols). Strobes closer than that still step the pointer, but the second
frame takes the previous frame's code. A slot written over AHB is seen by a
strobe that reaches the tile's input register 2 or more cycles after the
schedule register takes the write. A strobe that reaches it sooner takes the
old code.

Mean-square error
~~~~~~~~~~~~~~~~~

Each ``tile_link`` adds ``err_sq`` over the tile's valid symbols. After
``MSE_WINDOW + 1`` symbols it copies the sum into ``MSE_SUM``, increments
``MSE_COUNT`` (modulo 256) and starts the next window from zero. A write to
``MSE_WINDOW`` restarts the windows of every tile, and the running sums start
from zero. ``MSE_SUM`` and ``MSE_COUNT`` keep the last complete window.

Pipeline and latency
--------------------

Edge n is the n-th rising edge of ``clk`` after the samples are captured in
the tile's input register. The pipeline is fixed and has no stall.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - Input register captures ``samp_*``, with the valid forced low while the
       tile is off or waits for a strobe
   * - 1
     - FIR partial products of every tap
   * - 2
     - FIR carry-save reduction over all taps
   * - 3
     - FIR carry-propagate add
   * - 4
     - FIR round and saturate, ``y`` registered
   * - 5
     - Output register drives ``sym_*``; error stage 1 (powers, absolute
       values)
   * - 6
     - Error stage 2 (ring or decision, difference)
   * - 7
     - Error stage 3 (error product and shift)
   * - 8
     - Error stage 4 (saturate), ``e`` registered
   * - 9
     - ``e`` registered again beside each tap group; ``err_sq`` registered
   * - 10
     - Gradient product ``e * conj(x)``
   * - 11
     - Gradient shifted by ``k``
   * - 12
     - Tap accumulators take the new value

A symbol's error updates the taps 12 cycles after its samples enter the
input register, within the bound of 14. The FIR forms its partial products at
edge 1 from the taps as they stand after edge 0. A symbol captured at edge
``m`` updates the taps at edge ``m + 12``. So each symbol sees the updates of
every symbol captured 12 or more cycles before it, and none of the 11 before
it. The accumulate is one cycle, leak
included. The delay line carries each valid cycle's 48 sample bits from edge
0 to edge 9, plus the history that the window needs, so that the window
reaches the gradient stage together with its error.

At the block ports, the symbol of the samples that ``sample_port`` captures at
a rising edge of ``clk`` is on ``sym_data`` from the 7th rising edge after
that one, and a receiver takes it at the 8th. Between the two ports the
samples pass six registers in the tile (edges 0 to 5).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func`` period
     - ``shift`` period
     - Setup / hold uncertainty
   * - Compute
     - ``clk``
     - 941 ps
     - 10 ns
     - 28 ps / 8 ps
   * - Fabric
     - ``hclk``
     - 2.5 ns
     - 10 ns
     - 75 ps / 8 ps

The clocks are asynchronous: they need no relation of phase. The register
crossing needs the ``clk`` period to be short enough against the ``hclk``
period, as the clock relation in the Covellite-EQ integration notes, Clocks,
gives. Every signal that crosses between them goes through ``sync_2ff``, or
is a payload held steady while a synchronized request or acknowledge is
pending. The exception is ``hresetn``, from whose third edge on the request
payload is clocked again from the bus (see Resets). Those crossings are
bounded by ``set_max_delay`` of one compute period with
``-ignore_clock_latency``.

Clock gates are instances of ``clock_gate``, a wrapper of the kit's
integrated clock gate, with its test enable on ``scan_en``. A gate is open in
every cycle of its domain's reset, so that the reset reaches every register
behind it, and otherwise in exactly the cycles that the table gives. In every
other cycle it is closed and its registers hold. There are two exceptions.
The read-data gate of ``cfg_crossing`` is not opened by the reset, because
the fabric side may still take the data of an acknowledge that rose just
before a compute reset. The payload gate of ``cfg_crossing`` opens in
``hresetn`` only from its third ``hclk`` edge on (see Resets).

A tile's gates follow the tile's ``rst_n``, and the gates of a ``tile_link``
follow the reset that the link registers for its tile. The other gates of the
top follow the synchronized compute reset, and the payload gate of
``cfg_crossing`` follows ``hresetn``. A gate that is open in the cycle before
an edge clocks its registers at that edge. Edges of a symbol are counted as in
Pipeline and latency, and those of a command as in the interface description
(Covellite-EQ interface, tile ports).

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Open before
   * - ``tile_input``, sample gate
     - Input register
     - Edge 0 of each sample that the tile accepts
   * - ``delay_line``, history gate
     - Sample history
     - Edge 1 of each valid symbol, and every edge while the tile is off and
       the history holds a sample other than zero
   * - ``delay_line``, stage n (1 to 9)
     - Window copy of stage n
     - Edge n of each valid symbol
   * - ``fir_butterfly``, stage n (0 to 3)
     - Products, carry-save sums, sums and ``y``
     - Edge n + 1 of each valid symbol
   * - ``eq_tile``, symbol gate
     - The tile's ``sym_data``
     - Edge 5 of each valid symbol
   * - ``error_unit``, stage n (4 to 8)
     - Error stages 1 to 4 and ``err_sq``
     - Edge n + 1 of each valid symbol
   * - ``tap_bank``, error, product and shift gates of each filter
     - ``e`` beside the group, ``e * conj(x)``, the gradient shifted by ``k``
     - Edges 9, 10 and 11 of each valid symbol
   * - ``tap_accum``, one for each accumulator
     - Tap accumulator
     - Edge 12 of each valid symbol while the tile is not frozen, and edge 1
       of each load of that tap
   * - ``tile_config``, command gate
     - Command address and data
     - Edge 0 of each command
   * - ``tile_config``, read gate
     - ``cfg_rdata``
     - Edge 1 of each read
   * - ``config_register``, one for each register
     - ``CONTROL``, ``STEP``, ``LEAK``, ``RADIUS0`` to ``RADIUS2``, ``LEVELS``
     - Edge 1 of each write to that register
   * - ``tile_link``, configuration gate
     - The tile's ``cfg_addr`` and ``cfg_wdata``
     - Each edge that passes a command to the tile
   * - ``tile_link``, ``SCHED_LO`` and ``SCHED_HI`` gates
     - That half of the schedule
     - Each edge that takes a write to that register
   * - ``tile_link``, result gate
     - ``MSE_SUM`` and ``MSE_COUNT``
     - Each edge that copies a complete window, within 3 cycles of the
       ``err_valid`` of its last symbol
   * - ``tile_link``, reply gate
     - The link's reply data
     - Each edge that registers a reply of the link
   * - ``reply_group``, collect gate
     - The group's reply data
     - Each edge at which one of its four links replies
   * - ``global_config``, window gate
     - ``MSE_WINDOW``
     - Each edge that takes a write to ``MSE_WINDOW``
   * - ``global_config``, broadcast gate
     - Command on the south strip
     - Each edge that takes a command from the crossing
   * - ``global_config``, collect gate
     - Reply to the crossing
     - Each edge that registers a reply
   * - ``cfg_crossing``, payload gate (``hclk``)
     - Access payload
     - Each ``hclk`` edge at which the slave starts a compute-domain access
   * - ``cfg_crossing``, command gate
     - Command in the compute domain
     - Each edge at which the compute side accepts a request
   * - ``cfg_crossing``, read-data gate
     - Read data held for the fabric side
     - An edge with a reply to the access in flight, and no other
   * - ``symbol_port``, one for each subcarrier
     - That subcarrier's field of ``sym_data``
     - Each edge with the tile's ``sym_valid`` high, and the edge after the
       last of them, which clears the field

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - Effect
   * - ``rst_n``
     - Compute
     - 24 ``clk`` cycles and 8 ``hclk`` cycles, whichever is longer
     - Clears valid flags, pointers, configuration, taps, the sample history,
       the MSE counters and the compute side of the crossing. Samples are
       ignored and ``sym_valid`` is low. An AHB access to compute-domain state
       ends with ERROR. The fabric domain keeps running.
   * - ``hresetn``
     - Fabric
     - 4 ``hclk`` cycles
     - Clears the AHB slave and the fabric side of the crossing. The compute
       domain keeps its configuration and goes on equalizing.

``rst_n`` is asserted asynchronously at the port, synchronized by
``reset_sync`` and then used as a synchronous reset. It reaches the tiles
through one register stage in each ``tile_link``. The block ignores samples
at the first two rising edges of ``clk`` after ``rst_n`` rises and accepts
them from the third, so a strobe at the third edge starts the first frame,
with the code of slot 0. ``hresetn`` is released by
the fabric on an ``hclk`` edge, and is used directly as the synchronous reset
of the fabric domain. Each domain sees the other's reset through ``sync_2ff``.

With the clocks in the relation that the crossing needs (Covellite-EQ
integration notes, Clocks), the minimum lengths let each side of the
crossing see the other's reset and drop its request or acknowledge before
the reset ends. A crossing in flight when either reset starts is abandoned
on both sides. A write in flight when ``hresetn`` starts may or may not take
effect, and if it does it writes its own data. The compute side can take a
request raised before the reset until it sees ``fabric_reset_n`` fall: its
last take comes at most two ``clk`` periods and the crossing path's delay
after the first ``hclk`` edge of the reset, which the clock relation puts
before the third. So the request payload holds for the first two ``hclk``
edges of the reset and is clocked at every edge from the third on, which
clears it in a reset of the minimum length. A write in flight when
``rst_n`` starts never lands after the reset, so every compute-domain
register reads its reset value once the reset ends. An access that was waiting ends
with ERROR, unless its reply had already crossed, in which case it completes
with the data read before the reset. Registers of the datapath that carry no control are not reset.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - ``clk`` at 941 ps, ``hclk`` at 2.5 ns
   * - ``shift``
     - 1
     - Both at 10 ns, each from its own port

Scan
----

Every flip-flop is a scan flip-flop except those of the reset synchronizer.
Scan is inserted in the layout flow, after the floorplan, and the chains are
stitched by placement after a first global placement. No chain ends on a
synchronizer's first stage, and no chain crosses between clocks. ASAP7's scan
flip-flop has only an inverted output, so the chains invert between cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Ports
   * - Tile
     - 8 on ``clk``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - Top
     - 5 on ``clk``, 1 on ``hclk`` (chain 5, the shortest)
     - ``scan_in[5:0]``, ``scan_out[5:0]``
   * - Tiles, from the top
     - 128
     - ``tile_scan_in[8*t + c]``, ``tile_scan_out[8*t + c]`` for chain c of
       tile t

The chains are balanced by flop count within each domain. In the RTL the scan
outputs are tied low and the scan inputs are unread.

The scan ports keep the port budget of 40% of the period in ``func`` too,
because the scan flip-flop's data path through SI is timed in every mode.
The tiles' chains reach the block's west edge over up to 600 um, so each
tile has its scan pins at the west end of its south edge, and each chain
starts and ends at the flip-flop nearest its own pins.

Floorplan
---------

Sizes
~~~~~

The tile's outline follows its synthesized area. At ``TAPS`` = 4 synthesis
gives 28,165 cells in 4,047 um2, and the scan swap raises the cell area to
4,329 um2. At 58% utilization the core needs 7,464 um2 of rows. Its height
is 135.000 um (500 rows of 0.270 um), and its width is rounded down to
whole sites of 0.054 um, which gives 55.242 um (1,023 sites) and 58.05%
utilization. The core is 2.44 times as tall as wide, inside a die of
57.402 x 137.160 um (7,873 um2), within the tile's outline of 7,881 um2. The 48
sample pins and the configuration and scan pins fit on the south edge on M5,
and the 33 symbol pins on the north edge.

The top's own logic was estimated at about 14,000 cells and is planned at
17,087, the count of its synthesis, with 5,570 registers. The table splits
the top by unit, from a synthesis of the same design with every module kept
apart.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Cells
     - Registers
   * - AHB-Lite slave
     - ``ahb_slave``
     - 207
     - 49
   * - Register crossing
     - ``cfg_crossing`` with its four ``sync_2ff``
     - 324
     - 139
   * - Common registers
     - ``global_config`` and the four ``reply_group``
     - 878
     - 240
   * - Tile links, with their schedules and MSE counters
     - 16 ``tile_link``, 828 to 844 cells each
     - 13,435
     - 3,840
   * - Sample port
     - ``sample_port``
     - 1,545
     - 771
   * - Symbol port
     - ``symbol_port``
     - 1,624
     - 529
   * - Reset synchronizer
     - ``reset_sync``
     - 5
     - 2
   * - Top level
     - Port buffers, inverters and a tie cell in ``eq_top``
     - 21
     - 0
   * - Sum
     -
     - 18,039
     - 5,570

The kept modules come to 952 cells (5.6%) more than the flat netlist, most
of them inverters. Flat synthesis saves them by optimizing across module
borders, for example by folding the inverter behind a flip-flop into the
gates that read it, since the kit's flip-flop has only an inverted output.

The tile links hold three quarters of the top. Each has 240 registers: the
two schedule words with the pointer, the next slot and the code lookup (76),
the MSE window with its symbol count, three-part sum and result (95), the
read tracking and the 32-bit reply (42), and the tile's configuration
command and reset (27). The other units take 4,604 cells, set by the bus
widths and the register map, so the estimate left about 590 cells for each
link, where each takes 828 to 844. The cells beyond the estimate are
therefore the per-link state above, repeated 16 times. Nothing was cut or
added to move the count.

The figures come from commit ``33c9d3c``, with the top's synthesis script
and settings and the tiles as black boxes timed by the tile's slow view of
the same commit. The flat run is the one that ``make synth-eq_top`` makes
and gives 17,103 cells, 16 of them the tile instances.

The block is built around the tile array. Eight tiles and seven channels of
about 10 um make 530 um, and two rows with the channel between them make
284 um. A south strip of 12.96 um holds the sample port and the tile links,
and a north strip of 6.48 um the symbol port. The west column, 84.9 um wide,
holds the AHB and crossing logic and brings the block to 617.760 x
308.880 um, exactly 2:1. The column is larger than its logic needs, and the
spare area takes the repeaters of the scan and AHB wires.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Tile outline
     - Rectangle at 58% utilization; inputs, configuration and scan on the
       south edge, symbols on the north edge
   * - Tile array
     - Two rows of eight, subcarriers 0 to 7 in the south row from west to
       east, 8 to 15 above them, every tile R0
   * - Channels
     - 12 um at most between tiles, for the top's routing, repeaters and clock
       buffers only
   * - South strip
     - ``sample_port`` and the 16 ``tile_link`` units, each under its column
   * - North strip
     - ``symbol_port``
   * - West column
     - ``ahb_slave``, ``cfg_crossing``, ``global_config``, the reset
       synchronizers
   * - Block
     - Rectangle of 1.9:1 to 2.1:1; samples on the south edge, symbols on
       the north, AHB-Lite, clocks, resets and scan on the west

Compact outline
~~~~~~~~~~~~~~~

Release 1.2 adds a derivative of the 17 GBd grade with another outline. Its
RTL, ``TAPS``, ports, pin order along each edge, clocks and constraints are
those of the release outline. Only the tile's shape changes, and with it the
block's. The release tile's core is 2.44 times as tall as wide, so its array
with the strips comes to only 1.8:1, and the west column is padded to bring
the block to 2:1. The compact tile is shaped so that the array and strips
reach about 2:1 by themselves and the west column keeps its least width. The
derivative's limits are 7,881 um2 for the tile's die, as before, and 172,000
um2 for the block's, 10% under the release block's 190,814 um2.

The tile's core holds the same 4,329 um2 of cells at 58% utilization, 7,464
um2 of rows. With a core of w x h um, the block's width is 112.12 + 8w um
(two core margins of 1.08 um, the least west column of 21.6 um, the halo of
1.08 um, seven channels of 10 um and eight tile margins of 2.16 um) and its
height 38.08 + 2h um (two tile margins, the channel between the rows, the
south strip of 12.96 um, the north strip of 6.48 um, a halo on each side of
the array and two core margins). Setting the width to twice the height, with
wh = 7,464 um2, gives an ideal core height of 126.8 um. The height is taken
in whole 5.4 um steps of 20 rows, as for the release tile, and the two
nearest steps give these blocks at the least west column.

.. list-table::
   :header-rows: 1

   * - Tile core
     - Tile die
     - Block die
     - Block area
     - Result
   * - 57.564 x 129.600 um (24 steps)
     - 59.724 x 131.760 um
     - 572.832 x 298.080 um
     - 170,750 um2
     - 1.92:1, within the limits but further from 2:1. Under the release
       rule, which pads the west column to 2:1, it would be 596.160 x
       298.080 um (177,703 um2), over the block's limit
   * - 60.048 x 124.200 um (23 steps, 1,112 sites)
     - 62.208 x 126.360 um (7,861 um2)
     - 592.704 x 287.280 um
     - 170,272 um2
     - 2.06:1, the smaller block and the nearer to 2:1

The compact tile's core is therefore 60.048 x 124.200 um at 58.05%
utilization, 2.07 times as tall as wide. Its south and north pins are spread
over the edge less 1.5 um at each end, each on its nearest M5 track, in the
release order: the 126 south pins about 0.470 um apart and the 33 symbol pins
about 1.794 um apart. Its 22 M6 bands give the top 660 of the 1,974 M6 tracks
over each tile (see Layers and power).

The block keeps the rules of the table above. Its tile corners go on the
nearest point of the grid of 0.432 um in x and 2.16 um in y. Every tile die
height of whole 5.4 um steps is a multiple of 1.08 um, and with an odd step
count, as 126.36 um is, the channel between the rows stays at 9.72 um and
the north strip at 7.56 um. The floorplan check holds both strips to their
least heights on the placed block, since other heights can squeeze the north
strip: the budget once taken for a die height of 129.33 um (471 rows, not a
whole number of steps) left a channel of 11.07 um and a north strip of 4.59
um, under its least of 6.48 um.

The column's least width of 21.6 um is set before the tile corners go on the
grid, which takes it to 20.74 um from the core's edge to the tiles' halo.
From the array west, it holds the tiles' halo (1.08 um), the west units'
register band (5.6 um), room for their other logic and the AHB-Lite
repeaters, the tile scan lane 16.4 um west of the array, and about 5 um more
for the lane's repeaters and the port buffers at the edge. The lane's offset
is that of the release block, whose lane stands at x = 70 um, 16.4 um west of
its array at x = 86.4 um. Placed from a fixed coordinate, the lane would land
on ``u_tile_0`` (x = 22.9 to 85.1 um), and the repeaters of the west chains,
the paths with the least slack in the release block, would be legalized far
from their planned places. The 371 west pins at 0.384 um take 142.5 um of the
285.12 um edge. The table counts the cells that stand in the column of the
routed compact block of run 22.

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
     - Area
   * - Cells of ``ahb_slave``, ``cfg_crossing``, ``global_config`` and
       ``reset_sync``, and the glue that synthesis flattened beside them
     - 454
     - 141.4 um2
   * - Tile scan repeaters in the lane
     - 156
     - 50.0 um2
   * - Port, AHB-Lite and other repeaters
     - 701
     - 60.4 um2
   * - Hold buffers
     - 81
     - 5.0 um2
   * - Clock cells: the root and the west tap of the ``clk`` trunk, and
       the ``hclk`` tree
     - 34
     - 6.2 um2
   * - Taps and end caps
     - 2,008
     - 58.6 um2

At the strip utilization of 50%, the 263 um2 of logic, repeaters and clock
cells need a column 1.8 um wide, so the least width sets it.

Layers and power
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Power
   * - Tile
     - M1 to M6; M6 keeps to two thirds of its tracks, leaving fixed bands
       free for the top
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6
   * - Top
     - M1 to M7, and the free M6 bands over the tiles
     - M7 straps joining the M8 and M9 mesh to the tiles' M6 pins

In the tile, M6 repeats every 5.76 um: a band of 1.92 um (30 of the 90
tracks) is left free for the top, and the rest carries the tile's own M6
signals and its VDD and VSS straps. The 24 bands give the top 720 of the
2,143 M6 tracks over each tile, a third, and the compact tile's 22 bands give
660 of its 1,974.

The static IR drop limit of 3% per rail is shared out as 1.0% in the tile,
from its M6 pins to its cells, and 2.0% in the top, from its M9 feed points to
the tile pins and its own cells. The drops add, so the two shares together
meet the block's limit.

Timing
~~~~~~

The slow corner is SS, 0.63 V, 100 C, with 5% OCV on cells and nets. Hold is
checked at FF too. Cells are LVT by default, flip-flops and clock buffers
included. SLVT is allowed by slack, for at most 28% of the cells of each tile
and of the top.

A register-to-register path has 941 ps less 28 ps of uncertainty, about 24 ps
of setup and the scan flip-flop's clock to output at its load (75 to 90 ps),
each with the 5% late derate. That leaves 720 to 750 ps of logic. The tap
accumulate is the longest loop: a one-hot leak select, a 3:2 compressor, a
20-bit adder, saturation picked from the sign bits in parallel with the
adder, and the load mux.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Block sample inputs to ``sample_port``
     - 941 - 376 = 565 ps, less uncertainty
   * - ``symbol_port`` to block symbol outputs
     - 565 ps, less uncertainty
   * - AHB-Lite inputs and outputs
     - 2.5 - 1.375 = 1.125 ns, less uncertainty
   * - ``sample_port`` to a north-row tile input register
     - One cycle, about 140 um over the south row
   * - ``tile_link`` to a tile, a tile to ``tile_link``
     - One cycle
   * - Tile ports
     - 40% of the period outside the tile, against the mean clock arrival
   * - Crossings between ``hclk`` and ``clk``
     - ``set_max_delay`` 941 ps with ``-ignore_clock_latency``

The compute clock enters on the west edge and runs as a trunk along the south
strip, with spines up the channels to the tiles. The top balances its own
registers against the tiles' clock pins and their internal insertion delay.

ECO 1: symmetric error saturation
---------------------------------

With the -8 to 7 clamp a clipped error is 8 when negative and 7 when
positive. In every slot code the error's sign follows the symbol's distance
from its target, so clipped errors step the taps further one way than the
other. ECO 1 clamps each component to -7 to 7. Nothing else of the function
changes: the widths, registers, ports, latencies, the squared error's formula
and the MSE windows stay. The squared error per component is at most 49
where a negative clip read 64.

The floor shifts of the tap update keep a one-LSB asymmetry of their own,
which ECO 1 does not remove. A negative step is one LSB larger than a
positive one whenever 2^k does not divide the gradient. With ``k`` = 3 and
``x`` = 1, an error of +7 steps the tap by 0 and -7 by -1, as -8 did, so at
such a ``k`` the change shows only in the squared error.

Gate-level change
~~~~~~~~~~~~~~~~~

Each of the four error registers of a tile (X and Y, I and Q) is loaded at
edge 8 with the saturated value. With ``d[3:0]`` the released next state,
only the pattern 1000 (-8, from an in-range -8 or the negative clamp)
changes, to 1001, so only bit 0's next state differs:

.. code-block:: text

   d0_new = d0 | (d3 & ~d2 & ~d1)

Of the 16 patterns of ``d``, this gives exactly -7 to 7, and no width
downstream changes. The formula holds for D pins that carry the true value.
For D pins that carry the complement ``p = ~d`` the same clamp is
``p0_new = p0 & (p3 | ~(p2 & p1))``.

Layout plan
~~~~~~~~~~~

ECO 1 is made on the routed ``eq_tile`` of release 1.2, which stays as it is
and keeps building. A NOR2 of bits 2 and 1 and an AO21 with bit 3 and bit 0
go in front of the functional D pin of each bit-0 flop, four flops a tile, in
the row fill beside that flop. Only the fill where they stand is taken out.
The ECO script finds the flops and their D nets by query and checks, before
it connects anything:

- The polarity of every error flop. The error flops' outputs are held at
  the patterns of known error values, read once as true values and once as
  complements, and the constants on the squared error's D pins are read.
  Only one reading may give the sums of squares for every pattern.
- Every load of the old bit-0 net. It must load its flop alone, since
  another register that holds the saturated value would keep -8.

The patched netlist is proved equal to the patched RTL before routing. The
old bit-0 wires are cut back from the flops' D pins, and the router extends
them and routes the new nets on M1 to M4 only, so that the tile's M5 pins and
the M6 bands left to the block are untouched. Every wire and via from V4 up
is compared with release 1.2's, and the ECO'd tile's abstract must equal
release 1.2's. No start cell moves, and the clock tree, scan chains, pins,
outline and grid are unchanged. The clamp adds one or two gates to the path
into bit 0, so setup at SS in the saturate stage is the figure to watch; hold
can only improve.

.. list-table::
   :header-rows: 1

   * - Level
     - Start
     - Frozen
   * - ``eq_tile_eco1``
     - Routed ``eq_tile`` of release 1.2
     - Ports, pins, pin order, outline, placement of every start cell, clock
       tree, and all wiring from V4 up; only fill may go
   * - ``eq_top_eco1``
     - Routed ``eq_top`` of release 1.2
     - Its whole database; it takes the ECO'd tile's GDS, netlist, Liberty
       and power

Both levels have the limits of ``eq_tile`` and ``eq_top``. The 19 GBd grade
and the compact outline keep the function of releases 1.0 to 1.2.

Revision B
----------

Release 1.3 carries ECO 1's clamp only in the ECO build, which is not signed
off. The sign-off's proof cannot follow the tap bank's gradient products from
the released netlist to a new synthesis of the patched RTL, because synthesis
builds those products anew for any edit of the RTL. Revision B therefore takes
ECO 1's patched sources through the whole flow from synthesis. They are the
frozen RTL with ECO 1's patch, the patched testbench and the cases of the
patched model, made as for the ECO build. Every proof then compares the layout
with its own synthesis. The function is that of the ECO build (see ECO 1:
symmetric error saturation), and the new layout is also used to recover
power.

Revision B is the 17 GBd grade on the release outline. Its ports, pin shapes
and pin order, the tile and block outlines, the layers and M6 bands, the power
grid and bumps, the scan chains, the latencies and every limit of ``eq_tile``
and ``eq_top`` are unchanged. A chip that took the release outline at 17 GBd
can take revision B without a change to its floorplan. The 19 GBd grade and
the compact outline keep the -8 clamp. You build revision B with ``make
REV=b``, beside the other builds, whose levels stay as released.

.. list-table::
   :header-rows: 1

   * - Level
     - Start
     - Limits
   * - ``eq_tile_revb``
     - The patched RTL, synthesized
     - Those of ``eq_tile``, and the tile's power budget below
   * - ``eq_top_revb``
     - The frozen top RTL and the views of ``eq_tile_revb``
     - Those of ``eq_top``, and the block's power budget below

Power budget
~~~~~~~~~~~~

Nearly all of the power is dynamic. The whole sign-off of the ECO build from
commit ``37b926d``, on the sign-off's workload at TT and 941 ps, splits it as
follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Total
     - Clock network
     - Flip-flops
     - Other logic
     - Leakage
   * - ``eq_tile_eco1``
     - 5.128 mW
     - 1.293 mW in 248 tree buffers (93 ``BUFx12f``, 155 ``BUFx6f``) for
       3,866 flops and 74 ICGs (48 ``ICGx8DC``)
     - 1.819 mW (3,685 ``SDFHx1``)
     - 2.016 mW, of which 0.69 mW in 9,115 buffers and inverters (1,840
       ``BUFx2``)
     - 0.044 mW
   * - ``eq_top_eco1``, own cells
     - 8.45 mW
     - 3.70 mW in 608 tree buffers (3.51 mW) and 106 ICGs
     - 3.53 mW (5,570 flops)
     - 1.22 mW, of which 0.99 mW in 9,904 buffers
     - Small

The clock networks are the largest share that the layout can change. The
budgets follow from the terms below. The patched RTL synthesizes to about 236
more cells than the released tile (28,401). A slower clock edge at the sinks
costs some of what a lighter tree saves (see Power levers).

.. list-table::
   :header-rows: 1

   * - Level
     - Term
     - Power
   * - Tile
     - ECO build
     - 5.128 mW
   * - Tile
     - About 236 more cells from the patched RTL
     - +0.02 mW
   * - Tile
     - Clock network 30% lighter
     - -0.39 mW
   * - Tile
     - Cells downsized and buffers removed in the rest
     - -0.05 mW
   * - Tile
     - Clock-pin energy at slower sink edges, at most
     - +0.04 mW
   * - Tile
     - Estimate
     - About 4.75 mW
   * - Block
     - Sixteen tiles at the tile budget
     - 76.80 mW
   * - Block
     - Top's own cells, ECO build
     - 8.45 mW
   * - Block
     - Top's tree buffers 25% lighter
     - -0.88 mW
   * - Block
     - Estimate
     - About 84.4 mW

The power budgets are at most 4.80 mW for ``eq_tile_revb`` and 85.0 mW for
``eq_top_revb``, as the sign-off's power on its workload at TT. They are 6.4%
and 6.1% under the ECO build's tile and block. The block counts each tile at
the power of the tile's own whole sign-off run, which the sign-off takes by
default for a hardened block, and not at a typed figure. The block's IR drop
uses the same value.

Power levers
~~~~~~~~~~~~

The RTL takes ECO 1's patch and nothing else, so the flops' clock gating,
which is in the RTL, stays. The power is recovered in the layout of both
levels:

- The clock trees: buffer sizes, sinks per buffer and levels, ICGs sized to
  their fanout and placed among their flops, and the top's trunk and spines,
  with the tiles' clock pins as their sinks.
- Cells downsized where the routed slack allows.
- Buffers removed where neither slew nor hold needs them.

A lighter tree must keep the sinks' clock slew at TT near today's, about
28 ps. The flops' clock-pin energy rises by 4 to 5% between 28 and 55 ps of
slew, which would take back part of what the tree saves. Revision B's own
routed tile and block are measured first, with the release settings and by
the groups above, and each lever is sized from that measurement.

Clock at the block edge
~~~~~~~~~~~~~~~~~~~~~~~

The chip balances its clock to the block's mean insertion delay, 574.7 ps at
SS for the released block, and the 376 ps budgets of the sample and symbol
ports count from it. Revision B's mean insertion at SS, TT and FF must
therefore stay within 10 ps of release 1.2's (Covellite-EQ integration notes,
Clocks). A larger change is allowed only as a change that the chip must take,
with the new figures in the integration notes (Covellite-EQ integration
notes, Revision B).

The constraints derate early delays by 0.95 and late ones by 1.05. Each
picosecond added to the branches of the tree that two registers do not share
therefore costs 1.05 - 0.95 = 0.1 ps of setup and 0.1 ps of hold. The flat
hold margin of +7.0 ps at FF bounds that growth on the paths between the top
and the tiles to well under 70 ps, and hold at FF is checked flat on every
layout. The clock pin delay in the tile's Liberty views changes with its
tree, and the top balances its own registers against the new value.
