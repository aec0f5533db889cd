Covellite-EQ sign-off status
============================

Covellite-EQ is signed off at both grades and on both outlines, as release
1.2 built them, and as revision B, which takes ECO 1's function into a whole
build of the release outline at 17 GBd with less power (see Revision B
below). Revision B is released as 1.4. ECO 1 itself, released as 1.3, is
not signed off (see ECO 1 below).

In run 23, from a fresh clone with an empty ``build/``, ``make signoff`` of
each build gave SIGNOFF PASS at its tile and block with the outline goals.
Every one of the project's own checks, flat timing in both modes and the
tap-loop report passed. ``signoff run ... --release`` then gave SIGNOFF PASS
at the two compact levels. Release 1.1's four levels were rebuilt in the
same run with final DEF, GDS and netlists byte for byte those of release
1.1, so their release runs of run 21 stand, with nothing open in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Build
     - Levels
     - Whole sign-off
     - Release run
     - Release
   * - ``g17``
     - ``eq_tile``, ``eq_top``
     - SIGNOFF PASS (run 23)
     - SIGNOFF PASS (runs 20 and 21)
     - 1.1, ``ada5ed5``
   * - ``g19``
     - ``eq_tile_g19``, ``eq_top_g19``
     - SIGNOFF PASS (run 23)
     - SIGNOFF PASS (runs 20 and 21)
     - 1.1, ``ada5ed5``
   * - Compact outline
     - ``eq_tile_compact``, ``eq_top_compact``
     - SIGNOFF PASS (run 23)
     - SIGNOFF PASS (run 23)
     - 1.2, ``3555559``
   * - ECO 1
     - ``eq_tile_eco1``, ``eq_top_eco1``
     - SIGNOFF OPEN (run 25)
     - SIGNOFF FAIL on its two open items (run 25)
     - 1.3, ``3723648``
   * - Revision B
     - ``eq_tile_revb``, ``eq_top_revb``
     - SIGNOFF PASS (run 29)
     - SIGNOFF PASS (run 29)
     - 1.4, ``6dff385``

The figures of each build, and the runs and commits that they come from, are
given in Covellite-EQ builds.

ECO 1
-----

ECO 1's levels pass every check of the sign-off but one, the tile's proof
against the patched RTL resynthesized, and the block's ``levels`` item,
which follows it. The sign-off command leaves that proof undecided for 112
product registers of the tap bank, because synthesis builds the gradient
products anew for any edit of the RTL. The project's equivalence checker
proves the same pair equal in its place (``make ECO=eco1 eco-equiv``), so
both items stand in ``signoff/pending`` as faults of the command (runs:
ECO 1). The release runs of run 25 gave SIGNOFF FAIL at both levels,
because the release bars take no open item (runs: Release 1.3). The check
was run again alone (``--only equiv``) on the ECO build's layout beside run
26, and once more in run 30 on the ECO build rebuilt from ``2b6ad6a``, both
with the sign-off version 1.6d, and each left the same 112 registers
undecided.

.. list-table::
   :header-rows: 1

   * - Pending item
     - Reason
   * - ``eq_tile_eco1:equiv:registers``
     - Fault of the command. The proof against the patched RTL
       resynthesized leaves 112 product registers of the tap bank
       undecided, also at patience 4, because synthesis builds the gradient
       products anew for any edit of the RTL. ``make ECO=eco1 eco-equiv``
       proves the final netlist equal to the resynthesized netlist, and
       ``eco-proof`` the ECO's netlist equal to the patched RTL
   * - ``eq_top_eco1:levels``
     - Fault of the command. It follows ``eq_tile_eco1:equiv``, which
       leaves the tile's whole run open

Revision B
----------

Revision B builds the patched sources of ECO 1 through the whole flow, so
the sign-off proves its layout against its own synthesis, and both ``equiv``
and ``rtl`` pass at the tile with no pending item (runs: Revision B). Its
clock trees bar the DC clock gates, use every buffer size and, in the tile,
gather the sinks in clusters of up to 40 over up to 50 um. The tile draws
4.749 mW against its budget of 4.80 mW, and the block 84.17 mW against
85.0 mW, each tile counted at the tile's own run. The block's mean clock
insertion grew by 18.2 ps at SS, 12.6 ps at TT and 9.8 ps at FF against
release 1.2's, over the 10 ps that the specification keeps at SS and TT,
so the new figures stand in the integration notes as a change that the chip
must take. ``signoff/pending`` holds no row of revision B.

