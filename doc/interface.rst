FHB interface specification
===========================

The FHB takes time-domain symbols from the iFFT neighbour, holds two symbols per antenna stream in
eight 512x32 SRAM banks, and plays each symbol out on the air-time sample that its header names,
cyclic prefix first. Each of the four streams is interpolated by two with a half-band filter, from
15.36 to 30.72 Msps, and handed to the DUC. The block also carries the uplink pass-through bus
through two pipeline stages. This document gives what is seen at the ports and registers, fully
enough to verify from. The plan (``plan.rst``) explains how the design meets it.

Numbers used throughout:

=========================  =========================================================
Core clock ``clk``         75 MHz (13.333 ns)
APB clock ``pclk``         25 MHz (40 ns), asynchronous to ``clk``
Air-time rate              30.72 Msps, one ``at_tick`` per sample
Frame                      307200 air-time samples (10 ms), 20 slots of 15360
Symbol length              512 samples at 15.36 Msps plus cyclic prefix (CP)
CP                         44 samples for symbol 0 of a slot, 36 for symbols 1 to 13
Late lead ``LEAD``         32 air-time samples
Output delay ``D``         5 ticks
Half-band length           ``HB_TAPS`` = 19 taps, K = (``HB_TAPS`` + 1) / 4 = 5 coefficients
=========================  =========================================================


Ports
-----

All signals in ``clk`` unless noted. Inputs are sampled on the rising edge of their clock.

============  =====  ====================  ====================================================
Port          Dir    Width                 Meaning
============  =====  ====================  ====================================================
clk           in     1                     core clock
rst_n         in     1                     core reset, active low, asynchronous assertion
pclk          in     1                     APB clock
presetn       in     1                     APB reset, active low, asynchronous assertion
fh_valid      in     1                     ingress beat valid
fh_ready      out    1                     ingress beat accepted when high with ``fh_valid``
fh_sop        in     1                     first beat of a symbol; header fields valid
fh_data       in     64                    two samples: sample 2m in [31:0], 2m+1 in [63:32]
fh_stream     in     2                     header: antenna stream
fh_frame      in     10                    header: frame number
fh_slot       in     5                     header: slot in frame (0 to 19)
fh_symbol     in     4                     header: symbol in slot (0 to 13)
fh_length     in     10                    header: samples in the symbol (must be 512)
at_tick       in     1                     one-cycle strobe, one per air-time sample
at_frame      in     10                    air-time frame
at_sample     in     19                    air-time sample in frame, 0 to 307199
duc_valid     out    4                     one-cycle strobe per output sample, per stream
duc_data      out    128                   stream s in [32s+31:32s], I in the low half, Q high
st_late       out    4                     one-cycle pulse per cycle with a late event
st_early      out    4                     one-cycle pulse per cycle with an early event
st_underrun   out    4                     one-cycle pulse per cycle with an underrun
st_irq        out    1                     interrupt, level, active high
pt_in_data    in     128                   uplink pass-through data
pt_in_ctrl    in     8                     uplink pass-through control
pt_out_data   out    128                   ``pt_in_data`` two cycles later
pt_out_ctrl   out    8                     ``pt_in_ctrl`` two cycles later
apb_psel      in     1                     APB4 slave, in ``pclk``
apb_penable   in     1
apb_pwrite    in     1
apb_paddr     in     12                    byte address, word aligned
apb_pwdata    in     32
apb_pstrb     in     4
apb_pprot     in     3                     ignored
apb_prdata    out    32
apb_pready    out    1
apb_pslverr   out    1
scan_en       in     1                     scan shift enable
test_mode     in     1                     scan test mode
scan_in       in     9                     chain inputs, chains 0 to 7 in ``clk``, 8 in ``pclk``
scan_out      out    9                     chain outputs
============  =====  ====================  ====================================================

Every output is driven from a register. I and Q are signed 16-bit two's complement.


Air time
--------

``at_sample`` counts 30.72 Msps samples within the 10 ms frame and ``at_frame`` counts frames
modulo 1024. Both change only together with ``at_tick``. In a cycle with ``at_tick`` high they give
the air time of the sample that begins at that tick, and between ticks they hold it. Air time
advances by exactly one sample per tick and wraps from 307199 to 0 with ``at_frame`` incrementing.
An air-time jump past the start of a held half is forbidden while its stream is enabled.

