Revision B
==========

Revision B builds ECO 1's function anew from synthesis on the release
outline at 941 ps (``make REV=b``, levels ``eq_tile_revb`` and
``eq_top_revb``), and recovers power in its clock trees (Covellite-EQ
specification, Revision B). Three runs decided it. Run 26 built the patched
sources through the flow with the release's settings and measured the power
of both levels by group. Run 27 judged the levers at the clock tree and
after the tree's repair, and measured the chosen ones with the sign-off's own
power check. Run 28, a fresh clone of ``3a62105`` with an empty ``build/``,
made the build, its hand-off and its whole sign-off, which failed at the
block on one check (below). Run 29 made the release from a fresh clone of
the fix (runs: Release 1.4).

Baseline
--------

Run 26 took the patched sources through every stage with the release
settings and ran ``signoff run ... --only power`` at both levels. The groups
come from the sign-off's instance table (``power/instances.tsv``), sorted by
``flow/common/power_groups.py``: a cell that drives a clock net is the
clock network's, a clock gate too, and the free trunk is the part of the tree
above the gates.

.. list-table::
   :header-rows: 1

   * - Group
     - ``eq_tile_revb``, run 26
     - ``eq_top_revb`` own cells, run 26
   * - Clock network
     - 1.349 mW: 244 buffers (118 ``BUFx12f``, 121 ``BUFx6f``, 3 ``BUFx8``,
       2 ``BUFx4``) and 74 gates (52 ``ICGx8DC``, 14 ``ICGx6p67DC``)
     - 3.953 mW: 629 buffers (358 ``BUFx6f``, 118 ``BUFx4``, 111
       ``BUFx12f``, 42 ``BUFx8``) and 106 gates (103 ``ICGx8DC``)
   * - Flip-flops
     - 1.825 mW (3,648 ``SDFHx1`` of 3,866)
     - 3.574 mW (5,570)
   * - Other logic
     - 2.006 mW: buffers 0.304 mW (2,749), inverters 0.391 mW (6,478),
       logic 1.310 mW
     - 1.459 mW: buffers 1.065 mW (8,295)
   * - Leakage
     - 0.049 mW
     - 0.175 mW
   * - Total
     - 5.180 mW
     - 8.986 mW

