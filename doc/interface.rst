Pademelon-PIMC interface
========================

This document gives what is seen at the ports and registers of ``pimc_top``.
Data formats, latencies and the arithmetic behind the outputs are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - 
     - west
     - core clock ``core_clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``tx_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - transmit sample strobe
   * - ``tx_tdata``
     - in
     - 32
     - ``clk``
     - west
     - transmit sample, I in [15:0], Q in [31:16]
   * - ``rx_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - receive sample strobe, paces the canceller
   * - ``rx_tdata``
     - in
     - 32
     - ``clk``
     - west
     - receive sample
   * - ``clean_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - cleaned sample strobe, one per accepted receive strobe
   * - ``clean_tdata``
     - out
     - 32
     - ``clk``
     - east
     - cleaned receive sample
   * - ``apb_pclk``
     - in
     - 1
     - 
     - south
     - APB clock ``apb_clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_pclk``
     - south
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - south
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - south
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - south
     - read data, 0 on an error
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - south
     - transfer end and error
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 52
     - ``clk``
     - south
     - one bit per chain: bits 0-7 slice 0, 8-15 slice 1, 16-23 slice 2, 24-31 slice 3, 32-43 filter bank, 44-51 top

TVALID has no TREADY, so the streams cannot be stalled.
A receive strobe fewer than three cycles after the previous accepted one is dropped, and so is every strobe in cycles 3 to 8 after reset.

Registers
---------

Addresses are byte addresses.
Every access is a 32-bit word, and an address with ``paddr[1:0]`` not 0 is unmapped.
Bits not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [0] ENABLE (subtract the replica), [1] ADAPT (updates may start), [2] RESTART (write 1 to restart every slice, reads 0), [3] CLEAR (write 1 to clear the slice counters, reads 0)
   * - 0x004
     - ``STATUS``
     - W1C, RO
     - 0
     - [0] RX_OVERRUN, [1] TX_UNDERRUN, [2] TX_OVERRUN, [3] REP_MISSING, [4] P_RELOAD, all sticky and cleared by writing 1 (an event in the cycle of the clearing write sets the bit); [8] BUSY (an update is in flight in some slice, read only)
   * - 0x008
     - ``BASIS_SHIFT``
     - RW
     - 16
     - [4:0] right shift of the basis product
   * - 0x00C
     - ``NCO_FREQ``
     - RW
     - 0
     - [31:0] phase step per strobe
   * - 0x010
     - ``ALIGN_DELAY``
     - RW
     - 128
     - [7:0] receive delay in samples
   * - 0x014
     - ``LAMBDA_SHIFT``
     - RW
     - 7
     - [3:0] n of λ = 1 − 2^−n; a write below 4 stores 4, above 12 stores 12
   * - 0x018
     - ``P_INIT``
     - RW
     - 0xD8 (−40)
     - [7:0] exponent of P at restart, signed; P starts as 2^15·2^P_INIT·I
   * - 0x01C
     - ``UPD_FLOOR``
     - RW
     - 0
     - [31:0] energy floor, compared with the snapshot's energy Σ((ui >> 8)² + (uq >> 8)²), about uᴴu/2^16
   * - 0x020
     - ``ID``
     - RO
     - 0x504D4331
     - [31:0] identification
   * - 0x040 + 0x10·s
     - ``UPD_COUNT`` of slice s
     - RO
     - 0
     - [31:0]
   * - 0x044 + 0x10·s
     - ``UPD_CYCLES_MAX`` of slice s
     - RO
     - 0
     - [15:0]
   * - 0x048 + 0x10·s
     - ``REFRESH_CYCLES_MAX`` of slice s
     - RO
     - 0
     - [15:0]
   * - 0x400 + 0x100·s + 0x40·b + 8·t
     - ``WIN_I`` of slice s, local band b, tap t
     - RW
     - 
     - [22:0] I part of the weight, reads sign-extended to 32 bits
   * - 0x404 + 0x100·s + 0x40·b + 8·t
     - ``WIN_Q``
     - RW
     - 
     - [22:0] Q part, reads sign-extended to 32 bits

Slice s serves global bands s, s+4, s+8 and s+12 as local bands 0 to 3.

Weight window
~~~~~~~~~~~~~

A weight is 46 bits, so it is moved in two words.
A write to any ``WIN_I`` address stores the I part in a staging register and touches no weight.
A write to ``WIN_Q`` writes the weight at that address with the staged I part and the written Q part, and sets the weight's valid bit.
A read of ``WIN_I`` reads the weight at that address, returns its I part and stores its Q part in a staging register.
A read of ``WIN_Q`` returns the staged Q part and touches no weight.
A weight whose valid bit is clear reads as 0.
The staging register of writes and the staging register of reads are separate, and both reset to 0.
Weight writes are accepted only while ``CTRL.ADAPT`` is 0; with ADAPT at 1 a ``WIN_Q`` write completes with ``PSLVERR`` and no effect, while a ``WIN_I`` write, which only stages, is accepted.
Window reads are accepted at any time.

APB transfers
-------------

Every access crosses into ``core_clk`` through a four-phase handshake.
``PREADY`` rises only after the core side has decided the outcome, so a transfer takes several APB cycles.
The core side answers with ``PSLVERR`` set, read data 0 and no effect:

* an unmapped or misaligned address;
* a write to a read-only register (``ID``, the counters);
* a ``WIN_Q`` write while ``CTRL.ADAPT`` is 1;
* a request that the core side meets while it is in reset, or finds open when it leaves reset.

``PSLVERR`` is therefore never given for an access that took effect.
A register write takes effect 3 to 5 core cycles after the ``apb_pclk`` edge that samples ``PENABLE`` high (``APB_EFFECT`` in the specification).
For a transfer whose ``PENABLE`` is sampled by one of the first two ``apb_pclk`` edges after ``apb_presetn`` rises, ``APB_EFFECT`` counts from the third edge, because the APB side is held in reset until then and ``PREADY`` stays low meanwhile.

The core side reaches the slices through two register stages, one in the register file and one at the south end of each vertical channel, and hears back from them through one.
The specification gives these latencies cycle by cycle (section "Register file"), counted from the core cycle in which the write takes effect or the access is decided:

.. list-table::
   :header-rows: 1

   * - access
     - core cycles
   * - ``CTRL.ADAPT``, ``LAMBDA_SHIFT``, ``P_INIT`` or ``UPD_FLOOR`` write, until the slices' port registers take the new value
     - 3
   * - ``CTRL.RESTART`` or ``CTRL.CLEAR`` write, until every slice has restarted or cleared its counters
     - 4
   * - counter read, until the core side answers
     - 5
   * - ``WIN_Q`` write with no update in flight, until the core side answers
     - 5
   * - ``WIN_I`` read, until the core side answers
     - 9 and more while the weight port is busy

A slot that starts at t + 4 or later, with t the cycle in which the write takes effect, uses a new ``CTRL.ADAPT``, ``LAMBDA_SHIFT``, ``P_INIT`` or ``UPD_FLOOR``, and one that starts at t + 3 does not.
Register reads and refused accesses are answered in the cycle of the decision.
The APB side then takes a few ``apb_pclk`` cycles to see the answer and raise ``PREADY``.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - filter pass and weight write of the same band
     - A pass that starts before the update's first weight write reads only old weights, and one that starts after it only new ones. The first write is moved by one cycle when a pass of the band starts in its cycle. A pass never sees a mixed set.
   * - filter pass, update read and window access on the weight read port
     - The filter pass has the port first, the update's weight read second and the window last. A window read also waits while an update of its slice is in cycles 53 to 63 of its slot. A window read waits, so its transfer takes longer, and returns the weight as stored when it is read.
   * - window read and update of the same weight
     - The order is free: the read returns the value before or after the update's write.
   * - window write and update in flight
     - The write, and its ``PREADY``, wait until the update in flight has finished. No new update starts while ADAPT is 0, so the written value stands.
   * - ``CTRL.RESTART`` and an update in flight
     - The update is aborted with no further write. Every band then reads P as ``P_INIT``·I and every weight as 0 until it is written again, and stale snapshots are discarded.
   * - ``CTRL.RESTART`` and a window write in the same period
     - The order follows the APB transfers: a weight written after the restart's transfer has completed is valid, one written before it is cleared.
   * - ``CTRL.ADAPT`` cleared while an update is in flight
     - The update finishes and writes its results. No further update starts.
   * - ``ALIGN_DELAY`` or ``CTRL.ENABLE`` changed while streaming
     - The output stage reads both for strobe n at c(n) + 19, so a write that takes effect at t applies to strobe n when t < c(n) + 19. Samples already past that stage keep the old value.
   * - ``NCO_FREQ`` changed while streaming
     - The new step applies from the next strobe, with no phase jump.
   * - APB access and a core reset
     - An access that the core side meets in reset, or finds open when the reset ends, completes with ``PSLVERR`` and no effect, after the core leaves reset. An access that had completed before the reset was asserted took effect, and the reset then clears it with everything else. An access that the core side answered before the reset keeps that answer, data and ``PSLVERR`` included, and the APB side takes it after the reset.
   * - APB reset during a transfer
     - The bridge drops the request. A write whose request had reached the core side can have taken effect although the transfer did not complete.
   * - receive strobe and transmit sample in the same cycle
     - The strobe takes its basis sample first, then the transmit sample is pushed.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - stream ports
     - APB port
     - state kept
   * - ``rst_n`` alone
     - no strobe is accepted until cycle 9 after the release; ``clean_tvalid`` is 0 during reset
     - transfers wait and then end with ``PSLVERR``
     - none in the core; the APB side keeps its idle state
   * - ``apb_presetn`` alone
     - unaffected
     - ``PREADY`` and ``PSLVERR`` are 0 from the first ``apb_pclk`` edge of the reset, an open transfer is dropped
     - every core register, stream and adaptation state

After either reset ends, an access may start in the first ``apb_pclk`` cycle and a strobe may come in the first cycle that the stream rules allow.

``rst_n`` is asserted in every part of the core at once.
Its release reaches the core through a two-flop synchronizer and then through one stage for each region and partition, all released on the same edge.
With cycle 0 the first ``clk`` edge that samples ``rst_n`` high, the release is as follows:

.. list-table::
   :header-rows: 1

   * - part
     - out of reset from cycle
   * - stream inputs, transmit buffer and basis generator (west)
     - 3
   * - register file (south)
     - 3
   * - alignment buffer and cleaned output (east)
     - 3
   * - slices 0 to 3 and the filter bank
     - 3
   * - receive strobes accepted
     - 9

Stream inputs in cycles 0 to 2 are ignored, and strobes in cycles 3 to 8 are dropped and set ``STATUS.RX_OVERRUN``.
