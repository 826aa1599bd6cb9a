Trigger-primitive generator specification
=========================================

The block finds hits in the data of 512 liquid-argon TPC wire channels. Each
channel is sampled at 1.953 MS/s with 14 bits, so the block takes in 1,000
MS/s. The samples arrive compressed on four 32-bit AXI4-Stream inputs, one
for each 128-channel partition. A partition decodes the samples, tracks each
channel's pedestal, runs a matched filter and turns over-threshold runs into
64-bit trigger primitives. The top merges the four primitive streams in window
order onto one 64-bit AXI4-Stream output. The process is IHP SG13G2 and the
core clock is 133 MHz at the slow corner (1.08 V, 125 C), timed as a 7.5 ns
period.

The block has two levels. ``tpg_partition`` is hardened once and placed four
times in ``tpg_top`` as ``u_part0`` (northwest), ``u_part1`` (northeast),
``u_part2`` (southwest) and ``u_part3`` (southeast). The top adds the input
register slices, the merge, the output FIFO, the APB3 register file and
memory BIST. Ports, formats and registers are given in the interface
document. This document gives the behaviour.

Data flow
---------

A packet covers one channel and one window of 64 samples. The intake of a
partition parses the header, looks up the detector channel in its remap table
and writes the bit stream into the packet buffer of the lane that owns the
channel. Bit 0 of the front-end channel selects the lane and bits 6:1 give the
slot (0 to 63) within the lane. The lane decodes one sample per cycle, runs it
through the pedestal, the filter and the hit finder, and sends primitives and
end-of-window markers to the partition merge. The partition merge and the top
merge pass a primitive of window W only when every input that takes part has
closed every window before W.

Intake
~~~~~~

The intake accepts a header only when the target lane can take the whole
packet: its packet buffer has 64 free words beyond every packet of that lane
already taken, and its descriptor queue has room. Otherwise
``s_axis_tready`` is low in front of the header, so a packet whose header was
taken stalls in the middle only for one cycle when it directly follows a
packet of one to three words, and when it is a rewind's fourth packet
(below). The intake sees ``tlast`` on the pins and so knows when the next
word is a header. While both lanes can take a packet,
it takes that header at once. Otherwise it holds ``s_axis_tready`` low for
two cycles, reads the lane of the header that waits on the pins (the source
must hold it there), and takes it once that lane can. A packet costs its
length plus one cycle, so back-to-back packets at one word per cycle meet one
low cycle in front of each header. When the target lane's packet buffer and
descriptor queue are empty, the intake takes a packet at one word per cycle,
so ``s_axis_tready`` stays high for a whole packet that meets an idle block.
At the top, the input port's two register slices take up to four words of a
packet before the partition's refusal of its header reaches the pins. The
header itself is not stored. Payload words are written to consecutive buffer
addresses, wrapping at 256. At ``tlast`` the intake pushes a descriptor
(slot, detector channel, window, start address, word count) to the lane.

After each reset, and after each rising edge of ``run``, the intake drops
words up to and including the first word with ``tlast``. A source must
therefore send one word with ``tlast`` (any value) before its first packet.
Clearing ``run`` lowers ``s_axis_tready`` at the next packet boundary.

The intake checks each packet as follows. Every dropped packet is dropped
whole, and its words are taken with ``tready`` high.

.. list-table::
   :header-rows: 1

   * - Case
     - Action
     - Counter
   * - ``tlast`` on word 0, 1 or 2 (a packet of 1 to 3 words)
     - dropped
     - ``SHORT``
   * - no ``tlast`` by word 64 (65 words in all)
     - the first 65 words are passed on; the rest, up to ``tlast``, are
       dropped
     - ``LONG``
   * - header marker not ``8'hA5``
     - dropped up to ``tlast``
     - ``MARKER``
   * - window outside the accepted range
     - dropped up to ``tlast``
     - ``WINDOW``

Marker and window are checked on the header word. A packet refused there is
counted only under ``MARKER`` or ``WINDOW``. A header that passes both
updates Wc and sends its window mark even if the packet is then dropped as
``SHORT``.

The partition keeps a current window Wc. The first header after ``run``
rises (after the dropped words) sets Wc to its window. A later header with
window W is accepted when ``W - Wc`` lies in 0 to 3, taken modulo 2^16 as
serial numbers, and Wc then becomes W. Window numbers are always compared this
way.

A source that resumes after a gap of more than three windows, or that
restarts its window count (a front-end reset, say), would otherwise be locked
out. When four consecutive headers are rejected for their window, all with
the same window W, the fourth is accepted and Wc becomes W. The first three
are counted in ``WINDOW``. Any accepted header, or a rejected header with
another window, restarts the count. Where ``W - Wc`` lies in 4 to 32767 (ahead
of Wc) this is a forward resynchronization and ``RESYNC`` is counted. Where it
lies in 32768 to 65520 (16 to 32768 windows behind Wc) it is a rewind and
``REWIND`` is counted. For example, with Wc at 1000 and a source that
restarts at window 10, the first three headers of window 10 are dropped and
the fourth starts the partition again at window 10. Headers 1 to 15 windows
behind Wc never rewind and stay dropped as ``WINDOW``. Such a source is
accepted again once its count reaches Wc, after at most 15 windows of lost
data, whereas a rewind would leave the partition out of step at the top for
the rest of the run (see Restarts below).

A rewind sends a restart mark to both lanes when its header is accepted,
behind every earlier descriptor and mark of each lane. Every packet accepted
before the rewind is decoded and passed on ahead of the restart, and every
packet after it behind. The fourth packet then follows in its own lane as an
ordinary descriptor. It may still be dropped as ``SHORT``, cut or abandoned,
because the restart does not depend on it. A restart mark is never dropped
or merged with another mark. The intake holds a rewind's fourth packet,
with up to five of its words taken, until both lanes can take the restart
mark.

A forward resynchronization sends no restart.
Note that a front end that restarts its count lands ahead of Wc about half
the time, in serial order. The lanes then send an end-of-window marker for
the window before W, the merges send one end-of-window beat for each window
from Wc up to it (up to 32,767 beats), and the top holds that partition's
primitives until the other partitions reach W. This keeps the existing
resynchronization behaviour unchanged.

