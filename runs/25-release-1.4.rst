Release 1.4
===========

Run 29: one fresh clone of ``472af15`` with an empty ``build/`` (its link
under ``/var/cache``). ``make REV=b`` beside ``make ECO=eco1``, then ``make
REV=b handoff`` beside ``make GRADE=g19`` and ``make OUTLINE=compact``, then
``make REV=b handoff-alone views-check``, ``make REV=b clock-report`` and
``make REV=b signoff SIGNOFF_OPTIONS=--record``. The sign-off command was
version 1.6d; the tools' versions are those that ``tools/`` lists.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make REV=b`` beside ``make ECO=eco1``
     - 6 and 6 min
     - Revision B's tile and block to GDS and views; the released 17 GBd
       levels and the ECO build
   * - ``make REV=b handoff`` beside ``make GRADE=g19``, then ``make
       OUTLINE=compact``
     - 12, 6 and 5 min
     - 30 files of revision B with their ``MANIFEST``; the 19 GBd and
       compact levels
   * - ``make REV=b handoff-alone views-check``, ``clock-report``
     - 2 min
     - Every hand-off SDC reads alone on the hand-off's views; the block's
       views within 2.5 ps of flat timing; the block's mean insertion
       592.9 ps at SS, 454.2 ps at TT, 376.3 ps at FF
   * - ``signoff-eq_tile`` of ``make REV=b signoff SIGNOFF_OPTIONS=--record``
     - 15 min
     - SIGNOFF PASS at ``eq_tile_revb``: 28 checks, ``record`` wrote its 13
       figures
   * - ``signoff-eq_top`` of the same
     - 28 min
     - SIGNOFF PASS at ``eq_top_revb``: 29 checks, ``record`` wrote its 14
       figures
   * - ``checks``, ``flat-timing tap-loop`` of the same
     - 3 min
     - The project's 11 checks passed, the abstract's comparison with
       release 1.2's among them; flat timing passed in both modes at SS and
       FF (func setup +37.6 ps, hold +2.5 ps at FF); the tap-loop report
       passed (+41.0 ps into the accumulators, +53.1 ps between them)

.. code-block:: text

   SIGNOFF PASS eq_tile_revb: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS eq_top_revb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's figures: 4.749 mW, setup +41.2 ps at SS, hold +9.8 ps at FF,
clock slew 25.5 ps at TT, IR drop 0.17%, 28,401 cells at synthesis. The
block's: 84.17 mW with each tile at the tile's own run, setup +45.3 ps,
hold +8.6 ps, IR drop 1.30%, 190,814 um2, 17.003 GBd per polarization.
The planted fault that puts the -8 clamp back was caught by the bench
(``faults``), and ``equiv`` and ``rtl`` passed at the tile with nothing in
``signoff/pending``.

Every level of release 1.2 and the ECO build were built again, since the
make rules changed, and their final DEF, GDS and netlists have the SHA-256
of run 25's, which were run 23's for release 1.2 (the first 16 hex digits):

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
   * - ``eq_tile_eco1``
     - ``06e7813d91f82d8c``
     - ``545076c804f0180b``
     - ``34e31bcd6926b142``
   * - ``eq_top_eco1``
     - ``53a66cd8fe3ab6be``
     - ``493b5c40503551aa``
     - ``76befaafd9f01ac8``

Revision B's own layouts: ``eq_tile_revb/final.def`` ``69d536fdc0979c9a``,
``final.gds`` ``79f47bdcdf769f68``, ``final.v`` ``27d366b03ade8d1d``;
``eq_top_revb/final.def`` ``30799f3787d20b15``, ``final.gds``
``37bfd65b1f7e0df9``, ``final.v`` ``91c050a27588ce35``.

``.ci/run`` with an empty ``HOME``, in a second fresh clone of ``472af15``,
ran the README's test command beside run 29's builds: 38 passed, 0 failed,
in about 16 minutes.

The recorded figures were committed as ``9aedfe8``, and the ``--release``
runs ran there, each with its own ``--out``:

``signoff run signoff/eq_tile_revb.toml --release -j 12 --out
build/signoff/eq_tile_revb.release`` gave SIGNOFF PASS in 19 minutes, 29
checks passed, the ``record`` check among them (15 of 15 items). The
block's run (``--out build/signoff/eq_top_revb.release``) followed it and
gave SIGNOFF PASS in 29 minutes, 30 checks passed, ``record`` 16 of 16 and
``levels`` on the tile's run:

.. code-block:: text

   SIGNOFF PASS eq_tile_revb: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS eq_top_revb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