Ticks are the 30.72 MHz air-time clock seen in the 75 MHz core clock. Two ticks are two or three
cycles apart, and any n consecutive tick gaps span the floor or ceiling of n x 75 / 30.72 cycles
(so four gaps take 9 or 10 cycles and five gaps 12 or 13). This is the tick-spacing assumption. The
output schedule itself needs only the first part (ticks at least two cycles apart), and the latency
figure needs both.

A take is a tick whose air time is even. On each take every stream takes one 15.36 Msps input
sample into its interpolator.


Symbols and headers
-------------------

A symbol is 256 beats of ``fh_data``, two samples a beat, starting with a beat that has ``fh_sop``
high. The header fields are read on that beat only. The symbol's start in the frame is

``start = slot x 15360 + (0 if symbol = 0, else 1112 + 1096 x (symbol - 1))``

which is always even, and its play length in air-time samples is ``2 x (512 + CP)``: 1112 for
symbol 0 and 1096 for the others. So the symbols of a slot fill it without gaps or overlap. The
symbol is played as samples 512 - CP to 511 (the CP, replayed from the tail) followed by samples 0
to 511, one per take, starting with the take at its start.

``fh_ready`` is high in every cycle except while the core is in reset and until the third ``clk``
edge after ``rst_n`` rises (see Resets). The ingress never waits for a bank, so a symbol offered on
consecutive cycles is taken in exactly 256 cycles.

Beats with ``fh_sop`` low belong to the symbol opened by the last SOP beat. A beat with no symbol
open, or beyond the 256th of its symbol, is accepted and discarded. A new SOP beat closes the symbol
before it, complete or not.

Judging a header
~~~~~~~~~~~~~~~~

A header is judged against the air time seen at the ``at_*`` ports in the cycle after its SOP beat
is accepted (the arrival). Let ``d`` be the number of air-time samples from the arrival to the
symbol's start, taking frames into account. With ``f`` the frame difference
``(fh_frame - arrival frame) mod 1024``: for ``f`` = 0 or 1 ``d`` is exact (positive or not), for
``f`` = 1023 the start has passed, for ``f`` from 2 to 511 the start is far ahead, and for ``f``
from 512 to 1022 it has passed.

The first rule that matches decides:

===  ======================================================  =======================================
#    Condition                                               Outcome
===  ======================================================  =======================================
1    stream disabled (``CTRL.STREAM_EN[s]`` = 0)             symbol discarded, nothing counted
2    ``fh_length`` /= 512, ``fh_slot`` > 19 or               header error: discarded, counted in
     ``fh_symbol`` > 13                                      ``HEADER_ERROR_COUNT``
3    same frame and start as a half the stream holds         header error, as above
     (in any state but free)
4    start passed or ``d`` <= ``LEAD`` (32)                  late: discarded, takes no half, counted
5    ``d`` > ``ADVANCE[s]``, or start far ahead              early: discarded, counted
6    no free half in the stream                              early: discarded, counted
7    otherwise                                               the lower-numbered free half is taken
===  ======================================================  =======================================

A discarded symbol's beats are all accepted and dropped. The header takes ``ADVANCE[s]`` as it
stands in the arrival cycle and ``STREAM_EN[s]`` as it stands one cycle later, in the judging
cycle. Rules 3, 6 and 7 see the halves as the ticks at the ports up to the acceptance cycle left
them. A half freed by a tick in the cycle after acceptance is therefore not yet free, and neither
is a half whose last read is granted in the judging cycle.

Buffer halves
~~~~~~~~~~~~~

Each stream has two buffer halves of 512 samples. A taken half is *filling* until its 256th beat is
written, and then *full*. Its late deadline is the tick whose air time is ``start - LEAD`` (in the
previous frame when ``start`` < 32).

- At the deadline tick a full half becomes *armed*, and its stream may start reading it ahead of
  time. A half that is still filling is freed and counted late. A last beat written in the cycle of
  the deadline tick is too late: the half is armed only if its 256th beat is accepted at the port
  at least three cycles before the deadline tick is at the port. The rest of a symbol whose half
  was freed is discarded.
