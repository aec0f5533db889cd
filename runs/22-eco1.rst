ECO 1
=====

Run 24 built ECO 1 for the first time (``make ECO=eco1``) and took it
through a whole sign-off of both levels, the project's checks, flat timing
and the hand-off, on the working tree of ``e0bae01``. ECO 1 clamps each
error component to -7 to 7 (Covellite-EQ specification, ECO 1: symmetric
error saturation). It starts from the routed ``eq_tile`` and ``eq_top`` that
make builds from the frozen scripts, as release 1.2 built them.

The cell stage
--------------

``eco/eco1/tile_cells.tcl`` found the 16 error flops by name and read their
polarity through the squared error's cone: with every error flop's output
held, the squared error's D pins gave the sums of squares of all 24
patterns read as true values, and no fixed mask fitted the complements. It
then checked the four old bit-0 nets, put a NOR2 and an AO21 (LVT, x1)
in the fill beside each bit-0 flop, and cut the old bit-0 wires back from
the D pins:

.. code-block:: none

   eco1: every error flop's D pin carries the true value (24 patterns)
   eco1: x_q: bit 0 net _04375_ loads its flop alone; bits 1 to 3 on _04377_ _04379_ _04373_
   eco1: start: into the bit-0 flops setup 607.8 ps at SS, hold 34.7 ps at FF
   eco1: x_q: NOR2x1_ASAP7_75t_L and AO21x1_ASAP7_75t_L at (27.270, 122.580) um, 0.82 um from the D pin of u_error.error\[4\]$_DFF_P_, in place of 2 fill cells
   eco1: removed 6 fill cells: FILLER_453_505 (DECAPx6_ASAP7_75t_L), FILLER_450_485 (DECAPx4_ASAP7_75t_L), ...
   eco1: x_q: _04375_ keeps 10 wire items; 4 on the D pin taken out

Each clamp took exactly the width of the fill it replaced (two DECAPx6 and
two DECAPx4 with a FILLER), so the frozen fill stage found every row whole
and added no fill. Both checks were seen to stop the script on a planted
bad input in a scratch copy: with one flop's output taken the other way
round, ``the error flops' D pins fit 0 readings (), so their polarity is
mixed or unknown``; with bit 1's D pin tied to the x_q bit-0 net,
``_04375_, bit 0 of x_q, loads {u_error.error\[4\]$_DFF_P_/D}
{u_error.error\[5\]$_DFF_P_/D}``.

The proof before the route (``make ECO=eco1 eco-proof``) found the netlist
of the cell stage equal to the patched RTL in 23 s. The same job on the
released netlist against the patched RTL gave ``NOT-EQUIVALENT (exit 1)``.

The route
---------

The first routes moved wiring above M4. With the old bit-0 wires taken off
and the nets routed anew, the router put ``_04375_`` (x_q, bit 0) on M5 for
a jog, as the released route had, but at another place. Keeping the nets'
layer range and routing them first did not keep it off M5 either. The router
keeps sound wires, so the cell stage now cuts only the vias, patches and
segments that lie wholly on the D pin, which belongs to the clamped net, and
the router extends what is left. ``_04375_`` then kept its released M5 jog
unchanged, and the route script's own comparison of every wire and via from
V4 up found no change. The eight new nets lie on M1 to M4, and the 16 old
nets that changed were routed with no violation in under a second.

.. image:: ../doc/images/eq_tile_eco1_close.png
   :width: 720
   :alt: The saturate stage of the ECO'd tile, with the eight clamp cells in red beside the error flops in yellow and the clamps' nets in cyan

Results
-------

The frozen fill, final and view scripts of the release ran on the ECO's
folders. The sign-off's frozen check found no change of ports, pins, pin
order, outline, placed start cells, clock tree, V4, M5, V5 or M6, and gave
``cells_added=8 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=24``; it leaves row fill out of the placement. The tile's
abstract equals release 1.2's by hash (``af2f9b52...``), and so do the
block's DEF and netlist (``eco-block``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eq_tile`` (release 1.2)
     - ``eq_tile_eco1``
   * - Setup into the bit-0 flops, SS (``eco-report``)
     - +607.8 ps
     - +559.9 ps, through the NOR2 and the AO21 (36 ps)
   * - Hold into the bit-0 flops, FF
     - +34.7 ps
     - +41.9 ps
   * - Worst setup (SS) / hold (FF), sign-off
     - +37.1 / +9.4 ps
     - +37.1 / +9.4 ps
   * - Cells, placed
     - 31,774
     - 31,782
   * - Cell area
     - 4,682.35 um2
     - 4,683.05 um2
   * - Power, workload at TT
     - 5.125 mW
     - 5.128 mW
   * - IR drop
     - 0.22%
     - 0.22%
   * - Throughput
     - 17.003
     - 17.003

