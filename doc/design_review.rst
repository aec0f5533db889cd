Covellite-EQ design review
==========================

The plan was reviewed twice before the RTL was written, by reading it against
the requirements and working concrete cases through it. Each row below is a
fault that a case showed, with its fix and the test or run that covers it.
Bench runs are named by their plusarg (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With the tap bank gated by (update and not freeze), a reset never
       reaches the taps, a load while frozen is lost, and configuration gated
       by its writes is unknown after reset, so ``sym_valid`` is X. Switching a
       tile off in mid-traffic leaves ``sym_valid`` stuck at 1.
     - Serious
     - Every gate's enable includes reset. Each accumulator has its own gate,
       enabled by (update and not freeze), its load or reset. Valid flags,
       configuration and loads are never behind the mode gate. Switching off
       forces the input valid low and the pipeline drains.
     - ``taps`` (load while frozen, reset while frozen), ``modes`` (off and
       on in mid-traffic), ``resets``, and the four-state reset simulation
       ``checks/reset_xcheck``
   * - R2
     - A write in the first cycle after ``hresetn`` rises completes OKAY while
       a synchronizer still holds the slave in reset, so it is lost.
     - Serious
     - ``hresetn`` is the bus reset, released on an ``hclk`` edge, and is used
       directly as the synchronous reset of the fabric domain. It is timed
       with the AHB inputs.
     - ``resets`` (write and read back in the first cycle after each reset)
   * - R3
     - With a configuration copy on each side, one reset alone leaves the two
       copies apart.
     - Serious
     - One copy, in the compute domain. Every read crosses, with wait states,
       and ends with ERROR while the compute domain is in reset.
     - ``resets`` (each reset alone, then a read of every configuration field)
   * - R4
     - The scan outputs are live in ``func`` but had a budget only in
       ``shift``.
     - Serious
     - The budget of 40% of the clock applies to every other port in both
       modes.
     - The early sign-off run of ``eq_top`` in both modes, in CI
   * - R5
     - The size check allows three times the planned cells.
     - Serious
     - No change. The ceiling is a bound on the synthesized count, set at
       twice the estimate. The planned sizes stay 28,000 and 14,000, and the
       cell report of every synthesis is held against them.
     - The cell count of each synthesis in the run records
   * - R6
     - The frame strobe reaches the schedule lookup late, so the first
       symbols of a frame use the previous code.
     - Serious
     - Each ``tile_link`` drives the next frame's code ahead of the strobe,
       and the tile takes it with the strobe. The shortest frame is 2 cycles.
     - ``schedule`` (a strobe in every slot across the wrap, frames of 2
       cycles, bit for bit against the model)
   * - R7
     - The oldest sample of the first window comes from a register that is
       not reset, so the first gradient and every tap after it leave the
       model, and go X in four-state simulation.
     - Serious
     - The sample history is reset and held at zero while the tile is off.
       The model takes that window as zero.
     - ``modes`` (a tile off and on in mid-stream, bit for bit), gate
       simulation from random starts in the sign-off run
   * - R8
     - With configuration shadows in the fabric domain, the one ``hclk``
       chain was three times as long as each ``clk`` chain.
     - Moderate
     - R3 removes the shadows, so the ``hclk`` chain is the shortest. The
       split stays 5 and 1.
     - ``checks/scan_chains`` on the placed top
   * - R9
     - The register-to-register budget assumed a fast flop without scan. The
       accumulate loop in LVT came to about 963 ps against 941.
     - Moderate
     - Budget restated with the scan flop. Saturation is picked from the sign
       bits in parallel with the adder, tap registers are upsized, SLVT is
       given by slack within the cap, and the tap register's fan-out to the
       FIR can be split.
     - Placed timing of the tile at SS, and the tap-loop report
   * - R10
     - A one-hot leak decode selects nothing for L of 18 to 31, where the
       floored model gives -1 for a negative tap.
     - Moderate
     - The specification gives the ranges of L and k and decodes every
       register value as the formula does.
     - ``extremes`` (L and k at 0, at their largest and every other value)
   * - S1
     - One block ``sym_valid`` serves 16 tiles that can be switched off apart.
       ANDing the valids loses 15 working subcarriers when one is off, and
       ORing them passes a stale field of an idle tile as new data.
     - Serious
     - ``sym_valid`` is the OR of the tile valids, and ``symbol_port`` drives
       zero in the field of every tile whose own valid is low.
     - ``modes`` (tile 15 off with 0 to 14 on, and tiles switched in
       mid-traffic)
   * - S2
     - A tile switched on in mid-frame keeps the code that it held while
       off, so it adapts with the wrong error until the next strobe, and can
       pull its loaded taps towards zero.
     - Serious
     - After switch-on the tile accepts no sample until the next strobe,
       whose own symbol is the first, with the new frame's code. The held
       code is taken at every strobe, also while the tile is off.
     - ``modes`` (switch-on in mid-frame, bit for bit)

Compact outline
---------------

The compact outline of release 1.2 changes the floorplan's structure, so
its plan (Covellite-EQ specification, Floorplan, Compact outline) was
reviewed before its layouts were judged. One reviewer was given only the
specification with the changed plan and the project's requirements, and
worked every size through again. The plan's own budget had found three cases
first: the nearer height step of 129.6 um over the block's limit, the tile
scan lane at a fixed x = 70 um landing on ``u_tile_0``, and the row grid
squeezing the north strip at some tile heights. The plan covers all three,
and the rows below give the review's findings, with the plan's text as it
now reads.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The top's M6 tracks (16 nm + 64 nm steps from the block's origin) do
       not line up with the tiles' M6 bands. The south row stands a quarter
       track off them and the north row, 136.08 um higher, half a track. Where
       a tile has a wire beside a band, the top can use 29 of the band's 30
       tracks.
     - Moderate
     - No change. The release block's two rows both stand a quarter track
       off, so they also give 29 tracks where a tile wire borders a band, and
       the compact tile loses no track against the release. Lining both rows
       up would take a row pitch of a multiple of 8.64 um (a channel of 11.88
       um and a block of 171,552 um2), which no route needed. The tile's
       abstract obstructs M6 only at its own shapes, so the top can use
       every free track between them.
     - Global route of ``eq_top_compact`` in run 22: M6 at 7.7% of its
       resource, no overflow on any layer, and no violation after detailed
       routing; the sign-off's routing and DRC checks
   * - C2
     - The west column is 20.74 um wide, under its least width of 21.6 um,
       because the first tile's corner goes to the nearest grid point.
     - Minor
     - The plan now says that the least width applies before the tile
       corners go on the grid, as on the release outline, and what the 20.74
       um holds. The floorplan check holds the column to at most its least
       width or its cells' need.
     - ``checks/floorplan.py top --least-west-column`` in ``make
       OUTLINE=compact checks``, and its selftest on a padded column
   * - C3
     - The plan's height formula counted one halo where the layout has two,
       and its example of a squeezed north strip (a die 129.33 um tall)
       cannot occur with 5.4 um steps.
     - Minor
     - Formula corrected to 38.08 + 2h um (ideal height 126.8 um, the same
       choice of 23 steps). The example stays as the reason for the check.
     - The floorplan check of both strips' least heights on the placed and
       routed block (south 12.96 um, north 7.56 um in run 22), and its
       selftest with a north strip under its least
   * - C4
     - At the least west column, the 24-step tile gives a block of 1.92:1 and
       170,750 um2, within the limits, so the plan's reason for rejecting it
       was wrong.
     - Minor
     - The table gives both blocks and takes 23 steps as the smaller block
       nearer 2:1.
     - The table of the plan
   * - C5
     - The block's limit of 172,000 um2 had no source in the plan.
     - Minor
     - Stated once in the plan. It is the derivative's locked limit.
     - The sign-off's ``goals`` check of ``eq_top_compact`` (die area)
   * - C6
     - The array grows from about 530 to 568 um in x, so the broadcasts from
       ``global_config`` to the links, the replies and the clock trunk run
       about 38 um further, while the AHB-Lite and north-row feed paths get
       shorter and may expose hold at FF.
     - Moderate
     - No change to the plan: the constraints are unchanged and the layout is
       timed at SS and FF in both modes. The path classes are compared with
       the release block's in the run record.
     - Flat timing and the timing gap by path class of run 22 against the
       release layouts, and the sign-off's setup and hold at SS and FF
   * - C7
     - The west column's cell table did not match the unit table, and the
       least width of 21.6 um was not derived.
     - Minor
     - The table counts the cells that stand in the column of the routed
       compact block, which differ from the units' synthesis because some of
       their logic is placed east of the column. The least width is given by
       its parts.
     - ``checks/floorplan.py top --least-west-column``, which prints the
       column's cells by kind
   * - C8
     - The tile pin pitches of 0.470 and 1.794 um are not whole M5 tracks.
     - Minor
     - The plan now says that the pins are spread over the edge less 1.5 um
       at each end, each on its nearest track, as on the release tile.
     - The floorplan check of the tile's pin sides, and the pins stage's log
   * - C9
     - The lane offset of 16.4 um did not follow from the release column of
       84.9 um, which gives 17.06 um.
     - Minor
     - The offset is taken from the release block's placed array at x = 86.4
       um, and the plan says so. The layout places the lane from the placed
       tiles.
     - The block's detailed placement log (lane at x = 6.496 um in run 22;
       x = 70.000 um on the release block, whose layouts are unchanged)
   * - C10
     - Aspects were quoted on mixed bases, the compact M6 share was given
       twice, and the 5.4 um height step was not explained.
     - Minor
     - Aspects are given on the core, the M6 share once, and the step as 20
       rows, as for the release tile.
     - The plan's text

