The compact outline
===================

Run 22 built the compact outline for the first time and took it through a
whole sign-off of each level, the project's checks and flat timing, on the
working tree between ``e635338`` and ``6b7cedc``. The outline is planned in
the specification (Floorplan, Compact outline) and was reviewed before its
layouts were judged (Covellite-EQ design review, Compact outline). The same
layouts, byte for byte, then came out of run 23, the release run (runs:
Release 1.2).

Tile
----

The tile's flow is the release flow. Only its core comes from the outline
table: 60.048 x 124.200 um instead of 55.242 x 135.000 um, at the same
58.05% utilization. The pins, M6 bands, straps and taps are derived from the
die, so the south edge takes its 126 pins 0.470 um apart (0.432 um on the
release tile) and the tile gets 22 M6 bands instead of 24.

The first run stopped at the repair stage:

.. code-block:: none

   Error: repair.tcl, 58 repair: the buffer of scan_out[3] is not driven by the last flop of its chain

Timing-driven placement had fed three scan outputs through a functional
inverter and one inverter of its own, which the repair's check for buffers
between the last flop and the port buffer did not expect. The repair now
ties the port buffer to the net before such inverters and removes the one
that drives only the port (``rebuffer107``, ``rebuffer1694``,
``rebuffer1692`` and ``rebuffer1693`` on the compact tile). The release tile
has no such inverters, and its layout did not change.

