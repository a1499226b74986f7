pn_tracker specification
========================

``pn_tracker`` tracks the phase of up to 128 tones on two receive channels (A and B) of a
signal source analyzer. The channelizer delivers one tone's complex sample per cycle for both
channels. Each channel measures the sample's angle with a pipelined CORDIC, and a second-order
loop per tone and channel follows it with a 32-bit NCO phase and a 24-bit frequency. The loop's
phase error is decimated per tone, and every decimated A/B pair is cross-correlated over 16 lags,
so that the host can form cross-spectra.

Tones are interleaved one per cycle, so a tone's state comes around only once per frame of N
cycles. As in the LICAM processor thesis (section 4.6 and chapter 5), the deep multiply pipeline
is kept full by interleaving independent computations, and no feedback dependency stalls it.

This is the IHP SG13G2 build, closed at 120 MHz on ``clk_core``. A sky130hd reference is
synthesized from the same RTL with its own memory, clock-gate and synchronizer wrappers. It is
never placed.

Release 1.2 adds an error interrupt to release 1.1. It is made in the metal and via layers of
release 1.1's layout from its spare cells, so every cell of release 1.1 keeps its place and
size. Release 1.1's RTL stays as it is, and release 1.2's RTL is a patch on it.

Port-level behaviour, the register port protocol and the register map are in the interface
document (``interface.rst``). This document fixes the function, the number formats, the cycle
timing and the physical plan.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``CORDIC_STAGES`` (S)
     - 12 to 16, set to 12
     - CORDIC micro-rotations per channel
   * - N
     - 32 to 128 (TONE_COUNT)
     - tones per frame
   * - D
     - 2^4 to 2^12 (DECIMATION.LOG2_D)
     - decimation factor
   * - L
     - 7 for even N, 8 for odd N
     - state read to write-back distance in cycles

Number formats
--------------

All quantities are two's complement unless marked unsigned. A turn is one full circle.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - format
   * - channel samples I, Q
     - 16
     - signed integer
   * - CORDIC angle
     - 16
     - unsigned, 2^-16 turn per LSB
   * - phase error e
     - 16
     - signed, 2^-16 turn per LSB
   * - NCO phase
     - 32
     - unsigned, 2^-32 turn per LSB, wraps
   * - frequency f
     - 24
     - signed, 2^-24 turn per update, wraps
   * - proportional gain Kp
     - 16
     - unsigned, 2^-16 per LSB
   * - integral gain Ki
     - 16
     - unsigned
   * - decimator sum
     - 28
     - signed
   * - lock counter
     - 8
     - unsigned, saturates at 255
   * - decimated value
     - 16
     - signed, saturated window of the sum
   * - lag accumulator
     - 32
     - signed, saturating

Phase detector
--------------

Each channel has one ``cordic_vectoring`` unit. It works on 20-bit signed x and y and a 16-bit
angle z, and it uses arithmetic (flooring) right shifts.

Pre-rotation, registered in cycle 1:

- if I is negative: x = -I * 4, y = -Q * 4, z = 0x8000;
- otherwise: x = I * 4, y = Q * 4, z = 0.

Micro-rotation k, for k = 0 to S - 1, registered in cycle k + 2:

- if y is negative: x' = x - (y >>> k), y' = y + (x >>> k), z' = z - A[k];
- otherwise: x' = x + (y >>> k), y' = y - (x >>> k), z' = z + A[k].

A[k] = round(atan(2^-k) * 65536 / (2 pi)), rounded half up, and z wraps modulo 2^16. The angle
is z after the last micro-rotation. Its error against atan2(Q, I) in turns grows as the
magnitude sqrt(I^2 + Q^2) of the sample falls, because the shifts floor and only two guard bits
are kept. In a small sample y settles at -1, since -1 >>> k is -1 and x >>> k becomes 0, and
every later micro-rotation turns z the same way. (I, Q) = (-1, 0) gives 0x78FF at S = 12 instead
of 0x8000. The table gives the largest absolute error in LSB for each band of magnitude (lower
bound included), rounded up to 0.1 LSB. It comes from the reference model's phase detector
evaluated on all 2^32 inputs.

.. list-table::
   :header-rows: 1

   * - S
     - 16,384 and above
     - 4,096 to 16,384
     - 1,024 to 4,096
     - 64 to 1,024
     - below 64
   * - 12 (built)
     - 7.2
     - 8.1
     - 12.8
     - 136.5
     - 1,793
   * - 14
     - 4.1
     - 5.0
     - 11.0
     - 140.5
     - 1,797
   * - 16
     - 3.8
     - 4.5
     - 12.0
     - 141.5
     - 1,798