When the intake accepts a header whose window is later than Wc, and at the
first accepted header after ``run`` rises, it also sends a window mark to the
lane that does not own the packet, so that both lanes close the earlier
windows even when one lane has no traffic. A header refused for its marker
leaves the resynchronization count unchanged.

Clearing ``run`` closes each ``sN_axis_tready`` at the top's input port at
the next packet boundary. If the source of an open packet then leaves the
port waiting for 1,024 cycles in all (cycles in which the port is ready and
no word is offered), the port stops taking its words. The partition sees ``run`` fall only
once every word that its port took has reached it. When ``run`` is cleared in
the middle of a packet, the intake waits for the rest of it. If, after ``run`` was
cleared, the packet's source offers no word in 1,024 cycles in all, the intake
drops it, counts ``ABANDON`` and stops. Cycles in which the intake holds the
packet back itself do not count, so a packet that its source offers whole
always completes, and a word that the intake took is never dropped by the
abandon. ``ABANDON`` counts
only a packet whose header was accepted. A packet cut as ``LONG`` is counted
only under ``LONG``. A packet left open when ``run``
rises again is dropped without a count. A port that abandoned a packet takes the
next packet normally after ``run`` rises again, and clearing ``run`` then
waits for the packet boundary as usual. A source that left a packet open may
finish it after ``run`` rises again. The intake drops those words with the
``tlast`` that ends them, so the source's next packet is the first that can
set Wc.

The remap table has 128 entries of 10 bits, reset to the front-end channel
number. The top writes it over ``remap_*`` only when idle, so a look-up never
meets a write. Reads use a separate port.

Decoder
~~~~~~~

The decoder takes descriptors in order and rebuilds one sample per cycle. It
reads the packet buffer through a three-word prefetch queue behind the
macro's output register and keeps a bit window of at least 64 bits, so that
32 bits (the widest sample) are always ready while the queue refills.

In each cycle the decoder finds the length of the next codeword from the
first 18 bits of the window, as the interface document describes, and shifts
the window by that length (the escape length plus 14 for an escape). This is
the one-cycle loop of the block. Eighteen compares against the code limits,
one masked compare against the escape codeword and a priority select give the
length as a one-hot vector. That vector picks the shifted window and the
remaining bit count directly, and it is registered for the symbol look-up in
place of an encoded length. The symbol look-up and the sample rebuild follow in the next stage,
outside the loop. The first sample of a packet is its first 14 bits. The
subtraction ``v - CODE_LIMIT[L-1]`` is taken modulo 2^19 before the shift. An
``ESCAPE`` length of 0, or above 18, switches the escape off. Only the escape
compare makes an escape, so symbol 64 found through the table is the
difference -64.

The decoder stops a packet early in two cases. A codeword needs bits past the
end of the packet's words, or the first 18 bits are at or above
``CODE_LIMIT[18]`` and are not the escape. The decoder then counts
``DECODE``, ends the packet, clears the channel's valid flag and drops its
open hit, and starts the next descriptor at its own start address. The
samples already decoded have passed on normally, and the primitives that they
closed are sent. The packet writes no channel state, so the channel's next
packet starts afresh without counting ``DISCONT``. A packet of fewer than 14
bits counts ``DECODE`` and decodes no sample. The read pointer is returned
to the intake only once the whole packet has been read, so the buffer is
freed word by word in order.

A lane finishes a window in at most 68 cycles: 64 decode cycles and at most 4
for the switch between packets. The packet buffer's read enable is the
decoder's read request gated by the lane's enable, so a stalled lane never
repeats a read.

Pedestal
~~~~~~~~

The pedestal tracks the median of each channel by unit steps. For each sample
s the lane computes ``x = s - ped`` as a 15-bit signed value with the
pedestal before the update. It then adds 1 to the accumulator if
``s > ped``, subtracts 1 if ``s < ped``, and leaves it if they are equal. When
the accumulator reaches ``+PED_LIMIT`` or more, the pedestal rises by 1 (at
most 16383) and the accumulator returns to 0. At ``-PED_LIMIT`` or less the
pedestal falls by 1 (at least 0) likewise. The comparison matters when
``PED_LIMIT`` is lowered while channels keep their state. For a channel whose valid flag is clear, the
first sample of the window sets the pedestal to itself with the accumulator
at 0, so its ``x`` is 0.

Matched filter
~~~~~~~~~~~~~~

The filter has ``TAPS`` signed 8-bit coefficients (``COEF[0]`` to
``COEF[TAPS-1]``). Its output for sample n is

``y[n] = sat16((sum over k of COEF[k] * x[n-k]) >>> 6)``

with an arithmetic shift (rounding towards minus infinity) and saturation to
the 16-bit signed range. The history of the last ``TAPS - 1`` values of x is
kept in the channel state. It starts at zero for a channel whose valid flag is
clear and after a discontinuity. ``TAPS`` is a parameter from 6 to 12 and is
set to 6. Coefficients at or above ``TAPS`` are ignored.

Hit finder
~~~~~~~~~~

A sample is over threshold when ``y > THRESHOLD`` (signed). A hit opens at an
over-threshold sample. While it is open, each over-threshold sample resets a
gap count to 0, and each other sample adds 1 to it. The hit closes on the
sample at which the gap count exceeds ``GAP``, and its primitive is formed
with that sample's window and index as window and end. The span runs from the
first to the last over-threshold sample. The peak is the largest y and the
sum adds the y of every over-threshold sample and is held within 0 to 65535
after each addition. A negative y counts as 0 in the peak. An open hit at the end of a
window is saved in the channel state and continues in the channel's next
window.

Channel state
~~~~~~~~~~~~~

Each lane keeps the state of its 64 channels in a 256x64 SRAM, four words
per channel at addresses ``4 * slot`` to ``4 * slot + 3``. The state holds
the pedestal and its accumulator, the filter history, the open hit (active,
gap count, span, peak, sum) and the window number of the channel's last
packet, in at most 256 bits. The layout is internal to the lane.

