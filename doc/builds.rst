Covellite-EQ builds
===================

Covellite-EQ comes in two speed grades of the same design, in a second
outline at the 17 GBd grade, and, from release 1.3, with ECO 1 on the 17 GBd
layouts of the release outline. The grades have the same RTL, ports, pin
sides, outlines and cycle behaviour and are closed at two periods of the
compute clock, so that a chip takes either without a change. The compact
outline is the same design at 17 GBd with a tile reshaped so that the block
comes to about 2:1 without padding. Its block is 592.704 x 287.280 um, 10.8%
smaller than the release outline's 617.760 x 308.880 um, with the same pin
order along each edge.

.. list-table::
   :header-rows: 1

   * - Build
     - Compute clock
     - Throughput
     - Levels
     - Command and folders
   * - ``g17``, release 1.0's
     - 941 ps, 1.0625 GHz
     - 17 GBd per polarization
     - ``eq_tile``, ``eq_top``
     - ``make``, into ``build/eq_tile`` and ``build/eq_top``
   * - ``g19``
     - 842 ps, 1.1876 GHz
     - 19 GBd per polarization
     - ``eq_tile_g19``, ``eq_top_g19``
     - ``make GRADE=g19``, into ``build/eq_tile_g19`` and ``build/eq_top_g19``
   * - Compact outline, ``g17``
     - 941 ps, 1.0625 GHz
     - 17 GBd per polarization
     - ``eq_tile_compact``, ``eq_top_compact``
     - ``make OUTLINE=compact``, into ``build/eq_tile_compact`` and
       ``build/eq_top_compact``
   * - ECO 1, ``g17`` on the release outline
     - 941 ps, 1.0625 GHz
     - 17 GBd per polarization
     - ``eq_tile_eco1``, ``eq_top_eco1``
     - ``make ECO=eco1``, into ``build/eq_tile_eco1`` and
       ``build/eq_top_eco1``
   * - Revision B, ``g17`` on the release outline
     - 941 ps, 1.0625 GHz
     - 17 GBd per polarization
     - ``eq_tile_revb``, ``eq_top_revb``
     - ``make REV=b``, into ``build/eq_tile_revb`` and
       ``build/eq_top_revb``

The hand-off of each build comes from ``make handoff`` with the same
variable (``GRADE=g19``, ``OUTLINE=compact``, ``ECO=eco1`` or ``REV=b``). What differs
between the builds at the block's ports and views is given in the
Covellite-EQ integration notes, and each release with its commit in
Covellite-EQ releases. What is signed off and what stays open is given in
Covellite-EQ sign-off status.

Making the builds
-----------------

