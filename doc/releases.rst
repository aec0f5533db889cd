Covellite-EQ releases
=====================

Each release names the commit that holds its design and its own
``runs/signoff.csv``, the run whose figures it carries, and what changed since
the release before. At a release commit, ``make``, ``make handoff`` and
``make signoff`` from a fresh clone with an empty ``build/``, then
``signoff run signoff/NAME.toml --release`` for each level (each with its
own ``--out``), give SIGNOFF PASS and the figures of the README's table for
that release. From 1.1 on, a release holds both speed grades: ``make``,
``make handoff`` and ``make signoff`` build and sign off the 17 GBd grade
(``eq_tile``, ``eq_top``), and the same with ``GRADE=g19`` the 19 GBd grade
(``eq_tile_g19``, ``eq_top_g19``). From 1.2 on, the same with
``OUTLINE=compact`` builds and signs off the compact outline at the 17 GBd
grade (``eq_tile_compact``, ``eq_top_compact``). From 1.3 on, the same with
``ECO=eco1`` builds ECO 1 on the 17 GBd layouts of the release outline
(``eq_tile_eco1``, ``eq_top_eco1``). From 1.4 on, the same with ``REV=b``
builds and signs off revision B (``eq_tile_revb``, ``eq_top_revb``).
Tags are a convenience and are not relied on: the commits below are. Later
commits that change only documents keep a release's figures.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - Changed since the release before
   * - 1.0
     - ``6f9034f``
     - 14 (runs: Release 1.0)
     - First release.
   * - 1.0.1
     - ``41cb170``
     - 15 (runs: Release 1.0.1)
     - The bench computes the throughput figure from the run's clock period;
       the hand-off SDC files are plain SDC, one for each level, mode and
       corner, and are read alone on the hand-off's views; ``make
       views-check`` reads the block's hand-off SDC; this list. No RTL,
       floorplan or layout setting changed.
   * - 1.1
     - ``ada5ed5``
     - 20 (runs: Release 1.1)
     - A second speed grade, 19 GBd at 842 ps, of the same RTL, ports, pins
       and outlines, built with ``GRADE=g19`` beside 1.0's grade, whose
       layouts and figures are unchanged.
   * - 1.2
     - ``3555559``
     - 23 (runs: Release 1.2)
     - A derivative of the 17 GBd grade on a compact outline, built with
       ``OUTLINE=compact`` beside release 1.1's four levels, whose layouts
       are unchanged. Its tile is 62.208 x 126.360 um and its block
       592.704 x 287.280 um (170,272 um2, 10.8% under the release outline's).
   * - 1.3
     - ``3723648``
     - 25 (runs: Release 1.3)
     - ECO 1, symmetric error saturation (-7 to 7), on the 17 GBd layouts
       of the release outline, built with ``ECO=eco1`` beside release 1.2's
       six levels, whose layouts are unchanged. Not signed off: the tile's
       equivalence with the resynthesized RTL, and the block's ``levels``
       item that follows it, stay open as faults of the sign-off command.
   * - 1.4
     - ``6dff385``
     - 29 (runs: Release 1.4)
     - Revision B: ECO 1's function built anew from synthesis on the 17 GBd
       release outline, with lighter clock trees (4.749 mW a tile, 84.17 mW
       for the block), built with ``REV=b`` beside release 1.2's six levels
       and the ECO build, whose layouts are unchanged. Signed off. The
       block's mean clock insertion moved by +18.2 ps at SS, a change that
       the chip must take.

Release 1.0
-----------

The design of 1.0 is that of commit ``8386c70``, on which run 14 was made;
commit ``6f9034f`` adds run 14's ``runs/signoff.csv`` and its documents and
records (the README, the integration notes, the block's picture and the run
record) and nothing else. This command prints nothing, which shows that no
source, constraint, flow, check, sign-off setting or tool script differs
between the two:

.. code-block:: sh

   git diff --stat 8386c70 6f9034f -- rtl tb tests model constraints flow checks \
       signoff tools Makefile design.json designs .ci

A tag ``v1.0`` was set on ``8386c70`` in the working copy where run 14 was
made and did not reach the repository. The repository now tags ``v1.0`` on
``6f9034f`` and ``v1.0.1`` on ``41cb170``; a copy without tags still has
the commits, which are what count.

Release 1.0.1
-------------

Run 15 was made from a fresh clone of ``6909ef0``; its recorded figures were
committed as ``235b9be``, on which both ``--release`` runs passed, and the
release commit adds the run record (runs: Release 1.0.1) and brings the
documents to it: that is ``41cb170``, release 1.0.1. Between ``6909ef0``
and ``41cb170`` only ``runs/signoff.csv`` and documents changed; this
command prints nothing:

.. code-block:: sh

   git diff --stat 6909ef0 41cb170 -- rtl tb tests model constraints flow checks \
       signoff tools Makefile design.json designs .ci

Changes since 1.0, from ``git log 6f9034f..6909ef0``:

* The bench's throughput figure divides by the run's clock period
  (``+period_ns``) instead of multiplying by a typed-in 1.0625 GHz: 17.003
  GBd per polarization at 0.941 ns, 16.000 at 1.0 ns.
* The hand-off's SDC files are plain SDC, one for each level, mode and
  corner (12 in all), with the clock arrivals of the corner as numbers; they
  read with nothing set, and ``make handoff-alone`` reads each in a fresh
  OpenSTA session on the hand-off's own views.
* ``make views-check`` reads the block's hand-off SDC of each corner.
* The design, its constraints and every layout setting are as in 1.0; every
  sign-off figure but the throughput and the bench's run time is equal.

Release 1.1
-----------

Run 20 was made from a fresh clone of ``6189251``; its recorded figures of
all four levels were committed as ``e69672c``, on which the four
``--release`` runs passed, and the release commit adds the run record (runs:
Release 1.1) and brings the documents to it: that is ``ada5ed5``, release 1.1. Between ``6189251`` and ``ada5ed5`` only ``runs/signoff.csv`` and documents
changed; this command prints nothing:

.. code-block:: sh

   git diff --stat 6189251 ada5ed5 -- rtl tb tests model constraints flow checks \
       signoff tools Makefile design.json designs .ci

Changes since 1.0.1, from ``git log 41cb170..6189251``:

* The 19 GBd grade: ``constraints/grades.sdc`` gives each grade's compute
  period, from which every port budget, crossing bound and the reset bound
  follow; ``make GRADE=g19`` builds the grade into folders of its own, and
  ``signoff/eq_tile_g19.toml`` and ``signoff/eq_top_g19.toml`` sign it off
  with the locked limits at 842 ps.
* At that grade only: the block's tile scan chains take inverting repeaters,
  its setup repair on global routes may widen late nets and closes the ends
  within reach, and the tile's ECO trims the hold padding of its scan inputs
  to 10 ps at FF (runs: The 19 GBd grade).
* The tile's outline is a setting, the one that 58% utilization gave at RTL
  freeze, which both grades keep; the floorplan check holds each grade to
  it.
* The block's sign-off configurations share what both grades have in common
  in ``signoff/eq_top.common.toml``, and each mode names its grade.
* ``make GRADE=g19 grade-gap`` reports the timing gap of either grade's
  layouts at a grade's period by path class.
* CI adds the grade's tile placement and the early runs of both its levels.
* The RTL, the bench and its cases, the pins and outlines, and every layout
  of the 17 GBd grade are as in 1.0.1: its final DEFs of both levels are
  byte for byte those of run 15, and its figures equal release 1.0.1's.

Run 21 rebuilt release 1.1 on a replaced machine, from a fresh clone of
``5bc11e0``, which adds to ``ada5ed5`` only the release's commit in this list
and the README, with the same steps as run 20. Both grades' sign-offs gave
SIGNOFF PASS with ``runs/signoff.csv`` unchanged, and ``--release`` passed
at all four levels (runs: Release 1.1 rebuilt on a replaced machine).

Release 1.2 was made by run 23, from a fresh clone of ``6b7cedc`` with an
empty ``build/``: ``make``, ``make handoff``, ``make handoff-alone
views-check`` and ``make signoff SIGNOFF_OPTIONS=--record`` for each of the
three builds, then ``signoff run signoff/NAME.toml --release`` at the two
compact levels on ``52db1d6``, which adds the recorded figures to ``6b7cedc``
(runs: Release 1.2). Release 1.1's four levels did not run ``--release``
again: their final DEF, GDS and netlists in run 23 are byte for byte those
of release 1.1 as run 21 rebuilt it, and their recorded figures are
unchanged.

Changes since 1.1, from ``git log 5cdb14e..6b7cedc``:

* The compact outline: ``flow/common/outlines.tcl`` gives each outline's
  tile core and block aspect, ``make OUTLINE=compact`` builds the compact
  levels into folders of their own, and ``signoff/eq_tile_compact.toml``
  and ``signoff/eq_top_compact.toml`` sign them off with their locked
  limits at 941 ps. ``GRADE=g19`` with ``OUTLINE=compact`` stops with a
  message.
* The specification plans the compact outline (Floorplan, Compact outline),
  and the design review lists its findings C1 to C10.
* The block's tile scan lane is placed 16.4 um west of the tile array, where
  it was a fixed x = 70 um; the tile's repair takes placement's inverters
  off its scan outputs. Neither changes a layout of release 1.1.
* Each outline has its own supply bumps (``make bumps``), in a file that its
  block configurations include; the release outline's feed points are
  unchanged.
* The block floorplan check holds the compact block's west column to its
  least width and its strips to their least heights, and the aspect of
  every block to 1.9:1 to 2.1:1, the specification's tolerance.
* CI adds the compact levels' tile placement and early runs.
* The RTL, the bench and its cases are as in 1.1.

The release commit, ``3555559``, adds to ``52db1d6`` only the run record
(runs: Release 1.2) and the documents. Between ``6b7cedc`` and ``3555559``
only ``runs/`` and documents changed; this command prints nothing:

.. code-block:: sh

   git diff --stat 6b7cedc 3555559 -- rtl tb tests model constraints flow checks \
       signoff tools Makefile design.json designs .ci

Release 1.3
-----------

Release 1.3 was made by run 25, from a fresh clone of ``bb778e5`` with an
empty ``build/``: ``make ECO=eco1``, ``make ECO=eco1 handoff``, ``make
ECO=eco1 handoff-alone views-check`` and ``make ECO=eco1 signoff
SIGNOFF_OPTIONS=--record``, whose block sign-off ran again alone after the
machine's disk filled (runs: Release 1.3). The other builds were rebuilt
with ``make GRADE=g19`` and ``make OUTLINE=compact``, and release 1.2's six
levels came out byte for byte as in run 23. ECO 1 is not signed off: ``--release`` gave SIGNOFF FAIL at
``eq_tile_eco1`` with 29 checks passed and at ``eq_top_eco1`` with 30, the
``record`` check among them at both, because two items stay open in
``signoff/pending``: ``eq_tile_eco1:equiv:registers``, where the sign-off's
proof leaves 112 product registers undecided against the patched RTL
resynthesized, and ``eq_top_eco1:levels``, which follows it. The project's
equivalence checker proves the same netlists equal (``make ECO=eco1
eco-equiv``).

Changes since 1.2, from ``git log 3555559..bb778e5``:

* ECO 1: patches of the RTL (the error unit), the model and the bench
  under ``eco/eco1/``, applied to a copy under ``build/eco1/src`` whose cases
  the patched model makes again; the ECO's scripts on the routed tile
  (``eco/eco1/tile_cells.tcl``, ``tile_route.tcl``), which check the error
  flops' polarity and the old bit-0 nets' loads, add a NOR2 and an AO21 in
  front of each bit-0 flop and route on M1 to M4 only; ``make ECO=eco1``
  for all of it, from the released databases, which it builds first.
* ``signoff/eq_tile_eco1.toml`` and ``signoff/eq_top_eco1.toml`` with the
  locked limits, a ``[frozen]`` table each and the ECO's own bounds, and
  ``designs/eq_tile_eco1.json`` and ``designs/eq_top_eco1.json``.
* The specification states ECO 1's function, gate-level change and layout
  plan, the interface the squared error's two ranges, and the design review
  its findings E1 to E3.
* The project's checks add ``eco-abstract``, ``eco-block`` and ``eco-equiv``
  on the ECO build; CI adds the patches, the patched model's tests and the
  ECO levels' lock, design and tile bench.
* The frozen RTL, bench, cases, constraints and stage scripts are as in 1.2.

The release commit, ``3723648``, adds to ``bb778e5`` only the recorded
figures (``runs/signoff.csv``), the run record (runs: Release 1.3) and the
documents; this command prints nothing:

.. code-block:: sh

   git diff --stat bb778e5 3723648 -- rtl tb tests model constraints flow checks \
       signoff tools Makefile design.json designs eco .ci

Release 1.4
-----------

Release 1.4 was made by run 29, from a fresh clone of ``472af15`` with an
empty ``build/``: ``make REV=b``, ``make REV=b handoff``, ``make REV=b
handoff-alone views-check``, ``make REV=b clock-report`` and ``make REV=b
signoff SIGNOFF_OPTIONS=--record`` (runs: Release 1.4). The other builds
were rebuilt with ``make ECO=eco1``, ``make GRADE=g19`` and ``make
OUTLINE=compact``, and release 1.2's six levels and the ECO build came out
byte for byte as in run 25. Revision B is signed off: the whole sign-off
gave SIGNOFF PASS at ``eq_tile_revb`` (28 checks) and ``eq_top_revb`` (29
checks), the project's checks, flat timing and the tap-loop report passed,
and ``--release`` gave SIGNOFF PASS at both levels (29 and 30 checks, ``record``
included). ``signoff/pending`` holds no row of
revision B.

Changes since 1.3, from ``git log 3723648..472af15``:

* Revision B: ``make REV=b`` copies the sources, applies ECO 1's patches
  from ``eco/eco1/`` (``eco/eco1/sources.mk``, which the ECO build shares)
  and takes the copy through every stage into ``build/eq_tile_revb`` and
  ``build/eq_top_revb``; the stage scripts read the revision and source
  ``flow/eq_tile/revision_b.tcl`` and ``flow/eq_top/revision_b.tcl`` after
  the release's settings. ``REV=b`` with ``GRADE``, ``OUTLINE`` or ``ECO``
  stops with a message.
* Revision B's settings: the DC clock gates barred, every buffer size for
  the tree builder, the tile's sinks in clusters of up to 40 over up to
  50 um, and a wire stub under 0.1 um at a pin written as part of the pin in
  the tile's abstract. The tile's clock tree script takes the cluster
  settings where a revision gives them, and the view script the stub limit.
* ``signoff/eq_tile_revb.toml`` and ``signoff/eq_top_revb.toml`` with the
  locked limits and power budgets, the planted -8 clamp as a fault, and the
  block counting each tile at the tile's own run; ``designs/eq_tile_revb.json``
  and ``designs/eq_top_revb.json``.
* The project's checks add the comparison of revision B's tile abstract with
  release 1.2's (``checks/abstract_compare.py``, in the self-test too); CI
  adds revision B's sources, its levels' lock and design, the tile's bench
  and both levels' early sign-off; ``flow/common/power_groups.py`` sorts the
  sign-off's power by group and ``flow/common/power_estimate.tcl`` estimates
  a stage's power; ``make REV=b pictures`` draws the tile's clock tree.
* The specification states revision B's plan and budgets, the design review
  its findings B1 to B5, and the integration notes which views change and
  the new clock insertion. The README is shorter, with the detail in
  Covellite-EQ builds and Covellite-EQ sign-off status. The ECO 1 close-up
  draws its legend below the layout.
* The frozen RTL, bench, cases, constraints and ECO 1's patches are as in
  1.3 (``git diff 3723648 472af15 -- eco/eco1/*.patch eco/eco1/faults``
  prints nothing).

The release commit, ``6dff385``, adds to ``472af15`` only the recorded
figures (``runs/signoff.csv``), the run records and the documents; this
command prints nothing:

.. code-block:: sh

   git diff --stat 472af15 6dff385 -- rtl tb tests model constraints flow checks \
       signoff/*.toml signoff/faults tools Makefile design.json designs eco .ci