- At the tick whose air time equals its start an armed half is released and plays. A half that is
  not armed by then (it missed its deadline check) is freed and counted late.
- A playing half is freed once its last sample has been read from the banks. A stream reads at
  most eight samples ahead, so this is at most eight takes before its last take. A release on
  the stream that ends the symbol early frees its half too (see Playout).
- Clearing ``CTRL.STREAM_EN[s]`` frees both halves of stream s at once, counts nothing, ends its
  playout, empties its FIFO and discards the rest of any symbol of s being received.

A tick, and a take on it, use ``STREAM_EN`` as it stands in the cycle after the tick is at the
port.

A late symbol holds no half and plays nothing, so its stream sends zeros through the interpolator
for its air time. No half can be held for good: every taken half is freed by its start at the
latest.

Prefetching starts only at a half's own deadline, when every earlier symbol of the stream has
reached its start. A symbol that arrives before an earlier one therefore never blocks it: when each
finds a free half, both play at the times in their headers. With only two halves, a header that
finds both taken is early under rule 6 even if its start is the earlier one. For example, while
symbol 0 of a slot plays from half 0, symbol 2 takes half 1, and symbol 1 arriving after it is
early and its air time plays zeros.


Playout
-------

A stream plays a symbol from its release for ``512 + CP`` takes. A symbol whose start is the take
after the previous symbol's last take follows it without a gap. Takes with no symbol playing, and
every take of a disabled stream, take zero.

Each stream reads its buffer into an eight-entry FIFO. Reads lose to ingress writes on a bank
conflict, and a read can be held for up to two cycles (see Collisions). In specified operation the
FIFO never runs empty while its stream plays.

An underrun is a take that finds the stream's FIFO empty while a symbol plays. The take uses zero,
the stream's underrun counter and ``st_underrun[s]`` count it, and the next sample that the stream
reads from the banks is dropped, so the stream stays aligned with the air time and the other three
streams. The dropped sample is the next one to reach the FIFO, and a sample that reaches it in
the cycle of the underrun take is the one dropped. Clearing ``STREAM_EN[s]`` cancels any pending
drop and discards reads in flight.

A release ends any symbol still playing on its stream. Its half is freed, and its samples in the
FIFO and in flight are discarded. The release take then finds the FIFO empty, so it underruns, and
the stream reads the released symbol from its first sample, which is dropped as for any underrun.
A release whose FIFO head is not the symbol's first sample (each FIFO entry carries a first-sample
flag), or whose stream is still reading another half, is treated the same way. While the air time
follows the rules above none of this happens, because every symbol has played out by the next
one's start.

An underrun cannot happen at the ports while the air time follows the rules above. Reads need 0.82
of the eight bank slots per cycle on average. A read waits at most two cycles for a write and at
most three more for reads of other streams on the same bank, since the four streams read
different banks when they are aligned. A read returns in five cycles, and the FIFO holds eight
samples, about 39 cycles of takes. Even a tick in every cycle does not empty it. The only way to
provoke an underrun at the ports is to break the air-time rule: an air-time jump from a symbol's
deadline to just before its start leaves no time to prefetch, and the release finds the FIFO empty,
or still holding the symbol before it, which then still plays. After such a jump the DUC outputs of
the tick that carries the jump and of the eight ticks after it are not specified, because takes no
longer alternate with plain ticks. Any take from the jump to the eighth tick after the release may
underrun, and no later take does. From then on every stream continues aligned.


Interpolator
------------

Each of the eight rails (I and Q of four streams) is interpolated by two with a half-band filter of
``HB_TAPS`` = 4K - 1 taps, whose K symmetric coefficients ``c_0`` (outermost) to ``c_{K-1}`` (next to
the centre) are 18-bit signed Q1.17 values in the ``COEF`` registers. For the input sample ``x[n]``
taken at air time A (even), the interpolator sends two output samples:

- at the tick of air time A + 5 (``D`` ticks after the take), the FIR phase
  ``y0 = sat16((S + 2^16) >>> 17)``, with
  ``S = sum over i = 0..K-1 of c_i x (x[n-i] + x[n-2K+1+i])``, exact, rounded half up and saturated
  to -32768 .. 32767;