The state port follows a fixed order for each packet. While a packet decodes,
the lane writes back the previous packet's state (4 writes) and then reads the
next descriptor's state (4 reads). When the next packet has the same channel
as the current one, its state is forwarded from the current packet's outgoing
state and is not read from the SRAM.

The lane keeps a valid flag for each of its 64 slots in flops. Reset,
``cfg_clear_state`` and BIST clear them. A packet of a channel whose flag is
clear starts from its first sample as above, and the flag is set when its
state is written back. The SRAM contents are never trusted after power-up.

A packet of a channel whose valid flag is set, and whose window is not the
next after the channel's last window, is a discontinuity. The lane then counts ``DISCONT``, clears the filter history,
drops the open hit and keeps the pedestal and its accumulator. This covers a restart of ``run``
and a lost packet, which must not join samples far apart into one hit.

End-of-window markers
~~~~~~~~~~~~~~~~~~~~~

Each lane tracks its current window, set from the first descriptor after
``run`` rises. A window mark sets the lane's current window like a
descriptor. When the lane takes a descriptor or a window mark with a later
window W, it sends an end-of-window marker for window W-1 behind its last
primitive. A marker for window w means that every primitive of window w or
earlier has been sent. A descriptor or mark whose window is not later than the
lane's current window leaves it unchanged. A lane may repeat a marker, and a
repeated marker closes nothing new. Markers travel down the pipeline with the samples, so
that no primitive overtakes one.

When ``run`` is clear and the lane has no descriptor left, it sends a marker
for its current window and then counts as stopped. A stopped lane has closed
every window. The lanes see ``run`` fall only once the intake
has stopped, so an open packet is finished or abandoned first.

A restart mark with window W ends the lane's earlier windows. The lane sends
an end-of-window marker for its current window, then a restart beat for W,
and takes W as its current window, whatever the order of the two windows. A
lane that has no current window yet sends only the restart beat. A plain
window mark still waiting for the lane that owns the fourth packet is
dropped, because the restart closes that lane's windows. A
channel's first packet after a rewind is judged by the discontinuity rule as
usual. After a rewind of 16 windows or more it never follows the channel's
last window, so it counts ``DISCONT``, its filter history starts at zero and
its open hit is dropped. The pedestal is kept, because the channel's
baseline has not changed.

The whole lane stalls on one enable when its output FIFO is full. That enable
also drives the lane's clock gate.

Merges
~~~~~~

The partition merge and the top merge work alike. Each keeps a current window
C, taken after ``run`` rises from the first items: the partition merge from
the intake's first accepted header, the top merge as the earliest window among
the first items of every enabled partition. An input has closed C once it has
delivered a marker for C or a later window, or while it is stopped and empty.
An input whose first item after ``run`` rises belongs to window W has closed
every window before W, and an input whose next item belongs to a window after
C has closed C and counts as having delivered a marker for C. The top merge
also takes its current window after ``run`` is cleared, once every enabled
partition has shown its first item or is stopped and empty. A merge drains,
passing primitives and dropping markers, only when it has no current window,
``run`` is clear and no such partition is left to wait for, so a stop always
ends empty. The partition merge treats a lane as stopped only when the lane
reports both stopped and empty. The merge passes primitives of window C from
its inputs in rotating order. When every input has closed C and some input has
delivered a marker for C or later, the merge sends one end-of-window beat for
C and moves to C+1. A primitive of a window before C is passed one cycle
later. It can only follow a resynchronization, a rewind or a discontinuity
and is counted nowhere. A window counts as before C when it lies 1 to 32,768
windows behind C in serial order, so a window exactly 32,768 from C is
before it, in the merges as at the intake.

C catches up with a forward resynchronization at one window per
end-of-window beat, so a second resynchronization can come while it still
lags. The items of an input only move forward, so an item that reads as
before C from an input that has closed C lies 32,768 or more windows ahead.
Such an item waits at the head of its input until C has come within 32,767
windows of it, and the input counts as having closed C meanwhile.

The top merge ignores a partition whose ``PART_EN`` bit is 0. Its beats are
taken and dropped, so a dead input can be masked during a run. The top output
carries exactly one end-of-window beat for each window between two steps
back of C, with ``m_axis_tlast`` high.

Restarts
~~~~~~~~

A rewind reaches the merges as restart beats. The two merges take them
differently, because the partition merge knows that both of its lanes will
restart, while the top merge cannot know whether the other partitions will.

The partition merge holds a lane's restart beat at the head of that input.
The lane has then closed every window that it will send before the restart,
so it counts as having closed C. The merge goes on with the other lane and
sends the end-of-window beats that become due. Once both lanes show a
restart beat (a lane that is stopped and empty does not count) and no
end-of-window beat is due, the merge takes both restart beats, takes the
earliest of their windows as its new C and sends one restart beat for C on
its output. Taking the restart beats clears what each lane has delivered, as
a run start does, so a lane closes the new C only with a marker sent after
its restart beat. The second lane's restart is bounded, since the intake sent
it at the same point of the stream and the merge keeps taking that lane's
earlier items.

The top merge takes a partition's restart beat at once, and the partition is
then out of step, with the restart beat's window as its next window. Each
marker that it delivers makes its next window one past that marker. An input
out of step counts as having closed C, and its primitives are passed at once
whatever their window, so it never holds back the other partitions and is
never held itself. It is back in step as soon as its next window lies from C
to C+3. It then counts as having delivered a marker for the window before
its next window, in place of every marker that it delivered before. A run
restart (``run`` rising) also ends every input's out-of-step state.

A restart beat from a partition whose ``PART_EN`` bit is 0 is dropped like
its other beats and changes nothing. A partition whose ``PART_EN`` bit is set
during a run is out of step until
its first item, which gives its next window (the item's window for a
primitive, one past it for a marker). By the rule above, a partition whose
source kept counting is then back in step at once, as in release 1.0, while
one whose source restarted while it was masked does not hold the merge.

When every enabled partition that is not stopped and empty is out of step
with a known next window, and no end-of-window beat is due, C becomes the
first of their next windows met counting forward from C (the smallest
``next - C`` modulo 2^16). At least that partition is then back in step.
Note that this also holds at the end of a run. Once every partition in step
has stopped and emptied, C moves on to the next window of a partition that
is still out of step, so the last windows of a run depend on the order in
which the partitions stop unless those out of step finish first. The
top output carries no restart beat, so the consumer sees the window numbers
step back after the end-of-window beat of the last window before the jump.