The block with 16 such tiles draws 16 x 5.180 + 8.986 = 91.87 mW. The
patched RTL synthesized to 28,401 cells. The tile's tree had 233 drivers of
registers with 16.9 sinks each on average, every flop five or six cells
below the pin, and a latency of 187.9 to 198.4 ps at SS with 38.9 ps of
slew at the worst register (the tree builder's figures). Of its 1.349 mW,
0.657 mW was in 73 buffers of the free trunk, which feeds only 74 gates and
17 free flops: three of its levels drove one or two loads a buffer, to
delay the gates whose registers hang on them directly (46 tap gates, each
in front of 18 flops) against the gates of the delay line and the FIR,
which have two levels of buffers below them. The gates themselves took
0.246 mW, and the gated tree 0.494 mW. The DC gates load their clock pin
with 6.17 fF, against 2.27 fF for ``ICGx1`` to ``ICGx5`` (the TT Liberty),
and every gate's clock pin switches each cycle, where the gated branches
switch in 21% of the workload's cycles.

Levers
------

Run 27 tried each lever on run 26's placement, from the clock tree through
the tree's repair, and estimated the power there with
``flow/common/power_estimate.tcl``, which gives every pin run 26's measured
activity and every clock cell that of the gate or port above it. On run 26's
final layout the estimate read 5.264 mW against the sign-off's 5.180.

.. list-table::
   :header-rows: 1

   * - Lever at the tree
     - Estimate after repair
     - Tree
     - Taken
   * - Release settings
     - 5.205 mW
     - 244 buffers, skew 10.5 ps, slew 38.9 ps
     - Reference
   * - Every buffer size from ``BUFx2`` to ``BUFx12f``
     - 5.024 mW
     - 283 buffers, setup 27.7 ps
     - Yes
   * - Gates resized after the tree, then evened
     - 4.74 to 4.79 mW
     - Skew 36 to 77 ps, slew up to 54 ps
     - No: skew over the limit
   * - Own trees behind the gates, then a trunk
     - 6.165 mW
     - 829 buffers
     - No
   * - Skew limit 40 ps or 60 ps
     - 5.205, 5.109 mW
     - No padding saved at 40 ps
     - No
   * - DC gates barred, every buffer size
     - 4.821 mW
     - 219 buffers, skew 11.0 ps, slew 39.3 ps, setup 40.5 ps
     - Yes

With the DC gates barred from the first stage, the placement changed (1,874
SLVT cells after global placement against 1,350), the tree took 272
buffers, and the tile's own power run gave 4.866 mW. On that placement the
free trunk still had 83 buffers, because the tree builder gathered the
gates, which lie among their registers all over the tile, two to a buffer.
The cluster span and count were then judged at the tree:

.. list-table::
   :header-rows: 1

   * - Sink clusters
     - Estimate after repair
     - Trunk buffers
     - Slew at SS
     - Setup
   * - Default
     - 4.928 mW
     - 83
     - 39.1 ps
     - +35.8 ps
   * - Span 10 um or 6 um
     - 4.933, 5.065 mW
     - 74, 88
     - 32.6 ps
     - +27.0, +32.9 ps
   * - 12 or 8 sinks
     - 4.902, 4.966 mW
     - 86, 75
     - 39.1, 40.0 ps
     - +29.6, +36.1 ps
   * - Span 50 um, 64 sinks
     - 4.656 mW
     - 19
     - 51.5 ps
     - +27.1 ps
   * - Span 50 um, 40 sinks
     - 4.795 mW
     - 31
     - 35.4 ps
     - +31.3 ps

The 64-sink clusters would have slowed the registers' clock edges by a
third, so the build takes clusters of at most 40 sinks over at most 50 um
(``flow/eq_tile/revision_b.tcl``). A ``BUFx16f`` root took 4 ps off the
latency at the same power and was not taken, because it did not bring the
block's insertion within 10 ps (below). Downsizing by the repair's power
recovery changed no cell on this netlist, since the smallest permitted sizes
already carry 1.65 of the 2.0 mW of other logic.

At the block, barring the DC gates and giving the builder every buffer size
took the estimate from 9.381 to 8.654 mW on run 26's placement. Stronger
trunk buffers (``BUFx16f``, ``BUFx24``) raised the tree's latency by 12 and
71 ps and its power, and were not taken.

Run 28: the block's routing check
---------------------------------

Run 28 rebuilt revision B from a fresh clone; its tile and block equal run
27's by hash. The tile gave SIGNOFF PASS with 28 checks (4.749 mW, setup
+41.2 ps at SS, hold +9.8 ps at FF, clock slew at TT 25.5 ps against the
release's 28.9 ps). The block passed 28 checks, with 83.92 mW counting each
tile at the tile's own run, and failed one:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 647 s
           fail rules/Lef58EolKeepOut/M5: 32 in .../routing/violations.txt: _06738_ and inst:u_tile_1 at 169.728 15.227 um, ...

Every marker lay on the same pin of a tile, ``cfg_wdata[8]``, 0.107 um
inside the tile's south edge. The tile's router had left that pin by a via
24 nm past the pin's end, and the abstract writer gave the rest of the
via's landing as an M5 obstruction 47 nm long that abuts the pin. The
block's wire on the pin then breaks the end-of-line keep-out against that
obstruction. Release 1.2's abstract has no such stub (its shortest
obstruction abutting a pin is 1.153 um long). The view script now writes a
stub under 0.1 um as part of the pin whose net it is, for revision B alone
(``pin_stub_limit``), so the pin grows 47 nm into the tile and keeps its
place on the edge. With the block rebuilt on that abstract, ``signoff run
... --only routing,power`` passed routing (6 of 6 items), and the block's
own cells drew 8.182 mW.

Results
-------

