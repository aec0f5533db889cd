Release 1.3
===========

Run 25: one fresh clone of ``bb778e5`` with an empty ``build/`` (its link
under ``/var/cache``). ``make ECO=eco1`` beside ``make GRADE=g19``, then
``make OUTLINE=compact`` beside ``make ECO=eco1 handoff``, then ``make
ECO=eco1 handoff-alone views-check`` and ``make ECO=eco1 signoff
SIGNOFF_OPTIONS=--record``. The sign-off command was version 1.6d; the
tools' versions are those that ``tools/`` lists.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make ECO=eco1`` beside ``make GRADE=g19``
     - 5 and 4 min
     - The released 17 GBd levels, the ECO's tile and block to GDS and
       views, and the 19 GBd levels
   * - ``make OUTLINE=compact`` beside ``make ECO=eco1 handoff``
     - 5 and 14 min
     - The compact levels; 30 files of ECO 1 with their ``MANIFEST``
   * - ``make ECO=eco1 handoff-alone views-check``
     - 2 min
     - Every hand-off SDC reads alone on the hand-off's views at each mode
       and corner; the block's views within 1.9 ps of flat timing
   * - ``signoff-eq_tile`` of ``make ECO=eco1 signoff SIGNOFF_OPTIONS=--record``
     - 15 min
     - SIGNOFF OPEN at ``eq_tile_eco1``: 28 checks passed, ``equiv`` open
       (``signoff/pending``), ``record`` wrote its 13 figures
   * - ``signoff-eq_top`` of the same
     - Cut
     - Stopped after 70 s, when the machine's disk filled with the build
       folders of earlier runs
   * - ``make ECO=eco1 views-eq_top signoff-eq_top SIGNOFF_OPTIONS=--record``,
       once the old folders were removed
     - 27 min
     - SIGNOFF OPEN at ``eq_top_eco1``: 29 checks passed, ``levels`` open
       with the tile's run (``signoff/pending``), ``record`` wrote its 14
       figures
   * - ``make ECO=eco1 checks``, ``flat-timing tap-loop``
     - 2 min
     - The project's 13 checks passed, ``eco-abstract``, ``eco-block`` and
       ``eco-equiv`` among them; flat timing passed in both modes at SS and
       FF (func setup +33.5 ps, hold +7.0 ps at FF) and the tap-loop report
       passed (+37.0 ps into the accumulators, +41.8 ps between them)

The start databases of the ECO are those of run 23 byte for byte. Run 25
built every level of release 1.2 again, since the make rules changed, and
their final DEF, GDS and netlists have the SHA-256 of run 23's:

.. list-table::
   :header-rows: 1

   * - Level
     - ``final.def``
     - ``final.gds``
     - ``final.v``
   * - ``eq_tile``
     - ``56fe62d4e2da97fa``
     - ``416995e5e87763d5``
     - ``0a9989114f5148e7``
   * - ``eq_top``
     - ``53a66cd8fe3ab6be``
     - ``87190f239b1e183b``
     - ``76befaafd9f01ac8``
   * - ``eq_tile_g19``
     - ``f1014f429d3a5d0c``
     - ``1c1e8d0f9bc10fef``
     - ``7baa5e25e80611a5``
   * - ``eq_top_g19``
     - ``68135b132849eddb``
     - ``ba138b860a336b8e``
     - ``f6fbe8dfab32f02b``
   * - ``eq_tile_compact``
     - ``0f36615b142a465a``
     - ``36c3aa83074dbd1b``
     - ``55535056d01aec18``
   * - ``eq_top_compact``
     - ``fada9797eeeef1ce``
     - ``90cec6f339f61e59``
     - ``22dd3851184dfa00``

(The first 16 hex digits of each hash.) Of the shared scripts, only make
rules changed (``Makefile``, ``flow/eq_top/rules.mk``, ``checks/ci.mk``);
``git diff --stat 3555559 bb778e5 -- flow constraints tools rtl tb tests
model`` lists ``flow/eq_top/rules.mk`` alone, and no stage script. The
ECO's own layouts equal run 24's: ``eq_tile_eco1/final.def``
``06e7813d91f82d8c``, ``final.gds`` ``545076c804f0180b``, ``final.v``
``34e31bcd6926b142``, and ``eq_top_eco1/final.gds`` ``493b5c40503551aa``.

``.ci/run`` with an empty ``HOME``, in a second fresh clone of ``4755952``
(``bb778e5`` and the README's first ECO 1 text), ran the README's test
command with the ECO's new steps: 31 passed, 0 failed, in about 15 minutes.

``signoff run signoff/eq_tile_eco1.toml --release -j 12 --out
build/signoff/eq_tile_eco1.release`` then ran on ``8f5d8d1``, which adds the
recorded figures: in 18 minutes it gave SIGNOFF FAIL, 29 checks passed, the
``record`` check among them (15 of 15 items), and ``equiv`` failed, since
the release bars take no open item:

.. code-block:: none

   ERROR equiv        4 of 5 items passed, 834 s
   SIGNOFF FAIL eq_tile_eco1 (not signed off): 29 passed; failed: equiv; not applicable: macros, antenna, rebuilt, levels

The block's ``--release`` run (``--out build/signoff/eq_top_eco1.release``)
followed it: in 28 minutes it gave SIGNOFF FAIL, 30 checks passed, the
``record`` check among them (16 of 16 items), and ``levels`` failed, since
the tile's run is not a pass:

.. code-block:: none

   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL eq_top_eco1 (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults
