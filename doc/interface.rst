pn_tracker interface
====================

This document gives what is seen at the ports and registers of ``pn_tracker``, fully enough to
verify from. Formats, cycle timing and the reasons behind the rules are in the specification.
It describes release 1.2, which adds an error interrupt to release 1.1. What release 1.1 lacks
is listed at the end.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     - west
     -
     - 120 MHz core clock, shared with the channelizer
   * - ``rst_core_n``
     - in
     - 1
     - west
     -
     - core reset, active low, asynchronous assertion
   * - ``chan_a_i``, ``chan_a_q``
     - in
     - 16 each
     - west
     - ``clk_core``
     - channel A sample, signed
   * - ``chan_b_i``, ``chan_b_q``
     - in
     - 16 each
     - west
     - ``clk_core``
     - channel B sample, signed
   * - ``chan_tone``
     - in
     - 7
     - west
     - ``clk_core``
     - tone index of the sample
   * - ``chan_frame``
     - in
     - 1
     - west
     - ``clk_core``
     - high with tone 0
   * - ``clk_reg``
     - in
     - 1
     - north
     -
     - 50 MHz host clock
   * - ``rst_reg_n``
     - in
     - 1
     - north
     -
     - host-side reset, active low, asynchronous assertion
   * - ``reg_req``
     - in
     - 1
     - north
     - ``clk_reg``
     - request, held until ``reg_ack``
   * - ``reg_write``
     - in
     - 1
     - north
     - ``clk_reg``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 14
     - north
     - ``clk_reg``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - north
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - north
     - ``clk_reg``
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - north
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high, 0 otherwise
   * - ``irq_lock``
     - out
     - 1
     - north
     - ``clk_core``
     - interrupt, level (lock changes and STATUS errors)
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - south
     -
     - scan shift enable and test mode, low in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - south
     - ``clk_core`` (chains 0 to 6), ``clk_reg`` (chain 7)
     - scan chains; ``scan_out`` is low until the chains are stitched

Every functional input lands in a flip-flop next to its pin, and every functional output leaves
a flip-flop next to its pin.

Channelizer input
-----------------

Each ``clk_core`` cycle carries one tone's sample for both channels. Tones come in order 0 to
N - 1 with no gaps, ``chan_frame`` high with tone 0, and there is no back-pressure. Samples are
ignored while the core is in reset. They are not processed while the engine is stopped, but their
sequence is checked whenever the core is out of reset. A sequence error
(specification, slot sequence) sets STATUS.SEQ_ERROR, counts in SEQUENCE_ERRORS and restarts
every tone at the first frame start more than L cycles later.

Register port protocol
----------------------

