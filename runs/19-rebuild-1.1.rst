Release 1.1 rebuilt on a replaced machine
=========================================

Run 21: the machine that made run 20 was replaced, and its build folders
went with it. Release 1.1 was therefore rebuilt from committed files alone,
as in run 20: one fresh clone of ``5bc11e0`` (release 1.1 and its names in
the documents) with an empty ``build/`` (its link under ``/var/cache``), for
each speed grade ``make``, ``make handoff`` and ``make handoff-alone
views-check``, the two grades side by side, then ``make GRADE=g19 signoff
SIGNOFF_OPTIONS=--record`` and ``make signoff SIGNOFF_OPTIONS=--record``,
one after the other, and then ``signoff run signoff/NAME.toml --release -j
12 --out build/signoff/NAME.release`` for each of the four levels, one after
another. The sign-off command was version 1.6d; the tools' versions are
those that ``tools/`` lists.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Step
     - Time
     - Result
   * - 21
     - ``5bc11e0``
     - ``make`` and ``make GRADE=g19``, side by side
     - 3 and 4 min
     - Both levels of both grades to GDS and views
   * - 21
     - ``5bc11e0``
     - ``make handoff`` and ``make GRADE=g19 handoff``, side by side
     - 9 min each
     - 30 files of each grade with their list (``MANIFEST``)
   * - 21
     - ``5bc11e0``
     - ``make handoff-alone views-check``, each grade
     - 1 min each
     - Every hand-off SDC reads alone on the hand-off's views at each mode
       and corner; views within 1.9 ps at SS and 1.7 ps at FF (g17) and 1.8
       and 1.7 ps (g19) of flat timing, as in run 20
   * - 21
     - ``5bc11e0``
     - ``make GRADE=g19 signoff SIGNOFF_OPTIONS=--record``
     - 35 min
     - SIGNOFF PASS at ``eq_tile_g19`` and ``eq_top_g19``; the project's 10
       checks, flat timing and the tap-loop report passed; exit 0
   * - 21
     - ``5bc11e0``
     - ``make signoff SIGNOFF_OPTIONS=--record``
     - 34 min
     - SIGNOFF PASS at ``eq_tile`` and ``eq_top``; the project's 10 checks,
       flat timing and the tap-loop report passed; exit 0
   * - 21
     - ``5bc11e0``
     - ``--release`` of each level
     - 11 / 26 / 14 / 27 min (eq_tile_g19, eq_top_g19, eq_tile,
       eq_top)
     - SIGNOFF PASS at all four levels, 28 checks at each tile and 30 at
       each block, the ``record`` check among them

``.ci/run`` with an empty ``HOME``, in a second fresh clone of ``5bc11e0``
on the same machine, ran the README's test command: 20 passed, 0 failed, in
about 15 minutes.

The recorded sign-offs left ``runs/signoff.csv`` unchanged: every recorded
figure of all four levels equals run 20's, and the ``--release`` runs
compared them with the committed file. Each whole sign-off ran alone on the
machine at 12 cores (``SIGNOFF_THREADS``); the layout stages ran at their
pinned 4 and 8 threads.

Verdicts
--------

Both recorded sign-offs printed the same verdict, project-check and
flat-timing lines as run 20 (runs: Release 1.1), to the tenth of a ps:

.. code-block:: none

   SIGNOFF PASS eq_tile_g19: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eq_top_g19: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ci: 10 passed, 0 failed
   flat_timing: func SS: setup WNS 23.5 TNS 0.0 (0), hold WNS 12.0 TNS 0.0 (0), boundary setup 23.5 hold 20.5 ps: PASS
   flat_timing: func FF: setup WNS 150.3 TNS 0.0 (0), hold WNS 6.3 TNS 0.0 (0), boundary setup 150.3 hold 9.0 ps: PASS
   tap_loop: Verdict: PASS

   SIGNOFF PASS eq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ci: 10 passed, 0 failed
   flat_timing: func SS: setup WNS 33.5 TNS 0.0 (0), hold WNS 22.7 TNS 0.0 (0), boundary setup 38.1 hold 34.4 ps: PASS
   flat_timing: func FF: setup WNS 186.9 TNS 0.0 (0), hold WNS 6.9 TNS 0.0 (0), boundary setup 186.9 hold 16.8 ps: PASS
   tap_loop: Verdict: PASS

Releases:

.. code-block:: none

   PASS  record       15 of 15 items passed
   SIGNOFF PASS eq_tile_g19: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed
   SIGNOFF PASS eq_top_g19: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       15 of 15 items passed
   SIGNOFF PASS eq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed
   SIGNOFF PASS eq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The final DEFs of this run, for comparison with a later rebuild
(``sha1sum build/*/final.def``):

.. code-block:: none

   38de4ece73312b779fe5cc3c63714f89623d3d28  build/eq_tile/final.def
   c6471bc15c609c84704528c17098dd891b8b20a1  build/eq_top/final.def
   2187caecd90b8078db1036365cceee1e7b1e8850  build/eq_tile_g19/final.def
   eafe88228f4b4d9045ff4d7aecaa196373be2eb0  build/eq_top_g19/final.def

Run 20's build folders are gone with its machine, so its DEFs could not be
compared byte for byte; what was compared is every recorded figure and every
printed slack above.

Bench time
----------

The sign-off command's ``rtl_simulation_s`` figure, the eleven RTL runs of
the locked bench, which the command reports and does not judge against its
40 s mark:

.. list-table::
   :header-rows: 1

   * - Sign-off
     - ``eq_tile``
     - ``eq_top``
     - ``eq_tile_g19``
     - ``eq_top_g19``
   * - Recorded
     - 27.4 s
     - 25.0 s
     - 26.6 s
     - 27.7 s
   * - Release
     - 31.2 s
     - 30.4 s
     - 31.3 s
     - 37.0 s

All eight stayed under 40 s on this machine, where run 20 passed 40 s in two
of eight (41.1 and 45.0 s): the weakness stands as the README lists it, since
the time still follows the machine and its load.

Partition timing views
----------------------

The machine's notes on the open flow now say that a partition's timing
view must be written with one corner loaded in a session, since with
several loaded the fast view takes the slow corner's clock-to-output and
hides hold misses at the level above, and from constraints whose driving
cells name no other corner's library. The tile's and the block's view scripts
(``flow/eq_tile/views.tcl``, ``flow/eq_top/views.tcl``) were read against
that: the ``Makefile`` runs each corner's view in a session of its own
(``VIEW_CORNER``), each session reads only that corner's Liberty, and the
views are written with no driver on the clock ports. The data inputs keep
their driving cell, which names a cell and no library, so that it takes the
one corner loaded. The views check of
this run compares the block's views with flat timing at SS and FF, port by
port, within the figures above. Nothing was changed.

Not checked
-----------

* DRC ran on the sign-off command's sample of windows (36 of the tile's 84,
  385 of the block's 1,922, at each grade); the rest of each die was not
  checked, and the kit has no antenna rules and no LVS deck.
* The sign-off's crossings, equivalence and RTL checks of the block at each
  grade took each tile from its own views, not flat.
* Power is simulated without cell delays, so glitch power is left out.
* The DEFs of run 20 were not at hand (see above).