Below a magnitude of about 1,024 the error is of the order of the sample's own angle resolution.
The growth of x is at most 1.65 * sqrt(2) * 2^17, which fits the 20-bit range. A sample of (0, 0)
has no angle and gives 0, because the rotations alone would leave the sum of the table in z. A
flag travels with the sample to force it.

Loop update
-----------

For each processed tone k and each channel, with state (phase, f, sum, count) read from the state
memory and gains Kp[k] and Ki[k] from the gain table:

::

   e        = (angle - phase[31:16]) mod 2^16, as signed
   f_next   = (f + ((Ki * e) >>> 12)) mod 2^24
   phase_n  = (phase + (f << 8) + Kp * e) mod 2^32
   s        = sum + e
   count_n  = (|e| < LOCK_THRESHOLD) ? min(count + 1, 255) : 0

``Kp * e`` and ``Ki * e`` are exact 32-bit signed products. The phase advance uses the frequency
read with the state, not the updated one, so that the three-input phase add can start before the
frequency add ends. ``f << 8`` is the 24-bit frequency placed in bits 31:8 of a 32-bit word.

The tone is locked when both channels' updated counters (count_n) are at least LOCK_COUNT.
LOCK_THRESHOLD and LOCK_COUNT are read live in cycles C + 1 and C + 2 of each sample. LOCK_STATUS[k] is
written at every update of tone k, and LOCK_CHANGE[k] is set when that write changes it. Both are
written at the end of the cycle after the tone's write-back cycle W, and a read that lands in
W + 2 or later returns the new value. The extra cycle is there because the engine's lock outputs
are registered beside the 128-bit status vectors, which lie across the die from the engine.

Decimator
---------

Tone k dumps at the end of its update in frame f when (f + k) mod D = D - 1, where f is the count
of processed frames (below). Dumps are staggered by tone index and spread over the frame, and no
tone needs a counter of its own. At a dump the decimated value of each channel is

::

   value = saturate16(s >>> DUMP_SHIFT)

and the sum written back is 0. Otherwise the sum written back is s. The sum cannot wrap, because
4,096 errors of at most 2^15 fit in 28 bits.

The host sets DUMP_SHIFT from 0 to 12. A shift equal to log2 D gives the floored mean. Smaller
shifts keep the small phase noise of a locked tone that the mean would round to zero, because the
rms of a mean of D errors falls with sqrt(D). At D = 4,096 and 4 LSB rms per sample the mean has
0.06 LSB rms, while the sum itself has 256 LSB rms.

A dump pushes {tone, value A, value B} into the pair FIFO, or a clear token {tone} when the
tone's discard flag is set (below).

Tone state
----------

Each tone has 192 bits of state in three 64-bit slices. Each channel's phase and frequency sit
in one slice, so that the arithmetic of a slice sits at its own macros.

.. list-table::
   :header-rows: 1

   * - slice
     - bits 31:0
     - bits 55:32
     - bits 63:56
   * - 0
     - phase A
     - frequency A
     - lock counter A
   * - 1
     - phase B
     - frequency B
     - lock counter B

.. list-table::
   :header-rows: 1

   * - slice
     - bits 27:0
     - bits 55:28
     - bit 56
     - bits 63:57
   * - 2
     - sum A
     - sum B
     - discard flag
     - written as 0

Per-tone flags in flip-flops:

- ``valid[k]`` is cleared by reset, at each engine restart after a resync or TONE_COUNT change,
  and when tone k is enabled. It is set when tone k is processed. A tone whose valid bit is clear
  takes zero phase, frequency, sums and counters and a set discard flag instead of the state read.
- ``restart[k]`` is set for every tone at the frame start where a DECIMATION write applies (any
  legal write, also of the value in force), and
  for tone k when a push of tone k finds the FIFO full. It is cleared when tone k is processed.
  A processed tone whose restart flag is set takes a zero sum and a set discard flag, and keeps
  its phase, frequency and counters.

At a dump with the discard flag set, a clear token is pushed and the discard flag is written back
as 0. The first dump after a tone's valid bit is cleared or its restart flag is set is therefore
never correlated, since its sum covers a partial window or follows a gap. RUN cleared and set
again changes neither flag (interface document, Where requests meet).

The valid and restart flags, the enable bit, D, DUMP_SHIFT and f are all taken in the sample's
cycle 0 (below) and travel with it, so that every tone of one frame sees one configuration.

Slot sequence and frames
------------------------