The host drives ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` on the rising edge of
``clk_reg`` and holds all four until it sees ``reg_ack`` high. ``reg_ack`` is high for exactly one
cycle, and ``reg_rdata`` is valid in that cycle for a read and 0 for a write. The host may drop
``reg_req`` or present the next request in the cycle after ``reg_ack``. The block takes a request
only after the previous one is fully acknowledged on both sides, so a request in the cycle after
``reg_ack`` may wait a few cycles longer.

A write lands in the core about 4 ``clk_reg`` cycles after ``reg_req`` rises and before
``reg_ack``. A read samples the register in the core in the same way. Accesses are performed in
the order the host issues them.

Registers
---------

Addresses are 14-bit word addresses. Unlisted addresses read as 0 and ignore writes. All
registers are in the ``clk_core`` domain and are reset by ``rst_core_n``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x504E5402
     - [31:8] block identifier 0x504E54, [7:0] version, 2
   * - 0x0001
     - CONTROL
     - RW
     - 0
     - [0] RUN, [1] IRQ_ENABLE, [2] CORR_HOLD, [3] CORR_CLEAR (write 1 starts a clear sweep, reads 0),
       [4] ERR_IRQ_ENABLE
   * - 0x0002
     - TONE_COUNT
     - RW, shadowed
     - 128
     - [7:0] N, 32 to 128; a write of another value is ignored
   * - 0x0003
     - DECIMATION
     - RW, shadowed
     - 0x0404
     - [3:0] LOG2_D, 4 to 12; [11:8] DUMP_SHIFT, 0 to 12; a write with either out of range is ignored
   * - 0x0004
     - LOCK_THRESHOLD
     - RW
     - 0x0200
     - [15:0] error magnitude below which a channel counts towards lock
   * - 0x0005
     - LOCK_COUNT
     - RW
     - 64
     - [7:0] updates below the threshold that make a channel locked
   * - 0x0006
     - STATUS
     - mixed
     - 0x8
     - [0] SEQ_ERROR (W1C), [1] PAIR_DROP (W1C), [2] SATURATED (W1C), [3] CLEAR_BUSY (RO), [4] RUNNING (RO), [5] RESYNC (RO)
   * - 0x0008
     - UPDATE_COUNT
     - RO
     - 0
     - tone updates, both channels counting as one, wraps at 2^32
   * - 0x0009
     - PAIR_COUNT
     - RO
     - 0
     - pairs popped by the correlator, clear tokens excluded, wraps
   * - 0x000A
     - PAIR_DROP_COUNT
     - RO
     - 0
     - FIFO pushes dropped, wraps
   * - 0x000B
     - SEQUENCE_ERRORS
     - RO
     - 0
     - sequence errors, wraps
   * - 0x000C
     - FRAME_COUNT
     - RO
     - 0
     - [11:0] f, the count of processed frames
   * - 0x000D
     - PAIR_MONITOR
     - RO
     - 0
     - [15:0] value A, [31:16] value B of the last pair popped by the correlator
   * - 0x000E
     - PAIR_MONITOR_TONE
     - RO
     - 0
     - [6:0] tone of that pair
   * - 0x0010 to 0x0013
     - TONE_ENABLE0 to 3
     - RW, shadowed
     - 0
     - bit j of word w enables tone 32w + j
   * - 0x0014 to 0x0017
     - LOCK_STATUS0 to 3
     - RO
     - 0
     - bit j of word w: tone 32w + j locked
   * - 0x0018 to 0x001B
     - LOCK_CHANGE0 to 3
     - W1C
     - 0
     - bit j of word w: LOCK_STATUS of tone 32w + j changed
   * - 0x0080 to 0x00FF
     - GAIN0 to 127
     - WO
     - 0
     - GAINk: [15:0] Kp, [31:16] Ki of tone k; reads return 0
   * - 0x0800 to 0x0FFF
     - ACC
     - RO
     - 0 after the sweep
     - address 0x0800 + 16k + (l + 8): lag l of tone k, 32-bit signed

Bits outside a register's fields are ignored by writes, also by the range checks of TONE_COUNT
and DECIMATION (a write of 0x140 to TONE_COUNT sets N = 64).

GAIN is write-only, because a second 128-to-1 read multiplexer of 32 bits would cost about 1,500
cells for a value that the host already holds. Shadowed registers read back the value last
written. It applies at the first frame start at
least three cycles after the write lands in the core (specification, slot sequence and frames).

STATUS.RUNNING is high while the engine processes frames. STATUS.RESYNC is high from a sequence
error or TONE_COUNT change until the engine restarts, whether or not RUN is set. STATUS resets to
0x8 because the clear sweep starts at reset.

Interrupt
---------

``irq_lock`` is a level from a flip-flop, with two sources:

- the lock source, true while IRQ_ENABLE is set and some LOCK_CHANGE bit is set;
- the error source, true while ERR_IRQ_ENABLE is set and STATUS.SEQ_ERROR, STATUS.PAIR_DROP or
  STATUS.SATURATED is set.

``irq_lock`` follows the OR of the two sources one ``clk_core`` cycle late. It therefore changes in
the second cycle after the cycle at whose end a source changes, which is:

- the landing cycle (Where requests meet) of a CONTROL, STATUS or LOCK_CHANGE write;
- cycle 0 of a sample with a sequence error (specification, Pipeline);
- the push cycle of a dropped entry;
- for a lock change, the cycle after the tone's write-back;
- for a saturation, the cycle after the one at whose end the saturated lag is written.

The host clears a source by a W1C of the flags that hold it, or by clearing its enable. A W1C of
one STATUS flag leaves the interrupt high while another error flag is set, or while the lock
source is true. The interrupt handler therefore reads STATUS and LOCK_CHANGE and writes back what
it has read.

The host must clear STATUS (a write of 0x7 to it) before it sets ERR_IRQ_ENABLE. The flags are sticky
and may already hold events that the host has not asked about. A CORR_CLEAR while pairs arrive
drops pairs (see Where requests meet), and so can RUN set in the first frame after a reset,
while the reset sweep runs (specification, pair FIFO). Each drop sets STATUS.PAIR_DROP, and the
error interrupt fires as soon as ERR_IRQ_ENABLE is set.

With ERR_IRQ_ENABLE at 0, every functional port behaves as in release 1.1 apart from the ID
value.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - GAIN write to tone k while the loop reads tone k's gains
     - The update of tone k uses a write whose landing cycle is C - 4 or earlier, two cycles or
       more ahead of its state read cycle (C - 2). A write landing in C - 3 or later, the state
       read cycle and C - 1 included, is used from the tone's next update. Cycles are counted
       from the tone's sample (specification, pipeline). The landing cycle of a write is the
       ``clk_core`` cycle in which a read requested at the same time would sample its register.
   * - accumulator read while the correlator updates the same word
     - The read returns the lag as it was before the pair or after it, never a mix of the two.
       Which one is free.
   * - accumulator read after a CORR_CLEAR
     - A read that lands from the cycle after the CORR_CLEAR lands until the sweep ends returns 0,
       also while the clear waits for the entry in progress. STATUS.CLEAR_BUSY reads 1 over the
       same cycles.
   * - CORR_CLEAR while pairs arrive
     - Whether an entry is popped in the three cycles after the landing is free, and after them
       nothing is popped until the sweep ends (specification, Correlator). Entries wait in the
       FIFO and a push into a full FIFO is dropped, counted and restarts that tone. Accumulators
       count the pairs popped after the sweep. A drop sets STATUS.PAIR_DROP, which raises the
       error interrupt when ERR_IRQ_ENABLE is set.
   * - CORR_CLEAR while a sweep runs
     - No effect beyond the running sweep.
   * - CORR_HOLD set or cleared
     - Applies to the pairs popped from the next cycle on. Pairs popped under hold update the
       histories and PAIR_COUNT but not the accumulators.
   * - RUN set or cleared in mid-frame
     - Applies at a frame start. A stop lets the frame in progress finish and drain. RUN cleared
       and set again keeps every tone's state, sums and correlator history, so pairs from before
       and after the stop are correlated together. A DECIMATION write that applies while the
       engine is stopped, or at the frame start where it starts again, starts every tone's window
       afresh.
   * - TONE_COUNT written in mid-frame
     - At the frame start where it applies, the engine skips that frame, clears every valid bit
       and starts every tone from zero state one frame later. SEQUENCE_ERRORS does not count it.
   * - DECIMATION written in mid-frame
     - At the frame start where it applies, every tone's sum restarts and its next dump is a clear
       token. Phase, frequency and lock counters continue.
   * - TONE_ENABLE written in mid-frame
     - At the frame start where it applies. A newly enabled tone starts from zero state, and its
       first dump is a clear token. A disabled tone keeps LOCK_STATUS and stops updating.
   * - LOCK_CHANGE bit cleared in the cycle where the same tone's status changes again
     - The bit stays set.
   * - W1C of a STATUS sticky bit in the cycle where its event repeats
     - The bit stays set, and so does the error interrupt.
   * - counter read while it counts
     - Returns the value in the cycle the read lands in the core.
   * - write to a read-only register
     - Ignored; the access is acknowledged.
   * - request while ``rst_core_n`` is low
     - Waits. It is performed after the core reset ends, on the reset register values.
   * - ``rst_core_n`` asserted during a transfer, before the core has performed it
     - Performed after the reset ends.
   * - ``rst_core_n`` asserted after the core has performed a transfer but before the host saw
       ``ack``
     - Either acknowledged with the data from before the reset, or performed again after the
       reset ends on the reset registers. A write then lands on the reset values, which is the
       same state as if it had been performed after the reset.
   * - ``rst_reg_n`` asserted during a transfer
     - ``reg_ack`` stays low. A transfer that the core had taken is completed in the core, and a
       write takes effect. One that it had not taken is not performed.
   * - request in the first cycle after ``rst_reg_n`` rises
     - Taken once the release synchronizer has finished, two cycles later, and acknowledged
       normally.
   * - request in the first cycle after ``rst_core_n`` rises
     - Performed once the release synchronizer has finished and acknowledged normally.

Reset lengths
-------------

``rst_core_n`` must be low for at least 16 ``clk_core`` cycles and ``rst_reg_n`` for at least 16
``clk_reg`` cycles, with both clocks running. The specification derives both.

Throughput
----------

With N = 128, every tone is updated once every 128 cycles. With D = 16 and N a multiple of 16,
one pair is correlated every 16 cycles.

Scan
----

Release 1.2 adds one ``clk_core`` flip-flop, ERR_IRQ_ENABLE, to release 1.1's layout. It is
stitched into chain 6 between ``u_control_registers.g_lock_word[2].status_word[16]`` and
``u_control_registers.lock_change[80]``, so chain 6 holds 1,480 flip-flops in release 1.2 against
1,479 in release 1.1, and every later position of chain 6 moves down by one. The scan chain
table of release 1.2's views gives every position.

Release 1.1
-----------

Release 1.1 has no error interrupt. CONTROL bit 4 ignores writes and reads 0, ``irq_lock`` has
the lock source alone, and ID reads 0x504E5401 (version 1). The chain that release 1.2 extends
holds one flip-flop fewer. Everything else in this document holds for release 1.1 too.