You need the installed ``signoff`` command, which is the project's sign-off,
and the four tools that the document Tools, in ``tools/``, names with their
versions and the step that each runs. OpenROAD draws the layout pictures and
extracts the routed wires, OpenSTA times the hand-off constraints, and
KLayout merges the GDS.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make ci``
     - The test command: bench, mutants and coverage, the tile's flow
       through global placement with its equivalence proof, the early
       sign-off of both levels in the three released builds and in
       revision B, ECO 1's patches, its patched model's tests and its
       levels' lock, design and tile bench, revision B's lock, design and
       tile bench, and the project's own checks. ECO 1's layouts, proofs
       and the rest of its sign-off are left to ``make ECO=eco1 signoff``,
       and revision B's layouts and the rest of its sign-off to ``make
       REV=b signoff``. In a fresh clone of ``472af15`` with an empty
       ``HOME``, ``.ci/run`` gave 38 passed, 0 failed, in about 16 minutes
   * - ``make``
     - Both levels to GDS and their views (LEF, Liberty at SS, TT and FF,
       netlist, SPEF, GDS) in ``build/``
   * - ``make handoff``
     - The hand-off of both levels in ``build/handoff``: the views, a plain
       SDC file for each mode and corner, the tap-loop and clock reports, and
       a list of every file with its hash and the commit
   * - ``make handoff-alone``
     - Each hand-off SDC read in a fresh OpenSTA session on the hand-off's
       own timing view, with nothing set beforehand, against the views check
   * - ``make signoff``
     - Both levels rebuilt, the whole sign-off of each, and the project's
       own checks, flat timing and the tap-loop report, for the build that
       ``GRADE`` and ``OUTLINE`` name
   * - ``make place-eq_tile``, ``make final-eq_top`` and the like
     - One level up to one stage, in ``build/``
   * - ``make flat-timing``, ``make tap-loop``
     - Flat timing across the hierarchy and the tap-loop report
   * - ``make clock-report``, ``make views-check``, ``make correlation``
     - Clock arrival at each corner, the block's Liberty views against flat
       timing, and the flow's slack against the sign-off's parasitics
   * - ``make bench-gates``
     - Every bench run with the clock-gate checks, which need the design's
       hierarchy
   * - ``make pictures``
     - The layout pictures in ``doc/images``
   * - ``make GRADE=g19 ...``
     - Any of the above for the 19 GBd grade, whose levels build into
       ``build/eq_tile_g19`` and ``build/eq_top_g19``, its hand-off into
       ``build/handoff_g19``, its reports into ``build/reports_g19`` and its
       sign-off into ``build/signoff/eq_tile_g19`` and ``eq_top_g19``
   * - ``make OUTLINE=compact ...``
     - Any of the above for the compact outline at the 17 GBd grade, whose
       levels build into ``build/eq_tile_compact`` and
       ``build/eq_top_compact``, its hand-off into ``build/handoff_compact``
       and its sign-off into ``build/signoff/eq_tile_compact`` and
       ``eq_top_compact``. ``GRADE=g19`` with ``OUTLINE=compact`` stops with
       a message, since no release holds that build
   * - ``make ECO=eco1 ...``
     - Any of the above for ECO 1. Make builds the released 17 GBd layouts
       first, then the ECO's tile and block into ``build/eq_tile_eco1`` and
       ``build/eq_top_eco1``, its hand-off into ``build/handoff_eco1`` and its
       sign-off into ``build/signoff/eq_tile_eco1`` and ``eq_top_eco1``.
       ``make ECO=eco1 eco-sources`` applies the patches alone, and
       ``eco-proof``, ``eco-equiv``, ``eco-report``, ``eco-abstract`` and
       ``eco-block`` give the ECO's proofs, its timing before and after, and
       its abstract and block against release 1.2's. ``ECO=eco1`` with
       ``GRADE`` or ``OUTLINE`` stops with a message
   * - ``make bumps``, ``make OUTLINE=compact bumps``
     - The outline's supply bump feed points, from the block's final
       layout, into ``signoff/eq_top.bumps.toml`` or
       ``signoff/eq_top_compact.bumps.toml``
   * - ``make GRADE=g19 grade-gap [GAP_LAYOUTS=g17]``
     - The timing gap by path class at the grade's period, of its own final
       layouts or of another grade's

Every stage keeps its database in ``build/`` and is redone only when the
content of its inputs changes. ``GRADE`` is ``g17`` and ``OUTLINE`` is
``release`` unless given, and every build can stand beside the others.
``constraints/grades.sdc`` holds each grade's period and
``flow/common/outlines.tcl`` each outline's sizes.

The 19 GBd grade
----------------

The 19 GBd grade closes with the same RTL and floorplan as 1.0. At its
period the flow's own repair took 10% of the tile's cells to SLVT (0.7% at
17 GBd). At this grade only, the block's scan chains to the eastern tiles
take inverting repeaters, its setup repair on global routes may widen long
late nets, and the tile's ECO trims the hold padding of its scan inputs.
``g17`` selects none of these, and its layouts stay byte for byte those of
release 1.0.1. How the grade was closed, from the gap of 1.0's layouts at
842 ps by path class, is in the run record (runs: The 19 GBd grade).

.. image:: images/eq_top_g19.png
   :width: 480
   :alt: The 19 GBd grade's block on the release outline, with its padded west column

