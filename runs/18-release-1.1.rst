Release 1.1
===========

Run 20: one rebuild from a fresh clone of ``6189251`` with an empty ``build/``
(its link under ``/var/cache``), for each speed grade ``make``, ``make
handoff`` and ``make handoff-alone views-check``, the two grades side by
side, then ``make GRADE=g19 signoff SIGNOFF_OPTIONS=--record`` and ``make
signoff SIGNOFF_OPTIONS=--record``, one after the other, and then the
releases of all four levels (``signoff run signoff/NAME.toml --release``,
each with its own ``--out``, one after another).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Step
     - Time
     - Result
   * - 20
     - ``6189251``
     - ``make`` and ``make GRADE=g19``, side by side
     - 5 min each
     - Both levels of both grades to GDS and views
   * - 20
     - ``6189251``
     - ``make handoff`` and ``make GRADE=g19 handoff``, side by side
     - 11 min each
     - 30 files of each grade with their list, in ``build/handoff`` and
       ``build/handoff_g19``; each grade's 12 SDC files give the project's
       slack at every port on the netlist and SPEF, read with nothing set
   * - 20
     - ``6189251``
     - ``make handoff-alone views-check``, each grade
     - 2 min each
     - Every hand-off SDC reads alone on the hand-off's view; the block's
       functional files give the views check's 44 port slacks to 0.05 ps at
       SS and FF; views within 1.9 ps (g17) and 1.8 ps (g19) of flat timing
   * - 20
     - ``6189251``
     - ``make GRADE=g19 signoff SIGNOFF_OPTIONS=--record``
     - 41 min
     - SIGNOFF PASS at ``eq_tile_g19`` and ``eq_top_g19``, the project's 10
       checks, flat timing and the tap-loop report all passed; exit 0
   * - 20
     - ``6189251``
     - ``make signoff SIGNOFF_OPTIONS=--record``
     - 36 min
     - SIGNOFF PASS at ``eq_tile`` and ``eq_top``, the project's 10 checks, flat timing and the tap-loop report all passed; exit 0
   * - 20
     - ``e69672c``
     - ``--release`` of each level
     - 13 / 26 / 14 / 26 min (eq_tile_g19, eq_top_g19, eq_tile, eq_top)
     - SIGNOFF PASS at all four levels, 28 checks at each tile and 30 at each block, with ``record``

``e69672c`` adds only ``runs/signoff.csv`` as the recorded runs wrote it to
``6189251``. Each whole sign-off ran alone on the machine at 12 cores
(``SIGNOFF_THREADS``); the layout stages ran at their pinned 4 and 8
threads.

Verdicts
--------

``make GRADE=g19 signoff SIGNOFF_OPTIONS=--record`` at ``6189251`` (excerpt
of its log):

.. code-block:: none

   SIGNOFF PASS eq_tile_g19: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eq_top_g19: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ci: 10 passed, 0 failed
   flat_timing: func SS: setup WNS 23.5 TNS 0.0 (0), hold WNS 12.0 TNS 0.0 (0), boundary setup 23.5 hold 20.5 ps: PASS
   flat_timing: func FF: setup WNS 150.3 TNS 0.0 (0), hold WNS 6.3 TNS 0.0 (0), boundary setup 150.3 hold 9.0 ps: PASS
   flat_timing: shift SS: setup WNS 363.6 TNS 0.0 (0), hold WNS 12.0 TNS 0.0 (0), boundary setup 5518.3 hold 20.5 ps: PASS
   flat_timing: shift FF: setup WNS 560.7 TNS 0.0 (0), hold WNS 6.3 TNS 0.0 (0), boundary setup 5645.1 hold 9.0 ps: PASS
   tap_loop: Verdict: PASS

``make signoff SIGNOFF_OPTIONS=--record`` at ``6189251``:

.. code-block:: none

   SIGNOFF PASS eq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ci: 10 passed, 0 failed
   flat_timing: func SS: setup WNS 33.5 TNS 0.0 (0), hold WNS 22.7 TNS 0.0 (0), boundary setup 38.1 hold 34.4 ps: PASS
   flat_timing: func FF: setup WNS 186.9 TNS 0.0 (0), hold WNS 6.9 TNS 0.0 (0), boundary setup 186.9 hold 16.8 ps: PASS
   flat_timing: shift SS: setup WNS 315.2 TNS 0.0 (0), hold WNS 22.7 TNS 0.0 (0), boundary setup 5473.5 hold 34.4 ps: PASS
   flat_timing: shift FF: setup WNS 556.2 TNS 0.0 (0), hold WNS 6.9 TNS 0.0 (0), boundary setup 5622.3 hold 16.8 ps: PASS
   tap_loop: Verdict: PASS

