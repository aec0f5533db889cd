Flow and sign-off correlation
=============================

The block's hold at FF had read +10.0 ps in the flow and +1.4 ps in the
sign-off (run 9). To find the cause, both levels were rebuilt from the RTL
at commit ``71c22b9`` (runs 10 and 11), and the sign-off command's slack
check was run on each final layout on its own (``signoff run ... --only
slack``). The flow's final timing, on its own SPEF, was then compared with
the same timing session on the SPEF that the sign-off extracted
(``flow/common/correlation.tcl`` and ``correlation.py``, now ``make
correlation``). Only the parasitics differ between the two sessions.

Cause
-----

The sign-off extracts with the open extractor and the kit's rules, with the
via resistances of the kit's wire values. The flow extracted with the
place-and-route tool's own engine on the same rules file. Over the 300
worst endpoints, flow minus sign-off slack came out as follows.

.. list-table::
   :header-rows: 1

   * - Level, check
     - Mean
     - Spread
     - Range
     - Worst, flow
     - Worst, sign-off parasitics
   * - Tile, setup at SS
     - -7.7 ps
     - 1.3 ps
     - -13.5 to -4.4 ps
     - +24.5 ps
     - +33.3 ps
   * - Tile, hold at FF
     - +0.3 ps
     - 0.3 ps
     - -0.7 to +1.3 ps
     - +11.3 ps
     - +10.7 ps
   * - Block, setup at SS
     - -3.5 ps
     - 11.0 ps
     - -30.9 to +31.3 ps
     - +18.5 ps
     - +18.3 ps
   * - Block, hold at FF
     - +5.5 ps
     - 5.0 ps
     - -1.8 to +11.8 ps
     - +8.6 ps
     - +1.6 ps

The flow's engine gave short nets up to 20% more capacitance than the
sign-off's (net capacitance under 0.5 fF, mean ratio 0.81 to 0.84), so the
tile's setup read pessimistic. On the block's long wires it placed the
resistance and coupling differently: the last repeaters of the tile scan
chains took 56 ps in the flow and 69 ps in the sign-off's parasitics at SS,
at about the same total capacitance, and the clock trunk arrived 18 ps later
at the south taps. The symbol outputs' hold, which counts from the clock
tree's mean arrival, read 12 ps better in the flow.

Fix
---

The route, ECO and final stages now extract with the open extractor, in a
session of its own on the stage's DEF, with the kit's rules and via
resistances (``flow/common/extraction.tcl``, ``extract_routed.tcl``). Its
SPEF of the block's final DEF was identical to the sign-off's, net for net.
Each timing corner of the stage reads it on its own, since one read left the
second corner on its earlier parasitics.

On the sign-off's parasitics the flow's timing agrees with the sign-off at
registers within 0.1 ps, on the ten hold paths that the sign-off reported at
FF (for example ``gen_link[0].u_link.cfg_write``: +5.74 ps in the flow, +5.8
ps in the sign-off). The two timers still differ at the symbol outputs,
where the flow reads hold 31 ps worse than the sign-off (+1.6 against +33.0
ps at ``sym_data[25]``), and at the tile's worst setup path, 3.8 ps worse.
Both differences are on the safe side.

The block's ECO pads hold to a floor of 10 ps on these parasitics, so the
sign-off keeps about 10 ps at FF, more than the remaining error at
registers. The tile's ECO keeps 5 ps, for the few ps by which flat timing
reads hold inside a tile worse than the tile alone.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (runs 10, 11)
     - After (run 12)
   * - Tile, flow minus sign-off worst setup at SS
     - -12.7 ps (+24.4 against +37.1)
     - -3.6 ps (+33.5 against +37.1)
   * - Tile, flow minus sign-off worst hold at FF
     - +0.6 ps (+11.3 against +10.7)
     - 0.0 ps (+9.4 against +9.4)
   * - Block, flow minus sign-off worst hold at FF
     - +4.2 ps (+10.0 against +5.8)
     - not measured: the block's whole run had not ended

The after column comes from run 12 (Rebuild and sign-off from a clean
checkout). The remaining 3.6 ps at the tile's setup is the difference of the
two timers on the same parasitics, on the safe side.

The flow's per-corner slack line
--------------------------------

The per-corner slack line of the stages took the first path that a path
search returned, which is the worst of the first path group only. It now
takes the worst slack over every group and endpoint. On the tile's saved
``12_tree_repair`` database (run 10), with both corners loaded and wires
estimated from placement, the new line and a full report of the worst
endpoint gave the same figures:

.. code-block:: none

   timing: check: SS setup WNS 13.9
   timing: check: SS hold WNS 19.6
   timing: check: FF setup WNS 275.3
   timing: check: FF hold WNS 5.8

   u_fir.product[558]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1058.12 1044.19   13.93 (MET)
   u_config.command_address[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  200.52  220.13   19.61 (MET)
   u_delay.g_stage[2].u_gate.u_cell/SE (ICGx8DC_ASAP7_75t_SL)  917.04  641.75  275.29 (MET)
   u_input.sample_data[8]$_DFF_P_/SI (SDFHx4_ASAP7_75t_L)  119.91  125.71    5.81 (MET)

The tile has one path group, so the old line gave the same figures there,
and the one figure of the run records that came from it, the -5.6 ps of
hold at FF of the first routed tile (Tile routing and its first sign-off),
stands. The block's own line already sorted its paths by slack. The slacks
in the table of runs at the GDS stage are the sign-off command's.