- at the tick of air time A + 6, the delay phase ``y1 = x[n-K+1]``.

Each rail's delay line holds zeros after a core reset. ``duc_valid[s]`` and ``duc_data[s]`` change in
the cycle two cycles after the output tick is at the port (one input register, one output register)
and ``duc_valid[s]`` is high for that one cycle. ``duc_valid[s]`` equals ``CTRL.STREAM_EN[s]`` as it
was at the take, and ``duc_data[s]`` is loaded with zero when that was 0. ``duc_data`` holds between
output ticks. After a core reset nothing is sent for takes before the reset.

Release latency
~~~~~~~~~~~~~~~

The first DUC sample of a symbol is the first output whose filter window holds the symbol's first
sample: the FIR phase of the take at its start. ``release_cycles`` counts the cycles from the
``at_tick`` cycle of the release tick at the port to the cycle in which ``duc_valid`` carries that
sample. Five ticks span 12 or 13 cycles, so ``release_cycles`` is 14 or 15, at most 16, on every
stream and on both kits. The filter's group delay (K - 1/2 input samples) comes on top of this
count.


Status and interrupt
--------------------

``st_late[s]``, ``st_early[s]`` and ``st_underrun[s]`` pulse for one cycle for each cycle in which
stream s had that event, and the counters count every event, two in one cycle included. At the
ports an event decided at a tick (late at a deadline or start, underrun at a take) pulses three
cycles after the tick, and one decided at a header (late, early, header error) three cycles after
the arrival, which is four cycles after the SOP beat is accepted.
``st_irq`` is high while a bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``. It rises one cycle
after the event's status pulse (one cycle into ``IRQ_STATUS``, one into ``st_irq``) and falls one cycle after the
clearing write or the enable change reaches the register.


Registers
---------

APB4, 32-bit, word aligned, in the core clock domain. The request reaches the core and is
acknowledged in three ``clk`` edges, so an access on an idle bus has three or four wait states. An
access whose setup phase follows two or more idle ``pclk`` cycles is on an idle bus. An
access right after another waits first for the previous acknowledge to fall, up to seven wait
states. Byte strobes apply to every RW and W1C register. ``apb_prdata`` is zero on writes.
``pclk`` may stop only while no APB access is in progress.

Every access acts in the core in one ``clk`` cycle, and which cycle depends only on the access's
timing against the two clocks, never on its address, direction or data. A read returns the
register as it stands in that cycle, before the events of the cycle are counted, and a write is
seen by the rest of the block from the next cycle on. Two accesses act at least two ``pclk``
periods apart, because each waits for the acknowledge of the one before to cross into ``pclk``.

========  ======================  ======  ===============  =============================================
Address   Name                    Access  Reset            Fields
========  ======================  ======  ===============  =============================================
0x000     ID                      RO      0x46484201       block identifier and version
0x004     CONFIG                  RO      see fields       [7:0] ``HB_TAPS``, [15:8] ``LEAD`` (32),
                                                           [19:16] ``D`` (5)
0x008     CTRL                    RW      0                [3:0] ``STREAM_EN``
0x00C     STATUS                  RO      0                [3:0] ``PLAYING``, stream plays a symbol,
                                                           set from two cycles after the release tick
                                                           to one cycle after the last take, both at
                                                           the port
0x010     IRQ_STATUS              W1C     0                [3:0] ``LATE``, [7:4] ``EARLY``,
                                                           [11:8] ``UNDERRUN``, [12] ``HEADER_ERROR``
0x014     IRQ_ENABLE              RW      0                same layout as ``IRQ_STATUS``
0x020+4s  ADVANCE[s], s = 0..3    RW      4384             [18:0] most samples a header may arrive
                                                           ahead of its start
0x040+4s  LATE_COUNT[s]           WC      0                [15:0] late symbols, saturating
0x050+4s  EARLY_COUNT[s]          WC      0                [15:0] early symbols, saturating
0x060+4s  UNDERRUN_COUNT[s]       WC      0                [15:0] underruns, saturating
0x070     HEADER_ERROR_COUNT      WC      0                [15:0] header errors, saturating
0x100+4k  COEF[k], k = 0..K-1     RW      designed values  [17:0] signed Q1.17
========  ======================  ======  ===============  =============================================

