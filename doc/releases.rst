Covellite-EQ releases
=====================

Each release names the commit that holds its design and its own
``runs/signoff.csv``, the run whose figures it carries, and what changed since
the release before. At a release commit, ``make``, ``make handoff`` and
``make signoff`` from a fresh clone with an empty ``build/``, then
``signoff run signoff/eq_tile.toml --release`` and
``signoff run signoff/eq_top.toml --release`` (each with its own ``--out``),
give SIGNOFF PASS and the figures of the README's table for that release.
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