Three cases show how these rules work. In each, the partitions were at
window 1000 when the jump came.

.. list-table::
   :header-rows: 1

   * - Case
     - Top output
   * - Partition 0 alone restarts at window 10
     - The other three partitions carry on, with one end-of-window beat for
       each of their windows. Partition 0's primitives of windows 10 onwards
       are passed as late items, at once and with no end-of-window beat of
       their own, until partition 0 catches up with C or all partitions
       restart. Nothing waits for partition 0.
   * - All four partitions restart at window 10, within a few windows of
       each other
     - The windows that every partition has closed get their end-of-window
       beats. Primitives of window 10 onwards from the partitions that
       restarted first are passed as late items. When the last partition
       restarts, C steps back to the first of their next windows counting
       forward from C, every partition whose next window lies within three
       windows of it is back in step, and every window from there on gets
       exactly one end-of-window beat. The late items of those windows come
       out ahead of their beats.
   * - Partition 0 restarts while window 1000 is still pending at the top
     - Partition 0 delivered its marker for 1000 before its restart beat, so
       window 1000 closes as soon as the other partitions close it, and its
       end-of-window beat goes out before any restart of C.

Output FIFO
~~~~~~~~~~~

The output FIFO holds 260 beats of 64 bits: 256 in two two-port 256x32 macros
and 4 in a queue of flops in front of the output. The macros are
``u_ram_lo`` (bits 31:0) and ``u_ram_hi`` (bits 63:32). It writes on port A
and reads on port B. When it is empty and the output register can take a
beat, a beat bypasses the macros. A word is read only after its write
completed and rewritten only after its read data was captured.

Run, stop and idle
------------------

``CTRL.run`` starts and stops traffic. Clearing it stops every intake at the
next packet boundary, abandons a packet that its source leaves
incomplete, as above, lets the lanes drain and close their windows, and lets the merges and
the FIFO empty. ``STATUS.idle`` is 1 when ``run`` is 0, every intake has
stopped outside a packet, and every packet buffer, lane, merge, register slice
and the FIFO is empty. A stop therefore always ends idle, whatever the other
partitions held, as long as ``m_axis_tready`` takes the remaining beats. Once
``STATUS.idle`` reads 1, no beat appears on ``m_axis`` until ``CTRL.run`` is
set again. Setting ``run`` again before ``STATUS.idle`` reads 1 may leave the
stopped run's last window without its end-of-window beat. ``STATUS.idle`` is
0 while ``bist_busy`` or ``clear_busy`` is 1, and otherwise rises 8 ``clk``
cycles after both are 0.

Configuration writes, ``REMAP`` writes, ``CMD.clear_state`` and
``CMD.bist_start`` are refused with ``apb_pslverr`` unless the block is idle,
so the lanes always see static settings. A write that sets ``run`` is refused
while BIST or clear-state is busy. ``CTRL``, ``PART_EN`` and the counter
clears are accepted at any time.

Register file and APB crossing
------------------------------

Only the APB bridge is clocked by ``pclk``. The register file is clocked by
``clk`` and is reached through a four-phase request and acknowledge
handshake. The bridge raises a request with a one-bit transaction tag, the
core side performs the access once and raises an acknowledge with the same
tag, and the bridge completes the APB access when it sees the acknowledge with
its tag. Request and acknowledge then return to 0. The bridge raises no new
request until the acknowledge is 0, and it accepts an acknowledge only with
its current tag, so an acknowledge left from before a reset is never taken as
the answer to a new access. Address, write data and tag are held stable while
the request is high, and the read data and error flag while the acknowledge is
high.

Each partition keeps its own copy of the settings registers and its remap
table, written and read over a narrow configuration port (9-bit word address,
32-bit data). The register file forwards settings writes to all four
partitions at once and answers settings reads from ``u_part0``. The port's
wires are registered again beside each pair of partitions. An earlier plan
sent about 1,500 static wires to each partition, which cannot route along the
spine (see the design review). Each partition's error
pulses feed its counters in the register file.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 80 ns
     - Every ``clk`` flop is reset. A pending APB access completes with
       ``apb_pslverr`` high and read data 0. The core side drops its
       handshake. All registers return to their reset values.
   * - ``presetn`` alone
     - 60 ns
     - The bridge is reset and ``apb_pready`` is low. A pending access is
       lost. A write that the core side captured before the reset takes
       effect, one that it had not captured does not. The core side finishes
       the captured access and drops its acknowledge.
   * - both
     - 80 ns
     - Both of the above.

The minimum lengths cover the other domain's two-flop synchronizer, including
a first sample that settles late (four ``pclk`` periods are 80 ns for
``rst_n``, three are 60 ns for ``presetn``), and the release through the reset
synchronizers. An APB access that the core side has not yet performed when
``rst_n`` falls completes with ``apb_pslverr`` high and read data 0, and
changes nothing. One that the core side has already performed completes
normally with its own result, because its answer is already on the way back.
An access whose ``apb_pready`` is already high when ``rst_n`` falls completes
normally. An access that starts while ``rst_n`` is low completes with
``apb_pslverr`` high and changes nothing, because no port accepts a transfer
while the logic behind it is in reset. One that starts 100 ns or more after
``rst_n`` rises completes normally. One that starts in between either
completes normally or completes with ``apb_pslverr`` high and read data 0 and
changes nothing. An access starts at the ``pclk`` edge that begins its setup
phase. A write whose setup phase ends while ``presetn`` is low never takes
effect.

While ``rst_n`` is low, and for three ``clk`` cycles after it rises, every
``sN_axis_tready`` and ``m_axis_tvalid`` is low. The first APB access may
start in the first ``pclk`` cycle after ``presetn`` rises.

Memory BIST
-----------