ECO 1
-----

ECO 1 changes no architecture. Its plan (Covellite-EQ specification, ECO 1:
symmetric error saturation) was read once for faults across the whole change:
ordinary operation, limits and modes, and budgets. The 16 patterns of the
released next state give exactly -7 to 7 with the gate of the plan, and no
width downstream changes. The rows below give the three minor cases found,
with the plan's text as it now reads. The clamp lengthens the path into bit 0
by one or two gates, so setup at SS in the saturate stage is reported before
and after, and hold there can only improve.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The gate assumes a true D pin and one load. If synthesis stored a bit
       inverted, the D pins carry ``~d``, and the same gate turns +7 into +6
       and leaves -8. If the old bit-0 net fed another register that holds
       the saturated value, that register would still see -8.
     - Minor
     - The ECO script reads the polarity of every error flop through the
       squared error's cone and checks every load of the old bit-0 net before
       it connects anything, and it picks the gate from the polarity. The
       patched netlist is proved equal to the patched RTL before routing.
     - The script's polarity and load checks, each seen to stop the script
       on a planted bad input (run 24), and the proof of ``make ECO=eco1
       eco-proof``, which also fails on the released netlist
   * - E2
     - An ECO route left free can lay a segment on M6 inside a band left to
       the block. Every tile check passes, and the block shorts, since it
       reads the released abstract.
     - Minor
     - The ECO's wires stay on M1 to M4. The old bit-0 wires are cut back
       from the D pins so that the router extends them rather than routing
       them anew, and the script stops if any wiring from V4 up differs.
     - The tile ECO level's frozen table (V4, M5, V5 and M6 unchanged), the
       abstract comparison ``eco-abstract``, and the block's DRC and LVS
   * - E3
     - The floor shift of the tap update is untouched. With ``k`` = 3 and
       ``x`` = 1, +7 steps by 0 and -7 by -1, as -8 did, so at such a ``k``
       the change shows only in the squared error, and a case run there
       alone could pass on the released RTL.
     - Minor
     - The specification states the remaining one-LSB asymmetry. The
       workload case runs at ``k`` = 0, where the taps and symbols differ
       too, and every case reads the MSE registers.
     - The patched bench's failure on the released RTL, its MSE reads, and
       the planted fault of ``eq_tile_eco1``

