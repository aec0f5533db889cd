Register crossing
=================

This record covers the rules of the register crossing between ``hclk`` and
``clk`` that the interface description, the integration notes and the
specification now give: the clock relation that the crossing needs, the
wait states in cycles of both clocks, the spacing of the reads of the
consistent ``MSE_SUM`` and ``MSE_COUNT`` pair, and the rules after each
reset. No flow, bench or sign-off run was made for it, and no design,
constraint or layout file changed; one reason text of the block's shared
sign-off configuration changed (the payload's crossing).

What was read: ``rtl/cfg_crossing.sv``, ``rtl/ahb_slave.sv``,
``rtl/global_config.sv``, ``rtl/tile_link.sv``, ``rtl/reply_group.sv``,
``rtl/reset_sync.sv``, ``rtl/sync_2ff.sv``, ``rtl/symbol_port.sv``,
``rtl/sample_port.sv``, ``rtl/error_unit.sv`` (where it reads the radii) and
the crossing constraints of ``constraints/eq_top_common.sdc``. What was run:
``python3 doc/crossing_timing.py``, the event model of the handshake that
gives the wait states and the read spacing (output below).

Cases at slow compute clocks
----------------------------

Three cases were found by port-level simulation at clocks far from the
functional pair. Their benches are not kept in this repository, and this
record did not rerun them; the reading of the RTL gives the cause of each.

.. list-table::
   :header-rows: 1

   * - Case
     - Cause in the RTL
     - Clocks at which it can occur
   * - After ``rst_n``, an access that starts as soon as
       ``STATUS.compute_reset`` reads 0 holds ``hreadyout`` low until
       ``hresetn`` (seen at ``clk`` 25 ns, ``hclk`` 2.5 ns)
     - ``u_request_sync`` resets to 1 and the compute side leaves reset in
       ``STATE_RETURN``, which it leaves only when it sees the request low.
       The request rises 3 to 4 ``hclk`` periods after the release; with no
       ``clk`` edge in between, RETURN never ends.
     - ``clk`` period of about 4 ``hclk`` periods or more
   * - After ``hresetn``, the first access takes the reply of the access that
       the reset abandoned (seen at ``clk`` 25 ns, ``hclk`` 2.5 ns)
     - The request is low, and ``fabric_reset_n`` low, for only a few
       ``hclk`` periods around the reset. With no ``clk`` edge inside, the
       compute side never sees the withdrawal, finishes the abandoned
       access and raises the acknowledge, which the new request takes.
     - ``clk`` period longer than about (reset length + 2) ``hclk`` periods
   * - A write in flight when ``hresetn`` falls lands with a mix of its own
       and a cleared address and data (a timing case, which a zero-delay
       simulation cannot show)
     - The compute side can accept a request that its first synchronizer
       stage sampled just before the reset two ``clk`` edges later, at most
       2 T(clk) + d after the first reset edge E0, where d is the crossing
       path's delay (bounded to 941 ps). The payload gate loads the payload
       again at E0 + 2 T(hclk).
     - 2 T(clk) + d > 2 T(hclk), that is T(clk) > T(hclk) - 0.4705 ns at
       the bound

The third case gives the relation: T(clk) <= T(hclk) - 0.471 ns, half of
the 941 ps bound rounded up. The 19 GBd grade's bound is 842 ps, which the
same figure covers. The relation also rules out the first two cases, since
it puts a ``clk`` edge inside every ``hclk`` period. It is the same
condition that lets the compute side drop an acknowledge before a reset of
the minimum length ends (4 T(clk) + 2d <= 4 T(hclk)). The functional pair
meets it with 1.088 ns to spare. The shift mode's clocks (both 10 ns) do
not. There the second case cannot occur (it needs a slower ``clk``), and
the first cannot either, but the third can, so ``hresetn`` must not come
while an access waits.

Wait states
-----------

Cycle counts from the RTL, for an access whose address phase the slave
samples at edge H0:

- ``ahb_slave`` is in REMOTE_DATA in the cycle after H0, so ``cfg_crossing``
  sets ``pending`` at H0 + 1 and raises the request at H0 + 2, if
  ``acknowledge_seen`` was low in the cycle before.
- ``u_request_sync`` samples it at the next ``clk`` edge C1, the command
  registers accept at C1 + 2, and the acknowledge rises K edges later: K = 8
  for a tile or tile link register (``link_select``, three command stages,
  ``link_reply_valid``, ``reply_group``, ``reply_valid``, the state
  machine) and K = 3 for ``MSE_WINDOW``.
- ``u_acknowledge_sync`` samples it at the next ``hclk`` edge A1,
  ``response_done`` is high in the cycle after A1 + 1, and ``hreadyout``
  rises at A1 + 2, the last of the wait states.
- After the access, the request falls, the compute side drops the
  acknowledge three ``clk`` edges after sampling it, and the fabric sees the
  fall two ``hclk`` edges later. An access right after the previous one can
  wait for that.

Counting one more cycle at each synchronizer that a level passes, and the
delays d of the request and acknowledge paths together, the wait states
last at most 6 T(hclk) + (K + 4) T(clk) + d from an idle crossing, and
7 T(hclk) + (K + 8) T(clk) + 2d right after another access. Two
``MSE_COUNT`` reads with an ``MSE_SUM`` read between them, back to back,
sample at most 2 ((K + 8) T(clk) + 8 T(hclk) + 2d) apart.

``python3 doc/crossing_timing.py`` (60 phases, delays of 0, half and all of
the bound, every choice of extra synchronizer cycles):

.. code-block:: text

   pair      clk(ns) hclk(ns) register    nominal  model idle/after  bound idle/after  spacing model/bound
   g17         0.941    2.500 tile          8-9           11/14              11/14      80/82
   g17         0.941    2.500 MSE_WINDOW    6-7            9/12               9/12      -
   g19         0.842    2.500 tile          8-9           10/13              10/13      81/87
   g19         0.842    2.500 MSE_WINDOW    6-7            9/11               9/12      -
   relation    2.029    2.500 tile         13-15          16/20              16/21      52/55
   relation    2.029    2.500 MSE_WINDOW    9-11          12/16              12/17      -
   relation    9.529   10.000 tile         14-17          17/21              17/22      46/49
   relation    9.529   10.000 MSE_WINDOW    9-12          12/16              12/17      -

Nominal is without extra synchronizer cycles or path delays: 8 or 9 and
6 or 7 at the functional clocks, the figures that the bench sees. The model
never exceeds the closed-form bounds. From an idle crossing the bounds give
the interface's earlier figures, up to 11 and 9. Right after another access
they give 14 and 12: with no path delay the model reaches 12 for a tile
register when the previous access's request fall and acknowledge fall each
take one more cycle and this access's acknowledge rise takes one more (a
``clk`` edge 2.4 ps after an ``hclk`` edge). The interface now gives both.