One March C- controller in the top tests all 18 macros at once over the
``bist_*`` ports. All macros are 256 words deep, so one address sequence
serves them all. A write of 1 to ``CMD.bist_start`` while idle clears the
fail bits, raises ``bist_busy`` and runs the elements (w0 up), (r0, w1 up),
(r1, w0 up), (r0, w1 down), (r1, w0 down) and (r0 up), with the background
bit repeated across each word. On two-port macros writes go through port A and
reads through port B. A collar beside each macro drives its BIST pins,
compares the registered read data with the expected bit and keeps a fail bit.
The collar holds the macro's functional enables low from one cycle before
each change of ``BIST_EN`` to one cycle after, as the datasheet requires.
At the end ``bist_busy`` falls, ``bist_done`` rises and ``bist_pass`` shows
that every fail bit is 0. The end of BIST clears every channel-state valid
flag and resets every buffer and FIFO pointer. ``bist_done`` clears at the
next start.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Value
   * - ``clk``
     - core clock, southwest corner
     - 7.5 ns in ``func``, 40 ns in ``shift``
   * - ``pclk``
     - APB clock, asynchronous to ``clk``
     - 20 ns in ``func``, 40 ns in ``shift``
   * - ``func``
     - functional mode
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - scan shift mode
     - ``scan_en`` = 1, ``test_mode`` = 1, both resets held high

SRAMs, clock gates, synchronizers and reset synchronizers sit behind
wrappers (``sram_2p_256x32``, ``sram_1p_256x64``, ``clock_gate``,
``sync_2ff``, ``reset_sync``). In ``test_mode`` a mux after each reset
synchronizer passes the reset pin straight through. Clock gates use
``sg13g2_slgcp_1`` with its test enable on ``scan_en``.

Throughput and latency
----------------------

A lane takes at most 68 cycles for a window. Eight lanes then give
8 x 64 / 68 = 7.53 samples per cycle, against the 7.52 that 1,000 MS/s needs
at 133 MHz, so 68 is a hard ceiling. The 4 spare cycles cover the switch
between packets. Channel state moves while the previous packet still decodes.

A primitive reaches ``m_axis_tdata`` within 20 cycles of the decode of the
sample that closes its hit, when the output is idle and no earlier window is
pending. On an idle block the decoder starts a packet at most 10 cycles after
its last word is accepted at the top's input port, and decodes one sample per
cycle from then on. Seen from the ports, a hit closed by sample 63 therefore
reaches the output at most 63 + 10 + 20 = 93 cycles after the packet's last
word.

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
   * - Decoder output to primitive formed (pedestal, filter, hit finder)
     - 7
   * - Lane output register
     - 1
   * - Partition merge and output register
     - 2
   * - Spine register slices
     - 2
   * - Top merge
     - 2
   * - Output FIFO, bypassed when empty
     - 1
   * - Output register
     - 1
   * - Total, 4 cycles to spare
     - 16

The decode of a sample is the cycle in which the decoder's length loop takes
its codeword, one cycle before the sample leaves the decoder, so the bound
counts the table's 16 cycles and that one. The output is idle and no
earlier window is pending when the end-of-window beat of the window before
has left ``m_axis`` since ``run`` was last set, ``m_axis_tready`` stays high
from the decode to the primitive's beat, and no other beat leaves in
between. After ``run`` rises, a primitive of the first window can wait for
the first item of every enabled partition, and the bound does not apply to
it. The probe build of the testbench (``make bench-probe``) measures every
such primitive at 17 cycles.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition is a rectangle of 1,700 x 1,580 um. We size it from its four
macros and the synthesized cell area, at the 53% utilization that the
requirements set, counted over macros and cells together.

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Size (um)
     - Count
     - Area (mm2)
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - channel state
     - 784.48 x 118.78
     - 2
     - 0.186
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - packet buffer
     - 702.83 x 136.97
     - 2
     - 0.193

The macros take 0.38 mm2. The plan's 17,600 cells would have come to about
0.42 mm2 after scan and repair, for an outline of 1,700 x 880 um. The width
is set by the row of state macros: two of them side by side are 1,569 um
wide, and 1,700 um leaves 131 um for the halos at both ends and between
them. The synthesized partition holds about 0.99 mm2 of cells once scan
flops replace plain ones and placement has repaired it, so it needs
(0.38 + 0.99) / 0.53 = 2.58 mm2, and 2.58 mm2 / 1,700 um = 1,520 um. We give
it 1,580 um, which places it at 51.4% (run ``p5``). The clock tree, hold
buffers and antenna diodes brought release 1.0's layout to 55.09% (sign-off
``sp13``), within the target of 53% +- 3%. The rewind and the mends of the
current RTL add about 4% of cells, and its final layout stands at 56.78%
(1,130,478 um2 of cells and 378,894 um2 of macros over a core of
2,658,372 um2, sign-off ``sp15``), over the target's upper bound of 56%
(``make floorplan-final`` fails). The outline was not enlarged for it: at
the architecture's ceiling of 1,670 um for the partition's height the same
cells would stand at about 53.7%, but that means a new floorplan of both
levels.

Partition placement
~~~~~~~~~~~~~~~~~~~

In the partition's frame the spine edge is south. The two state macros
sit side by side along the north edge, and the two packet buffers form a
second row about 130 um lower. Lane 0 is on the west in both rows. All four
macros are placed R0. Their pins are all on the macro's lower edge and face
south, towards the logic.

Every SRAM output goes straight into a register beside the macro's pin edge,
with no logic between. The read clock-to-output is 5.32 ns at the slow corner
(3.08 ns typical, 1.93 ns fast). With the 5% late derate and 0.225 ns of
setup uncertainty, 7.5 - 0.225 - 1.05 x 5.32 = 1.69 ns remain for the wire,
the register's setup and any clock skew between macro and register.

The 130 um channel between the rows holds the registers at the state macros'
pins and their BIST collars. Below it, only the state macro's write data,
read data, address and enables (about 140 wires a lane) pass the packet
buffers, through the 294 um that the row leaves free (1,700 - 2 x 702.83).
At 0.48 um on Metal2 and Metal4 those gaps hold 1,226 vertical tracks, and
with 60% of them counted as usable (about 736) they take the 280 wires
easily. The registers that gather and scatter the four state words sit beside
the pedestal and filter, not in the channel, since the full 256-bit words of
both directions would need 512 wires a lane.

