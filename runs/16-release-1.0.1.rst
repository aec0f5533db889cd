Release 1.0.1
=============

Run 15: one rebuild from a fresh clone with an empty ``build/`` (its link
under ``/var/cache``), with ``make``, ``make handoff``, ``make handoff-alone
views-check`` and ``make signoff SIGNOFF_OPTIONS=--record`` once each, in
that order, and then the releases of both levels (``signoff run
signoff/NAME.toml --release``, each with its own ``--out``). No RTL,
floorplan or layout setting changed since release 1.0; the bench computes
its throughput figure from the run's clock period, and the hand-off's SDC
files are plain SDC for each level, mode and corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Step
     - Time
     - Result
   * - 15
     - ``6909ef0``
     - ``make``
     - 4 min
     - Both levels to GDS and views
   * - 15
     - ``6909ef0``
     - ``make handoff``
     - 11 min
     - 30 files with their list; 12 SDC files each give the project's slack
       at every port on the netlist and SPEF, read with nothing set
   * - 15
     - ``6909ef0``
     - ``make handoff-alone views-check``
     - 1 min
     - Every hand-off SDC reads alone on the hand-off's view; the block's
       functional files give the views check's port slacks at SS and FF
   * - 15
     - ``6909ef0``
     - ``make signoff SIGNOFF_OPTIONS=--record``
     - 38 min
     - SIGNOFF PASS at both levels, the project's 10 checks, flat timing and
       the tap-loop report all passed; exit 0
   * - 15
     - ``235b9be``
     - ``--release`` of ``eq_tile``
     - 11 min
     - SIGNOFF PASS, 28 checks with ``record``
   * - 15
     - ``235b9be``
     - ``--release`` of ``eq_top``
     - 26 min
     - SIGNOFF PASS, 30 checks with ``record``

``235b9be`` adds only ``runs/signoff.csv`` as the recorded run wrote it to
``6909ef0``. Each whole sign-off ran alone on the machine at 12 cores
(``SIGNOFF_THREADS``); the layout stages ran at their pinned 4 and 8
threads.

Verdicts
--------

``make signoff SIGNOFF_OPTIONS=--record`` at ``6909ef0`` (excerpt of its
log; the figures are in ``runs/signoff.csv``):

.. code-block:: none

   SIGNOFF PASS eq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ci: 10 passed, 0 failed
   flat_timing: func SS: setup WNS 33.5 TNS 0.0 (0), hold WNS 22.7 TNS 0.0 (0), boundary setup 38.1 hold 34.4 ps: PASS
   flat_timing: func FF: setup WNS 186.9 TNS 0.0 (0), hold WNS 6.9 TNS 0.0 (0), boundary setup 186.9 hold 16.8 ps: PASS
   flat_timing: shift SS: setup WNS 315.2 TNS 0.0 (0), hold WNS 22.7 TNS 0.0 (0), boundary setup 5473.5 hold 34.4 ps: PASS
   flat_timing: shift FF: setup WNS 556.2 TNS 0.0 (0), hold WNS 6.9 TNS 0.0 (0), boundary setup 5622.3 hold 16.8 ps: PASS
   tap_loop: Verdict: PASS

The project's 10 checks were: Vt mix of both levels, the floorplan of the
tile, of its abstract and of the block, the scan chains of both levels as
placed, scan shift through every chain of both levels on the final
netlists, and four-state reset.

Releases (verdict lines):

.. code-block:: none

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS eq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS eq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff run signoff/NAME.toml --release -j 12 --out build/signoff/NAME.release``
for each level, in the run's checkout at ``235b9be``, with ``signoff/pending``
empty. The ``record`` check compared every main figure with the committed
``runs/signoff.csv``; all equal.

Figures
-------