The compact outline
-------------------

The compact outline (Covellite-EQ specification, Floorplan, Compact outline)
keeps the tile's cells at 58% utilization in a core of 60.048 x 124.200 um
instead of 55.242 x 135.000 um, and the block's west column at its least
width. It closed with the release flow and settings, once the outline table
(``flow/common/outlines.tcl``) gave each outline's sizes and the tile scan
lane of the block was placed from the tile array. Two fixes were needed.
The tile's repair now takes placement's inverters off its scan outputs,
where its first run stopped. The block's supply bumps are placed on its own
grid, after its first sign-off read 2.36% of IR drop on VDD against the
2.0% share. How the outline was planned, reviewed and closed, with the
release tile and block before and after, is in the run record (runs: The
compact outline).

.. image:: images/eq_top_compact.png
   :width: 480
   :alt: The compact block, with its 16 tiles in two rows of eight, the narrow west column and the top's units in colour

ECO 1
-----

ECO 1 clamps each error component to -7 to 7, where releases 1.0 to 1.2
clamp it to -8 to 7, so that a clipped error steps the taps as far one way
as the other (Covellite-EQ specification, ECO 1: symmetric error
saturation). Only the build ``make ECO=eco1`` carries it, and the other
builds keep the released clamp.

The frozen RTL is not edited for it. ECO 1 lives in ``eco/eco1/`` as
patches of the RTL, the model and the bench, which make applies to a copy
under ``build/eco1/src``, and the patched model makes the cases of that
copy again. The layout change is a script on the routed tile of the release
outline at 17 GBd. It puts a NOR2 and an AO21 in the row fill in front of
each of the tile's four bit-0 error flops and reroutes 24 nets on M1 to M4.
The block takes the ECO'd tile with release 1.2's own database unchanged.

ECO 1 is not signed off. Its levels pass every check of the sign-off but
the tile's proof against the patched RTL resynthesized and the block's
``levels`` item, which follows it (Covellite-EQ sign-off status, ECO 1).
The first build of the ECO is run 24 (runs: ECO 1), and its release run is
run 25 (runs: Release 1.3).

Revision B
----------

Revision B takes ECO 1 into a whole build of the 17 GBd grade on the
release outline (Covellite-EQ specification, Revision B). make copies the
RTL, the model and the bench under ``build/revb/src``, applies ECO 1's
patches from ``eco/eco1/`` as for the ECO build, and takes that copy through
every stage from synthesis, with the release's outline, pins, layers, M6
bands, grid, bumps and scan chains. Its own settings, which follow the
release's in every stage, are in ``flow/eq_tile/revision_b.tcl`` and
``flow/eq_top/revision_b.tcl``: the DC clock gates are barred, the tree
builder takes every buffer size, the tile's sinks are gathered in clusters
of up to 40 over up to 50 um, and a wire stub under 0.1 um at a pin is
written into the tile's abstract as part of the pin. ``REV=b`` with
``GRADE``, ``OUTLINE`` or ``ECO`` stops with a message.

Revision B is signed off. Its baseline, the levers and their figures are in
runs: Revision B, and its release run is run 29 (runs: Release 1.4).

RTL freeze and outlines
-----------------------

The RTL was frozen at commit ``dc4f8f5``. It has changed once since, at
commit ``224242b``, for a failing test. A write in flight when ``hresetn``
fell could land with the data that the master drove during the reset. The
crossing now holds its payload for the first two edges of the reset, and the
bench's ``crossing`` run sweeps that case. The 19 GBd grade is built from
the same RTL, with no change for it. The frozen RTL is unchanged since, and
ECO 1 is carried by its patches alone (see ECO 1).