DRC sample
----------

DRC runs on the sign-off command's sample of windows of 10 um, which is its
documented behaviour, and the rest of each die was not checked. The command
also leaves unjudged the rules that the kit's stock blocks break too, and
none of their markers counts toward its verdict. The kit has no antenna
rules and no LVS deck.

.. list-table::
   :header-rows: 1

   * - Build
     - Run
     - Tile windows checked
     - Block windows checked
     - Tile markers not judged
     - Block markers not judged
   * - ``g17``
     - 20
     - 36 of 84
     - 385 of 1,922
     - 15,348 in 11 rules
     - 290,903 in 16 rules
   * - ``g19``
     - 20
     - 36 of 84
     - 385 of 1,922
     - 15,078 in 12 rules
     - 294,312 in 15 rules
   * - Compact outline
     - 23
     - 36 of 91
     - 348 of 1,740
     - 14,204 in 10 rules
     - 267,564 in 14 rules

What else each run left unchecked is listed in the run records (runs:
Release 1.1, Release 1.2).

Open weaknesses
---------------

These weaknesses stay open. None of them is a missed target of the four
signed-off builds.

Revision B
~~~~~~~~~~

* The block's mean clock insertion is 18.2 ps later at SS and 12.6 ps
  later at TT than release 1.2's, over the 10 ps that the specification
  keeps. The tile's clock gates among ICGx1 to ICGx5 and its larger sink
  clusters add about 14 ps inside the tile at SS, and the top's tree
  follows the tiles' pins. A ``BUFx16f`` root in the tile took 4 ps off and
  was not enough. The figures stand in the integration notes as a change
  that the chip must take.
