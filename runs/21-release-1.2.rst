Release 1.2
===========

Run 23: one fresh clone of ``6b7cedc`` with an empty ``build/`` (its link
under ``/var/cache``). For each of the three builds, the release outline's
two grades and the compact outline, ``make``, ``make handoff`` and ``make
handoff-alone views-check``, two builds side by side at a time; then ``make
signoff SIGNOFF_OPTIONS=--record`` of each build, one after another; then
``signoff run signoff/NAME.toml --release -j 12 --out
build/signoff/NAME.release`` at ``eq_tile_compact`` and ``eq_top_compact``,
one after the other, on ``52db1d6``, which adds the recorded figures to
``6b7cedc``. The sign-off command was version 1.6d; the tools' versions are
those that ``tools/`` lists.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make`` and ``make OUTLINE=compact``, side by side
     - 5 min each
     - Both levels of both builds to GDS and views
   * - ``make GRADE=g19`` beside ``make handoff``
     - 6 and 13 min
     - The 19 GBd levels; 30 files of ``g17`` with their list
   * - ``make OUTLINE=compact handoff`` beside ``make GRADE=g19 handoff``
     - 12 min each
     - 30 files of each build with their list (``MANIFEST``)
   * - ``make handoff-alone views-check``, each build
     - 2 to 3 min each
     - Every hand-off SDC reads alone on the hand-off's views at each mode
       and corner; the block's views within 1.9 ps at SS and 1.7 ps at FF of
       flat timing (``g17``), 1.8 and 1.7 ps (``g19``) and 0.6 and 0.4 ps
       (compact)
   * - ``make OUTLINE=compact signoff SIGNOFF_OPTIONS=--record``
     - 40 min
     - SIGNOFF PASS at ``eq_tile_compact`` and ``eq_top_compact``; the
       project's 10 checks, flat timing and the tap-loop report passed;
       exit 0
   * - ``make signoff SIGNOFF_OPTIONS=--record``
     - 45 min
     - SIGNOFF PASS at ``eq_tile`` and ``eq_top``; the project's 10 checks, flat timing and the tap-loop report passed; exit 0
   * - ``make GRADE=g19 signoff SIGNOFF_OPTIONS=--record``
     - 47 min
     - SIGNOFF PASS at ``eq_tile_g19`` and ``eq_top_g19``; the project's 10 checks, flat timing and the tap-loop report passed; exit 0
   * - ``--release`` of ``eq_tile_compact`` and ``eq_top_compact``
     - 16 / 28 min
     - SIGNOFF PASS at both, 28 checks at the tile and 30 at the block, the
       ``record`` check among them (15 and 16 items)

``.ci/run`` with an empty ``HOME``, in a second fresh clone of ``7aa79b5``
(the release and its commit in the release list) on the same machine, ran
the README's test command, the compact levels' tile placement and early runs
among its steps: 27 passed, 0 failed, in about 15 minutes.

Each whole sign-off ran alone on the machine at 12 cores
(``SIGNOFF_THREADS``); the layout stages ran at their pinned 4 and 8
threads.

Verdicts
--------

.. code-block:: none

   SIGNOFF PASS eq_tile_compact: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eq_top_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ci: 10 passed, 0 failed
   flat_timing: func SS: setup WNS 49.5 TNS 0.0 (0), hold WNS 19.3 TNS 0.0 (0), boundary setup 55.9 hold 30.1 ps: PASS
   flat_timing: func FF: setup WNS 214.2 TNS 0.0 (0), hold WNS 2.3 TNS 0.0 (0), boundary setup 214.2 hold 15.6 ps: PASS
   tap_loop: Verdict: PASS

The release outline's two grades printed the same verdict, project-check
and flat-timing lines as runs 20 and 21, to the tenth of a ps:

