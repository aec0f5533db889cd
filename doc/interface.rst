Covellite-EQ interface
======================

This is what you see at the ports and registers of ``eq_top``, and at the
ports of ``eq_tile``. The function behind them is in the Covellite-EQ
specification.

Block ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - West
     - Compute clock, 1.0625 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - West
     - Compute reset, active low, asserted asynchronously
   * - ``hclk``
     - in
     - 1
     -
     - West
     - Fabric clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - West
     - AHB reset, active low, released on an ``hclk`` edge
   * - ``samp_data``
     - in
     - 768
     - ``clk``
     - South
     - Samples, 48 bits per subcarrier
   * - ``samp_valid``
     - in
     - 1
     - ``clk``
     - South
     - The samples of this cycle are valid
   * - ``samp_frame``
     - in
     - 1
     - ``clk``
     - South
     - With ``samp_valid``, this cycle starts a frame
   * - ``sym_data``
     - out
     - 512
     - ``clk``
     - North
     - Symbols, 32 bits per subcarrier
   * - ``sym_valid``
     - out
     - 1
     - ``clk``
     - North
     - At least one subcarrier gives a symbol this cycle
   * - ``hsel`` ... ``hresp``
     - 
     - 
     - ``hclk``
     - West
     - AHB-Lite slave, see below
   * - ``scan_en``
     - in
     - 1
     -
     - West
     - Scan shift enable, 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     -
     - West
     - Top chains; chain 5 is on ``hclk``
   * - ``tile_scan_in``, ``tile_scan_out``
     - in, out
     - 128
     - ``clk``
     - West
     - Chain ``c`` of tile ``t`` is bit ``8*t + c``

Samples and symbols
~~~~~~~~~~~~~~~~~~~

Subcarrier ``s`` uses ``samp_data[48*s +: 48]`` and ``sym_data[32*s +: 32]``.

.. list-table::
   :header-rows: 1

   * - Field, within the subcarrier
     - Bits
   * - Polarization X, earlier sample, I
     - ``[5:0]``
   * - Polarization X, earlier sample, Q
     - ``[11:6]``
   * - Polarization X, later sample, I
     - ``[17:12]``
   * - Polarization X, later sample, Q
     - ``[23:18]``
   * - Polarization Y, the same four fields
     - ``[47:24]``
   * - Symbol X, I and Q
     - ``[7:0]``, ``[15:8]`` of the symbol field
   * - Symbol Y, I and Q
     - ``[23:16]``, ``[31:24]``

There is no backpressure. ``sym_valid`` is the OR of the 16 tiles' own
valids. A tile whose valid is low in a cycle drives zero in its 32-bit field,
so a tile that is off or still waiting for a strobe never shows a stale
symbol. With all tiles on and the input valid every cycle, ``sym_valid`` is
set every cycle once the pipeline has filled. The latency from
``samp_data`` to ``sym_data`` is given in the Covellite-EQ specification,
Pipeline and latency.

AHB-Lite slave
--------------

The slave is 32 bits wide on ``hclk``. Ports are ``hsel``, ``haddr[15:0]``,
``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
``hmastlock``, ``hwdata[31:0]``, ``hready`` in, and ``hrdata[31:0]``,
``hreadyout``, ``hresp`` out.

A transfer starts in a cycle with ``hsel``, ``hready`` and ``htrans`` NONSEQ
or SEQ. IDLE and BUSY get a zero-wait OKAY. ``hburst``, ``hprot`` and
``hmastlock`` are ignored, so each beat of a burst is a transfer of its own.
``hreadyout`` is high whenever the slave has no data phase in progress. The
rules of this section hold with the two clocks in the relation that the
register crossing needs (Covellite-EQ integration notes, Clocks).

.. list-table::
   :header-rows: 1

   * - Case
     - Response
   * - ``hsize`` other than word, or ``haddr[1:0]`` not zero
     - ERROR, with no wait state
   * - Address not in the map, or a tap beyond ``8*TAPS - 1``
     - ERROR, with no wait state
   * - Write to a read-only register
     - ERROR, with no wait state
   * - ``ID`` or ``STATUS``
     - OKAY, no wait state
   * - Any other register, with the compute domain out of reset
     - OKAY after wait states, while the access crosses to the compute
       domain and back
   * - Any other register, with the compute domain shown in reset at the
       ``hclk`` edge that samples the address phase
     - ERROR, with no wait state
   * - Any other register, with a compute reset that starts while the access
       waits
     - ERROR, after wait states

