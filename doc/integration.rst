Covellite-EQ integration notes
==============================

You receive ``eq_top`` as a hardened block, ready to place in the chip. It
contains 16 instances of the hardened tile ``eq_tile`` in two rows of eight,
with the control top's logic in a strip along the south edge, a strip along
the north edge and a column on the west edge. The tiles are already placed
and routed inside the block, so you never place them yourself. This note
gives what you need to place, power, clock, constrain and test the block. The
function and the register map are in the Covellite-EQ specification and the
Covellite-EQ interface.

Figures below name the run of ``runs/`` that measured them, or the script or
setting that fixes them.

Speed grades
------------

The block comes in two speed grades, and at ``g17`` on a second, compact
outline (see Compact outline). The grades are ``g17``, release 1.0's, with the
compute clock at 941 ps (1.0625 GHz, 17 GBd per polarization), and ``g19``
at 842 ps (1.1876 GHz, 19 GBd per polarization). Both have the same
function, registers, ports, pin places, outline, supply pins and cycle
behaviour (port latency and tap-update latency), so that the chip can take
either without a change to its floorplan, its netlist or its tests. The rest
of this note gives the figures of ``g17`` from run 15, the release run of
1.0.1, which run 20, the release run of 1.1, repeated; where ``g19``
differs, this section says so.

.. list-table::
   :header-rows: 1

   * - Item
     - ``g17``
     - ``g19``
   * - ``clk``, functional
     - 941 ps
     - 842 ps
   * - Sample input and symbol output budgets (40% of the period)
     - 376 ps
     - 337 ps
   * - Every other port on ``clk``, functional (40%)
     - 376.4 ps
     - 336.8 ps
   * - Crossings and ``rst_n``, bound
     - 941 ps
     - 842 ps
   * - ``hclk``, AHB-Lite budgets, scan shift
     - 2.5 ns, 1,375 ps, 100 MHz
     - the same
   * - Hand-off folder (``make handoff``, ``make GRADE=g19 handoff``)
     - ``build/handoff``
     - ``build/handoff_g19``
   * - Each tile's power, workload at TT (sign-off)
     - 5.13 mW (run 20)
     - 5.41 mW (run 20)
   * - Block power, workload at TT (sign-off)
     - 90.5 mW (run 20)
     - 96.0 mW (run 20)
   * - Static IR drop, block (limit 2.0%)
     - 1.38% (run 20)
     - 1.61% (run 20)
   * - SLVT share of the cells, tile / top
     - 0.70% / 7.21% (run 20)
     - 9.98% / 10.04% (run 20)
   * - Clock insertion, ``clk``, SS mean (``make clock-report``)
     - 574.7 ps (run 20)
     - 583.4 ps (run 20)

What the 19 GBd grade's layout does otherwise (runs: The 19 GBd grade), none
of which an integrator sees at the block's pins:

- The tile's cells are re-synthesized and repaired at 842 ps, with more of
  them SLVT, and its utilization in the same outline is 59.2% at the
  floorplan (58.1% for ``g17``).
- The block's tile scan chains carry inverting repeaters, an even number a
  chain, so their values are not inverted; the chains' lengths and order are
  those of ``g17``.
- The tile's scan inputs keep 9.5 ps of hold at FF in the tile alone (9.1
  ps on its own FF Liberty view in shift mode); in the block they have over
  100 ps from its repeater chains.
- The clock's mean insertion differs by 8.7 ps at SS between the grades:
  balance your tree to the figure of the grade that you take.

Read each grade's timing views, netlists, SPEF and SDC only from its own
hand-off folder: the cell names (``eq_tile``, ``eq_top``) are the same in
both, and the views of one grade do not describe the other. Each folder's
``MANIFEST`` names its grade and period on its third line.

Compact outline
---------------

Release 1.2 adds the block on a second outline, at the 17 GBd grade only
(``make OUTLINE=compact``, levels ``eq_tile_compact`` and
``eq_top_compact``). Its function, registers, ports, clocks, constraints,
port budgets, pin edges and pin order along each edge, orientation, layers
and cycle behaviour are those of ``g17`` on the release outline, so your
netlist, constraints and tests do not change. Its tiles are shorter and
wider, so the block is 592.704 x 287.280 um (170,272 um2) instead of 617.760
x 308.880 um, and the west column that the release outline pads to 2:1 keeps
only its least width. What differs for you is below; the rest of this note
holds for both outlines.