Revision B
----------

Revision B rebuilds both levels from synthesis and changes their clock
trees, so its plan (Covellite-EQ specification, Revision B) was reviewed
before its power budgets were locked. One reviewer read it for faults across
the whole change: ordinary operation, limits and modes, and budgets. The
rows below give the three serious and two minor cases found, with the plan's
text as it now reads.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - B1
     - The block configurations of the release and of ECO 1 count each
       tile at a typed 5.13 mW. Counted the same way, revision B's block
       reads 16 x 5.13 + 7.57 = 89.7 mW with a tile of 4.69 mW and fails
       its budget. Typed at the budget instead, the figure passes a tile of
       4.9 mW.
     - Serious
     - The block counts each tile at the power of the tile's own whole run,
       which the sign-off takes by default for a hardened block, and types
       no figure. The block's IR drop uses the same value.
     - The power check of ``eq_top_revb``, counting each tile at the
       power of the tile's own run, with the block's power goal of 85.0 mW,
       in the same sign-off run as ``eq_tile_revb``
   * - B2
     - The chip takes the block's mean insertion (574.7 ps at SS) as the
       latency of its clock pin, and the 376 ps port budgets count from it.
       With 20 ps more insertion, ``sym_*`` reaches the abutting neighbour
       with 356 ps of its 376 ps, and the neighbour's samples reach
       ``sample_port`` 20 ps early, out of the sample inputs' hold margin.
     - Serious
     - The block's mean insertion at SS, TT and FF stays within 10 ps of
       release 1.2's, or the new figures go into the integration notes as a
       change that the chip must take.
     - The clock report of both releases (``make clock-report`` and ``make
       REV=b clock-report``), compared in the run record (runs: Revision B)
   * - B3
     - The baseline of 5.128 mW is the released netlist with 8 cells added.
       The patched RTL synthesizes to 236 more cells (about 0.02 mW), and
       slower clock edges raise the flops' clock-pin energy by 4 to 5%
       between 28 and 55 ps of slew (about 0.04 mW). Together they use up the
       margin between the tile's estimate of 4.69 mW and a budget of
       4.75 mW.
     - Serious
     - The budgets count both terms (4.80 mW for the tile, 85.0 mW for the
       block). Revision B's own routed tile and block are measured first
       with the release settings, and the levers are sized from that. The
       sinks' clock slew at TT is kept near today's.
     - The baseline measurement and each lever's figure in the run record
       (runs: Revision B)
   * - B4
     - A chip built on the compact block, or running the 19 GBd grade at
       842 ps, cannot take revision B, which is the 17 GBd grade on the
       release outline.
     - Minor
     - The claim that a chip takes revision B without a change to its
       floorplan is limited to that build, and the plan says that the
       19 GBd grade and the compact outline keep the -8 clamp.
     - The integration notes (Covellite-EQ integration notes, Revision B)
   * - B5
     - With early delays derated by 0.95 and late ones by 1.05, 20 ps more
       on each unshared branch of the tree costs 20 x 1.05 - 20 x 0.95 =
       2 ps of setup, and the same of hold at FF, where the plan said about
       1 ps.
     - Minor
     - The plan states 0.1 ps of setup and 0.1 ps of hold for each
       picosecond of unshared growth, bounded by the flat hold margin of
       +7.0 ps at FF.
     - Flat timing at SS and FF on every layout that is judged