* Flat hold at FF in the functional mode is +2.5 ps, against +7.0 ps in
  release 1.2 (run 29). It lies inside the block, not on a top-to-tile path
  (the boundary's worst is +17.0 ps). Each level alone keeps its 8.6 ps
  and 9.8 ps.
* The levers were judged by the project's estimate at the tile's tree
  repair, on the activities of run 26's workload, and confirmed with the
  sign-off's power check on the routed levels. Flat timing and the
  tap-loop report ran on run 28's and run 29's layouts, not on each layout
  of the trials.
* The tree builder's result depends on the placement: barring the DC gates
  from the first stage changed the placement and took the tile's estimate
  from 4.821 to 4.928 mW at the same tree settings, before the cluster
  settings brought it to 4.795 mW. A later change of placement can move
  the tile's power by about 0.1 mW.
* The tile's abstract writes one 47 nm wire stub at pin ``cfg_wdata[8]``
  as part of the pin, so that pin reaches 47 nm further into the tile than
  in release 1.2 (the block's routing check then passes).

The ECO 1 build
~~~~~~~~~~~~~~~

* ECO 1 is not signed off. The sign-off's proof of the ECO'd tile against
  the patched RTL resynthesized leaves 112 product registers of the tap bank
  undecided, because synthesis builds the gradient products anew for any
  edit of the RTL. The project's equivalence checker proves the same pair
  equal (``make ECO=eco1 eco-equiv``), and the item and the block's
  ``levels`` item that follows it stand in ``signoff/pending``.
* ECO 1's patched bench, run on the released RTL, fails on symbols before
  it reaches an MSE read. The MSE reads' own failure on the -8 clamp was
  therefore seen only in a copy of the bench with a higher error limit.
* ECO 1's route keeps the released wiring above M4 because the old bit-0
  wires are cut back from the D pins and extended, not routed anew. A
  router that routes such nets anew moved a released M5 jog of one net.

Every build
~~~~~~~~~~~

* The bench's time depends on the machine and its load. Its eleven RTL runs
  took 41.1 and 32.9 s in the 17 GBd grade's sign-offs of run 20 and 32.1
  and 45.0 s in the 19 GBd grade's, against the sign-off command's 40 s
  mark, which the command reports and does not judge. Run 21, on a replaced
  machine, measured 25.0 to 37.0 s in its eight sign-offs, run 15 30.1 and
  26.4 s, and run 14 40.6 and 48.1 s, with the same runs. The bench was not
  changed for time, and it is now locked. The time is not in its own code.
  A register access is in flight in 95% of the bus cycles, because each tile
  access takes 8 or 9 wait states, as specified, and the extremes case alone
  holds 4,470 commands. The design's model costs 73 to 90 us a ``clk``
  cycle even with only its clocks running, and switching the bench's output
  checker off in a copy changed the time by no more than the machine's
  run-to-run spread of about 15%. Shortening the runs would drop compared
  reads or the stimulus that catches mutants (runs: Release 1.0.1, Bench
  time).
* The register crossing needs the ``clk`` period to be at least 0.471 ns
  shorter than the ``hclk`` period (integration notes, Clocks). The
  functional clocks of both grades meet it. The shift mode's clocks, both
  at 10 ns, do not, so at those clocks ``hresetn`` must not come while an
  access waits. ``clk`` must also not stop before its third rising edge
  after ``rst_n`` rises (integration notes, Clocks). Nothing in the block
  checks the relation or that limit, and the bench runs the block at the
  functional clocks of each grade only, with both clocks running.
* The consistent read of ``MSE_SUM`` and ``MSE_COUNT`` (interface,
  Conflicts) is sure to end only for windows of 83 or more symbols at
  ``g17`` and 88 or more at ``g19``. For shorter windows software reads
  ``MSE_SUM`` alone.
* The wait-state bounds, the spacing of the ``MSE_COUNT`` reads and the
  rules after each reset at clocks other than the functional pair rest on
  a reading of the RTL and on the model in ``doc/crossing_timing.py``
  (runs: Register crossing). No simulation ran at those clocks, and the
  extra synchronizer cycles and path delays that the bounds count do not
  occur in a zero-delay simulation.
* The tile's equivalence check rests 1,016 of 11,660 compare points on
  20,000 random cycles, not on a proof.
* Mutants survive the sign-off's mutant runs at each level (runs: Release
  1.1). They are clock-gate enables and their reset terms, which the
  bench's clock-gate checks catch only with the design's hierarchy (``make
  bench-gates``), and one tile link's command stage without reset, which no
  output shows after a reset of the specified length (runs: Mutant
  survivors closed and explained).
* The router's timer reads hold at the symbol outputs a few ps worse than
  the sign-off does, because it takes the reference register's late arrival
  for a hold check. Flat hold at FF is +6.9 ps against the block's +9.4 ps
  in the 17 GBd grade, and +6.3 ps against +6.7 ps in the 19 GBd grade.
* The top's M6 tracks stand a quarter track off the tiles' M6 bands in
  both rows of the release block and in the south row of the compact block,
  and half a track off in its north row. The top can therefore use 29 of a
  band's 30 tracks where a tile wire borders the band (design review, C1).
  No route needed more.

The 19 GBd grade
~~~~~~~~~~~~~~~~

* The block's least setup slack is on the scan inputs of the eastern tiles
  (``tile_scan_in`` to ``u_tile_7``), whose long repeater chains moved by up
  to 15 ps from one routing to another in run 19. Its margin, +22.1 ps at
  sign-off, holds only for the layout as built, and a change to the block's
  placement or routing needs that class watched.
* The tile's scan inputs keep 9.5 ps of hold at FF on the netlist and
  9.1 ps on the tile's own FF Liberty view in shift mode, after the ECO
  trimmed their hold padding. In the block they have over 100 ps from its
  repeater chains.

The compact outline
~~~~~~~~~~~~~~~~~~~

* The static IR drop of the block depends on where the supply bumps' feed
  points fall against the M8 straps. With the rows of bumps centred on the
  die, the sign-off read 2.36% on VDD against 1.29% on VSS, and with the
  rows between the M8 pairs, as released, 1.24% and 1.30% (runs: The
  compact outline). The cause of the VDD figure with centred rows was not
  found. If you place the bumps elsewhere, you must run the analysis again.
* Flat timing reads hold at the symbol outputs at +2.3 ps at FF, against
  the block's own +8.9 ps, for the reason given above for the router's
  timer.