Every figure equals release 1.0's (run 14) but the throughput and the
bench's time.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eq_tile``
     - ``eq_top``
   * - Throughput (``bench_gbaud_per_pol``)
     - 17.003
     - 17.003
   * - Setup WNS at SS (sign-off)
     - +37.1 ps
     - +34.3 ps
   * - Hold WNS at FF (sign-off)
     - +9.4 ps
     - +9.4 ps
   * - Flat timing, both levels, func mode
     -
     - setup +33.5 ps at SS, hold +6.9 ps at FF
   * - Port-register skew (sign-off)
     - 7.8 ps
     - 25.4 ps
   * - Static IR drop (sign-off)
     - 0.22% (limit 1.0%)
     - 1.38% (limit 2.0%)
   * - Power, testbench workload, TT
     - 5.13 mW
     - 90.5 mW
   * - Die (um2)
     - 7,873.3
     - 190,813.7
   * - Router violations, DRC markers judged
     - 0, 0 on 36 of 84 windows
     - 0, 0 on 385 of 1,922 windows
   * - DRC markers not judged (rules that stock blocks break too)
     - 15,348 in 11 rules
     - 290,903 in 16 rules
   * - Mutants, all / control
     - 28 of 30, 17 of 20
     - 29 of 30, 16 of 20
   * - Coverage, lines / branches
     - 100% / 100%
     - 99.0% / 98.2%
   * - Bench time in the sign-off's RTL simulation
     - 30.1 s
     - 26.4 s

The surviving mutants are the same as in release 1.0: 10, 20, 93, 97 and 98
in the tile, 5, 91, 98, 100 and 109 in the block.

Clock arrival from the hand-off's clock reports: ``clk`` has a mean
insertion of 574.7 ps at SS, 441.6 ps at TT and 366.5 ps at FF, with a skew
of 37.7, 25.1 and 28.3 ps over all 67,324 registers. The tap-loop report
gives every instance +37.0 ps into an accumulator and +41.8 ps between
accumulators.

Throughput at another period
----------------------------

The bench's figure follows the period that the run is given. The workload
run of the bench of ``d31a202``, built as the sign-off builds it, by hand at
three periods:

.. code-block:: none

   +period_ns=0.941  2200 valid symbol cycles in a steady window of 2200 cycles  FIGURE gbaud_per_pol 17.003
   +period_ns=1.0    2200 valid symbol cycles in a steady window of 2200 cycles  FIGURE gbaud_per_pol 16.000
   +period_ns=1.25   2200 valid symbol cycles in a steady window of 2200 cycles  FIGURE gbaud_per_pol 12.800

All eleven runs of the same build also passed at ``+period_ns=0.8`` and
``+period_ns=1.1`` (by hand, seed 1 of the simulator), with 20.000 and
14.545 GBd per polarization from the workload run, so the bench takes a
faster or slower ``clk`` as it stands.

Hand-off
--------

``make handoff`` wrote 30 files into ``build/handoff`` with their list
(``MANIFEST``), from commit ``6909ef0`` with a clean working tree: GDS, LEF,
Liberty at SS, TT and FF, netlist and SPEF of both levels, an SDC file for
each level, mode and corner (12), the tap-loop report and the clock reports
at SS, TT and FF. Before each SDC file was copied, OpenSTA read it with
nothing set on the level's final netlist and SPEF at its corner, and it gave
the project's setup and hold slack at every port to 0.00 ps (12 of 12).

``make handoff-alone`` read each of the 12 files in a fresh OpenSTA session
with only the hand-off's Liberty view of its level at its corner and the
kit's cells: every file holds only SDC commands and comments, and read
without a warning. The block's functional files at SS and FF gave the 44
port slacks of the views check to 0.05 ps (all equal to 0.00 ps). The check
failed, as it should, on a copy with a Tcl variable (``holds Tcl``) and on
one that names a missing port (``3 warnings or errors``).

.. code-block:: none

   handoff_alone: 1652 data ports; worst path setup 35.28 ps, hold 26.92 ps
   handoff_alone: 44 slacks equal the reference's to 0.05 ps
   handoff_alone: PASS eq_top func SS
   handoff_alone: 1652 data ports; worst path setup 193.65 ps, hold 8.89 ps
   handoff_alone: 44 slacks equal the reference's to 0.05 ps
   handoff_alone: PASS eq_top func FF

``make views-check`` compared the block's views with flat timing on 22
ports at SS and FF, both read with the hand-off's SDC of the corner: the
largest difference was 0.2 ps on the sample inputs, 0.5 ps on the symbol
outputs, 1.6 ps on the AHB-Lite inputs and 1.9 ps on its outputs, against
limits of 18.8 ps on ``clk`` and 50 ps on ``hclk``.

A port that case analysis holds constant (``scan_en``) has no timed path.
OpenSTA's slack property of such a port reads minus its input delay on the
Liberty view (-954.9 ps for the block at SS); the checks take the worst
slack from the timed paths instead, and no path from ``scan_en`` exists.

Bench time
----------