ERROR takes two cycles, with ``hreadyout`` low and then high, and ``hresp``
high in both. Where it comes with no wait state, these are the first two
cycles of the data phase. A write changes nothing when it ends with ERROR.
Read data of an ERROR is zero. Only one access is in flight, since
``hreadyout`` stays low until it ends.

An access that crosses waits while its request goes to the compute domain
and its acknowledge comes back. Right after another access it may also wait
for that access's request and acknowledge to fall. Its wait states last at
most:

.. list-table::
   :header-rows: 1

   * - Access
     - Tile or tile link register
     - ``MSE_WINDOW``
   * - Starting with the crossing idle
     - 6 ``hclk`` and 12 ``clk`` cycles, plus d
     - 6 ``hclk`` and 7 ``clk`` cycles, plus d
   * - Right after another access
     - 7 ``hclk`` and 16 ``clk`` cycles, plus 2d
     - 7 ``hclk`` and 11 ``clk`` cycles, plus 2d

Here d is the delay of the crossing's request path and its acknowledge path
together, each of which the constraints bound to one functional ``clk``
period. The crossing is idle from 1 ``hclk`` cycle and 4 ``clk`` cycles,
plus d, after the previous access ends. The bounds count one more cycle of
its clock at each synchronizer that a level passes. At the ``func`` clocks,
with no synchronizer taking an extra cycle, an access to a tile or tile link
register takes 8 or 9 wait states and one to ``MSE_WINDOW`` 6 or 7,
depending on the phase of the two clocks. So allow up to 11 for a tile or
tile link register and up to 9 for ``MSE_WINDOW`` when the crossing is idle,
and up to 14 and 12 right after another access. These figures come from the
crossing's cycle counts and its model, ``doc/crossing_timing.py`` (runs:
Register crossing).

From the first ``hclk`` edge at which ``hresetn`` is low until it rises,
``hreadyout`` is high and ``hresp`` low. A transfer in the first cycle after
``hresetn`` rises is accepted. The first access to compute state after the
reset may wait up to 1 ``hclk`` cycle and 7 ``clk`` cycles longer than the
bound with the crossing idle, while the compute side finishes an access that
the reset abandoned. At the ``func`` clocks it waits no longer than that
bound. A write in flight when ``hresetn`` falls may or may not land. If it
lands, it writes its own data, and every access after the reset sees it. The
master may change ``hwdata`` and the other inputs with ``hresetn``, because
the crossing holds the access for two ``hclk`` edges of the reset.

The compute domain is shown as in reset (``STATUS.compute_reset``) from 2 or
3 ``hclk`` edges after ``rst_n`` falls until 2 or 3 after the reset
synchronizer releases, which it does at the second ``clk`` edge after
``rst_n`` rises. A read of ``STATUS`` returns the value held before the
``hclk`` edge that samples its address phase. ``STATUS.compute_reset`` reads
0 in the first two cycles after ``hresetn`` rises, whatever the state of the
compute domain.

Count the cycle that begins at the first ``hclk`` edge after ``rst_n`` rises
as the first. An access to compute state whose address phase lies in that
cycle ends with ERROR, unless the cycle is one of the first two after
``hresetn`` rises (see Conflicts). In the second to fourth cycle it may end
with ERROR or complete, and from the fifth cycle on it completes. This holds
at any clocks in the relation, because the release reaches the fabric's
synchronizer within two ``clk`` periods of ``rst_n`` rising and the delay of
the crossing path, which together are less than two ``hclk`` periods, and
that synchronizer takes two or three ``hclk`` edges.

Address map
-----------

