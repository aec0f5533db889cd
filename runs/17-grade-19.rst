The 19 GBd grade: from release 1.0's layouts to 842 ps
=======================================================

The grade is the same design closed at 842 ps (1.1876 GHz), 19.0 GBd per
polarization, beside release 1.0's 941 ps. This record holds the runs that
decided how: the gap of release 1.0's routed layouts at 842 ps by path
class (run 16), the first build at the grade (run 17), the attempts on the
block's two failing path classes (run 18), and the build that closed them
(run 19). Slacks are in ps, at SS (0.63 V, 100 C) with 5% OCV and the
specification's uncertainties for setup, and at FF for hold, with
propagated clocks and extracted parasitics unless a row says otherwise.

Run 16: release 1.0's layouts at 842 ps
---------------------------------------

``make GRADE=g19 grade-gap GAP_LAYOUTS=g17`` at ``d0ba4be``: the block flat
(16 tiles and the top), with the g17 final layouts, netlists and SPEF, timed
against the constraints at 842 ps. The g17 layouts of that build were byte
for byte those of release 1.0.1 (final DEF of both levels and the tile's SS
view compared with run 15's). Every endpoint within 50 ps is put in one class
by ``flow/common/grade_gap.tcl`` (the reports are
``build/reports_g19/gap_g17_ss.txt`` and ``gap_g17_ff.txt``).

.. list-table:: Setup at SS, 842 ps, on release 1.0's layouts
   :header-rows: 1

   * - Class
     - Endpoints within 50 ps
     - Failing
     - TNS
     - WNS
     - Worst path (Vt of its cells)
   * - Tap loop
     - 9,216
     - 9,168
     - -384,884
     - -62.0
     - ``u_config.u_leak.value[6]`` to an accumulator of ``u_tile_10`` (21 LVT, 4 SLVT)
   * - Error unit
     - 1,392
     - 976
     - -30,893
     - -65.5
     - ``u_error.value_ring[1]`` to ``u_error.shifted[11]`` in ``u_tile_13`` (21 LVT)
   * - FIR
     - 4,640
     - 2,640
     - -55,992
     - -53.6
     - ``u_input.sample_data[44]`` to ``u_fir.product[698]`` in ``u_tile_6`` (18 LVT, 1 SLVT)
   * - Tap bank, other
     - 1,456
     - 288
     - -2,495
     - -18.6
     - ``u_delay.g_stage[9].window_q[51]`` to ``u_taps.g_filter[1].product[9]`` (19 LVT)
   * - Clock gating
     - 74
     - 17
     - -345
     - -52.3
     - ``u_sample_port.tile_samp_valid`` to the sample gate of ``u_tile_8`` (6 LVT, 14 SLVT)
   * - Top internal (broadcasts to the links)
     - 354
     - 74
     - -812
     - -22.6
     - ``u_global_config.mse_window[6]`` to ``gen_link[7].u_link.window_count[12]`` (6 LVT, 13 SLVT)
   * - Block ports
     - 56
     - 13
     - -183
     - -21.3
     - ``tile_scan_in[62]`` to the first scan flop of ``u_tile_7`` (6 LVT, 5 SLVT)
   * - Top distribution (top to tiles)
     - 24
     - 0
     - 0
     - +0.0
     - ``gen_link[10].u_link.link_reset_n`` to ``u_tile_10``'s leak register
   * - Top collection, delay line, tile input and configuration
     - 0
     - 0
     - 0
     - over +50
     -

Hold at FF was met in every class on the same layouts (worst: block ports
+6.9, error unit +9.4, tap bank +9.8, top internal +10.0).

What the record decided:

* The miss is spread over every unit of the tile, 18 to 66 ps, with almost
  every accumulator failing, rather than one structure: the tile was built for
  941 ps, with 0.7% SLVT and its paths sized against that period. The first
  attempt is therefore the flow at the grade's period (synthesis, Vt and
  sizing by repair under the 28% SLVT cap), with no RTL change and the same
  floorplan; the tap loop is watched as the specification's risk.
* The block's own misses are wires: broadcasts from ``u_global_config`` to
  the links of all tiles, and the tile scan chains from the west edge to the
  eastern tiles, both about 500 um.

Run 17: the first build at 842 ps
---------------------------------

``make GRADE=g19`` at ``ce21163``, the same flow and settings as g17.