The project's 10 checks of each grade were: Vt mix of both levels, the
floorplan of the tile (with the released outline; utilization held to 58%
for g17 and reported for g19), of its abstract and of the block, the scan
chains of both levels as placed, scan shift through every chain of both
levels on the final netlists, and four-state reset.

Releases (verdict lines):

.. code-block:: none

   PASS  record       15 of 15 items passed
   SIGNOFF PASS eq_tile_g19: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed
   SIGNOFF PASS eq_top_g19: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       15 of 15 items passed
   SIGNOFF PASS eq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed
   SIGNOFF PASS eq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff run signoff/NAME.toml --release -j 12 --out
build/signoff/NAME.release`` for each level, in the run's checkout at
``e69672c``, with ``signoff/pending`` empty. The ``record`` check compared
every main figure with the committed ``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eq_tile``
     - ``eq_top``
     - ``eq_tile_g19``
     - ``eq_top_g19``
   * - Period of ``clk``
     - 941 ps
     - 941 ps
     - 842 ps
     - 842 ps
   * - Throughput (``bench_gbaud_per_pol``)
     - 17.003
     - 17.003
     - 19.002
     - 19.002
   * - Setup WNS at SS (sign-off)
     - +37.1 ps
     - +34.3 ps
     - +28.2 ps
     - +22.1 ps
   * - Hold WNS at FF (sign-off)
     - +9.4 ps
     - +9.4 ps
     - +9.5 ps
     - +6.7 ps
   * - Flat timing, func mode
     -
     - setup +33.5 ps at SS, hold +6.9 ps at FF
     -
     - setup +23.5 ps at SS, hold +6.3 ps at FF
   * - Tap loop, every instance, into / between accumulators
     -
     - +37.0 / +41.8 ps
     -
     - +28.1 / +46.8 ps
   * - Port-register skew (sign-off)
     - 7.8 ps
     - 25.4 ps
     - 9.2 ps
     - 23.1 ps
   * - Static IR drop (sign-off)
     - 0.22% (limit 1.0%)
     - 1.38% (limit 2.0%)
     - 0.26% (limit 1.0%)
     - 1.61% (limit 2.0%)
   * - Power, testbench workload, TT
     - 5.13 mW
     - 90.5 mW
     - 5.41 mW
     - 96.0 mW
   * - Leakage at TT
     - 0.044 mW
     - 0.160 mW (own cells)
     - 0.081 mW
     - 0.148 mW (own cells)
   * - Utilization (sign-off, cells and taps in the core)
     - 63.4%
     - 69.4%
     - 64.1%
     - 69.4%
   * - Die (um2)
     - 7,873.3
     - 190,813.7
     - 7,873.3
     - 190,813.7
   * - DRC markers judged; windows checked
     - 0; 36 of 84
     - 0; 385 of 1,922
     - 0; 36 of 84
     - 0; 385 of 1,922
   * - DRC markers not judged (rules that stock blocks break too)
     - 15,348 in 11 rules
     - 290,903 in 16 rules
     - 15,078 in 12 rules
     - 294,312 in 15 rules
   * - Mutants, all / control
     - 93.3% / 85%
     - 96.7% / 80%
     - 93.3% / 85%
     - 96.7% / 80%
   * - Bench time, eleven RTL runs
     - 41.1 s
     - 32.9 s
     - 32.1 s
     - 45.0 s

The figures of the 17 GBd grade equal those of release 1.0.1 (run 15) but the bench's time; its final DEFs of both levels are byte for byte run 15's, and its rows of ``runs/signoff.csv`` did not change.

Not checked
-----------

* DRC ran on the sign-off command's sample of windows (36 of the tile's 84,
  385 of the block's 1,922, at each grade); the rest of each die was not
  checked, and the kit has no antenna rules and no LVS deck.
* The sign-off's crossings, equivalence and RTL checks of the block at each
  grade took each tile from its own views, not flat.
* The bench's time is reported by the sign-off command and not judged; it
  passed 40 s in two of the eight sign-offs of this run (41.1 s, 45.0 s; in the releases 36.0, 31.8, 28.8, 37.4 s) (see the README's
  weaknesses).
* Power is simulated without cell delays, so glitch power is left out.