Both grades and ECO 1 share the final outlines of the release outline.
Release 1.2 adds those of the compact outline:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die (um2)
     - Core (um)
     - Core (um2)
   * - ``eq_tile``
     - 57.402 x 137.160
     - 7,873.3
     - 55.242 x 135.000
     - 7,457.7
   * - ``eq_top``
     - 617.760 x 308.880
     - 190,813.7
     - 615.600 x 306.720
     - 188,816.8
   * - ``eq_tile_compact``
     - 62.208 x 126.360
     - 7,860.6
     - 60.048 x 124.200
     - 7,458.0
   * - ``eq_top_compact``
     - 592.704 x 287.280
     - 170,272.0
     - 590.544 x 285.120
     - 168,375.9

Where the figures come from
---------------------------

Each build's figures come from one release run, made from a fresh clone with
an empty ``build/``. The run's recorded figures were committed on top of the
clone's commit, and the ``--release`` runs ran there.

.. list-table::
   :header-rows: 1

   * - Build
     - Run
     - Clone
     - Recorded figures
     - Release
   * - ``g17``
     - 20, equal to run 15's (runs: Release 1.1)
     - ``6189251``
     - ``e69672c``
     - 1.1, ``ada5ed5``
   * - ``g19``
     - 20 (runs: Release 1.1)
     - ``6189251``
     - ``e69672c``
     - 1.1, ``ada5ed5``
   * - Compact outline
     - 23 (runs: Release 1.2)
     - ``6b7cedc``
     - ``52db1d6``
     - 1.2, ``3555559``
   * - ECO 1
     - 25 (runs: Release 1.3)
     - ``bb778e5``
     - ``8f5d8d1``
     - 1.3, ``3723648``
   * - Revision B
     - 29 (runs: Release 1.4)
     - ``472af15``
     - ``9aedfe8``
     - 1.4, ``6dff385``

Run 20, the release run of 1.1, ran ``make``, ``make handoff``, ``make
handoff-alone views-check`` and ``make signoff SIGNOFF_OPTIONS=--record``
for each grade (``GRADE=g19`` for the second). The recorded figures were
committed as ``e69672c``, and ``signoff run signoff/NAME.toml --release``
then ran there for each of the four levels (runs: Release 1.1). The 17 GBd
grade's figures equal those of release 1.0.1 (run 15). Run 21 rebuilt
release 1.1 the same way from a fresh clone of ``5bc11e0`` on a replaced
machine, and every recorded figure, printed slack and release verdict came
out the same (runs: Release 1.1 rebuilt on a replaced machine).