The channelizer delivers tones 0 to N - 1 in order, one per cycle with no gaps, and
``chan_frame`` marks tone 0. The engine keeps its own slot counter on the free clock branch and
uses it, not ``chan_tone``, as the tone address.

- A sample is in cycle 0 when it is in the input registers. ``chan_frame`` in cycle 0 is a frame
  start, and sets the slot to 0.
- After reset and after a sequence error the slot counter is unaligned until the next frame
  start, and nothing is checked. Every frame start aligns it, with the N that applies there.
- While it is aligned, a sample whose ``chan_tone`` differs from the slot, or whose
  ``chan_frame`` differs from (slot = 0), is a sequence error. The error sets STATUS.SEQ_ERROR,
  counts once in SEQUENCE_ERRORS, unaligns the counter and starts a resync. A frame start in the
  wrong slot also aligns the counter in the same cycle.

The engine is active for whole frames. At each frame start:

- if the engine was active for the whole frame that ends there and the frame start is not itself
  a sequence error, f is incremented (f has 12 bits and wraps);
- shadowed TONE_COUNT, DECIMATION and TONE_ENABLE writes are applied;
- the engine is active for the new frame when RUN is set, no resync is waiting, and the frame
  start is not the one at which a TONE_COUNT change applies.

RUN, TONE_ENABLE, TONE_COUNT and DECIMATION writes apply at the first frame start that comes at
least three cycles after the write lands in the core. A write that lands closer to a frame start
applies there or one frame later, and that order is free.

A processed sample is one in an active frame whose tone is enabled. Only processed samples read
and write state, count in UPDATE_COUNT and dump. A disabled tone keeps its old state, which is
discarded when it is enabled again because enabling clears its valid bit.

Resync
------

A sequence error in cycle E stops processing from that sample on. Tones already in flight are
written back. A TONE_COUNT write applied at frame start F counts as a resync with E = F, also when it writes
the value in force. The
engine restarts at the first frame start F' with F' - E > L. Every valid bit is cleared at F',
so that every tone of that frame starts from zero state. The partial frame is not counted in f.

Because the last read of the old sequence happens in cycle E + S - 2 at the latest and is written
back L cycles later, every write-back lands before the first read of the new sequence, which is
in cycle F' + S - 1. A TONE_COUNT change therefore costs exactly one frame, since N > L + 1.

Pipeline
--------

A sample is in cycle c when its data is in the registers of stage c. The logic that feeds
stage c works during cycle c - 1. C = S + 1 is the cycle in which the angle is in the CORDIC's
output register.

