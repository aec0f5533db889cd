Rebuild and sign-off from a clean checkout
==========================================

Both levels were rebuilt from a fresh clone with an empty ``build/`` (its
link under ``/var/cache``) and signed off in one ``make signoff
SIGNOFF_OPTIONS=--record`` (run 12). The steps ran in this order:

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Result
   * - ``make``
     - ``33c9d3c``
     - Both levels to GDS and views in 51 minutes
   * - ``make signoff SIGNOFF_OPTIONS=--record``
     - ``d9bbc5b``
     - Every layout stage reused by its content stamp, then the whole
       sign-off of each level, the project's checks and flat timing
   * - ``make handoff``
     - ``cec3757``
     - Started while the block's sign-off ran; 22 files in
       ``build/handoff`` with the list of files

The commits between ``33c9d3c`` and ``d9bbc5b`` changed documents, the
bench and the checks, and no input of a layout stage, so the stamps reused
every stage. ``make handoff`` came after ``make signoff`` had started, not
before it, because its scripts landed during the tile's sign-off. It rebuilt
the block's views, since the view stage then also writes the M8 supply pins.

Verdicts
--------

.. code-block:: none

   SIGNOFF PASS eq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: bench_gbaud_per_pol=17 synth_cells=28165 die_area_um2=7873.3 core_area_um2=7457.7
            cell_area_um2=4682.4 wire_length_um=1.8658e+05 power_mw=5.1255 period_ns=0.941
            setup_slack_ns=0.037114 hold_slack_ns=0.009411

   FAIL  routing      5 of 6 items passed, 2208 s   (eq_top)
           fail rules/Lef58EolKeepOut/M5: 32 in build/signoff/eq_top/routing/violations.txt:
           _05613_ and inst:u_tile_1 at 174.240 152.173 um, _05613_ and inst:u_tile_1 at 174.264 152.173 um, ...

Every other check of the block that had finished when this record was
written passed: lock, placement, size, design, structure, lvs, grid, equiv,
crossings, power, parasitics, electrical, slack, corners, rtl, ir,
exceptions, constrained, clocks, sdc, macros, bench, coverage, gatesim and
mutants. The block's DRC had run for over 80 minutes and had not ended; the
verdict line of the block, the project's checks, flat timing and the
tap-loop report of ``make signoff`` had not come when the work was landed.

The block's routing fault
-------------------------

Each tile gave two end-of-line markers on M5 at the north pin of
``sym_data[13]``. The tile's abstract kept the tile's own wire on that pin as
an obstruction, 20.448 137.029 20.472 137.16 against the pin's 20.448
137.076 20.472 137.16, and the view stage dropped only exact copies of a pin.
The block's wire that ends on the pin then meets foreign metal. The view
stage now drops every obstruction of a pin's layer that overlaps the pin and
spans exactly its width across the wire (commit ``5c822ed``), which removes
that one shape and nothing else. The sign-off's routing check of the same
block layout, read with the corrected abstract (``--only routing``), passed
6 of 6 items. A whole run of the block on a layout rebuilt from that
abstract has not been made, so the row stays in ``signoff/pending``.

Other findings
--------------

* The block's power check counted each tile at 4.29 mW, the figure of the
  tile's earlier run. The tile's own run here gave 5.13 mW, so the block's
  IR drop (1.28% on VDD and 1.17% on VSS in the analysis logs, against the
  top's 2.0%) is low by the difference. The block's configuration now gives
  5.13 mW, for the next run.
* The tile's equivalence check noted that 1,016 of 11,660 compare points
  rest on 20,000 random cycles rather than a proof. The project's own
  equivalence proof of the tile's placed netlist runs in CI.
* The bench runs took 46 s in all, over the sign-off command's 40 s mark,
  which slows gate simulation and mutants.
* DRC ran on the sign-off command's sample of windows: 36 of the tile's 84
  windows of 10 um. The rest of the die was not checked.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eq_tile``
     - ``eq_top``
   * - Setup WNS at SS
     - +37.1 ps (sign-off)
     - +26.0 ps (flow, on the sign-off's extractor)
   * - Hold WNS at FF
     - +9.4 ps (sign-off)
     - +10.0 ps (flow, on the sign-off's extractor)
   * - Port-register skew at SS / TT / FF
     - 7.8 / 5.5 / 6.2 ps, limit 47 ps
     - passed
   * - Static IR drop
     - 0.21% VDD, 0.22% VSS (limit 1.0%)
     - 1.28% VDD, 1.17% VSS (limit 2.0%), see above
   * - Cells, SLVT
     - 31,774, 0.7%
     - 28,011 with the tiles' 16 instances, 8.4%
   * - Global route overflow, router violations
     - 0, 0
     - 1 track on 1 edge, 0
   * - Mutants, all / control
     - 28 of 30, 17 of 20
     - passed (figures in the sign-off report)
   * - Coverage, lines / branches
     - 100% / 100%
     - passed

``make handoff`` made the tap-loop report on these layouts, on flat timing at
SS with propagated clocks and extracted wires. All 16 instances read the
same, since launch and capture of a tap loop lie in one tile:

.. code-block:: none

                                            Into         Loop
   Worst slack (ps)                         37.0         41.8
   Instances with negative slack               0            0
   LVT cells on the worst paths      336 (84.0%)  336 (87.5%)
   SLVT cells on the worst paths      64 (16.0%)   48 (12.5%)
   Verdict: PASS

Clock arrival of the flat block from ``make clock-report`` on these layouts:
``clk`` has a mean insertion of 580.0 ps at SS, 445.2 ps at TT and 369.0 ps
at FF, with a skew of 41.0, 28.6 and 33.0 ps over all 67,324 registers.

Not run: the releases of both levels (``signoff run ... --release``), and so
the tag ``v1.0``, because the block did not pass. The correlation of the
flow's final slack with the sign-off's is measured by ``make correlation``
once the block's whole run has ended; on runs 10 and 11 the sign-off's
extractor gave the flow the sign-off's slack at registers within 0.1 ps
(Flow and sign-off correlation).
