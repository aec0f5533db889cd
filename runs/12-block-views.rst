Block views against flat timing
===============================

The block's Liberty views were checked once against flat timing of the
routed layouts, at SS and FF in the functional mode, on a sample of 22 ports
of both clocks: five sample inputs and four symbol outputs on ``clk``, nine
AHB-Lite inputs and four AHB-Lite outputs on ``hclk``. The view side is a
wrapper netlist around ``eq_top_ss.lib`` or ``eq_top_ff.lib`` with the
block's own ports. The flat side reads the final netlists of both levels with
their extracted parasitics, every tile instance included. Each port's worst
setup and hold slack is compared, and a view passes where it is within 2% of
the port's clock period (18.8 ps on ``clk``, 50 ps on ``hclk``). The check is
``make views-check``, and its tables are in ``build/handoff_work/views_check``.

Findings
--------

The first comparison missed at all 44 slacks of each corner, by 100 to 620 ps.
The wrapper timed the views with ideal clocks. A view carries the block's
clock insertion as clock tree paths on ``clk`` and ``hclk``, and the timer
adds them only to a propagated clock, so every input lost and every output
gained the block's latency (578 ps on ``clk`` at SS). The wrapper now
propagates its clocks, as the block must also be timed in the chip.

The second comparison matched at every input within 2.2 ps, but the symbol
outputs read 42 to 57 ps better in the view at SS and 26 to 34 ps at FF, in
setup and hold alike. The data arrivals agree to 0.4 ps:

.. code-block:: none

   sym_data[0], SS          view (wrapper)     flat
   data arrival, max        674.96             674.58
   data arrival, min        580.85             581.05
   flat required, max:      34.99   clock reconvergence pessimism
   flat required, min:     -34.99   clock reconvergence pessimism

The difference lies in the port budget, not in the view. The flat run reads
the project's constraints, whose budgets count from a reference register
inside the block. At an output the router's timer takes that register's early
arrival for setup and its late arrival for hold, and gives back the clock
path that it shares with the launching register. The view cannot carry a
reference register, so its wrapper gets the register's arrival as a number.
The check now times the flat netlists a second time with the wrapper's own
constraints, so that both sides carry the same port budgets. The flat run with
the project's constraints is kept as a column of the table.

The views themselves needed no change. A view written with the clock
ports driven gave a Liberty file identical to the one written without, so
this version of the router does not count the clock driver into the arcs,
and leaving the driver out in the view stage changes nothing.

Results
-------

Largest difference, view less flat, in ps, over the ports of each group:

.. list-table::
   :header-rows: 1

   * - Group
     - Limit
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - First run (SS setup / hold)
   * - Samples in (``clk``)
     - 18.8
     - 0.1
     - 0.1
     - 0.1
     - 0.1
     - -495.6 / +578.5
   * - Symbols out (``clk``)
     - 18.8
     - 0.7
     - 0.2
     - 0.4
     - 0.3
     - +624.4 / -449.7
   * - AHB-Lite in (``hclk``)
     - 50
     - 1.6
     - 2.1
     - 1.7
     - 2.2
     - -100.4 / +110.6
   * - AHB-Lite out (``hclk``)
     - 50
     - 2.3
     - 1.6
     - 2.4
     - 1.8
     - +119.4 / -91.4

Some rows of the table at SS:

.. code-block:: none

   Port           Clock At  Check       Flat      View View-flat  Limit Verdict   Project
   samp_data[0]   clk   SS  setup      273.9     273.9      +0.0   18.8 ok          273.9
   samp_data[0]   clk   SS  hold        39.3      39.2      -0.1   18.8 ok           39.3
   sym_data[0]    clk   SS  setup      440.8     440.4      -0.4   18.8 ok          394.6
   sym_data[0]    clk   SS  hold        75.9      75.7      -0.2   18.8 ok           29.7
   hwdata[0]      hclk  SS  hold        37.1      35.1      -2.1   50.0 ok           37.1
   hrdata[0]      hclk  SS  setup      914.0     911.7      -2.3   50.0 ok          905.0

The check was seen to fail on a wrong view: the FF view timed at SS missed 33
of 44 slacks, by up to 157 ps.

Hand-off constraints
--------------------

The hand-off constraints of each level and mode replace the reference
register by its clock arrivals. A first version carried the SS arrivals in
the ``-max`` delays and the FF arrivals in the ``-min`` delays. It gave the
project's slack for setup at SS and hold at FF exactly, but hold at SS read
-22.2 ps on the tile's inputs (project +29.9 ps), since the FF arrivals are
62 ps earlier. The file now holds the arrivals of SS, TT and FF, and the
reader names the corner in ``timing_corner``. In OpenSTA it gives the
project's worst slack and the slack of every data port to 0.05 ps, at all
three corners and in both modes of both levels (12 comparisons). The worst
slacks agree as follows:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``eq_tile`` func
     - +29.96
     - +29.89
     - +17.21
     - +11.30
   * - ``eq_tile`` shift
     - +5538.53
     - +44.02
     - +26.38
     - +17.17
   * - ``eq_top`` func
     - +18.46
     - +22.95
     - +14.00
     - +8.38
   * - ``eq_top`` shift
     - +559.86
     - +22.95
     - +14.00
     - +7.99

OpenSTA takes the reference register's late arrival for every ``-max`` delay
and its early arrival for every ``-min`` delay, at inputs and outputs alike,
and gives no common path back. The router's timer does so at the inputs
only. The flow's own timing of the symbol outputs is therefore 42 to 57 ps
more pessimistic at SS than OpenSTA, which sign-off runs, in setup and hold.

The check was seen to fail twice on a bad input: an SDC whose SS arrival was
1 ps late differed by 1.00 ps at ``cfg_rdata[13]``, and one with a port
pattern that matched nothing gave a warning. The worst slack alone did not
show the first, so every port is compared.

Block abstract
--------------

The block's LEF holds all 1,654 ports of its netlist: 770 pin shapes on the
south edge and 513 on the north edge on M5, and 371 on the west edge on M4,
each on its planned edge. The supply pins ``VDD`` and ``VSS`` had 29 shapes
each on M9 and none on M8, because the grid makes pins on M9 alone. The view
stage now adds the 14 M8 straps of each net to its pin before it writes the
abstract. Written so in a separate session, the abstract passed the check
with 14 M8 and 29 M9 shapes for each net.

Not checked
-----------

The TT view, the scan shift mode and the scan ports were not compared with
flat timing, and 22 of 1,654 ports were sampled. Both sides of the views
check ran in the router's timer, not in OpenSTA. The tile's views were not
compared with flat timing here. The block's views were not yet rewritten
with the M8 supply pins when this was recorded, so the abstract that the
hand-off holds was checked only in that separate session.
