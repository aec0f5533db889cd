Release 1.0
===========

Two rebuilds from a fresh clone with an empty ``build/`` (its link under
``/var/cache``), each with ``make``, ``make handoff`` and ``make signoff
SIGNOFF_OPTIONS=--record`` once, in that order, and then the releases of
both levels (``signoff run signoff/NAME.toml --release``, each with its own
``--out``). Run 13 found one fault in the project's floorplan check; run 14
is the release run, on the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Step
     - Time
     - Result
   * - 13
     - ``10b74dd``
     - ``make``
     - 8 min
     - Both levels to GDS and views
   * - 13
     - ``10b74dd``
     - ``make handoff``
     - 20 min
     - 22 files with their list
   * - 13
     - ``10b74dd``
     - ``make signoff SIGNOFF_OPTIONS=--record``
     - 69 min
     - SIGNOFF PASS at both levels; the project's floorplan check of the
       block failed (below)
   * - 13
     - ``10b74dd``
     - ``--release`` of ``eq_tile``
     - 21 min
     - SIGNOFF PASS, 28 checks with ``record``
   * - 13
     - ``10b74dd``
     - ``--release`` of ``eq_top``
     - stopped
     - Stopped by hand after a minute, since the layout was to be rebuilt
   * - 14
     - ``8386c70``
     - ``make``
     - 8 min
     - Both levels to GDS and views; the project's checks on the new
       layouts passed before the hand-off started
   * - 14
     - ``8386c70``
     - ``make handoff``
     - 17 min
     - 22 files with their list
   * - 14
     - ``8386c70``
     - ``make signoff SIGNOFF_OPTIONS=--record``
     - 74 min
     - SIGNOFF PASS at both levels, the project's 10 checks, flat timing and the tap-loop report all passed; exit 0
   * - 14
     - ``8386c70``
     - ``--release`` of ``eq_tile``
     - 24 min
     - SIGNOFF PASS, 28 checks with ``record``
   * - 14
     - ``8386c70``
     - ``--release`` of ``eq_top``
     - 51 min
     - SIGNOFF PASS, 30 checks

Each whole sign-off ran alone on the machine at 12 cores (``SIGNOFF_THREADS``
in the Makefile); at 4 cores, in run 12, the block's DRC alone had taken over
100 minutes. The layout stages ran at their pinned 4 and 8 threads.

Run 13: logic in a channel
--------------------------

Both levels gave SIGNOFF PASS in run 13, the block's routing check included
(6 of 6 items, on the tile abstract of ``5c822ed``). The project's floorplan
check of the block failed:

.. code-block:: none

   floorplan top: FAIL 1 logic cells stand in the channels, such as ['_19818_ (NOR2x2_ASAP7_75t_L)']

The cell stood at (86.184, 160.650) um, 0.22 um inside the west mouth of the
channel between the tile rows, from the global-route stage on. That stage's
log read ``legalize: 1 gates moved out of the channels``: the cleanup moved
the cell to the south strip, and the legalizer, which ignores the channels'
soft blockages, put it back, because the strip beside the mouth was full and
the nearest free sites were in the channel. The cleanup did not look again
after that second legalization, so nothing stopped the stage. Moving the
cell just past the channel's west end by hand, and repeating, did not
converge on that database either: after three rounds two cells were in the
channel.

The fix (``8386c70``) legalizes logic against hard blockages: ``legalize``
locks the buffers, inverters and clock cells that stand in the channels,
puts a hard blockage over each channel, legalizes, removes the blockages and
frees the cells, and stops the stage if any logic cell is still in a
channel. On the global-route database of run 13 the cell moved 0.3 um west,
out of the channel, with 2,264 repeaters and clock cells kept in place and
no change of wire length. In run 14 every top stage printed ``0 logic cells
left``, and the floorplan check passed.

Run 13's other figures, for comparison with run 14: block setup +30.5 ps at
SS and hold +7.4 ps at FF in the sign-off, 0 DRC markers on 385 windows, 0
router violations; flat timing func SS setup +31.5 ps, func FF hold +8.8 ps;
tap loop +37.0 ps into an accumulator and +41.8 ps between accumulators.

Run 14: verdicts
----------------