.. code-block:: none

   SIGNOFF PASS eq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ci: 10 passed, 0 failed
   flat_timing: func SS: setup WNS 33.5 TNS 0.0 (0), hold WNS 22.7 TNS 0.0 (0), boundary setup 38.1 hold 34.4 ps: PASS
   flat_timing: func FF: setup WNS 186.9 TNS 0.0 (0), hold WNS 6.9 TNS 0.0 (0), boundary setup 186.9 hold 16.8 ps: PASS
   tap_loop: Verdict: PASS

   SIGNOFF PASS eq_tile_g19: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eq_top_g19: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ci: 10 passed, 0 failed
   flat_timing: func SS: setup WNS 23.5 TNS 0.0 (0), hold WNS 12.0 TNS 0.0 (0), boundary setup 23.5 hold 20.5 ps: PASS
   flat_timing: func FF: setup WNS 150.3 TNS 0.0 (0), hold WNS 6.3 TNS 0.0 (0), boundary setup 150.3 hold 9.0 ps: PASS
   tap_loop: Verdict: PASS

Releases:

.. code-block:: none

   PASS  record       15 of 15 items passed
   SIGNOFF PASS eq_tile_compact: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed
   SIGNOFF PASS eq_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The compact levels' figures, as recorded in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eq_tile_compact``
     - ``eq_top_compact``
   * - Setup at SS, hold at FF
     - +50.4 / +9.5 ps
     - +53.8 / +8.9 ps
   * - Die area (limit)
     - 7,860.6 um2 (7,881)
     - 170,272.0 um2 (172,000)
   * - Power, workload at TT
     - 5.12 mW
     - 90.8 mW
   * - Static IR drop (share)
     - 0.22% (1.0%)
     - 1.30%, VSS; 1.24% on VDD (2.0%)
   * - SLVT share (project check)
     - 0.87%
     - 8.17%
   * - Throughput
     - 17.003
     - 17.003
   * - Cells at synthesis
     - 28,165
     - 17,093
   * - Routed wire length
     - 183,116 um
     - 599,569 um

Release 1.1's levels
--------------------

Release 1.1's four levels were rebuilt in this run from the same clone. Their
final DEF, GDS and netlists equal, byte for byte, those of run 21, the
rebuild of release 1.1 (``sha1sum``, first 12 digits):

.. list-table::
   :header-rows: 1

   * - Level
     - ``final.def``
     - ``final.gds``
     - ``final.v``
   * - ``eq_tile``
     - ``38de4ece7331``
     - ``9f1bcc62f229``
     - ``c900da48b3a8``
   * - ``eq_top``
     - ``c6471bc15c60``
     - ``c45951641927``
     - ``1bc2560c2750``
   * - ``eq_tile_g19``
     - ``2187caecd90b``
     - ``1b0a55f907d4``
     - ``78b8f0b5a1a8``
   * - ``eq_top_g19``
     - ``eafe88228f4b``
     - ``6a4dea900352``
     - ``8194489137f0``

The recorded sign-offs of both grades left their rows of ``runs/signoff.csv`` unchanged; the file after all three recorded runs equals ``52db1d6``'s. Their ``--release`` runs were therefore not repeated; those of
run 21 stand (runs: Release 1.1 rebuilt on a replaced machine).

The compact levels' final DEFs, for a later rebuild:

.. code-block:: none

   073ca4220ad4cc8ed382880bf568b856bc3ab3ee  build/eq_tile_compact/final.def
   352196390c58003bae8477e8c32ded39e26f109c  build/eq_top_compact/final.def

Bench time
----------

The sign-off command's ``rtl_simulation_s``, which it reports and does not
judge against its 40 s mark: 34.9 s (``eq_tile_compact``), 38.2 s (``eq_top_compact``),
33.2 s (``eq_tile``), 31.1 s (``eq_top``), 37.8 s (``eq_tile_g19``) and
36.6 s (``eq_top_g19``) in the recorded runs, all under 40 s on this
machine.

Not checked
-----------

* DRC ran on the sign-off command's sample of windows: 36 of the compact
  tile's 91 and 348 of the compact block's 1,740; the rest of each die was
  not checked. 14,204 markers in 10 rules at the tile and 267,564 in 14 at
  the block lie in rules that the kit's stock blocks break too, and are not
  judged. The kit has no antenna rules and no LVS deck.
* The block's IR figure rests on the bump plan of
  ``signoff/eq_top_compact.bumps.toml``; with centred rows it read 2.36% on
  VDD, for a cause not found (runs: The compact outline).
* The sign-off's crossings, equivalence and RTL checks of the block took
  each tile from its own views, not flat.
* Power is simulated without cell delays, so glitch power is left out.