The compact outline's figures come from run 23, the release run of 1.2, in
which release 1.1's four levels were rebuilt with the same layouts, byte for
byte, and the same recorded figures (runs: Release 1.2). ECO 1's figures
come from run 25, the release run of 1.3, in which release 1.2's six levels
were rebuilt with the same layouts, byte for byte (runs: Release 1.3, and
runs: ECO 1 for run 24, the ECO's first build). Revision B's figures come
from run 29, the release run of 1.4, in which release 1.2's six levels and
the ECO build were rebuilt with the same layouts, byte for byte (runs:
Release 1.4, and runs: Revision B for runs 26 to 28).

Targets and results of every build
----------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification, ``g17`` / ``g19``
     - ``g17`` in run 20
     - ``g19`` in run 20
     - Compact outline in run 23
     - ECO 1 in run 25
     - Revision B in run 29
     - State
   * - RTL matches the model bit for bit
     - Polarization-rotation workload, all 16 subcarriers
     - Bench passes at both levels, on the RTL and the routed netlists
     - The same bench and cases, at 0.842 ns
     - The same bench and cases, at 0.941 ns
     - The patched bench and the cases that the patched model makes, on
       the patched RTL and both levels' netlists. Six runs fail on the
       released RTL
     - The patched bench and cases on the patched RTL and both levels' netlists
     - Closed in all five builds
   * - Throughput (``bench_gbaud_per_pol``)
     - At least 17.0 / 19.0 GBd per polarization
     - 17.003 at 0.941 ns
     - 19.002 at 0.842 ns
     - 17.003 at 0.941 ns
     - 17.003 at 0.941 ns
     - 17.003 at 0.941 ns
     - Closed in all five builds
   * - Tile sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 checks. Release SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 27 checks. Release SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 27 checks. Release SIGNOFF PASS, 28 checks
     - SIGNOFF OPEN, 28 checks passed, ``equiv`` open as a fault of the
       command. The project's proof of the same netlists passes
     - SIGNOFF PASS, 28 checks. Release SIGNOFF PASS, 29 checks
     - Closed in four builds, open for ECO 1 (tool)
   * - Block sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks. Release SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 29 checks. Release SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 29 checks. Release SIGNOFF PASS, 30 checks
     - SIGNOFF OPEN, 29 checks passed, ``levels`` open with the tile's
       run
     - SIGNOFF PASS, 29 checks. Release SIGNOFF PASS, 30 checks
     - Closed in four builds, open for ECO 1 (tool)
   * - Setup at SS, 5% OCV
     - WNS >= 0 at 941 / 842 ps, each level and flat
     - Tile +37.1 ps, block +34.3 ps, flat +33.5 ps
     - Tile +28.2 ps, block +22.1 ps, flat +23.5 ps
     - Tile +50.4 ps, block +53.8 ps, flat +49.5 ps
     - Tile +37.1 ps, block +34.3 ps, flat +33.5 ps. Into the bit-0
       error flops +559.9 ps (+607.8 ps before)
     - Tile +41.2 ps, block +45.3 ps, flat +37.6 ps
     - Closed in all five builds
   * - Hold at SS and FF
     - WNS >= 0
     - At FF, tile +9.4 ps, block +9.4 ps, flat +6.9 ps
     - At FF, tile +9.5 ps, block +6.7 ps, flat +6.3 ps
     - At FF, tile +9.5 ps, block +8.9 ps, flat +2.3 ps
     - At FF, tile +9.4 ps, block +9.4 ps, flat +7.0 ps
     - At FF, tile +9.8 ps, block +8.6 ps, flat +2.5 ps
     - Closed in all five builds
   * - Tap accumulate, one cycle
     - Worst path of every instance met at SS
     - Every instance +37.0 ps into an accumulator and +41.8 ps between
       accumulators
     - Every instance +28.1 ps into an accumulator and +46.8 ps between
       accumulators
     - Every instance +56.8 ps into an accumulator and +62.8 ps between
       accumulators
     - Every instance +37.0 ps into an accumulator and +41.8 ps between
       accumulators
     - +41.0 ps into an accumulator, +53.1 ps between accumulators
     - Closed in all five builds
   * - Tap update latency
     - At most 14 cycles
     - 12 cycles, by construction and in the bench
     - The same 12 cycles
     - The same 12 cycles
     - The same 12 cycles
     - 12 cycles
     - Closed in all five builds
   * - SLVT share
     - At most 28% per level
     - Tile 0.70%, top 7.21% of its own cells
     - Tile 9.98%, top 10.04% of its own cells
     - Tile 0.87%, top 8.17% of its own cells
     - Tile 0.70%, top 7.21% of its own cells
     - Tile 0.75%, top 8.06% of its own cells
     - Closed in all five builds
   * - Static IR drop
     - 3% per rail, shared as tile 1.0% and top 2.0%
     - Tile 0.22%, top 1.38%, each tile at its measured 5.13 mW
     - Tile 0.26%, top 1.61%, each tile at its measured 5.41 mW
     - Tile 0.22%, top 1.30%, each tile at its measured 5.12 mW
     - Tile 0.22%, top 1.38%, each tile at its measured 5.13 mW
     - Tile 0.17%, top 1.30%, each tile at its own 4.749 mW
     - Closed in all five builds
   * - Power, workload at TT
     - No target, reported; revision B at most 4.80 mW a tile and 85.0 mW
       a block
     - Tile 5.13 mW, block 90.5 mW
     - Tile 5.41 mW, block 96.0 mW
     - Tile 5.12 mW, block 90.8 mW
     - Tile 5.13 mW, block 90.5 mW
     - Tile 4.749 mW, block 84.17 mW, against 4.80 mW and 85.0 mW
     - Reported; revision B's budgets met
   * - Tile outline
     - At most 7,881 um2. The grade keeps 1.0's, and the compact outline
       has its own
     - 57.402 x 137.160 um (7,873.3 um2), 58.05% utilization at the
       floorplan
     - The same outline, 59.19% utilization at the floorplan (the
       project's floorplan check) and 64.1% of the core in cells after
       routing
     - 62.208 x 126.360 um (7,860.6 um2, limit 7,881), 58.05% utilization
       at the floorplan
     - The release outline, unchanged
     - The release outline, 58.1% utilization after the scan swap
     - Closed in all five builds
   * - Block outline
     - Rectangle of 1.9:1 to 2.1:1, channels at most 12 um, at most
       190,814 um2 (compact outline: 172,000 um2, west column at its least
       width)
     - 617.760 x 308.880 um (190,813.7 um2), channels 9.72 to 9.99 um
     - The same outline, pins and channels
     - 592.704 x 287.280 um (170,272.0 um2, limit 172,000), 2.063:1,
       channels 9.72 to 10.37 um, west column at its least width (20.74
       um)
     - The release outline, unchanged
     - The release outline
     - Closed in all five builds
   * - Channels hold only routing, repeaters and clock buffers
     - No logic cell in a channel
     - None (floorplan check)
     - None (floorplan check)
     - None (floorplan check)
     - None (floorplan check)
     - None (floorplan check)
     - Closed in all five builds
   * - Tile size
     - About 28,000 cells
     - 28,165 cells at synthesis, ``TAPS`` 4
     - 28,817 cells at synthesis, ``TAPS`` 4
     - 28,165 cells at synthesis, ``TAPS`` 4
     - The released 28,165 cells at synthesis and 8 added by the ECO. The
       patched RTL resynthesized for the proofs has 28,401 (``synth_cells``)
     - 28,401 cells at synthesis of the patched RTL
     - Closed in all five builds
   * - Top size, own cells
     - Planned at 17,087 cells (first estimate 14,000)
     - 17,087 cells at synthesis
     - 17,097 cells at synthesis (``synth_cells``, recorded in run 20)
     - 17,093 cells at synthesis
     - Release 1.2's 17,087 cells at synthesis
     - 17,079 cells at synthesis
     - Closed, the specification gives the split by unit
   * - Scan
     - 8 chains a tile, 6 at the top (5 on ``clk``, 1 on ``hclk``)
     - 8 x 483-484 a tile, 5 x 1,093-1,094 and 1 x 102 at the top. Every
       chain of both levels shifts on the final netlists
     - The same chains and lengths. Every chain shifts on the final
       netlists
     - The same chains and lengths as ``g17``. Every chain shifts on the
       final netlists
     - The same chains and lengths as ``g17``. Every chain shifts on the
       ECO's netlists
     - The release's chain lengths, every chain shifts
     - Closed in all five builds
   * - Hand-off and releases
     - One clean rebuild passes all of it, at each grade
     - ``make handoff`` gives 30 files with their list and 12 plain SDC
       files, each read alone. Views within 1.9 ps of flat timing
     - ``make GRADE=g19 handoff`` gives 30 files in ``build/handoff_g19``
       and 12 plain SDC files, each read alone. Views within 1.8 ps of flat
       timing
     - ``make OUTLINE=compact handoff`` gives 30 files in
       ``build/handoff_compact`` and 12 plain SDC files, each read alone.
       Views within 0.6 ps of flat timing
     - ``make ECO=eco1 handoff`` gives 30 files in ``build/handoff_eco1``
       and 12 plain SDC files, each read alone. Views within 1.9 ps of flat
       timing
     - ``make REV=b handoff`` gives 30 files in ``build/handoff_revb`` and
       12 plain SDC files, each read alone. Views within 2.5 ps of flat
       timing
     - Closed, release 1.1 at ``ada5ed5``, 1.2 and 1.4 (Covellite-EQ
       releases)