The sign-off's RTL simulation took 30.1 s (tile) and 26.4 s (block) for all
eleven runs in the recorded sign-off, and 32.8 s and 34.5 s in the
releases, under the 40 s mark. Release 1.0's run 14 took 40.6 s and
48.1 s with the same runs on the machine of that session; the bench's code
was not changed for time. Per run in run 15 (Verilator's wall time, tile and
block sign-off), with the ``clk`` cycles that each run simulates:

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk`` cycles
     - Tile (s)
     - Block (s)
     - Bus busy
   * - workload
     - 10,533
     - 1.79
     - 1.42
     - 79%
   * - schedule
     - 18,474
     - 2.03
     - 1.68
     - 95%
   * - taps
     - 26,022
     - 3.40
     - 2.38
     - 95%
   * - mse
     - 9,324
     - 1.00
     - 0.96
     - 89%
   * - extremes
     - 111,553
     - 11.17
     - 10.68
     - 98%
   * - modes
     - 11,024
     - 1.66
     - 1.25
     - 88%
   * - ahb
     - 12,767
     - 1.76
     - 1.09
     - 100%
   * - resets
     - 7,810
     - 0.82
     - 0.90
     - 97%
   * - crossing
     - 29,728
     - 3.13
     - 2.80
     - 84%
   * - random_start, seed 1
     - 15,969
     - 1.60
     - 1.88
     - 99%
   * - random_start, seed 2
     - 15,185
     - 1.71
     - 1.44
     - 99%

Where the time goes was measured by hand on the bench of ``e0a6c17`` and
of ``d31a202``, which differ only in the throughput line, each built with the
sign-off's own command:

* Bus busy is the share of ``hclk`` cycles with a register access in flight
  or queued, counted by a copy of the bench with two counters added (not
  committed): 94.6% over all runs. Each tile register access takes 8 or 9
  wait states through the clock crossing, as the interface description
  gives, and the extremes case alone holds 4,470 register commands (2,800
  compared reads). The runs' length is set by their register traffic.
* ``perf`` on the extremes run: about 3% of the time is in the timing
  scheduler, the bench's delay processes and the runtime's string and
  memory functions; the rest is in the compiled model's evaluation, where
  the largest shares are its trigger evaluation (about 20%) and the tiles'
  logic. The bench's per-cycle string work and file reads do not show. Its
  clocked processes are compiled into the same evaluation functions, so
  ``perf`` does not separate them; the last measurement below does.
* The design's model alone, in a bench of a few lines with only the two
  clocks toggling and the resets released (not committed), ran 100 us of
  simulated time (106,270 ``clk`` cycles) in 7.7 to 9.6 s over four runs,
  73 to 90 us a cycle. The eleven runs simulate 268,389 cycles: 20 to 24 s
  at that rate, against 26.4 to 35.2 s for the bench itself (the sign-offs
  of run 15, and 35.2 s one run after another on an idle machine).
* A copy of the bench whose output checker returns at once (not
  committed) ran the extremes case in 11.7, 16.7, 13.6 and 12.5 s, against
  13.6, 12.6, 15.3 and 14.3 s for the bench itself, alternating on an idle
  machine: no difference beyond the machine's run-to-run spread of about
  15%. The rest over the idle model is the design's own activity under the
  stimulus (register traffic through the crossing, clock gates opening,
  samples through the tiles), which the runs exist to cause.

Shortening the runs would mean dropping register accesses, most of which
are compared reads or the stimulus that catches mutants, so the bench keeps
its cases, checks and length. The time follows the machine and its load;
the margin under the mark in run 15 was 5 to 14 s.

Not checked
-----------

* DRC ran on the sign-off command's sample of windows: 36 of the tile's 84
  and 385 of the block's 1,922. The rest of each die was not checked. The
  command leaves unjudged the rules that the kit's stock blocks also break:
  15,348 markers in 11 such rules at the tile and 290,903 in 16 at the
  block.
* The kit has no antenna rules, and no LVS deck: the sign-off traced the
  GDS's metal and vias to the cells' pins and extracted no device.
* The tile's equivalence check rests 1,016 of 11,660 compare points on
  20,000 random cycles, not on a proof.
* The sign-off's mutant runs have no hierarchy for the bench's clock-gate
  checks, which ``make bench-gates`` runs in CI instead.
* IR drop is static, at TT, with ideal supplies at the sign-off's 147 feed
  points; the block counts each tile at the power given in its
  configuration.
* The hand-off SDC files were read alone on the Liberty views in OpenSTA
  only; no other timer was tried.