The placer does not keep to this by itself. Left free, it filled the channel
and the gaps with filter and hit-finder logic, and global routing overflowed
by 3,739 across the whole row (run ``p8``). Soft placement blockages over the
channel and the three gaps keep the global placer out, while the legalizer
can still put the macros' hold and repair buffers there. With them the
partition routes with no overflow.

Below the second row, about 490 um remain for the logic. Each lane has a
column under its own packet buffer, with the decoder against the buffer's
pins and the pedestal, filter and hit finder below it. The intake, the remap
table and the partition merge sit in the middle, next to the pins.

Every signal pin is on the south edge, in groups around the ``clk`` pin at
the middle of the edge (streams, the narrow configuration port, status, BIST
and scan, about 220 pins at a pitch of four 0.48 um tracks). The ``clk`` pin
sits at the middle so that the branches to the four copies at the top come
out equal. The supply pins are the TopMetal1 straps (see Power grid).

Top outline
~~~~~~~~~~~

The top is 3,550 x 3,520 um (12.5 mm2). From west to east it holds a 60 um
margin, a partition, the 30 um channel, a partition and a second 60 um
margin (60 + 1,700 + 30 + 1,700 + 60 = 3,550 um). From south to north it
holds a partition, the 360 um spine and a partition (1,580 + 360 + 1,580 =
3,520 um). The partitions reach the north and south edges.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Lower-left corner (um)
     - Orientation
   * - ``u_part0``
     - northwest
     - (60, 1940)
     - R0
   * - ``u_part1``
     - northeast
     - (1790, 1940)
     - R0
   * - ``u_part2``
     - southwest
     - (60, 0)
     - MX
   * - ``u_part3``
     - southeast
     - (1790, 0)
     - MX

The southern partitions are mirrored about the x axis, which turns their pin
edge and their macros' pins north, towards the spine.

The 30 um channel between the west and east columns is the widest plain
channel that the requirements allow. It holds a VDD and a VSS TopMetal1 strap
and no cells. The west margin carries the clock trunk from the southwest
corner to the spine, with its buffers on rows inside the margin, beside a VDD
and a VSS TopMetal1 strap. We give the straps about half of the 60 um and the
trunk's rows the other half. The east margin has the same straps and no
trunk, and is kept at 60 um so that the grid is the same on both sides.

Spine
~~~~~

The spine runs the full width between the northern and southern partitions
(y = 1,580 to 1,940 um). From west to east it holds:

* the input register slices of the four streams, next to their pins
* the configuration-port registers of each pair, beside that pair's pins
* in the middle, the register file, the partition output slices and the top
  merge
* at the east end, the two output FIFO macros side by side (R0, pins facing
  south) at mid-height of the spine, the FIFO control, the output register,
  the APB bridge and the BIST controller, next to their pins

The two FIFO macros and the top's cells set the spine's cell area. Horizontal
routing at the top is on Metal3 and Metal5 at 0.42 um, so a 360 um spine
holds 1,714 tracks, of which we count about 1,030 as usable. The widest
cross-section lies beside the eastern pair's pins, where their streams and
ports meet the wires that run along the spine. The FIFO macros reach over the
eastern pair's pin range, so they sit at mid-height of the spine and leave
channels of about 110 um above and below them for the wires to those pins.

.. list-table::
   :header-rows: 1

   * - Wires
     - Count
   * - primitive streams of the eastern pair, to the middle
     - 132
   * - input streams of the eastern pair, from the west edge
     - 70
   * - configuration ports of the eastern pair (address, write data, strobes,
       read data)
     - 110
   * - ``stat_*`` and ``bist_*`` signals of the pair
     - 44
   * - merged stream to the output register
     - 66
   * - APB handshake and scan chains
     - 90
   * - Total
     - about 510

This is about half of the usable tracks. An earlier plan carried the whole
configuration (about 1,500 static wires a partition) along the spine, which
came to about 1,830 wires and could not route, so the settings registers now
sit in each partition (see the design review). The congestion map of the
first placed top is read in any case.

Clock tree
----------

``clk`` enters on the south edge inside the west margin, beside the chip's
clock source, with ``rst_n`` next to it. The trunk is a chain of
``sg13g2_buf_16`` that runs north up the margin to the spine's centre line
(1,760 um) and east along it towards the branch point halfway between the
partition columns' clock pins (1,775 um). One buffer stands at the pin and
the others about 530 um apart, and the last one stops 300 um short of the
branch point because five buffer inputs wait there. Trunk and branch nets
are routed at twice the width and spacing, on Metal4 and above.

From the branch point four equal chains of three buffers run to the
partition clock pins. Each crosses the spine to a line 55 um from its
partition's pin edge, in the channel between that edge and the FIFO SRAMs,
and follows it to the pin, about 1,000 um in all. A fifth buffer at the
branch point is the tap of the top's own tree, which the tree builder builds
below it in clusters of 8. The FIFO SRAMs' clock pins are driven beside the
nearest leaf of that tree, so they are clocked with the registers around
them. ``pclk`` drives only the APB bridge and gets a tree of its own. The
shift mode uses the same trees.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (ns)
     - With the 5% late derate (ns)
   * - ``clk`` pin to partition ``clk`` pin
     - 2.0
     - 2.1
   * - Partition ``clk`` pin to its registers
     - 2.0
     - 2.1
   * - Insertion delay
     - 4.0
     - 4.2

The limit is 5.1 ns, which leaves 0.9 ns. A split of 3.0 ns and 2.0 ns
would read 5.25 ns once derated.

Skew across the hierarchy must stay within 0.7 ns. The top's own registers
are therefore balanced to the mean arrival at the partition pins plus the
partition's internal latency, which is 4.0 ns on the budget. That latency
is taken midway between the partition's earliest and latest register,
since skew is the spread from the earliest sink to the latest and the
partition's registers crowd the upper end of their range. A script of ours
reads the latencies from the partition's routed database, one corner a
session, and writes them beside the partition's timing views. A chain of delay
cells and buffers in front of the tap makes up the difference. Its cells gain
about 2.3 times their delay from the fast to the slow corner, against 2.0 for
the partition's branch and tree, so the balance is set for the smaller miss
at the worse corner. The port
registers at both ends of the spine (input slices in the west, output
register in the east) are also balanced to each other, because the sign-off
timing holds registers on port paths close to their mean arrival.