.. list-table::
   :header-rows: 1

   * - Item
     - Release outline (``g17``)
     - Compact outline
   * - Die, core (um)
     - 617.760 x 308.880, core 615.600 x 306.720
     - 592.704 x 287.280, core 590.544 x 285.120
   * - Sample pins, south edge, M5
     - x = 87.420 to 614.556 um
     - x = 23.916 to 589.548 um
   * - Symbol pins, north edge, M5
     - x = 87.420 to 614.556 um, y = 308.880
     - x = 23.916 to 589.548 um, y = 287.280
   * - Compute clock, reset and top scan, west edge, M4
     - y = 1.980 to 6.588 um
     - The same
   * - Tile scan chains, west edge, M4
     - y = 6.972 to 178.236 um
     - y = 6.972 to 167.436 um
   * - Fabric clock, AHB-Lite and the ``hclk`` chain, west edge, M4
     - y = 180.636 to 219.420 um
     - y = 169.836 to 208.620 um
   * - M9 supply straps (the supply pins)
     - VDD and VSS pairs every 21.6 um from x = 6.48 um
     - The same pitch and start, 28 VDD and 27 VSS straps
   * - Supply bumps assumed by the sign-off
     - 14 x 7, first column at x = 28.08 um, rows centred (y = 24.84 um
       and up)
     - 14 x 7, first column at x = 13.68 um, rows midway between an M8 VDD
       strap and the VSS strap above it (y = 8.08 um and up),
       ``signoff/eq_top_compact.bumps.toml``
   * - Clock insertion, ``clk``, SS mean (``make clock-report``)
     - 574.7 ps (run 20)
     - 583.5 ps (run 23)
   * - Each tile's power, workload at TT
     - 5.13 mW (run 20)
     - 5.12 mW (run 23)
   * - Block power, workload at TT
     - 90.5 mW (run 20)
     - 90.8 mW (run 23)
   * - Static IR drop, block (limit 2.0%), VDD / VSS
     - 1.38% / 1.26% (run 14, unchanged since)
     - 1.24% / 1.30% (run 23)
   * - Hand-off folder
     - ``build/handoff``
     - ``build/handoff_compact``

Pin pitches along each edge differ with the outline, because each tile's
field spreads over its own column: the sample pins stand about 0.63 um apart
and the symbol pins about 0.95 um apart under each compact tile. The LEF
abstract of the hand-off gives every pin's place. The compact block's IR
figure holds only for the bumps in the table. The sign-off read 2.36% on VDD
with the rows centred on the die, so if your bumps stand elsewhere, run the
analysis again with your feed points. Read the compact block's views, SPEF
and SDC only from its own hand-off folder, whose ``MANIFEST`` names the
outline on its fourth line: the cell names are the same on both outlines.

ECO 1
-----

Release 1.3 carries ECO 1, which clamps each error component to -7 to 7
where releases 1.0 to 1.2 clamp it to -8 to 7 (Covellite-EQ specification,
ECO 1: symmetric error saturation). It is made on the 17 GBd layouts of the
release outline alone (``make ECO=eco1``, levels ``eq_tile_eco1`` and
``eq_top_eco1``, hand-off in ``build/handoff_eco1``). The 19 GBd grade and the
compact outline keep the released clamp. The ECO adds eight cells to each
tile and reroutes 24 of its nets on M1 to M4. The block's own database,
its ports, pins, clocks, constraints, budgets and cycle behaviour are
those of release 1.2, so your floorplan, routing and constraints do not
change, but the squared error on ``err_sq`` and the MSE registers read
other values once a component clips below -7.

Against release 1.2's hand-off (run 23), the files compare as follows:

.. list-table::
   :header-rows: 1

   * - File
     - Against release 1.2
     - What you do
   * - ``eq_tile.lef``, ``eq_top.lef``
     - Equal by hash
     - Nothing
   * - ``eq_top.v``
     - Equal by hash: the block's netlist instantiates the tiles by name
     - Nothing; take the tile's netlist below
   * - ``eq_top.spef``
     - Equal but for the ``*DATE`` line
     - Nothing
   * - ``eq_tile.gds``, ``eq_top.gds``
     - Differ: the tile's clamp cells and their wires
     - Swap both
   * - ``eq_tile.v``, ``eq_tile.spef``
     - Differ: eight cells and the wires of 24 nets
     - Swap both for gate-level simulation and flat timing
   * - ``eq_tile_*.lib``, ``eq_top_*.lib``
     - Differ in the area alone, 0.7 um2 more a tile and 11.2 um2 more for
       the block; every timing arc is the same
     - Swap all six, or keep release 1.2's for timing
   * - ``eq_tile_*.sdc``
     - Differ: the budgets count from the tile's clock arrivals on its
       netlist and SPEF, which moved by 0.2 ps
     - Swap them if you time the tile alone
   * - ``eq_top_*.sdc``
     - Equal but for the comment that names the files they were read on
     - Nothing