Addresses are byte addresses. Tile ``t`` (0 to 15) has its window at
``0x1000 + 0x200*t``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Bits
   * - ``0x0000``
     - ``ID``
     - RO
     - fabric
     - ``0x4551_00TT``
     - ``[7:0]`` ``TAPS``, ``[31:16]`` 0x4551
   * - ``0x0004``
     - ``STATUS``
     - RO
     - fabric
     - 0
     - ``[0]`` compute_reset, 1 while the compute domain is seen in reset
   * - ``0x0008``
     - ``MSE_WINDOW``
     - RW
     - compute
     - 0
     - ``[15:0]`` window length less one, in symbols
   * - tile + ``0x000 + 4*a``
     - ``TAP[a]``
     - RW
     - compute
     - 0
     - ``[17:0]`` accumulator, read back sign-extended to 32 bits
   * - tile + ``0x0C0``
     - ``CONTROL``
     - RW
     - compute
     - 0
     - ``[0]`` enable, ``[1]`` freeze
   * - tile + ``0x0C4``
     - ``STEP``
     - RW
     - compute
     - 0
     - ``[3:0]`` k
   * - tile + ``0x0C8``
     - ``LEAK``
     - RW
     - compute
     - 0
     - ``[4:0]`` L
   * - tile + ``0x0CC``
     - ``RADIUS0``
     - RW
     - compute
     - 0
     - ``[15:0]`` R0
   * - tile + ``0x0D0``
     - ``RADIUS1``
     - RW
     - compute
     - 0
     - ``[15:0]`` R1
   * - tile + ``0x0D4``
     - ``RADIUS2``
     - RW
     - compute
     - 0
     - ``[15:0]`` R2
   * - tile + ``0x0D8``
     - ``LEVELS``
     - RW
     - compute
     - 0
     - ``[7:0]`` M0, ``[15:8]`` M1
   * - tile + ``0x0DC``
     - ``CODE``
     - RO
     - compute
     - 0
     - ``[1:0]`` slot code of the current frame
   * - tile + ``0x100``
     - ``SCHED_LO``
     - RW
     - compute
     - 0
     - Slot ``s`` (0 to 15) at ``[2s+1:2s]``
   * - tile + ``0x104``
     - ``SCHED_HI``
     - RW
     - compute
     - 0
     - Slot ``16+s`` at ``[2s+1:2s]``
   * - tile + ``0x108``
     - ``POINTER``
     - RO
     - compute
     - 31
     - ``[4:0]`` current slot
   * - tile + ``0x10C``
     - ``MSE_SUM``
     - RO
     - compute
     - 0
     - ``[24:0]`` sum of ``err_sq`` over the last complete window
   * - tile + ``0x110``
     - ``MSE_COUNT``
     - RO
     - compute
     - 0
     - ``[7:0]`` windows completed, modulo 256

Tap ``a`` is ``8n + 2f + part``, for tap ``n`` of filter ``f`` (0 ``h_xx``, 1
``h_xy``, 2 ``h_yx``, 3 ``h_yy``) and part 0 for I, 1 for Q. Bits that the
table does not name are ignored when written and read as zero. Every other address, including the unused part of each tile window,
is unmapped.

Tile ports
----------

Every tile input other than ``clk``, ``rst_n`` and ``scan_en`` ends in a
register of the tile's first stage, and every tile output comes straight from
a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - South
     - Compute clock
   * - ``rst_n``
     - in
     - 1
     - South
     - Synchronous reset, active low, from the ``tile_link`` register
   * - ``samp_data``
     - in
     - 48
     - South
     - This subcarrier's samples
   * - ``samp_valid``, ``samp_frame``
     - in
     - 1, 1
     - South
     - As at the block, one cycle after the block port
   * - ``samp_slot``
     - in
     - 2
     - South
     - Code of the next frame, taken with a strobe
   * - ``cfg_sel``, ``cfg_write``
     - in
     - 1, 1
     - South
     - One-cycle configuration command
   * - ``cfg_addr``
     - in
     - 6
     - South
     - Register: tap ``a`` at ``a``, ``CONTROL`` to ``CODE`` at 0x30 to 0x37
   * - ``cfg_wdata``
     - in
     - 18
     - South
     - Write data
   * - ``cfg_rdata``, ``cfg_rvalid``
     - out
     - 18, 1
     - South
     - Read data, one cycle of ``cfg_rvalid`` per read
   * - ``err_sq``, ``err_valid``
     - out
     - 9, 1
     - South
     - Squared error of each valid symbol, 0 to 256 (0 to 196 with ECO 1)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - South
     - Scan
   * - ``sym_data``, ``sym_valid``
     - out
     - 32, 1
     - North
     - Symbols

A command is one cycle of ``cfg_sel``. The tile registers it at edge 0. A
write takes effect at edge 1. A read drives ``cfg_rvalid`` with the data at
edge 1, the value that the register held between edges 0 and 1. Writes give no response.
Commands may come every cycle. A read of a tap returns its 18 bits, and the
top sign-extends them.