``make signoff SIGNOFF_OPTIONS=--record`` at ``8386c70`` (excerpt of its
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

The project's checks were: Vt mix of both levels (SLVT 0.70% of the tile's
31,774 cells and 7.21% of the top's 27,627, limit 28%), the floorplan of the
tile, of its abstract and of the block, the scan chains of both levels as
placed, scan shift through every chain of both levels on the final
netlists, and four-state reset.

Releases
--------

``signoff run signoff/NAME.toml --release -j 12 --out build/signoff/NAME.release``
for each level, in the run 14 checkout after ``make signoff``, with
``signoff/pending`` empty (verdict lines):

.. code-block:: none

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS eq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS eq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars add the ``record`` check, which compares each figure with
``runs/signoff.csv`` as ``--record`` had written it in the same checkout;
that file is committed after ``8386c70``, with this record. Every figure of
the releases equals that of the recorded run, but for the bench's run time.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eq_tile``
     - ``eq_top``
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
     - 25.4 ps, limit 47 ps
   * - Static IR drop (sign-off)
     - 0.22% (limit 1.0%)
     - 1.38% (limit 2.0%), with each tile at 5.13 mW
   * - Power, testbench workload, TT
     - 5.13 mW
     - 90.5 mW
   * - Cells placed, SLVT share
     - 31,774, 0.70%
     - 27,627 of the top, 7.21%
   * - Synthesis cells
     - 28,165
     - 17,087
   * - Die, core (um2)
     - 7,873.3, 7,457.7
     - 190,813.7, 188,816.8
   * - Router violations, DRC markers
     - 0, 0 on 36 of 84 windows
     - 0, 0 on 385 of 1,922 windows
   * - Mutants, all / control
     - 28 of 30, 17 of 20
     - 29 of 30, 16 of 20
   * - Coverage, lines / branches
     - 100% / 100%
     - 99.0% / 98.2%
   * - Bench time in the sign-off's RTL simulation
     - 40.6 s
     - 48.1 s

The surviving mutants are those of the record Mutant survivors closed and
explained, by number: 10, 20, 93, 97 and 98 in the tile, 5, 91, 98, 100 and
109 in the block. They are clock-gate enables and their reset terms, which
the bench's clock-gate checks catch but the sign-off's mutant runs cannot
build, and one tile link's command stage without reset (91), which no output
shows after a reset of the specified length.

Flat hold at FF is +6.9 ps against +9.4 ps in the block's own sign-off. The
flat run's worst hold path is not inside a tile: it runs from
``u_symbol_port.gen_subcarrier[2].data_captured[15]`` to the output
``sym_data[79]``, whose budget counts from a reference register inside the
block, and the router's timer takes that register's late arrival for a hold
check (runs: Block views against flat timing). The worst hold across a tile
boundary in the flat run is +16.8 ps, at ``tile_scan_in[69]`` into tile 8.
Both figures are met.

Correlation
-----------

``make correlation`` on run 14's layouts: over the 300 worst endpoints of
each level, setup at SS and hold at FF, the flow's parasitics and the
sign-off's give the same slack to 0.01 ps, and the same total capacitance
(tile 36,231 nets, top 29,829). The flow's own end-of-stage printout, which
times SS and FF in one session, read block hold at FF +10.0 ps; the same
database with one corner loaded reads +8.9 ps at the worst endpoint, and the
sign-off +9.4 ps. The remaining error of the printout is therefore about
1 ps, below the block's hold margin of 9.4 ps.

Hand-off
--------

``make handoff`` wrote 22 files into ``build/handoff`` with their list
(``MANIFEST``), from commit ``8386c70`` with a clean working tree: GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF and an SDC for each mode of both
levels, the tap-loop report and the clock reports at SS, TT and FF. The hand-off
SDC checks and the block LEF check passed. ``make views-check`` on these
layouts compared the block's views with flat timing on 22 ports at SS and FF
(44 slacks each): the largest difference was 0.1 ps on the sample inputs,
0.5 ps on the symbol outputs, 1.6 ps on the AHB-Lite inputs and 1.9 ps on
its outputs, against limits of 18.8 ps on ``clk`` and 50 ps on ``hclk``.

Tap-loop report (``tap_loop.txt`` in the hand-off), flat at SS with
propagated clocks and extracted wires. All 16 instances read the same:

.. code-block:: none

                                            Into         Loop
   Worst slack (ps)                         37.0         41.8
   Instances with negative slack               0            0
   LVT cells on the worst paths      336 (84.0%)  336 (87.5%)
   SLVT cells on the worst paths      64 (16.0%)   48 (12.5%)
   Verdict: PASS

Clock arrival from the hand-off's clock reports: ``clk`` has a mean
insertion of 574.7 ps at SS, 441.6 ps at TT and 366.5 ps at FF, with a skew
of 37.7, 25.1 and 28.3 ps over all 67,324 registers.

Not checked
-----------

* DRC ran on the sign-off command's sample of windows: 36 of the tile's 84
  and 385 of the block's 1,922. The rest of each die was not checked.
* The kit has no antenna rules, and no LVS deck: the sign-off traced the
  GDS's metal and vias to the cells' pins and extracted no device.
* The tile's equivalence check rests 1,016 of 11,660 compare points on
  20,000 random cycles, not on a proof.
* The sign-off's mutant runs have no hierarchy for the bench's clock-gate
  checks, which ``make bench-gates`` runs in CI instead.
* The bench's RTL runs took 40.6 s in the tile's sign-off and 48.1 s in the
  block's, over the command's 40 s mark.
* IR drop is static, at TT, with ideal supplies at the sign-off's 147 feed
  points; the block counts each tile at the power given in its
  configuration.