Read the ECO's views only from ``build/handoff_eco1``, whose ``MANIFEST``
names its commit. A chip that mixes an ECO 1 block with a release 1.2 model
of the equalizer sees other squared errors and, at small ``k``, other taps
and symbols.

Revision B
----------

Revision B is the drop-in for the 17 GBd block on the release outline with
ECO 1's function (Covellite-EQ specification, Revision B). It is built anew
from synthesis with ``make REV=b`` (levels ``eq_tile_revb`` and
``eq_top_revb``, hand-off in ``build/handoff_revb``), so every proof compares
its layout with its own synthesis. Its ports, pin shapes and pin order,
outlines, layers, M6 bands, power grid, bumps, scan chains, latencies and
constraints are those of release 1.2, so your floorplan and routing do not
change. Its clock trees are lighter: the tile draws 4.749 mW and the block
84.17 mW on the sign-off's workload at TT, against 5.128 mW and 90.53 mW
for the ECO build (run 29).

Revision B serves only a chip on the release outline at 941 ps. The 19 GBd
grade and the compact outline keep the -8 clamp of releases 1.0 to 1.2, so a
chip built on either of them cannot take revision B, and an ECO 1 function
at those builds needs a revision of its own.

Against release 1.2's views (run 29 rebuilt release 1.2 beside revision B,
with final layouts and netlists equal by hash to run 25's), the files
compare as follows:

.. list-table::
   :header-rows: 1

   * - File
     - Against release 1.2
     - What you do
   * - ``eq_tile.lef``, ``eq_top.lef``
     - The same size, class, 161 and 1,656 pins, each with its direction,
       layer and shapes; only the tile's ``cfg_wdata[8]`` reaches 47 nm
       further into the tile, where the tile's own wire leaves it. The
       obstructions of M2 to M7 follow the new routing (the tile's M6
       obstructions cover 3,742 um2 against 3,548, all outside the M6
       bands)
     - Swap both; the floorplan and the top's routing channels are
       unchanged
   * - ``eq_tile.gds``, ``eq_top.gds``
     - Differ: a new layout of every tile and of the top
     - Swap both
   * - ``eq_tile.v``, ``eq_top.v``, ``eq_tile.spef``, ``eq_top.spef``
     - Differ: a new synthesis, clock trees and routing
     - Swap all four for gate-level simulation and flat timing
   * - ``eq_tile_*.lib``, ``eq_top_*.lib``
     - Differ: every timing arc, and the tile's clock-pin insertion (at the
       least input slew 180.1 ps at SS, 137.7 ps at TT and 114.5 ps at FF,
       against 165.7, 125.1 and 102.6 ps)
     - Swap all six
   * - ``eq_tile_*.sdc``, ``eq_top_*.sdc``
     - The same budgets and exceptions; the port delays count from
       revision B's own clock arrivals, so their values move with the
       insertion (the block's ``samp_*`` maximum input delay at SS from
       954.5 to 963.8 ps)
     - Swap all twelve if you time a level alone

The block's clock insertion moves by more than 10 ps at SS and TT, which is
a change that your chip must take. Balance the block's clock pin to the new
mean insertion in the table below, not to release 1.2's, or the sample and
symbol ports lose the difference from their 376 ps budgets. The figures are
from ``make REV=b clock-report`` in run 29, measured as for the table under
Clocks.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Mean insertion, release 1.2 (ps)
     - Mean insertion, revision B (ps)
     - Change (ps)
     - Skew, revision B (ps)
   * - SS
     - ``clk``
     - 574.7
     - 592.9
     - +18.2
     - 40.5
   * - TT
     - ``clk``
     - 441.6
     - 454.2
     - +12.6
     - 33.2
   * - FF
     - ``clk``
     - 366.5
     - 376.3
     - +9.8
     - 40.1
   * - SS
     - ``hclk``
     - 108.7
     - 105.0
     - -3.7
     - 2.3

Most of the change comes from the tile: its clock gates, sized among ICGx1
to ICGx5 instead of the DC gates, and its larger sink clusters put about
14 ps more between the tile's clock pin and its registers at SS, and the
top's tree follows the tiles' pins. The AHB-Lite budgets of 1.375 ns count
from ``hclk``'s insertion in the same way, which moved by less than 10 ps.

Outline and orientation
-----------------------