Inside the partition every register hangs from a clock gate of its own
leaf cluster. Before the tree is built, ``clock_gates.tcl`` splits the
registers of each gate into clusters of at most 4 within 90 um of
half-perimeter and puts a clone of the gate beside each one, with the
original's enable. The ungated registers get clusters of the same kind
behind gates whose enable is tied high. The tree builder then sees one kind
of sink, the gates' clock pins (and the 12 SRAM clock pins), and builds one
balanced tree on ``clk``. Each register is exactly one gate below that
tree at every corner, so no delay chain balances gated against ungated
branches. The gated nets get no tree of their own. The bound of 4 comes from
the clock slew limit of 150 ps at the typical corner: ``sg13g2_slgcp_1``,
the library's only clock gate, drives four registers at about 0.10 ns and
eight at 0.16 ns. The final partition was built with the bound of 4 at the
tree, so its third ECO round found no leaf to split (``clock_split.tcl``,
0 of 2,630 gates). The fourth round (``slew_list.tcl``, ``slew_fixes.tcl``)
found no clock pin over 145 ps on the sign-off's extraction of the third
round, and put a buffer beside each of the 5 state-macro inputs that were
over their slew limit at the slow corner. The final partition has 2,630
leaf gates and a worst clock slew of 141.3 ps at the typical corner
(``sp15``, ``runs/clean_build4.rst``, ``runs/build_cb5.rst``).

The paths from the code-limit registers into the lanes' decoders are timed
over two cycles. A configuration write is refused unless the partition is
idle, so a busy decoder never sees a code limit that changed at the clock
edge before. In every run, the probe build of the testbench (``make
bench-probe``) checks exactly that, and a run that forces such a change must
fail.

Note that the derate acts on each sink alone below the branch point. Every
nanosecond that two sinks do not share can differ by up to 0.1 ns, late on
one and early on the other. For example, with 1.0 ns in a branch and 2.0 ns
in the partition, registers in two partitions can differ by 0.3 ns from the
derate alone, which leaves 0.4 ns for the tree itself. The trunk therefore
carries as much of the top's 2.0 ns as it can.

Flat timing
~~~~~~~~~~~

Sign-off times each level alone, and the top sees a partition only through
its Liberty view, so its clock figures leave out the partition registers.
We therefore also time the block flat (``make flat-timing``).
``scripts/flat_timing.tcl`` links the top's final netlist with the
partition's final netlist in each of ``u_part0`` to ``u_part3``, reads the
top's SPEF and the partition's SPEF once for each instance
(``read_spef -path``), and reads the top's SDC of one mode, in one OpenSTA
session for each mode and corner. It fails on a missing file, a link or
parasitics problem, negative setup or hold slack, or a clock over its
limits. The netlist and SPEF of a level always come as a pair from one
database, the sign-off's export and extraction where a sign-off run has
written them.

The sinks are the clock pins of every flip-flop and latch in the top and in
the four partitions. A clock gate's own clock pin is no sink, and the SRAM
clock pins are listed apart and not judged. For each sink we take the
latency of its active clock edge from the clock port, with the port's
driving cell, late with the 1.05 derate and early with 0.95.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
   * - insertion delay
     - the largest late latency, at most 5.1 ns
   * - skew
     - the largest late latency less the smallest late latency, at most
       0.7 ns
   * - skew bound
     - the largest late latency less the smallest early latency, printed and
       not judged
   * - partition pin arrival
     - the smallest late latency at a cell input on the net of the
       partition's ``clk`` pin

The two parts of the insertion delay are printed beside their budgets above
and are not judged, since only their sum is limited. The limits apply to
each clock's tree alone.

Power grid
----------

Static drop is limited to 2% per rail at 1.25 times the power-virus power.
Drop scales with current. At the virus power itself, which the sign-off
analysis uses, the hierarchy may therefore drop 2% / 1.25 = 1.6%. Drops in
the two levels add, and we give 0.6% to the partition and 1.0% to the top.
At the typical supply of 1.20 V these are 7.2 mV and 12.0 mV, 19.2 mV in
all.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Use
   * - partition
     - Metal1
     - horizontal
     - cell rails
   * - partition
     - Metal5
     - horizontal
     - straps over the SRAMs only, across their Metal4 supply pins
       (``VDD!``, ``VDDARRAY!``, ``VSS!``)
   * - partition
     - TopMetal1
     - vertical
     - straps at 100 um pitch for each rail, stacked straight down to the
       Metal1 rails, which are the partition's supply pins. pdngen draws them
       10 um wide, and after routing they are widened to 30 um
   * - top
     - Metal1, Metal5
     - horizontal
     - rails and straps for the spine's cells and the two FIFO macros
   * - top
     - TopMetal1
     - vertical
     - wide straps in the west and east margins, the channel and the spine
   * - top
     - TopMetal2
     - horizontal
     - 20 um straps at 80 um pitch for each rail across the whole die,
       joined to every partition TopMetal1 strap that they cross, and the
       taps

Five VDD and five VSS taps on TopMetal2 lie along the north and south edges
and are fed from the chip's ring. Each edge carries five taps that alternate
between the rails (VDD, VSS, VDD, VSS, VDD from west to east on the north
edge, and the reverse on the south edge). Each rail is thus fed from both
edges. A tap is 100 um of the rail's outermost TopMetal2 strap, fed at five
points 20 um apart. The taps are the supply sources of the top's IR
analysis, and the partition's analysis is fed at the points where the top's
TopMetal2 straps cross its TopMetal1 straps (340 points for each rail, taken
for the north-west partition). ``scripts/power_sources.tcl`` writes both
lists from the layout into the sign-off configuration.