The block (``eq_top_eco1``) kept release 1.2's figures: setup +34.3 ps,
hold +9.4 ps, 90.53 mW, IR drop 1.38%, 190,814 um2. Flat timing passed in
both modes at SS and FF (func setup +33.5 ps, hold +7.0 ps at FF), the
tap-loop report gave +37.0 ps into the accumulators and +41.8 ps between
them, and the project's 12 checks passed, among them ``eco-abstract`` and
``eco-block``. The hand-off's views of the block lie within 1.9 ps of flat
timing.

The patched bench, the fault and the proofs
-------------------------------------------

The patched model regenerates all six cases, and every case's symbols and
MSE reads change; the workload runs at ``k`` = 0. The patched bench passed
all 11 runs on the patched RTL and on both netlists (``bench``,
``gatesim``). On the released RTL, six runs failed, the first with:

.. code-block:: none

   BENCH FAIL workload: symbol 16 (expect line 18, clk cycle 4387, stream line 29 played) differs from the model (at 4127.536 ns)

The planted fault, which puts the -8 clamp back into the patched RTL, was
caught by the same line (``faults``).

Sign-off gave ``eq_tile_eco1`` 28 checks passed, with ``equiv`` and
``record`` failed, and ``eq_top_eco1`` 29 passed, with ``levels`` (the
tile's verdict) and ``record`` failed. ``record`` fails until the first
``--record`` run. ``equiv`` compares the final netlist with the patched RTL
resynthesized, and left 112 product registers of the tap bank undecided:

.. code-block:: none

   error registers: 112 of 3866 registers' next states are undecided: u_taps.g_filter[0].product[10], ...

Synthesis builds the gradient products anew for the patched RTL (28,401
cells against 28,165; 33,467 cells in the products' cones against 29,981),
so the two netlists compute the products in different structures. The
project's equivalence checker proves the final netlist equal to the
resynthesized netlist in 16 s (``make ECO=eco1 eco-equiv``), and the same job
on the released netlist gives ``NOT-EQUIVALENT (exit 1)``. 262,144 random
patterns of the sign-off's own miter assert none of its outputs. Three
attempts did not close the item:

1. The whole run, as above: 112 registers undecided after 14 minutes.
2. ``--only equiv`` again with ``patience = 4``, since the solver had been
   stopped by its time-out: the same 112 registers after 41 minutes. Its
   conflict limit, not its time, bounds it.
3. Synthesis of other forms of the patch, on the guess that synthesis used
   the clamp's narrower range in the products: the same clamp written as
   one assignment (27,970 cells), the negative clamp alone with the range
   still reaching -8 (28,267), and the patch with power-up values kept
   (``-keep_power_up 8``, 28,199). Every build rebuilds the products (33,000
   to 33,740 cells in their cones, 2 to 5 of the 352 cones equal to the
   layout's), while the released RTL synthesized again gives the released
   netlist byte for byte. The products follow any edit of the text, not the
   range, so no resynthesis of the patched RTL shares their structure.

The item stays open in ``signoff/pending`` as a fault of the sign-off
command, with ``eco-equiv`` among the project's checks in its place, and the
block's ``levels`` item, which follows it, stays open with it.

Run 30 tried the item again: ``make ECO=eco1`` and ``make ECO=eco1
synth-eq_tile`` on a replaced machine from ``2b6ad6a``, then ``signoff run
signoff/eq_tile_eco1.toml --only equiv -j 8`` in a folder of its own, with
the sign-off version 1.6d:

.. code-block:: text

   error registers: 112 of 3866 registers' next states are undecided:
   u_taps.g_filter[0].product[10], u_taps.g_filter[0].product[14], ...
   SIGNOFF PARTIAL eq_tile_eco1 (not signed off): 0 passed; open: equiv

The same 112 registers, so both items stay open.

Not checked
-----------

The patched bench was not run on the released RTL with a limit of errors
high enough to reach its MSE reads, which the symbols fail first. The bench
on the released RTL ran in a scratch copy, not through ``make``.