The block is a rectangle of 617.760 x 308.880 um (190,814 um2), exactly 2:1,
with a core of 615.600 x 306.720 um inside a margin of 1.08 um
(``flow/eq_top/floorplan.tcl``, and run 9 for the area). Place it in R0
only. Its pins stand on M4 and M5 in their preferred directions, its edges
face fixed neighbours, and every check of the block was run in that
orientation.

.. list-table::
   :header-rows: 1

   * - Edge
     - Faces
   * - South
     - The block that sends the samples, abutting
   * - North
     - The block that takes the symbols, abutting
   * - West
     - The AHB-Lite fabric, the sources of both clocks and both resets, and
       the scan controller
   * - East
     - Anything. The east edge has no pins.

Subcarriers 0 to 7 lie in the south row from west to east and 8 to 15 above
them. The sample and symbol pins of subcarriers ``c`` and ``c + 8`` lie
under column ``c``, so each subcarrier's pins face its own tile.

Put the block's origin on a multiple of 0.048 um in x and y. Its pins stand
on M4 and M5 tracks that start at 0.012 um with a pitch of 0.048 um
(``flow/eq_top/pins.tcl``), and the offset keeps them on your tracks.

Pins
----

Every signal pin is on M5 on the south and north edges and on M4 on the west
edge (``flow/eq_top/settings.tcl``). The LEF abstract gives the place of each.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Pins
     - Edge and layer
     - Pitch
   * - Samples
     - ``samp_data[767:0]``, ``samp_valid``, ``samp_frame``
     - 770
     - South, M5
     - 96 pins under each column, spread over the tile width less 1.0 um at
       each end, about 0.58 um apart. The valid and the strobe stand in
       the middle channel.
   * - Symbols
     - ``sym_data[511:0]``, ``sym_valid``
     - 513
     - North, M5
     - 64 pins under each column, about 0.88 um apart. The valid stands in
       the middle channel.
   * - Compute clock, reset and top scan
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - 13
     - West, M4, from 2.0 um above the south corner
     - 0.384 um
   * - Tile scan chains
     - ``tile_scan_in[127:0]``, ``tile_scan_out[127:0]``
     - 256
     - West, M4, the south row's tiles beside the south strip and the north
       row's around the channel between the rows
     - 0.384 um, 16 pins a tile, inputs and outputs interleaved
   * - Fabric clock, bus reset, AHB-Lite and the ``hclk`` chain
     - ``hclk``, ``hresetn``, the AHB-Lite ports, ``scan_in[5]``,
       ``scan_out[5]``
     - 102
     - West, M4, above the tile chains
     - 0.384 um
   * - Supply
     - ``VDD``, ``VSS``
     - Straps
     - M9, over the whole block
     - 21.6 um, see Power

Within each column the south tile's field comes first, from the west. The
pin pitches on the south and north edges vary by one track (0.048 um),
because each pin is moved to its nearest track.

Routing layers
--------------

The block routes its signals and clocks on M1 to M7 over its whole area,
and its tiles stay within M1 to M6. Do not route any signal of the chip over
the block on M1 to M7.

M8 and M9 carry the block's supply mesh alone (``flow/eq_top/grid.tcl`` with
the values of ``settings.tcl``). On each of the two layers the straps come
in pairs, a VDD strap and a VSS strap, each 1.6 um wide with 1.6 um between
them. A pair repeats every 21.6 um, starting 5.4 um from the core edge. M8
runs horizontally and M9 vertically. The M9 straps are the block's supply
pins.

Between the pairs, 16.8 um of every 21.6 um is free on M8 and on M9. You can
use that space for your own wires, at the kit's spacing from the straps.
Note that such a wire couples to the block's M7 wires below it, and the
block's extraction does not include it.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, with no power
domains. You feed both from above, onto the M9 straps. The M9 straps reach
the M8 straps, which reach the top's M7 straps, and those carry the supply
down to the top's rows and to the tiles' M6 supply pins.

Feed points
~~~~~~~~~~~

The sign-off assumed a checkerboard of 16 um bumps at a pitch of 43.2 um (two
M9 strap pitches), centred on the die, with VDD and VSS alternating. That
gives 14 columns and 7 rows, 49 bumps on each net. Each bump feeds the M9
strap of its net under it at three points 5.33 um apart, 147 points a net.
``flow/eq_top/bumps.py`` wrote these points from the grid of the layout,
and they stand in the ``[power]`` table of ``signoff/eq_top.toml``.