.. list-table::
   :header-rows: 1

   * - cycle (S = 14)
     - registers
     - logic working in that cycle
   * - 0
     - ``chan_input`` sample, tone and frame registers at the west pins
     - slot check, processing decision
   * - 1
     - CORDIC pre-rotation
     - micro-rotation 0
   * - 2 to 15
     - CORDIC micro-rotations 0 to 13; the angle in cycle 15 (C)
     -
   * - 13 (C - 2)
     - state read address at the macro pins; gain read started earlier
     - macro samples the address at the end of the cycle
   * - 14 (C - 1)
     - macro output
     - read access, captured at the end of the cycle
   * - 15 (C)
     - capture registers (the IHP wrapper's bank select sits ahead of them)
     - zero state for invalid tones, e = angle - phase
   * - 16
     - e and state in flight
     - first multiply stage
   * - 17
     - partial products
     - second multiply stage
   * - 18
     - Kp * e, Ki * e
     - low half of the phase add, frequency add, sum, lock counter, dump value
   * - 19
     - low half
     - high half of the phase add
   * - 20 (C - 2 + L)
     - write-back data at the macro pins
     - macro writes at the end of the cycle; pair push, UPDATE_COUNT; LOCK_STATUS and
       LOCK_CHANGE written one cycle later
   * - 21
     - odd N only: write-back data one cycle later (L = 8)
     - pair push, UPDATE_COUNT and the lock write move with it

The read-to-write-back distance L is 7 for even N and 8 for odd N. Because N is at least 32, a
tone is never read again before its write-back lands, so the pipeline needs no bypass.

State banking
-------------

The state memory is two banks of three 64x64 single-port macros, and each cycle needs one read
and one write. The read and the write of one cycle always fall in different banks.

- With N even, tone k lives in bank k[0]. A write-back of tone k - L lands in the cycle where
  tone k is read, and L is odd, so the two tones differ in parity.
- With N odd, tone k is read in frame f from bank k[0] xor f[0] and written back to the bank for
  frame f + 1, so a tone and its neighbour swap banks every frame. L is even, which again puts
  the read and the write of every cycle in different banks, also across the frame boundary.
- The word address is k[6:1] in both cases.

The core forms the physical address {bank, word} itself. The sky130 wrapper uses it as a plain
128-word address on a 1RW+1R memory, and the IHP wrapper maps the bank bit to its macro group and
asserts that a read and a write in one cycle never share a bank. The cycle behaviour of the core
is the same in both builds.

Pair FIFO
---------

``pair_fifo`` holds eight entries of 40 bits: clear flag, tone (7), value A (16), value B (16). A
push in a cycle where it is full is dropped. The drop counts in PAIR_DROP_COUNT, sets
STATUS.PAIR_DROP and sets the tone's restart flag, so that the tone's next entry is a clear token
and no sample from before the gap is correlated with one after it.

A push happens in the write-back cycle of the dumping tone. A push in cycle t is dropped when the
FIFO holds eight entries during cycle t, even if an entry is popped in that cycle. When the
correlator pops in cycle t, the entry leaves at the end of cycle t, and an entry pushed in cycle t
can be popped from cycle t + 1 on.

The depth follows from the dump schedule. Dumps in one frame come from tones that are congruent
modulo D, so they arrive 16 cycles apart or more, except across a frame boundary. For
N = 16q + r the backlog there is about r(16 - r)/16 pairs. The reference model's search over every
N from 32 to 128 and every D finds at most 5 entries held, so eight entries never overflow with a
regular sequence. A CORR_CLEAR stops popping for the 512 cycles of its sweep and for the wait
before it (Correlator). With RUN set at the first frame after a reset, at N = 128 and D = 16, the
first dumps arrive while the reset sweep runs, and the dropped ones (all clear tokens) restart
their tones. The count depends on the cycle at which the first active frame starts, and it is
smaller when that frame starts later. In the case of ``test=overflow``, ``rst_core_n`` rises with
tone 0 of a frame, the next frame is the first active one with TONE_ENABLE0 to 2 set, and
TONE_ENABLE3 applies one frame later. There the model drops 13.

Correlator
----------

For a pair (a[n], b[n]) of tone k the correlator accumulates, for l = -8 to +7,

::

   R[k][l] = saturate32(R[k][l] + a[n-8] * b[n-8-l])

so every lag is causal. A saturation sets STATUS.SATURATED. ``a`` is channel A's value and ``b``
channel B's. The correlator has two lanes, each with one accumulator memory and one history
memory, and the histories are split by age so that each lane finds its operands at its own macros.

.. list-table::
   :header-rows: 1

   * - memory
     - word {tone, w}
     - bits 15:0, 31:16, 47:32, 63:48
   * - ``hist_0``
     - w = 0, 1
     - a[n-1-4w] to a[n-4-4w]
   * - ``hist_0``
     - w = 2, 3
     - b[n-1-4(w-2)] to b[n-4-4(w-2)]
   * - ``hist_1``
     - w = 0, 1
     - b[n-9-4w] to b[n-12-4w]
   * - ``acc_0``
     - w = 0 to 3
     - lag -8 + 2w in bits 31:0, lag -7 + 2w in bits 63:32
   * - ``acc_1``
     - w = 0 to 3
     - lag 2w in bits 31:0, lag 2w + 1 in bits 63:32

Lane 0 computes lags -8 to -1 from a[n-8], the new b[n] and b[n-1..n-7]. It passes a[n-8] and
b[n-8] to lane 1 through a register, and lane 1 computes lags 0 to +7 from them and b[n-9..n-15].
The histories are then rewritten shifted by one sample, and b[n-8] moves into ``hist_1``. Each
pair uses 8 port cycles on each accumulator memory (four reads, four writes), 8 on ``hist_0`` and
4 on ``hist_1``, within its 16 cycles. Whole words are rewritten, so the macros' bit masks are
held at all ones.

A clear token writes zero to the tone's six history words and leaves its accumulators alone.

The correlator pops an entry when it is idle, no sweep runs and the FIFO holds one. Every entry,
pair or clear token, keeps it busy for exactly 16 cycles, so after a pop in cycle t the next pop
can come in cycle t + 16. While the correlator's clock gate is closed it pops nothing. An entry
pushed in cycle t that finds the correlator idle is popped in cycle t + 1, t + 2 or t + 3, and
which one is free. PAIR_COUNT counts the pairs popped, not the clear tokens.

- Hold (CONTROL.CORR_HOLD): pairs popped while hold is set update the histories but not the
  accumulators, so the host reads a still snapshot without losing history.
- Clear sweep: after reset and on CONTROL.CORR_CLEAR, both accumulator memories are written with
  zero over 512 cycles. No entry is popped while it runs. STATUS.CLEAR_BUSY is set while it runs
  or waits to start. The histories need no sweep, because every tone's first entry after reset is
  a clear token.
- The reset sweep writes word 0 in the first cycle after the core reset is released, which is
  the cycle after the second rising edge of ``clk_core`` that follows the rise of ``rst_core_n``.
  Entries can be popped from the 513th cycle on.
- A CORR_CLEAR that lands in cycle L stops the pops (interface document, Where requests meet).
  Its sweep writes word 0 in the second cycle after the entry in progress has written its last
  lag (22 cycles after that entry's pop), or in cycle L + 2 or L + 3 when the correlator is idle.
  Entries can be popped again from the cycle after the sweep's last one.
- PAIR_COUNT, PAIR_MONITOR and PAIR_MONITOR_TONE change together for each pair popped, and a
  read that lands two cycles or more after the pop returns that pair.
- A host accumulator read uses a port cycle that the pair schedule leaves free, so it never
  delays a pair. During a sweep, and while a clear waits for the entry in progress, it returns 0
  without reading the memory.

Register bridge
---------------

The register port runs on ``clk_reg`` (50 MHz) and is asynchronous to ``clk_core``. The only
crossing is the register bridge, a four-phase level handshake.

- ``host_port`` registers the port inputs, loads the address, write flag and write data into
  holding registers and raises ``req``.
- ``register_bridge`` synchronizes ``req`` into ``clk_core`` with two flip-flops, performs the
  access in ``control_registers``, loads the read data into a holding register and raises ``ack``.
- ``host_port`` synchronizes ``ack``, pulses ``reg_ack`` with ``reg_rdata`` for one cycle and
  drops ``req``. The core drops ``ack`` when it sees ``req`` low, and ``host_port`` accepts the
  next request only once it sees ``ack`` low.

The holding registers are never reset, so a reset on one side cannot change a bus that the other
side is sampling. They are loaded only while the qualifying level is low on the other side, so
they are stable whenever the other side samples them. A transfer takes about 5 ``clk_reg`` cycles
and 6 ``clk_core`` cycles, and up to 16 more ``clk_core`` cycles for an accumulator read.

The read multiplexer of ``control_registers`` and its register ``access_rdata`` are the block's
hardest register path, and a metal-only change cannot resize them. Release 1.2 therefore leaves
them as in release 1.1, where ID reads 0x504E5401 and CONTROL bit 4 reads 0. Its new read bits
are put in between ``access_rdata`` and the bridge's read data holding register, which loads one
cycle later while ``access_address`` still holds the address of the access:

- at the ID address, bits 1:0 are inverted, which turns the multiplexer's version 1 (2'b01) into
  version 2 (2'b10);
- at the CONTROL address, bit 4 is replaced by ERR_IRQ_ENABLE.

The first is an exclusive OR with the address decode and the second a multiplexer on it.
ERR_IRQ_ENABLE is sampled one cycle after the other CONTROL bits, which the host cannot see,
because no write lands between the two cycles of a read.

Interrupt
---------

``irq_lock`` is the output of one register in ``control_registers``, loaded every cycle with

::

   irq = (IRQ_ENABLE and (LOCK_CHANGE != 0))
         or (ERR_IRQ_ENABLE and (SEQ_ERROR or PAIR_DROP or SATURATED))

where the STATUS flags are the sticky registers that the host reads. ERR_IRQ_ENABLE is a register
of the configuration, reset by ``rst_core_n`` and written with CONTROL. Release 1.1 has the lock
term alone.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asserted asynchronously and released through a two-stage
synchronizer in their own domain. In shift mode ``test_mode`` bypasses both synchronizers.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles (133 ns)
     - every ``clk_core`` register except the bridge's read data holding register and the
       memories: configuration, gains, counters, status, flags, FIFO, correlator; starts a sweep
   * - ``rst_reg_n``
     - 16 ``clk_reg`` cycles (320 ns)
     - ``host_port``; the bridge's address, write flag and write data holding registers stay

The minimum lengths follow from the handshake.

- ``rst_core_n`` drops ``ack``. The host side must see that low level, through its synchronizer
  of two ``clk_reg`` flip-flops and its sampling register, before the core can answer the same
  request again and reload the read data. That takes at most 3 ``clk_reg`` cycles (60 ns) plus
  the release synchronizer, which 16 ``clk_core`` cycles cover with margin.
- ``rst_reg_n`` drops ``req``. The core must finish an access already started (at most 22
  ``clk_core`` cycles, 183 ns), see ``req`` low through its synchronizer (3 cycles, 25 ns) and
  drop ``ack``, and the host side must see ``ack`` low (3 ``clk_reg`` cycles, 60 ns) before it
  accepts a new request. The total is 268 ns, within 16 ``clk_reg`` cycles.

A transfer cut by a reset is completed correctly or not performed, as the interface document
lists for each case. While ``clk_core`` logic is in reset a host request waits unanswered.
Channelizer samples before the third rising edge of ``clk_core`` after ``rst_core_n`` rises are
ignored, because the input registers are still in reset at the second. While ``clk_reg`` logic is
in reset ``reg_ack`` stays low.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func
     - shift
   * - ``clk_core``
     - ADC clock divider, west edge, shared with the channelizer
     - 8.33 ns
     - 40 ns
   * - ``clk_reg``
     - host, north edge, asynchronous to ``clk_core``
     - 20 ns
     - 40 ns

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are high and
both clocks run at 25 MHz. The SDC clock names equal the port names.

``clk_core`` has three root clock gates near its west pin, each a ``clock_gate`` instance. Their
enables come from registers on the free branch.

.. list-table::
   :header-rows: 1

   * - gate
     - drives
     - open while
   * - ``u_gate_front``
     - input sample registers, both CORDICs
     - RUN and some enable bit set, the engine active, or draining
   * - ``u_gate_loop``
     - loop engine, gain mux, state memories, FIFO write side
     - as the front gate; draining lasts until the last write-back has landed
   * - ``u_gate_corr``
     - correlator, FIFO read side, its four memories
     - FIFO not empty, busy timer running, sweep pending, or host accumulator access pending

The busy timer is a free-branch counter started by each pop. It covers the 16 cycles of an entry
and the write-back drain, so that the gate never closes with some lags of a pair unwritten.
Configuration, status, the gain table, the bridge, the slot counter and the counters stay on the
free branch, where synthesis adds fine-grained gates on their load enables. The four lock status
words and the active tone enable vector have gates of their own in the RTL, opened by a lock
write to the word and by a frame start, because synthesis found no shared load enable for them
and left 256 flip-flops clocked in every idle cycle (run r07).

Each root gate, and the port for the free branch, drives a trunk to the root buffer of its branch
near the middle of its registers, up to 1 mm away. A ``sg13g2_buf_16`` at the pin drives each of
the four trunks, and the trunk nets are routed at double width and double spacing on Metal2 to
TopMetal1 (rule ``clock_trunk``), which halves their resistance and keeps signal wires from
coupling onto them.

Every SRAM's clock pin is tapped ahead of its registers' leaves. The macros need about 1.0 ns of
hold on A_DIN and A_BM at the slow corner and have negative setup, so each macro is clocked about
0.6 to 1.0 ns ahead of its registers. That meets hold without delay cells and adds the same
margin to the read paths, whose access is 5.2 ns (64x64) and 6.5 ns (512x64) of the 8.33 ns
period.

Every SRAM input that logic drives comes from a ``sg13g2_buf_2`` placed just outside the macro's
keep-out at its pin, and the short net to the pin is kept out of later repair. Hold delay then
goes in ahead of the buffer, and the pin sees the buffer's own slew (at most 0.12 ns against the
macros' 0.595 ns limit in run r11).

Timing budgets
--------------

At the slow corner (1.08 V, 125 C) a register-to-register path has about 7.3 ns after 0.25 ns of
setup uncertainty, 5% OCV, setup and skew. The channelizer inputs arrive 3.3 ns after the clock,
leaving 5.0 ns inside the block, and go straight to flip-flops. ``irq_lock`` leaves a flip-flop
with 4.2 ns outside, which leaves about 4.1 ns. The register port has 10 ns on each side of its
20 ns period. Scan ports have 30% of the period outside.

The bridge crossing is bounded by ``set_max_delay -ignore_clock_latency`` at one ``clk_core``
period (8.33 ns) on ``req``, ``ack`` and the qualified buses, with ``set_false_path -hold``. The
qualified buses are stable for at least two cycles of the sampling clock before they are used, so
one period of the faster clock bounds their skew with margin.

Floorplan
---------

The first synthesis sets the outline. ``flow/floorplan.py`` sizes the core at 53% utilization
from the synthesized cell area, an allowance for scan flip-flops and ties, and the 0.90 mm2 of
macros (six 784.48 x 64.36 um and four 784.48 x 191.34 um), at 1.6 to 1. At 12 CORDIC stages
that gave a core of 2422.08 x 1515.78 um (3.67 mm2, run r02), against the plan's 3.5 mm2 for
31,000 cells. Every macro is 784 um wide with its signal pins on its bottom edge, so macros face
the logic across channels.

- East column, correlator. From the north edge down: ``acc_0`` (R0, pins south), the lane 0
  channel (about 120 um), ``hist_0`` (MX, pins north), a band for the sequencer, the FIFO read
  side and the register between the lanes, then ``acc_1``, the lane 1 channel and ``hist_1`` on
  the south edge. Each lane keeps its 128-bit buses inside its own channel.
- Middle column, loop state. Three facing pairs, bank 0 slice s (R0) above bank 1 slice s (MX),
  with a channel of about 230 um between them for slice s's capture registers, bank select,
  write registers, state in flight and arithmetic. The register bridge and control registers lie
  north of the column under the register pins. The decimator outputs, lock logic and FIFO write
  side lie south of it.
- West strip. The input registers at the west pins, CORDIC A and CORDIC B flowing east into the
  middle column's channels, and the gain table in the north half next to the loop engine.
- Pins follow the data. Channel A's sample bits are in the upper half of the west edge and
  channel B's in the lower half, with ``clk_core`` at mid-height. The register port and
  ``irq_lock`` are on the north edge above the middle column. Scan and test pins are on the south
  edge under the west strip.

Spare cells
-----------

The layout carries spare cells for metal-only changes. They are grouped in clusters, and every
standard cell must lie within 250 um of a cluster (Manhattan distance between the cell's centre
and the cluster's centre). The spares must take 1% to 2% of the standard-cell area.

``flow/spares.tcl`` inserts the clusters after global placement and scan stitching, at legal
places that are then fixed (``FIRM``), so that placement, the tree and routing are built round
them. The sites follow from a centred square lattice of 400 um
pitch from the core's lower left corner, with a point at every corner and at the centre of every
400 um square, so no point of the core is more than 200 um from a lattice point.

- A lattice point with no standard cell within 230 um is dropped.
- The other points move to the nearest free rows, clear of the memories and of the placement
  blockages, the soft ones over the channel mouths included.
- Standard cells that are still more than 230 um from a cluster, at the core's edges and where a
  point had to move, get a gap cluster of their own, the farthest cell first.
- A cluster within 230 um of a ``clk_reg`` flip-flop gets a third row with a ``clk_reg`` pair.

The insertion works to 230 um rather than 250 um, so that cells moved later in the flow keep
20 um of room.

.. list-table::
   :header-rows: 1

   * - cells of a cluster
     - count
     - for
   * - ``inv_1``, ``inv_4``, ``buf_1``, ``buf_4``
     - one each
     - a delay or drive fix, with buffers and inverters in two strengths
   * - ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``xor2_1``
     - one each
     - a gate-level logic fix
   * - ``sdfrbp_1`` (``core_flop_0``, ``core_flop_1``) and ``slgcp_1`` (``core_gate``)
     - two flops and their clock gate
     - a new register bit on the ``clk_core`` branch of the region
   * - ``reg_flop_0``, ``reg_flop_1``, ``reg_gate``
     - as above, near ``clk_reg`` flip-flops only
     - a new register bit on ``clk_reg``
   * - ``tielo``, ``tiehi``
     - one each
     - the cluster's tie nets

A cluster covers a gate-level logic fix of two or three gates of the common functions (NAND, NOR,
AND-OR-invert, OR-AND-invert, multiplexer and XOR), with inverters and buffers around them. A new
register bit needs a flip-flop that can be clocked by metal alone. Each cluster has two, behind a
clock gate of their own whose enable a change connects to the tie-high. The gate belongs to the
branch that clocks the registers nearest to the cluster (the ``clk_core`` free branch or one of
the root gates ``u_gate_front``, ``u_gate_loop`` and ``u_gate_corr``, or ``clk_reg``). Its clock
pin stays open through the clock tree step, so that the tree builder gives the spares no leaves
of their own, and ``post_cts.tcl`` then hangs it on the nearest net of that branch with room for
one more load. Gate inputs, flop data, scan inputs and clock gate enables are on the cluster's
tie-low, the flop resets on its tie-high, and outputs are open. The gates, ties and both tie nets
are dont_touch, and the clock gates become so once they are hung. The flip-flops stay free,
because the tree builder stops on a dont_touch flip-flop. Every spare cell keeps its place in two
properties (``spare_x``, ``spare_y``), and the floorplan check holds it there at every stage.

The flip-flops sit behind a closed clock gate to keep the idle power down. Idle standard-cell
power may be at most 15% of that at full load. On run r12's 5.91 mW and 43.46 mW, a fixed addition
to both may be at most (0.15 x 43.46 - 5.91) / 0.85 = 0.72 mW. A clocked ``sdfrbp_1`` with
constant data takes about 0.021 pJ per cycle in its clock pin (typical Liberty), and the tree
spends another 4.2 fJ on the pin's 2.94 fF, so 3.0 uW at 120 MHz. The 128 spare flops on a
free-running branch would then take about 0.39 mW before the tree's added buffers, over half of
the margin. Behind the closed gates only the clock pins of the 64 gates switch.

The spares' share of the idle and full-load power comes from the own power check. On run r14's
routed base (the flow's nominal extraction) the spares with the load of their clock pins took
0.054 mW idle and 0.111 mW at the workload, 0.89% and 0.25% of the standard-cell power, and the
ratio was 13.6% (5.986 over 43.860 mW).

The figures below come from ``scripts/check_floorplan.py``, first on a trial insertion on run
r12's global placement (``flow/spares.tcl`` on ``3_3_place_gp.odb``), then on run r13's
detailed placement (``3_place.odb``), the first layout built with the spares. Run r14 gave the
same figures at placement, and on its routed base the spares are 1.39% of the standard-cell area
with the farthest cell 232 um from a cluster. The utilization is that of the placed cells in the
fixed core, which starts at 53%. Without the spares, r12's global placement gives 54.6%.

.. list-table::
   :header-rows: 1

   * - figure
     - trial on r12's placement
     - r13, detailed placement
   * - clusters
     - 59 (51 from the lattice, 8 gap clusters), 5 with a ``clk_reg`` pair
     - the same
   * - cells
     - 900: 590 gates, 118 ties, 64 clock gates, 128 flip-flops
     - the same
   * - area
     - 17,758 um2, 1.59% of the standard-cell area
     - 17,758 um2, 1.58%
   * - farthest standard cell from a cluster
     - 228 um
     - 232 um
   * - placed utilization
     - 55.1%
     - 55.2%

Power grid
----------

The grid uses Metal1 followpins, Metal5 horizontal straps and TopMetal1 vertical straps, which
are the block's supply pins. TopMetal2 belongs to the chip grid, and nothing of the block is
drawn on it. The SRAMs' Metal4 supply pins are crossed by Metal5 straps in a macro grid. For the
drop analysis the chip grid is modelled as TopMetal2 straps of each net at a 75.6 um pitch, fed
where they cross the block's TopMetal1 straps.

Size
----

The plan estimated about 31,000 cells at S = 14, of which about 10,400 flip-flops. The first
synthesis (run r01) gave 49,973 cells without buffers and ties, with 10,725 flip-flops, so the
flip-flops were as planned and the combinational logic was about twice the estimate. S was then
set to 12, the low end of its range, which is nearest to the plan (run r02). The planned size is
corrected to that synthesis.

.. list-table::
   :header-rows: 1

   * - unit
     - cells (plan)
     - cells (per-unit synthesis)
     - flip-flops
   * - ``gain_table``
     - 6,000
     - 10,124
     - 4,452
   * - ``loop_engine`` with ``state_ram``
     - 8,500
     - 10,405
     - 2,103
   * - ``cordic_vectoring`` A and B
     - 8,600
     - 7,968
     - 1,179
   * - ``correlator``
     - 3,400
     - 6,438
     - 993
   * - register side and frame control
     - 3,500
     - 6,149
     - 1,413
   * - ``pair_fifo``, wrappers
     - 1,900
     - 1,060
     - 333
   * - whole block, flow synthesis
     - 31,000
     - 48,143
     - 10,469

The per-unit figures come from a Yosys synthesis of each unit with ABC's default script. The flow
maps for area (``ABC_AREA = 1``) and gives about 14% more cells. The excess over the plan is in
the gain table's 128-to-1 read multiplexer (about 5,700 cells for 4,096 storage bits), the
correlator's two multipliers with their saturating adds, and the register side's 128-bit
vectors. No logic is added or removed to reach the planned size. The flow's synthesis leaves 2,309
tie loads (reset pins of flip-flops without reset, and constant inputs), and the floorplan's area
allowance counts one tie cell for each.