The tile was judged at placement and global route against the release tile
of run 21, and its sign-off figures against run 20's. The tap loop is that
of the flat block at SS (``make tap-loop``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release tile (run 21)
     - Compact tile (run 22)
   * - Legalized HPWL after detailed placement
     - 156,554 um
     - 153,862 um
   * - Global route wire length
     - 251,387 um
     - 248,457 um
   * - Routed wire length (sign-off)
     - 186,585 um
     - 183,116 um
   * - Setup at global route, before and after its repair
     - +21.2 / +21.2 ps
     - +13.4 / +40.8 ps
   * - Global route usage, tightest area
     - 26.6%; 113%, 0.6% of the die above 100%
     - 26.1%; 113%, 0.5% of the die above 100%
   * - Setup at SS, hold at FF (sign-off)
     - +37.1 / +9.4 ps
     - +50.4 / +9.5 ps
   * - Tap loop, every instance, into and between accumulators
     - +37.0 / +41.8 ps
     - +56.8 / +62.8 ps
   * - SLVT share
     - 0.70%
     - 0.87%
   * - Power, workload at TT; static IR drop
     - 5.13 mW; 0.22%
     - 5.12 mW; 0.22%

The wider, shorter tile places its FIR and tap bank with about 2% less wire
and no more congestion. Its worst path is now in the error unit (+49.5 ps in
the flat block), and the tap loop gains about 20 ps, with 1 SLVT cell in 25
on its worst path into an accumulator.

Block
-----

The block's floorplan is the release script with the outline table's block
aspect of 0, so the west column keeps its least width. The floorplan gave:

.. code-block:: none

   floorplan: south strip 12.96 um, north strip 6.48 um, west column 21.80 um
   floorplan: die 592.704 x 287.280 um, core 590.544 x 285.120 um, aspect 2.063
   floorplan: u_tile_0  at (22.896, 15.120)
   floorplan: u_tile_8  at (22.896, 151.200)
   place_detail: tile scan lane at x = 6.496 um, 16.400 um west of the tile array

The tile scan lane, a fixed x = 70 um on the release block, would have stood
inside ``u_tile_0``; it is now placed from the tile array, and on the
release block it still lands at x = 70.000 um. The block routed with no
overflow on any layer and no violation after detailed routing, with M6 at
7.7% of its resource (5.7% on the release block). The classes that the
specification's review asked to be watched, setup at SS of the flat block
with every end under 400 ps counted (``flow/common/grade_gap.tcl``):

.. list-table::
   :header-rows: 1

   * - Class
     - Release block (run 23)
     - Compact block (run 23)
   * - Broadcasts from the top to the tiles (top distribution)
     - +99.0 ps
     - +145.2 ps
   * - Replies into the top (top collection)
     - +242.1 ps
     - +236.2 ps
   * - Block ports, the tile scan chains among them
     - +38.1 ps
     - +55.9 ps
   * - Top internal
     - +76.4 ps
     - +66.4 ps
   * - Clock gating
     - +46.7 ps
     - +53.7 ps

The broadcasts gained although the array is 38 um wider; why was not
studied. Hold at FF in the same report: block
ports +2.3 ps (the symbol outputs, which flat timing reads worse than the
block's sign-off, +8.9 ps), top internal +9.8 ps (+10.0 ps), clock gating
+26.2 ps (+49.1 ps). The clock's mean insertion at SS rose from 574.7 to
583.5 ps and its skew over all registers from 37.7 to 41.2 ps; the ``hclk``
tree, in the narrower column, fell from 108.7 to 89.1 ps.

The west column is 20.74 um wide and holds 454 cells of the west units in
141.4 um2, 156 scan repeaters, 701 other repeaters, 81 hold buffers and 34
clock cells; ``checks/floorplan.py top --least-west-column`` passes it, and
fails the release block's 84.24 um column.

IR drop
-------

The first whole sign-off of the block failed one check:

.. code-block:: none

   FAIL  ir           1 of 2 items passed, 505 s
           fail drop/VDD: 2.3597 % (at most 2), 16.5 mV at clkbuf_4_1__f_clk_tap_3_south_out (527.634, 5.67)

VSS read 1.29%. Two faults of the bump plan were found. The release rule put
the checkerboard's first column on a VDD strap, which on the compact die
gave 13 columns and left the two east tile columns without bumps. And with
the rows centred on the die, the static analysis drew VDD through one feed
point of each bump: the voltage map showed about 6 mV more drop on VDD than
on VSS everywhere, also beside the bumps, and the solver's currents showed
no current along the M9 strap between a VDD bump's lower feed points. The
M8 VDD strap under each pad stood just below those points, while the VSS
points touched their M8 strap. Why the analysis did not join them was not
found.

The bump writer was changed in two steps, each tried with ``signoff run
--only power,ir`` on the same layout:

.. list-table::
   :header-rows: 1

   * - Bumps
     - VDD
     - VSS
   * - 13 x 7, first column on a VDD strap, rows centred (first run)
     - 2.36%
     - 1.29%
   * - 14 x 7, a whole strap of each net under every pad, rows centred
     - 2.12%
     - 1.27%
   * - The same, rows 6 um lower (the nearest with whole M8 straps of both
       nets under every pad)
     - 2.22%
     - 1.31%
   * - The same, rows midway between an M8 VDD strap and the VSS strap above
       it (released)
     - 1.24%
     - 1.30%

The release outline's centred pattern already has a whole strap of each net
under every pad, so its feed points are unchanged, and its IR figures with
them. The compact block's bumps are written with ``--rows-on-m8-pairs``.

Release 1.1
-----------

After the layout scripts changed (the outline table, the scan lane and the
tile's repair), the release outline's four levels were rebuilt in the working
tree and their final DEF, GDS and netlists compared by hash with those of run
21, the rebuild of release 1.1: all twelve were equal. The later changes
touched the checks, the bump writer and the sign-off configurations, and no
layout script. Run 23 repeated the comparison from a fresh clone (runs:
Release 1.2).

Not checked
-----------

* The cause of the VDD figure with centred rows on the compact die, above.
* The row pitch of the compact block is 136.08 um, which is not a whole
  number of M6 tracks, so the north row's M6 bands sit half a track off the
  top's tracks and the south row's a quarter, as on the release block
  (design review, C1). The top can use 29 of a band's 30 tracks where a tile
  wire borders the band; no route needed more.