RO registers ignore writes without an error. Reading a WC counter has no side effect, and any
write to it clears it, whatever the data and strobes. W1C bits clear where a one is written in a
strobed byte. Unused bits read zero, and ``COEF`` reads are not sign-extended. The designed coefficients for
19 taps are given in ``integration.rst``.

``apb_pslverr`` is raised, with ``apb_prdata`` zero and no register changed, for:

- an address that is not in the table or not word aligned;
- a write to ``COEF`` while any ``STREAM_EN`` bit is set;
- any access while the core domain is in reset or leaving it (see Resets).


Pass-through
------------

``pt_out_data`` and ``pt_out_ctrl`` are ``pt_in_data`` and ``pt_in_ctrl`` two ``clk`` cycles later. The
two stages have no reset and are not gated, so the uplink keeps flowing through a core reset; after
power-up the outputs are valid two cycles after the first clock edges.


Resets
------

Both resets assert asynchronously and release through a two-flop synchronizer in their own
domain.

A core reset (``rst_n`` low) alone clears every half, descriptor, FIFO, counter and register, holds
``fh_ready`` low, and drives ``duc_valid``, ``duc_data`` and the status outputs to zero. The core leaves
reset two ``clk`` edges after ``rst_n`` rises, and ``fh_ready`` rises one cycle later. The core's reset
state reaches ``pclk`` through a two-flop synchronizer, for assertion as well as release, so the APB
outputs only ever change on ``pclk`` edges. That synchronizer is not reset by ``presetn``, because
either reset value would be wrong after one of the two resets alone. While the ``pclk`` side sees
the core in reset, every APB access ends in its first access cycle with ``apb_pslverr``, and a request
already crossing is abandoned and ends the same way, unless its acknowledge is seen in the same
``pclk`` cycle or earlier, in which case it ends normally with its read data. Either way an access in
flight ends within five ``pclk`` edges of ``rst_n`` falling. An access whose setup
phase starts three ``pclk`` cycles or more after the core's synchronized reset rises is served
normally. No access ever takes effect after the reset.

An APB reset (``presetn`` low) alone leaves playout, ingress and every register untouched. The APB
slave holds ``apb_pready`` low while it is in reset and for two ``pclk`` edges after ``presetn`` rises,
then serves the access in progress. A request that the core has already seen completes in the core
with its own address and data, and is not answered at the APB. A request that the core has not seen
is dropped. Whether a write crossing in the two ``clk`` cycles around the reset's assertion takes
effect is free, and no other register ever changes.

After either reset both sides of the request and acknowledge handshake are idle before the next
access is taken.

Minimum lengths: ``rst_n`` must stay low for at least 160 ns (four ``pclk`` periods), so that the
``pclk`` side sees the reset and abandons any request before the core leaves it. ``presetn`` must stay
low for at least 80 ns (two ``pclk`` periods). Both may be asserted together from any state.

``test_mode`` bypasses both reset synchronizers and opens every clock gate. It is held low in
functional operation.


Collisions
----------