Conflicts
---------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A write, then a read of the same register
     - The read returns the written value, because a write ends with OKAY only
       after the register has taken it. A tap that adapts may have moved since.
   * - Tap load and an update of the same tap in one cycle
     - The loaded value stands
   * - Tap load while frozen
     - Only the loaded tap changes
   * - Tap readback while adapting
     - The value at the read cycle. Which update it includes is free.
   * - ``LEAK``, ``STEP`` or ``CONTROL.freeze`` written while symbols are in
       flight
     - ``LEAK`` and ``freeze`` apply from the first update after the write
       lands, ``STEP`` from the second. Which symbols get which value is free.
   * - ``RADIUS0`` to ``RADIUS2`` or ``LEVELS`` written while symbols are in
       flight
     - Symbols in the error unit take the old or the new values, which is
       free. With code 1 one symbol can take ``M0`` from before the write and
       ``M1`` from after it. New values reach the symbols in symbol order, so
       once a symbol takes a new value every later symbol does.
   * - ``CONTROL.enable`` cleared in mid-traffic
     - Symbols already accepted complete, with their updates. The first input
       cycle after the write lands is refused.
   * - ``CONTROL.enable`` set in mid-frame
     - The tile waits for the next strobe. A strobe at the first ``clk`` edge
       after the write lands starts it.
   * - Slot write and a strobe
     - A strobe that reaches the tile 2 or more cycles after the schedule
       register takes the write gets the new code, and an earlier one the old
       code
   * - ``SCHED_LO`` and ``SCHED_HI`` written while frames run
     - Each word is written alone, so strobes between the two writes see one
       half new and the other old
   * - Two strobes 1 cycle apart
     - The pointer steps twice, and the second frame keeps the first's code
   * - ``POINTER`` or ``CODE`` read while strobes arrive
     - The value at the read cycle. Which strobe it includes is free.
   * - ``MSE_WINDOW`` write while a window runs
     - Every window restarts from zero with the symbols after the write, and
       ``MSE_SUM`` and ``MSE_COUNT`` keep the last complete window. Every
       tile restarts in the same ``clk`` cycle, and the squared error that
       arrives in that cycle counts in no window. A window that would
       complete in the cycle of the restart is dropped.
   * - ``MSE_SUM`` and ``MSE_COUNT`` read while windows complete
     - Each read gives the value of its own cycle, so the two reads can
       belong to different windows. Read ``MSE_COUNT`` before and after
       ``MSE_SUM``. While the two counts differ, read ``MSE_SUM`` and
       ``MSE_COUNT`` again and compare the new count with the one before it.
       This is sure to end only for windows that last longer than the time
       between two reads of ``MSE_COUNT``. At the ``func`` clocks, with the
       reads back to back, that time is at most 82 ``clk`` cycles at
       ``g17`` and 87 at ``g19``, so the procedure ends for windows of 83
       or more valid symbols (``MSE_WINDOW`` 82 or more), or 88 or more
       (``MSE_WINDOW`` 87 or more) at ``g19``. Idle bus cycles between the
       reads add to the time. With a shorter window, read ``MSE_SUM``
       alone, which always holds one complete window. The times come from
       ``doc/crossing_timing.py`` (runs: Register crossing).
   * - AHB access while the previous one is crossing
     - Cannot happen, because the slave holds ``hreadyout`` low
   * - ``rst_n`` while an access waits
     - The access ends with ERROR, or completes with the data read before the
       reset if its reply had already crossed. A write never lands after the
       reset, so every register reads its reset value. After ``rst_n``
       alone too, accesses complete once ``STATUS.compute_reset``, read
       after ``rst_n`` rises, reads 0.
   * - ``hresetn`` while an access waits
     - The access is abandoned. A write may or may not land, with the data
       given under AHB-Lite slave.
   * - ``rst_n`` and ``hresetn`` together, in either order
     - Both domains are cleared and an access in flight is abandoned. From
       the third cycle after ``hresetn`` rises, ``STATUS.compute_reset`` shows
       the compute domain, and once it reads 0, every register reads its reset
       value and accesses complete. An access in the first two cycles after
       ``hresetn`` rises may end with ERROR or complete, even where it lies
       in the first cycle after ``rst_n`` rises.