* ``eq_tile_g19``: synthesis at 842 ps gave 28,817 cells (g17: 28,165);
  after routing, setup +28.1 and hold +9.5 at FF, with 10.0% SLVT and 63.5%
  utilization in the released outline. Timing-driven placement took 3,211
  cells to SLVT, and no stage needed more. The tap loop met at +28.1.
* ``eq_top_g19``: setup -35.1 after routing (41 ends), hold +9.9. In flat
  timing (``make GRADE=g19 grade-gap``) every tile class met (tap loop
  +28.1, FIR +38.1, error unit +37.3, clock gating +34.2), and two classes
  missed: the scan inputs of ``u_tile_6`` and ``u_tile_7`` (block ports,
  -29.6, 7 ends) and the broadcasts to the links (top internal, -13.6, 32
  ends).

The router's report of failing paths, by register, on that layout gave
their causes: the broadcast ``u_global_config.mse_restart`` reached
``gen_link[8]`` 51 um away through a slew-built buffer tree 906 um long,
with the links clocked 80 to 127 ps before the broadcasting registers; the
scan input of ``u_tile_7`` ran 569 um through five BUFx16f repeaters at 463
ps a mm, where the router put the best wires at 334 ps a mm.

Run 18: attempts on the block
-----------------------------

Each was judged at global route and after routing of ``eq_top_g19``; the
tile was unchanged.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Twice the width and spacing on M4 to M7 for every signal net whose
       pins span more than 80 um (1,478 nets)
     - First global routes 24,300 tracks short; repair at global route
       gained nothing (-130.0); dropped
   * - The same only for the scan inputs east of 430 um and the broadcast
       nets over 60 um (446 nets)
     - The detailed router kept the default width on every segment (all
       written as TAPER); the scan inputs' segments were no faster (65.7
       against 61.4 ps); dropped
   * - The setup repair on global routes may widen long late nets (up to
       twice the least width) and closes the ends within its reach, though
       the worst may stay missed (``late_net_widths`` and
       ``close_reachable`` in ``flow/eq_top/settings.tcl``)
     - The broadcasts closed (no top internal end failed); kept
   * - Scan repeaters at 180 um instead of 120 um
     - Worse: -47.1, the wire's RC and the slew it gives the next repeater
       grow faster than the repeaters' own delay falls (95 ps segments);
       dropped
   * - Scan chains freed for the setup repair on global routes
     - The repair left them as they were (-27.2, within run-to-run spread);
       dropped

Measured at SS on 20 fF, with 25 ps input slew, an INVx13 takes 15.6 ps and
a BUFx16f 26.9 ps; a segment's wire took 13 to 26 ps and gave the next
repeater a 56 to 81 ps slew. The tile's scan inputs each passed three or
four hold buffers (about 100 ps at SS) and kept 16 to 27 ps of hold at FF.

Run 19: inverting repeaters and trimmed scan-input hold padding
---------------------------------------------------------------

* The block's tile scan repeaters at the grade are INVx13, an even number a
  chain, spaced evenly at 120 um or a little under (94 um for ``u_tile_7``).
* The tile's ECO at the grade takes the hold buffers nearest the first flop
  off each scan input, as long as hold at FF keeps a floor on the netlist.
* With the late-net widening of run 18, ``eq_top_g19`` after routing at
  ``c0e7c3b`` (floor 4 ps, 4 of the 8 scan inputs trimmed): setup +23.0,
  hold +10.0 at FF, no failing end; the worst scan input +23.0
  (``tile_scan_in[63]``, was -25.6) and the worst scan output +72.7; the
  tile: setup +28.1, hold +5.3 at FF.
* The hand-off's check of each SDC read alone (``make GRADE=g19
  handoff-alone``) then showed the tile's FF Liberty view at -1.1 ps of hold
  at a scan input in shift mode: the view reads up to 5 ps less hold there
  than the netlist. At ``6189251`` the floor is 10 ps: two inputs lose one
  hold buffer each, the view reads +9.1 ps (shift) and +11.3 ps
  (functional) at FF, the tile keeps setup +28.1 and hold +9.5 at FF, and
  ``eq_top_g19`` meets setup by +14.5 (a scan input of ``u_tile_7``, whose
  chain's routing moved it by 15 ps against the layout before) and hold by
  +10.0, with 11.3% SLVT of its own cells.

g17's settings select none of these, and its layouts stay as released (the
final DEF of both levels compared with run 15's after every change to the
shared scripts).