Run 29 rebuilt revision B with the fixed abstract from a fresh clone, and
gave SIGNOFF PASS at both levels with nothing in ``signoff/pending`` (runs:
Release 1.4). Its tile equals run 27's and run 28's by hash.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26 (release settings)
     - Run 29 (revision B)
   * - Tile power
     - 5.180 mW
     - 4.749 mW
   * - Tile clock network
     - 1.349 mW, 244 buffers, 74 gates (66 DC)
     - 0.922 mW, 238 buffers (59 ``BUFx10``, 59 ``BUFx6f``, 52
       ``BUFx12f``, 29 ``BUFx5``, 39 of other sizes), 74 gates (37 ``ICGx5``,
       15 ``ICGx4``, 8 ``ICGx3``, 14 ``ICGx2``)
   * - Tile free trunk
     - 73 buffers
     - 31 buffers
   * - Tile sinks per register driver
     - 16.9 on average, 47 at most, 233 drivers
     - 16.6 on average, 36 at most, 237 drivers
   * - Tile flip-flops, other logic, leakage
     - 1.825, 2.006, 0.049 mW
     - 1.825, 2.002, 0.044 mW
   * - Tile clock slew at TT, latency at SS and FF, skew (sign-off)
     - Not measured by the sign-off (tree builder: 38.9 ps slew at SS,
       187.9 to 198.4 ps)
     - 25.5 ps against the release's 28.9 ps; 184.4 ps and 110.8 ps;
       18.9 ps
   * - Tile setup at SS / hold at FF
     - +50.5 / +9.6 ps (flow)
     - +41.2 / +9.8 ps
   * - Block's own cells
     - 8.986 mW, of which clock network 3.953 mW
     - 8.181 mW, of which clock network 3.148 mW
   * - Block clock network
     - 629 buffers (358 ``BUFx6f``, 118 ``BUFx4``, 111 ``BUFx12f``, 42
       ``BUFx8``), 106 gates (103 ``ICGx8DC``); 439 register drivers, 12.9
       sinks each; the top's flops 19 to 25 cells below the pin
     - 691 buffers (198 ``BUFx6f``, 180 ``BUFx3``, 101 ``BUFx12f``, 67
       ``BUFx2``, 62 ``BUFx4``, 83 of other sizes), 106 gates (60
       ``ICGx4``, 33 ``ICGx5``, 13 smaller); 448 register drivers, 12.7
       sinks each; the top's flops 17 to 22 cells below the pin
   * - Block clock slew at TT, mean insertion at SS / FF, skew at SS
     - Run 15: 574.7 / 366.5 ps, 37.7 ps
     - 27.9 ps (sign-off); 592.9 / 376.3 ps, 40.5 ps
   * - Block power (each tile at its own run)
     - 91.87 mW (computed from the two runs)
     - 84.17 mW
   * - Block setup at SS / hold at FF
     - +37.3 / +10.0 ps (flow)
     - +45.3 / +8.6 ps
   * - Flat timing, functional mode
     - Not run
     - Setup +37.6 ps at SS, hold +2.5 ps at FF (+17.0 ps at the boundary)
   * - Tap loop
     - Not run
     - +41.0 ps into the accumulators, +53.1 ps between them
   * - IR drop, tile / top
     - Not run
     - 0.17% / 1.30%
   * - Cell area, tile / top
     - 4,696 um2 (flow)
     - 4,680 / 4,717 um2
   * - SLVT share, tile / top
     - Not measured
     - 0.75% / 8.06%

The picture shows revision B's tile clock tree: the free trunk from the
south-edge pin to the 74 gates in green, the gates in magenta and the gated
tree in cyan.

.. image:: ../doc/images/eq_tile_revb_clock.png
   :width: 360
   :alt: The clock tree of eq_tile_revb, with the free trunk in green, the clock gates in magenta and the gated tree in cyan

Clock at the block's edge
-------------------------

``make REV=b clock-report`` in run 29 gave the block's mean insertion
against release 1.2's (run 15):

.. code-block:: text

   Registers                     Count    Early     Late     Mean   Latest     Skew
   clk, all   (SS)               67324    493.0    566.7    592.9    607.1     40.5
   clk, all   (TT)               67324    378.0    434.8    454.2    468.0     33.2
   clk, all   (FF)               67324    309.8    350.2    376.3    390.3     40.1

That is +18.2 ps at SS, +12.6 ps at TT and +9.8 ps at FF against 574.7,
441.6 and 366.5 ps. The tile's clock-pin insertion in its Liberty grew by
14.4 ps at SS (180.1 ps at the least input slew, against 165.7 ps), since
the gates among ICGx1 to ICGx5 drive their branches more slowly than the DC
gates and the 50 um clusters carry longer leaf wires. The top's tree
follows the tiles' pins, so the block's mean moved by about as much. The
change is over the 10 ps of the specification at SS and TT and stands in
the integration notes as a change that the chip must take. ``hclk`` moved
by -3.7 ps at SS.

Flat hold at FF fell from +7.0 ps to +2.5 ps. The worst path lies inside
the block, not on the top-to-tile boundary, whose worst is +17.0 ps, and
each level alone keeps 8.6 ps and 9.8 ps.

Not checked
-----------

Flat timing, the tap-loop report and the clock report ran on the layouts
of runs 28 and 29 only, not on each layout of the trials, which were judged
after the tile's tree repair by the project's estimate. The estimate gives
new clock cells the activity of the gate or port above them and leaves
unmatched data pins to the timer's propagation. The baseline's clock slew,
IR drop, flat timing and SLVT share were not measured by the sign-off. The
sign-off's power check of run 26's block counted no tile power, because the
tile's run was a partial one, so the block figure of 91.87 mW is computed
from the two runs.