TopMetal2 runs east to west, so current from the north and south edges
reaches the spine mostly through the partitions' TopMetal1 straps. Their
width and pitch are sized for the top's current as well as the partition's
own. The channel straps alone would not do, since feeding the two FIFO
macros through a 13 um strap there drops 11.9 mV, nearly the top's whole
share. The partition's IR run is fed only where the top's TopMetal2
straps cross it, not along the whole length of its pins. On the first placed
top we check whether the top's analysis conducts through the partitions'
TopMetal1 pins. It does not (run ``t1``): with the top's own straps removed,
OpenROAD reports the grid as unconnected although the metal connects through
the partitions, so a flat analysis of ours over both levels stands in for that
part.

Flat IR analysis
~~~~~~~~~~~~~~~~

The top's own analysis does not conduct through the partitions' TopMetal1
pins, so we judge the drop across the hierarchy on a flat database of our
own (``make ir-flat``). It is built at run time from the final databases of
both levels. Each partition copy has its cells, SRAMs and supply wires and
vias copied into the top in its own orientation (R0 in the north, MX in the
south), its supply pins are joined by ``global_connect``, and the partition
instance is removed. Signal wiring is left out. Every instance then draws
the power that the sign-off found for it in the virus run, with the
partition's figures used for every copy, and the grid is fed at the top's
taps. The sign-off power is taken at the typical corner, so the solver runs
at 1.20 V and the worst drop on each rail is given as a share of 1.20 V. It
must stay within 1.6% at the virus power and within 2% at 1.25 times that
power (``make ir-flat-125``). ``make ir-maps`` draws both rails at each level.

Straps and wide lines
~~~~~~~~~~~~~~~~~~~~~

Metal5 is horizontal here, the same direction as the rows, so the partition's
core has no Metal5 straps. pdngen cannot stack the rails through a strap that
runs along them, and the rails therefore rise straight to TopMetal1. Metal5
straps lie only over the SRAMs, across their Metal4 supply pins.

TopMetal2 lines wider than 5 um must keep 5 um apart wherever they run side
by side for more than 50 um (the kit's rule TM2.bR). This holds for straps,
taps and rings too, and we measure it on the final layout with a check of our
own (``make tm2-spacing``).

The hot spots expected are the trunk buffers near the root and the
SRAM-dense partition corners, where the power virus draws the most current.
They are cleared with local straps and vias and by spreading clock buffers.
Straps added there take Metal5 tracks that the partitions need. Each fix is
therefore checked against the partition's congestion as well as its IR map,
and keeps an IR map from before and after.

Test
----

The block has full scan with clock gating. Each clock gate is a
``clock_gate`` wrapper around ``sg13g2_slgcp_1``, whose test enable is
driven by ``scan_en``. Gated registers therefore shift. There are 20 chains.
Each partition has four, the top has three on ``clk``, and the top's
``pclk`` registers form a chain of their own, so no chain crosses between
the two clocks. The partitions' chains run from the top's scan inputs to its
scan outputs without joining the top's chains, in the bit order that the
interface document gives. Chain lengths are balanced within each level and
are known once scan has been inserted. No chain ends on the first stage of a
synchronizer.

In the shift mode ``scan_en`` and ``test_mode`` are 1, both resets are held
high, and both clocks run at 25 MHz. The mux after each reset synchronizer
then passes the reset pin straight through, so shifting through a
synchronizer cannot reset the registers behind it. Outside ``test_mode`` the
scan outputs are held at 0 and are constant in the functional mode. A
scan shift simulation of each final netlist (``make scan-shift-partition``
and ``scan-shift-top``) finds every chain in the netlist itself, passes an
alternating and a random pattern through it, and requires each bit on the
chain's scan output exactly the chain's length in cycles after it was
shifted in. Every flop of both levels is on a chain, and the clock gates'
latches are the only storage outside them.

Memory BIST has a section above. One March C- controller at the east end of
the spine tests all 18 macros together, with ten accesses to each of the 256
addresses, through a collar beside each macro. It is started only when the
block is idle and leaves ``bist_pass`` and one fail bit per macro in the
register file. BIST must pass in simulation on the final netlist. The
bench's ``bist`` run does so on the final netlists of both levels
(``make bist-gate``), with zero-delay cell models and the kit's SRAM models,
from a random start state. The same target plays the ``bist_fault`` run,
which sticks one read-data bit of a packet buffer, a channel state macro and
an output FIFO macro in turn and expects exactly that macro's ``BIST_FAIL``
bit with ``bist_pass`` at 0, so BIST is seen to fail as well as to pass.

Sizes
-----

The first synthesis (Yosys mapped to the slow library, no scan, macros as
black boxes) counted the cells below, with ``TAPS`` at 6. The run and its
figures at eight taps are in the run records.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, mapped
     - Plan
   * - Lane (decoder, symbol look-up, pedestal, filter, hit finder, state
       port, queues), each of two
     - about 13,400
     - 7,000
   * - Intake and remap table
     - about 6,300
     - 2,000
   * - Configuration store
     - about 2,900
     - in the top
   * - Partition merge and collars
     - about 2,200
     - 1,600
   * - Partition
     - 38,227
     - 17,600
   * - Top's own logic
     - 13,977
     - 12,000
   * - Block, four partitions and the top
     - about 167,000
     - 82,400

A partition comes to more than twice the plan. The library has no full-adder
cell, so each 8 x 15 multiply of the filter maps to about 600 cells, and each
tap adds about 750 cells to a lane. Flops take half the cell area. ``TAPS``
is set to 6, the value in the accepted range that comes nearest the plan.
Nothing is added or removed to reach a size.

These counts are from ABC's area script. The partition is now mapped with
its delay script, which gives the decoder's one-cycle loop 41 cells in place
of 63 before placement, and the partition's logic 40,017 cells of
757,184 um2 in place of 49,869 of 742,472, buffers aside. The top keeps the
area script. The run records give the trial.

RTL freeze
----------

The RTL is frozen at commit 7d64546, after the first runs through routing
called for two changes: the decoder's one-cycle loop was shortened so that
flat synthesis meets timing under the size ceiling, and the pedestal's
accumulator is compared as a signed number. From the freeze on, every RTL
change cites a report, a review finding or a failing test. The outlines of
both levels and the partition's measured utilization are given in the
README, for the limits.