Place your bumps over the block in this pattern, or denser. If they differ in
pitch, size, net or place, the top's IR figure below no longer holds, and
the analysis must be run again with your feed points in that table.

IR drop
~~~~~~~

The static IR drop limit is 3% per rail for the block, shared out as 1.0% in
each tile, from its M6 pins to its cells, and 2.0% in the top, from the M9
feed points to the tile pins and its own cells (Covellite-EQ specification,
Layers and power). The two drops add. The analysis is static, at the typical
corner, on the power of the testbench's workload. The block's analysis
counts each tile at the 5.13 mW that the tile draws in its own run.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Run
   * - Tile, M6 pins to cells
     - 1.0%
     - 0.21% on VDD, 0.22% on VSS
     - Run 14
   * - Top, M9 feed points to tile pins and cells
     - 2.0%
     - 1.38% on VDD, 1.26% on VSS
     - Run 14
   * - Block, the two added
     - 3.0%
     - 1.60% at most (VDD)
     -
   * - Your grid, from your supply to the bumps
     - None of the 3%
     -
     -

The README's table gives the figures of run 15, the release run of 1.0.1. By budget
none of the 3% is left to your grid, because the two shares use all of it,
counted from the bumps. Your grid's drop from the supply to the bumps must
therefore come out of the chip's own budget. The measured drops add up to
1.60% at most, on VDD, so about 1.4% of the 3% was unused in run 15. If you count
your grid against the block's limit, it can take no more than that.

Clocks
------

The block has two clocks, ``clk`` and ``hclk``, with no relation of phase
between them. Every signal that crosses between them is synchronized inside
the block, or is a payload held while a synchronized request or acknowledge
is pending.

The register crossing needs one relation of frequency, which holds while
both clocks run. The ``clk`` period must be shorter than the ``hclk`` period
by at least 0.471 ns, half of the delay to which the constraints bound each
crossing path. That bound is one functional ``clk`` period: 941 ps at
``g17``, and 842 ps at ``g19``, which the same figure covers.

.. code-block:: text

   T(clk) <= T(hclk) - 0.471 ns

The functional clocks meet it with 1.088 ns to spare at ``g17`` (941 ps
against 2.5 ns). The relation is what lets a write in flight when
``hresetn`` falls be taken, if at all, before the crossing loads its payload
again (Covellite-EQ specification, Resets), and that after either reset the
compute side sees the request low before the next access raises it.
With a slower ``clk``, an access can hold ``hreadyout`` low until
``hresetn``, the first access after ``hresetn`` can take the reply of the
access that the reset abandoned, and a write in flight when ``hresetn`` falls
can land with a mix of its own and a cleared address and data.

Shift mode runs both clocks at 10 ns, which breaks the relation. At those
clocks ``rst_n`` may be applied at any time and accesses complete, but
``hresetn`` must not be applied while an access waits (``hreadyout`` low).

Either clock may stop, between whole cycles, while neither reset is applied,
except ``clk`` before its third rising edge after ``rst_n`` rises. An access
in flight then waits until both run again.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Scan shift
     - Setup / hold uncertainty
   * - Compute
     - ``clk``
     - 1.0625 GHz (941 ps)
     - 100 MHz (10 ns)
     - 28 ps / 8 ps
   * - Fabric
     - ``hclk``
     - 400 MHz (2.5 ns)
     - 100 MHz (10 ns)
     - 75 ps / 8 ps

The block was timed with these uncertainties, so the jitter of your sources
must fit within them, and with a ``BUFx4_ASAP7_75t_L`` driving each clock
pin.

``clk`` enters at the south end of the west edge and runs as a trunk along
the south strip, with spines up the channels to the tiles. The block builds
its own trees from both pins, and balances its registers against the tiles'
clock pins and their own insertion delay (``flow/eq_top/clock_tree.tcl``).

The port budgets below count from the mean clock arrival at the block's
registers, not from the clock pin. Take the block's mean insertion delay as
the latency of its clock pin when you balance your tree, so that the
neighbours' registers and the block's see the same edge. The table gives the
insertion delay of run 15, the release run of 1.0.1, from ``make clock-report``, which
times the routed block flat in the functional mode, on the extracted wires of
both levels with the 5% derates. Insertion runs from the clock pin to the
clock pin of every register, those inside the 16 tiles included. Earliest is
the least arrival of the early analysis, latest the greatest of the late
analysis, and skew the spread of the late arrivals.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Mean insertion (ps)
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
   * - SS
     - ``clk``
     - 574.7
     - 478.3
     - 590.9
     - 37.7
   * - SS
     - ``hclk``
     - 108.7
     - 92.1
     - 111.1
     - 4.8
   * - TT
     - ``clk``
     - 441.6
     - 368.7
     - 451.1
     - 25.1
   * - TT
     - ``hclk``
     - 80.2
     - 67.7
     - 82.8
     - 5.0
   * - FF
     - ``clk``
     - 366.5
     - 305.0
     - 374.8
     - 28.3
   * - FF
     - ``hclk``
     - 63.9
     - 53.7
     - 66.8
     - 5.4