Spacing of 80 to 82 ``clk`` cycles at ``g17`` means that the consistent
read of ``MSE_SUM`` and ``MSE_COUNT`` is sure to end for windows of 83 or
more symbols, and of 88 or more at ``g19``, where the bound is 87.

After each reset
----------------

These were reasoned from the RTL and not modelled or simulated.

- ``rst_n``: the reset synchronizer releases at the second ``clk`` edge
  after ``rst_n`` rises, and the release reaches ``u_compute_reset_sync``
  within 2 T(clk) + d, less than 2 T(hclk) with the relation. With n
  ``hclk`` edges in that time (n at most 2), ``compute_in_reset`` is low
  from cycle n + 3 on, counting one more ``hclk`` cycle in the
  synchronizer, so an access completes from the fifth cycle on at any
  clocks in the relation. An access in the first cycle always ends with
  ERROR unless it lies in the first two cycles after ``hresetn`` rises,
  since ``u_compute_reset_sync`` resets to 1.
- ``hresetn``: the first access after the reset waits longer than the bound
  from an idle crossing only if the compute side is still busy with the
  abandoned access, by less than K - 1 = 7 ``clk`` cycles, or if the
  acknowledge of an access that had completed is seen low one ``hclk``
  cycle late. At the functional clocks the abandoned access ends about
  11.3 ns after the first reset edge, before the new request is sampled
  (at least 15 ns after it), so the first access waits no longer.

Other rules checked against the RTL
-----------------------------------

Read in the RTL, not simulated: ``sym_data`` and ``sym_valid`` low from the
first ``clk`` edge after ``rst_n`` falls (``symbol_port`` clears both under
the reset, which ``reset_sync`` asserts at once); a read of ``STATUS``
returns ``compute_in_reset`` as it stood in the address phase; a write that
lands after ``hresetn`` comes before any new access, since the compute side
accepts only in IDLE; ``mse_restart`` reaches every ``tile_link`` from one
register of ``global_config`` and clears the running sum without the error
of its cycle; a decode error and an access while the compute domain is
shown in reset go to ERROR at the edge of the address phase; the radii and
levels are read at fixed stages, so new values reach the symbols in their
order; ``hreadyout`` is high in READY; the symbol of samples captured at
edge n is on ``sym_data`` from edge n + 7 (``sample_port``, six tile
registers, ``symbol_port``).

Not done
--------

- The three cases were not rerun, and no simulation ran at clocks other
  than the functional pair.
- The model is a reading of the RTL, checked against the RTL only through
  its nominal figures, which equal the bench's.
- The path delays are taken at their constraint bound, not at the layout's
  extracted delays, so the figures that count them are upper bounds.