The table gives the outcome wherever two requests can meet on one bank, buffer half, register or
counter in the same cycle, and the bench run that checks it. A register access acts in one core
cycle (see Registers), but the ports show that cycle only for a write to ``IRQ_STATUS``, through
``st_irq``. The ``apb_resets`` run therefore ends with sweeps in which an early header, or a tick,
moves one cycle per trial against an access started at a fixed point after a ``pclk`` edge. The
trial in which ``st_irq`` never falls is the one in which the event meets the ``IRQ_STATUS`` write,
and the sweeps of the other registers are judged against that trial. The same run then plays
symbols from its own ticks and headers and compares every delay-phase sample.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Case
     - Outcome
     - Bench run
   * - An ingress write and a read on one bank
     - The write wins, and the read is asked again in the next cycle.
     - ``workload``, in which ``fh_ready`` never falls and every sample is compared
   * - Ingress moves from stream s to s - 1 (mod 4) while a read waits for that bank pair
     - The read loses in two cycles in a row.
     - ``workload``, with bursts in descending stream order
   * - Two reads on one bank
     - One is granted and the other is asked again in the next cycle. Which one is granted is
       free, and it changes nothing at the DUC ports.
     - ``apb_resets`` playout, in which stream 0 loses its first read twice and then meets
       stream 3
   * - The last read of a half and the first write of the next symbol into that half
     - Cannot meet. A half is free only after its last read is granted, or from the cycle after
       a release that ends its symbol, when no read of it is asked any more. The header that takes
       it is judged in a later cycle.
     - ``workload``, which reuses every half from one symbol to the next
   * - A header judged in the cycle in which a tick frees a half of its stream
     - The half is not yet free, so rule 6 can apply.
     - ``headers``
   * - A header judged in the cycle in which the last read of a half is granted
     - The half is not yet free, so rule 6 can apply.
     - Not shown. The ports do not show the cycle of a last read.
   * - The last beat of a symbol and its deadline tick
     - The deadline wins. The half is late and freed, with the margin given under Buffer halves.
     - ``headers``, with the last beat swept across the deadline
   * - Two headers with the same frame and start on one stream
     - The second is a header error.
     - ``headers``, ``registers``
   * - The deadline and the start of one half
     - Cannot meet. The deadline is ``LEAD`` ticks before the start.
     - every run that plays
   * - A write to ``STREAM_EN[s]`` and a tick of stream s in the cycle in which both act
     - The tick acts with the old value, and a half that it leaves held is freed in the next
       cycle without a count.
     - ``apb_resets`` sweep of the deadline tick of a filling half against a write that clears
       the bit
   * - A write to ``STREAM_EN[s]`` and a header of stream s judged in the same cycle
     - The header is judged with the old value. A half that it takes while the write clears the
       bit is freed in the next cycle without a count.
     - ``apb_resets`` sweep with a write that sets the bit
   * - A write to ``ADVANCE[s]`` and a header of stream s arriving in the same cycle
     - The header is judged with the old value.
     - ``apb_resets`` sweep with a write that raises ``ADVANCE[0]``
   * - A clearing write to a counter and an event of that counter
     - The counter holds the events of that cycle, one or two, not zero.
     - ``apb_resets`` sweep on ``EARLY_COUNT[0]``
   * - A read of a counter and an event of that counter
     - The read returns the count before the event.
     - ``apb_resets`` sweep on ``EARLY_COUNT[0]``
   * - A W1C of an ``IRQ_STATUS`` bit and an event of that bit
     - The bit stays set, and ``st_irq`` does not fall.
     - ``apb_resets`` sweep on ``IRQ_STATUS[4]``
   * - Two events of one stream on one counter (a late header and a late half)
     - Both are counted, and ``st_late[s]`` pulses once (see Status and interrupt).
     - ``headers``
   * - An event on a counter that holds 65535
     - The counter stays at 65535.
     - ``counters``
   * - A take that finds the FIFO empty and a read that returns to it
     - The take underruns, and the returning sample is the one dropped.
     - ``apb_resets`` playout, in which the release moves one cycle per trial away from the
       deadline
   * - A ``COEF`` write while a stream is enabled
     - The write is ignored and ends with ``apb_pslverr``.
     - ``registers``
   * - A ``COEF`` write and a filter round of a take with a stream enabled
     - Cannot meet. A round reads the coefficients up to five cycles after its take, and a
       ``COEF`` write acts only once every ``STREAM_EN`` bit is clear, two ``pclk`` periods or more
       after the write that cleared the last one (see Registers).
     - Not shown. No input at the ports brings the two closer than that.
   * - An APB access and a core reset
     - An error, or a normal end if the acknowledge was already seen (see Resets).
     - ``apb_resets``
   * - An APB access and an APB reset
     - See Resets.
     - ``apb_resets``


Bench figures
-------------

The workload run prints these as ``FIGURE name value`` lines.

``ingress_cycles``
  the most cycles that one symbol took, from the first cycle its SOP beat was offered
  (``fh_valid`` high) to the cycle its 256th beat was accepted, both counted. 256 when no beat waits.

``underruns``
  the sum of the four ``UNDERRUN_COUNT`` registers read at the end of the run. Zero in specified
  operation.

``release_cycles``
  the most cycles, over every release of the run on every stream, as defined under Release latency.
  At most 16.