The sign-off also measures the skew among the registers behind the ports.
In run 15 it was 25.4 ps at SS, 15.1 ps at TT and 13.7 ps at FF, against a
limit of 47 ps.

Resets
------

Each reset can be applied alone, and each clears one clock domain. Both
clocks must run during either reset, because each side of the crossing must
see the other's reset before it ends, which the minimum lengths below allow
with the clocks in the relation given under Clocks.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - Assertion and release
   * - ``rst_n``
     - Compute
     - 24 ``clk`` cycles and 8 ``hclk`` cycles, whichever is longer
     - Both asynchronous. The block synchronizes the release.
   * - ``hresetn``
     - Fabric
     - 4 ``hclk`` cycles
     - Both on an ``hclk`` edge, timed as an AHB-Lite input

At the functional clocks the longer part of the ``rst_n`` minimum is the 24
``clk`` cycles (22.6 ns against 20 ns). In shift mode, with both clocks at
10 ns, it is 240 ns.

From the first ``clk`` edge after ``rst_n`` falls until it rises, samples
are ignored and ``sym_valid`` and ``sym_data`` are low. The fabric domain
keeps running. ``ID`` and ``STATUS`` answer OKAY, and any
access to compute-domain state ends with ERROR. ``STATUS.compute_reset``
reads 1 from 2 or 3 ``hclk`` edges after ``rst_n`` falls. An access that was
waiting when ``rst_n`` fell ends with ERROR, or completes with the data read
before the reset if its reply had already crossed. A write never lands after
the reset, so every compute-domain register reads its reset value.

After ``rst_n`` rises, the block ignores samples at the first two rising
edges of ``clk`` and accepts them from the third, so a strobe at the third
edge starts the first frame. On the bus, an access to compute state
completes from the fifth ``hclk`` cycle on, counting the cycle that begins at
the first ``hclk`` edge after ``rst_n`` rises as the first. The interface
description gives which accesses before that end with ERROR (Covellite-EQ
interface, AHB-Lite slave).

While ``hresetn`` is low, ``hreadyout`` is high and ``hresp`` low from the
first ``hclk`` edge of the reset, and the compute domain goes on equalizing
with its configuration. An access in flight when ``hresetn`` falls is
abandoned. The interface description gives what becomes of a write in
flight, how long the first access after the reset may wait, and what
``STATUS.compute_reset`` reads in the first cycles after it (Covellite-EQ
interface, AHB-Lite slave). The master may change ``hwdata`` and the other
inputs with ``hresetn``, with the clocks in the relation given under Clocks.

Applied together, in either order and overlapping, each reset needs its own
minimum length. Both domains are then cleared and an access in flight is
abandoned. From the third cycle after ``hresetn`` rises,
``STATUS.compute_reset`` shows the compute domain, and once it reads 0,
every register reads its reset value and accesses complete. The testbench
applies both at their minimum lengths in a random order, up to five ``hclk``
cycles apart, and reads every register afterwards.

After the compute reset every tile is off, its taps are zero and the
schedule holds code 0 in every slot. Software then sets up each tile and switches it on, as
the Covellite-EQ interface describes under Address map.

Scan
----

Every flip-flop of the block is a scan flip-flop, except the two of the
compute reset synchronizer. The chains were inserted and stitched in the
layout, so the netlist that you receive has them and the RTL does not. No
chain crosses between clocks. The kit's scan flip-flop has only an inverted
output, so the data invert from each cell of a chain to the next.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flip-flops)
     - Ports
   * - 5 top chains (0 to 4)
     - ``clk``
     - 1,093 or 1,094
     - ``scan_in[4:0]``, ``scan_out[4:0]``
   * - 1 top chain (5)
     - ``hclk``
     - 102
     - ``scan_in[5]``, ``scan_out[5]``
   * - 128 tile chains, 8 in each tile
     - ``clk``
     - 483 or 484
     - ``tile_scan_in[8*t + c]``, ``tile_scan_out[8*t + c]`` for chain ``c``
       of tile ``t``

All lengths come from the project's scan checks in run 15's ``make
signoff``, whose shift simulation of the final netlists shifted through
every chain of both levels.

To shift, run both clocks at 100 MHz, each from its own pin, hold ``scan_en``
high and hold ``rst_n`` and ``hresetn`` high (released), as the shift
simulation does. ``scan_en`` is also the test enable of every clock gate, so
all gates are open while it is high. Hold ``scan_en`` low in functional
operation.

The shift constraints assume the following:

- Both clocks at 10 ns, each from its own port, with the functional
  uncertainties and the 5% derates.
- ``scan_en`` constant at 1. Neither mode times ``scan_en`` as it changes,
  so change it only while the clocks run at the shift period. The layout
  bounds its buffer tree to 6 ns, 60% of the shift period.
- Every port with 40% of its clock's period outside the block (4 ns), and a
  minimum delay of 0.
- The crossings between ``clk`` and ``hclk`` bounded to 941 ps, as in the
  functional mode.

Flat timing in shift mode gave +315.2 ps of setup at SS and +6.9 ps of hold
at FF (run 15).

Port budgets
------------

Each budget is the delay outside the block, from the mean clock arrival at
the block's registers. An input budget of 376 ps leaves the block 565 ps, less
uncertainty, from the pin to its first register. Every port has a minimum
delay of 0, so the block needs each input to hold its value until that
arrival, and holds each output until it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
     - Driver or load assumed
   * - ``samp_data``, ``samp_valid``, ``samp_frame``
     - ``clk``
     - 376 ps in
     - 4 ns in
     - ``BUFx2_ASAP7_75t_L``
   * - ``sym_data``, ``sym_valid``
     - ``clk``
     - 376 ps out
     - 4 ns out
     - 4 fF
   * - AHB-Lite inputs and ``hresetn``
     - ``hclk``
     - 1.375 ns in
     - 4 ns in
     - ``BUFx4_ASAP7_75t_L``
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     - 1.375 ns out
     - 4 ns out
     - 10 fF
   * - ``scan_in[4:0]``, ``tile_scan_in``, ``scan_en``
     - ``clk``
     - 376.4 ps in (40%)
     - 4 ns in
     - ``BUFx4_ASAP7_75t_L``
   * - ``scan_out[4:0]``, ``tile_scan_out``
     - ``clk``
     - 376.4 ps out (40%)
     - 4 ns out
     - 10 fF
   * - ``scan_in[5]`` and ``scan_out[5]``
     - ``hclk``
     - 1 ns in and out (40%)
     - 4 ns in and out
     - ``BUFx4_ASAP7_75t_L``, 10 fF
   * - ``rst_n``
     - none
     - No input delay, 941 ps from the pin to the synchronizer
     - The same
     - ``BUFx4_ASAP7_75t_L``

The scan ports keep their budget in the functional mode too, because the
scan data path of each flip-flop is timed in every mode. The budgets stand in
``constraints/eq_top_func.sdc`` and ``eq_top_shift.sdc``, which share
``eq_top_common.sdc``.

Hand-off views
--------------

``make handoff`` collects the views of both levels in ``build/handoff/`` and
lists every file in ``build/handoff/MANIFEST``, with its size, SHA-256 and
the make target and script that made it, under the commit that it was built
from. Before it copies the constraints of a mode and corner, it reads them
in OpenSTA on the final netlist and parasitics at that corner, with nothing
set beforehand, and requires the project's own setup and hold slack at every
port to within 0.05 ps. ``make handoff-alone`` then reads each hand-off SDC
in a fresh OpenSTA session with only the hand-off's timing view of its level
at its corner and the kit's cells (which the driving cells name), requires
that it holds nothing but SDC commands and comments and reads without a
warning, and, for the block's functional files at SS and FF, that it gives
the port slacks of ``make views-check`` to within 0.05 ps.

.. list-table::
   :header-rows: 1

   * - File
     - Use it for
   * - ``eq_top.gds``
     - The chip's GDS. It holds the tiles' layout and every cell of the top.
   * - ``eq_top.lef``
     - Floorplan and routing. The abstract gives the outline, the pins and
       the obstructions.
   * - ``eq_top_ss.lib``, ``eq_top_tt.lib``, ``eq_top_ff.lib``
     - Timing of the chip at one corner each, in the functional mode
   * - ``eq_top.v``
     - Gate-level simulation, equivalence and the chip's netlist. It holds
       the scan chains and instantiates ``eq_tile``.
   * - ``eq_top.spef``
     - Flat timing, with ``eq_top.v``. Read ``eq_tile.spef`` for each tile
       instance.
   * - ``eq_top_func_ss.sdc``, ``eq_top_func_tt.sdc``, ``eq_top_func_ff.sdc``
     - The block's functional constraints at SS, TT and FF. Read each with
       the Liberty view of its corner (``eq_top_ss.lib`` with
       ``eq_top_func_ss.sdc``), or with ``eq_top.v`` and the SPEF timed at
       that corner.
   * - ``eq_top_shift_ss.sdc``, ``eq_top_shift_tt.sdc``, ``eq_top_shift_ff.sdc``
     - The block's scan shift constraints at each corner, for the netlist
       with its parasitics (the Liberty views are of the functional mode)
   * - ``eq_tile.*``
     - The same views of the tile, which you need with the block's netlist
       and parasitics for flat timing and gate-level simulation

The Liberty views are timing models of the routed block, written one corner a
session, so that each holds the delays of its own corner alone. They were
made with propagated clocks on the extracted wires and the functional
constraints, with no driver on the clock pins, because a model would count
the driver into each arc. For the shift mode, or to see inside the block,
time the netlists with their parasitics instead. The SPEF comes from one
extraction with the kit's rules, and serves every corner.

The hand-off constraints stand alone: each is plain SDC for one level, mode
and corner, with no variable, expression, ``source``, procedure or condition,
and a timer reads it with nothing set. The project's constraints of the mode
and their shared file are run by ``flow/common/handoff_sdc.tcl``, which writes
out every command with its values resolved, keeps the files' comments (the
reason for each timing exception among them), and turns the budgets that
count from the mean clock arrival at the registers into plain input and
output delays: the arrival of that corner, measured on the level's final
netlist and parasitics with propagated clocks, is added to each input delay
and taken off each output delay, the late arrival for ``-max`` and the early
one for ``-min``. The arrivals differ by corner, so each corner has its own
file. Each file ends with ``set_propagated_clock [all_clocks]``, since the
arrivals are those of the built tree.

.. list-table:: Hand-off SDC by corner and view
   :header-rows: 1

   * - Corner
     - Functional mode
     - Shift mode
     - Views to read with it
   * - SS (0.63 V, 100 C)
     - ``LEVEL_func_ss.sdc``
     - ``LEVEL_shift_ss.sdc``
     - ``LEVEL_ss.lib``, or ``LEVEL.v`` with ``LEVEL.spef``, and the kit's SS
       cells
   * - TT
     - ``LEVEL_func_tt.sdc``
     - ``LEVEL_shift_tt.sdc``
     - ``LEVEL_tt.lib``, or ``LEVEL.v`` with ``LEVEL.spef``, and the kit's TT
       cells
   * - FF
     - ``LEVEL_func_ff.sdc``
     - ``LEVEL_shift_ff.sdc``
     - ``LEVEL_ff.lib``, or ``LEVEL.v`` with ``LEVEL.spef``, and the kit's FF
       cells

``LEVEL`` is ``eq_top`` or ``eq_tile``; the block's netlist also needs the
tile's view of the same corner. The shift files go with the netlist and
SPEF, since the Liberty views model the functional mode.

The tap-loop report, with the worst tap-accumulate path of every tile
instance at SS and the Vt mix of its cells, comes from ``make tap-loop`` in
``build/reports/tap_loop.txt``. In run 15 every instance gave +37.0 ps into
an accumulator and +41.8 ps between accumulators.

Not handed off or not checked
-----------------------------

Both levels are signed off in run 15, with nothing open in
``signoff/pending``. The following were not checked, or only in part.

- DRC ran on a sample of windows, not the whole die. On a die of this size
  the sign-off command checks a fifth of the 10 um windows, 385 of 1,922 in
  run 15, which is its documented behaviour. The kit has no sign-off DRC
  deck, so the command runs the open flow's deck and fails only on rules
  that stock blocks do not break. The markers of the other rules are not
  judged: 15,348 in 11 rules at the tile and 290,903 in 16 at the block in
  run 15.
- Antennas were not checked, because the kit has no antenna rules (runs 6
  and 9).
- LVS is that of the sign-off command, which traces the GDS's metal and vias
  to every pin and holds each cell's layout to its library's, without
  extracting devices. It passed in run 15. The open flow's own LVS step is
  not used.
- IR drop is static only. No dynamic IR drop, power-aware or current
  density analysis was run, so electromigration of the grid is unchecked.
- The GDS holds filler and decap cells in every row but no metal fill, and
  density rules were not checked.
- Crosstalk is not part of the sign-off's timing.
- The shift mode has no Liberty view, as described above.
