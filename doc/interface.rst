Interface
=========

This document gives everything that can be seen at the ports of ``tpg_top``
and ``tpg_partition``: the ports, the packet and primitive formats, the
register map and the outcome wherever two requests meet on one address or
resource. The behaviour behind the ports is in the specification.

Top-level ports
---------------

Every port is synchronous to the clock named in the table. Reset values hold
while the reset of that clock domain is asserted and for the length of its
synchronizer after release (three cycles of ``clk`` for the core side).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Description
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 133 MHz (7.5 ns) in functional mode, 25 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - Core reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     -
     - APB reset, active low, asserted asynchronously
   * - ``sN_axis_tdata``
     - in
     - 32
     - ``clk``
     -
     - Compressed stream of partition N (N = 0 to 3)
   * - ``sN_axis_tvalid``
     - in
     - 1
     - ``clk``
     -
     - Word valid
   * - ``sN_axis_tlast``
     - in
     - 1
     - ``clk``
     -
     - Last word of a packet
   * - ``sN_axis_tready``
     - out
     - 1
     - ``clk``
     - 0
     - Word accepted when ``tvalid`` and ``tready`` are both high
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - 0
     - Primitive or end-of-window beat
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - 0
     - Beat valid
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - 0
     - High on end-of-window beats, low on primitives
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     -
     - Beat taken when ``tvalid`` and ``tready`` are both high
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     -
     - Byte address; bits 1 and 0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     -
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     -
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - 0
     - Read data, valid while ``apb_pready`` is high in a read
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - 0
     - Ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - 0
     - Refused access, valid while ``apb_pready`` is high
   * - ``scan_en``
     - in
     - 1
     -
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     -
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 20
     - ``clk``, ``pclk``
     -
     - Chain inputs: bits 0 to 15 the partitions (4 each, partition p on
       bits 4p to 4p+3), 16 to 18 the top's ``clk`` chains, 19 the ``pclk``
       chain
   * - ``scan_out``
     - out
     - 20
     - ``clk``, ``pclk``
     - 0
     - Chain outputs, in the order of ``scan_in``, held at 0 while
       ``test_mode`` is low

Packet format
-------------

A packet is a run of 32-bit words on one ``sN_axis`` stream, ending with the
word that has ``tlast`` set. It carries one window of 64 samples of one
front-end channel.

.. list-table:: Header word (word 0)
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:24
     - marker
     - ``8'hA5``
   * - 23
     - reserved
     - sent as 0, ignored
   * - 22:16
     - channel
     - front-end channel, 0 to 127
   * - 15:0
     - window
     - window number, wrapping at 16 bits

Words 1 onward hold a bit stream, packed from bit 31 of word 1 downward and
padded with zeros to a whole word. The stream starts with the first sample as
14 raw bits. Each of the other 63 samples follows as one codeword of the
canonical code. The codeword gives a symbol. Symbols 0 to 63 and 65 to 127 are
the differences +0 to +63 and -63 to -1 from the previous sample (the symbol
is the difference in 7-bit two's complement). Symbol 64 is the escape, and its
codeword is followed by the sample as 14 raw bits. A sample is the previous
sample plus the difference, modulo 2^14.

A codeword has 1 to 18 bits, so one sample never takes more than 32 bits.
The code length is found from 18 bits, which near the end of a packet may
reach past its last word. Bits past the end of the packet's words read as 0. The
shortest legal packet has 4 words (header, 77 bits) and the longest 65
(header, 14 + 63 x 32 bits). A packet may carry more words than its samples
need. The words after the last sample are ignored.

Example: with the first sample 1000, the code ``0`` for difference 0 and ``10``
for +1, the samples 1000, 1000, 1001 start the stream with
``00001111101000 0 10``.

Primitive format
----------------

The output carries two kinds of 64-bit beats, told apart by bits 63:62.

.. list-table:: Primitive (type ``2'b01``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - type
     - ``2'b01``
   * - 61:52
     - detector
     - detector channel from the remap table
   * - 51:36
     - window
     - window in which the hit closed
   * - 35:30
     - end
     - sample index (0 to 63) of the sample that closed the hit
   * - 29:23
     - span
     - samples from the first to the last over-threshold sample, inclusive,
       saturating at 127
   * - 22:12
     - peak
     - largest filter output in the hit, saturating at 2047
   * - 11:0
     - sum
     - sum of the over-threshold filter outputs, saturating at 65535, divided
       by 16 (bits 15:4 of the saturated sum)

.. list-table:: End-of-window beat (type ``2'b10``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - type
     - ``2'b10``
   * - 61:52
     - reserved
     - 0
   * - 51:36
     - window
     - window closed by this beat
   * - 35:0
     - reserved
     - 0

.. list-table:: Restart beat (type ``2'b11``), partition output only
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - type
     - ``2'b11``
   * - 61:52
     - reserved
     - 0
   * - 51:36
     - window
     - first window after a rewind
   * - 35:0
     - reserved
     - 0

A partition sends a restart beat after the end-of-window beat of its last
window before a rewind, and ahead of every beat of the windows after it. The
top merge takes restart beats and never passes one on, so the top output
carries types ``2'b01`` and ``2'b10`` only, and type ``2'b00`` is never sent.
On the top output ``m_axis_tlast`` equals bit 63.

Register map
------------

The register file is reached over APB3 and is clocked by ``clk``. Every
register is 32 bits wide. Bits not listed read as 0 and are ignored on
writes. An address that is not listed completes with ``apb_pslverr`` high and
reads 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x54504701
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW, always
     - 0
     - [0] ``run``
   * - 0x008
     - ``CMD``
     - WO, idle only
     - 0
     - [0] ``clear_state``, [1] ``bist_start`` (write 1 to start)
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x1
     - [0] ``idle``, [1] ``bist_busy``, [2] ``bist_done``, [3]
       ``bist_pass``, [4] ``clear_busy``
   * - 0x010
     - ``PART_EN``
     - RW, always
     - 0xF
     - [3:0] partition enables for the top merge
   * - 0x014
     - ``THRESHOLD``
     - RW, idle only
     - 64
     - [15:0] hit threshold, signed
   * - 0x018
     - ``GAP``
     - RW, idle only
     - 2
     - [3:0] samples below threshold that a hit may bridge
   * - 0x01C
     - ``PED_LIMIT``
     - RW, idle only
     - 16
     - [6:0] pedestal step limit, 1 to 127
   * - 0x020
     - ``ESCAPE``
     - RW, idle only
     - 0
     - [17:0] escape codeword, right-aligned, [28:24] its length; bits above
       the length are ignored
   * - 0x040 + 4k
     - ``COEF[k]``
     - RW, idle only
     - 0
     - [7:0] filter coefficient k, signed, k = 0 to 11
   * - 0x080 + 8(L-1)
     - ``CODE_LIMIT[L]``
     - RW, idle only
     - 0
     - [18:0] end of the codes of length L, left-aligned to 18 bits,
       exclusive, L = 1 to 18
   * - 0x084 + 8(L-1)
     - ``CODE_INDEX[L]``
     - RW, idle only
     - 0
     - [6:0] position in the symbol list of the first code of length L
   * - 0x200 + 4i
     - ``SYMBOL[i]``
     - RW, idle only
     - 0
     - [6:0] symbol at position i of the sorted list, i = 0 to 127
   * - 0x400 + 0x200p + 4c
     - ``REMAP[p][c]``
     - RW, writes idle only
     - c
     - [9:0] detector channel of front-end channel c of partition p
   * - 0xC00 + 0x20p + 4k
     - ``ERR[p][k]``
     - RO, write clears
     - 0
     - [15:0] error count k of partition p, saturating
   * - 0xC80
     - ``BIST_FAIL``
     - RO
     - 0
     - [17:0] one bit per macro, set when its test failed
   * - 0xC90 + 4p
     - ``REWIND[p]``
     - RO, write clears
     - 0
     - [15:0] rewinds of partition p, saturating

A write to a read-only register (``ID``, ``STATUS``, ``BIST_FAIL``) changes
nothing and completes without error. ``CMD`` reads as 0, and a write with
both bits set starts clear-state and BIST together. ``bist_pass`` is valid only
while ``bist_done`` is 1. ``bist_busy`` is high for
2,629 ``clk`` cycles, and ``bist_done`` rises 2,631 cycles after the ``clk``
cycle in which the core side performs the write.

Accesses marked "idle only" complete with ``apb_pslverr`` high and change
nothing unless ``STATUS.idle`` is 1. A write to ``CTRL`` that sets ``run``
while ``bist_busy`` or ``clear_busy`` is 1 is refused the same way. Reads are
never refused.

The code registers describe a canonical code. With the first 18 bits of the
stream as an unsigned number ``v``, the codeword length is the smallest L for
which ``v < CODE_LIMIT[L]``. Its symbol is at position
``CODE_INDEX[L] + ((v - CODE_LIMIT[L-1]) >> (18 - L))`` of the list, modulo
128, with ``CODE_LIMIT[0]`` taken as 0. The escape is found by comparing the
first ``ESCAPE`` length bits with the escape codeword, ahead of the table. The escape codeword need not lie inside the table's range.
A ``v`` at or above ``CODE_LIMIT[18]`` that matches the escape is an escape
(for example ``111`` with ``CODE_LIMIT[18]`` = 0x38000). A
``v`` at or above ``CODE_LIMIT[18]`` is not a codeword. The limits must not
decrease with L, as in every canonical code. With other contents the decode is
free.

.. list-table:: Error counters
   :header-rows: 1

   * - k
     - Name
     - Counts
   * - 0
     - ``LONG``
     - packets cut at 65 words
   * - 1
     - ``SHORT``
     - packets of fewer than 4 words, dropped
   * - 2
     - ``MARKER``
     - headers with a wrong marker, packet dropped
   * - 3
     - ``WINDOW``
     - headers outside the accepted window range, packet dropped
   * - 4
     - ``RESYNC``
     - forward window resynchronizations (``W - Wc`` in 4 to 32767). A
       rewind is counted in ``REWIND[p]``
   * - 5
     - ``ABANDON``
     - packets left incomplete after ``run`` was cleared, dropped
   * - 6
     - ``DECODE``
     - packets that ran out of bits or held a bad codeword, both lanes
   * - 7
     - ``DISCONT``
     - channel windows that did not follow the channel's last window, both
       lanes

.. list-table:: ``BIST_FAIL`` bits
   :header-rows: 1

   * - Bit
     - Macro
   * - 4p
     - partition p, lane 0 packet buffer
   * - 4p + 1
     - partition p, lane 0 channel state
   * - 4p + 2
     - partition p, lane 1 packet buffer
   * - 4p + 3
     - partition p, lane 1 channel state
   * - 16, 17
     - output FIFO, low and high word

APB transfers
-------------

Every access takes wait states while the request crosses to ``clk`` and the
answer crosses back. A read returns the register's value at the ``clk`` cycle
in which the core side performs the access. The number of wait states is not
fixed, and a bench must wait for ``apb_pready``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Configuration registers and ``REMAP`` writes
     - APB write against traffic
     - Refused unless idle, so the lanes only ever see static settings
   * - ``REMAP`` reads
     - APB read against intake look-ups
     - Both served in the same cycle; the read port is separate
   * - ``CMD.bist_start``
     - against traffic or a second start
     - Refused unless idle; a start while BIST runs is refused because the
       block is not idle
   * - ``CTRL.run``
     - set during BIST or clear-state
     - Refused with ``apb_pslverr``
   * - ``PART_EN``
     - write during traffic
     - Takes effect at once. A disabled partition's beats are taken and
       dropped by the top merge
   * - ``ERR`` and ``REWIND`` counters
     - write-to-clear in the cycle of an error
     - The clear wins and that error is not counted
   * - Packet buffer (two-port)
     - intake write against decoder read of one word
     - Cannot happen. A word is written only after the read of its previous
       contents has been captured, and read only after its write completed
   * - Output FIFO (two-port)
     - write against read of one word
     - Cannot happen, by the same rule; an empty FIFO is bypassed
   * - Partition merge
     - both lanes offer a primitive of the current window
     - Taken in alternating order; the order inside a window is free
   * - Top merge after a rewind
     - primitives of a partition that is out of step against the window
       that is open
     - They leave at once, in whatever window is open, and the window at
       which C steps back depends on how far each partition got. The order
       within each partition is kept
   * - Top merge
     - several partitions offer a primitive of the current window
     - Taken in rotating order; the order inside a window is free

Partition ports
---------------

``tpg_partition`` has every signal port on its south (spine) edge. Every input
and output is registered inside the partition with at most buffers between
pin and flop. The one exception is ``s_axis_tvalid`` and ``s_axis_tlast``,
which also reach the ``s_axis_tready`` flop through a few gates, so that the
intake knows the end of a packet in the cycle in which it takes the ``tlast``
word.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - Core clock, and the top's synchronized core reset, which the partition
       treats as asynchronous and releases through its own ``reset_sync``
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tready``
     - in, in, in, out
     - 32, 1, 1, 1
     - Compressed stream
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tready``
     - out, out, in
     - 64, 1, 1
     - Primitive stream with end-of-window beats. Because ``m_axis_tready``
       is registered inside, ``m_axis_tvalid`` is high for one cycle a beat
       and then low for at least one cycle, and the beat is taken if
       ``m_axis_tready`` is high in its cycle. A partition sends at most one
       beat every two cycles.
   * - ``cfg_run``
     - in
     - 1
     - ``CTRL.run``
   * - ``cfg_wr``
     - in
     - 1
     - One-cycle write of the word at ``cfg_addr``
   * - ``cfg_addr``
     - in
     - 9
     - Word address in the partition's configuration space (below)
   * - ``cfg_wdata``
     - in
     - 32
     - Write data
   * - ``cfg_rdata``
     - out
     - 32
     - The word at ``cfg_addr``, registered, valid at most 4 cycles after
       ``cfg_addr`` is stable at the pins
   * - ``cfg_clear_state``
     - in
     - 1
     - One-cycle pulse that clears every channel-state valid flag
   * - ``stat_idle``
     - out
     - 1
     - Intake stopped outside a packet, every buffer, lane and the merge
       empty, and every lane has closed its last window. It rises only once
       the last beat has been taken
   * - ``stat_err``
     - out
     - 10
     - One-cycle error pulses: 0 long, 1 short, 2 marker, 3 window,
       4 resync, 5 abandon, 6 and 7 decode (lane 0, lane 1), 8 and 9
       discontinuity (lane 0, lane 1). Bits 3 and 4 together are a rewind,
       which counts in neither ``WINDOW`` nor ``RESYNC``
   * - ``bist_en``
     - in
     - 1
     - BIST mode; the partition's pointers and valid flags are held clear
   * - ``bist_wr_en``, ``bist_rd_en``, ``bist_addr``, ``bist_data``
     - in
     - 1, 1, 8, 1
     - March step: write or read of one address with the background bit
       repeated across the word
   * - ``bist_exp``
     - in
     - 1
     - Expected bit for the read issued in this cycle; the collar compares
       it with the read data once that data has been registered
   * - ``bist_clear``
     - in
     - 1
     - Clears the fail bits
   * - ``bist_fail``
     - out
     - 4
     - Fail bits, in the order of ``BIST_FAIL`` bits 4p to 4p+3
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - Scan chains

Each partition keeps its own copy of the settings registers and its remap
table. The register file forwards settings and ``REMAP`` accesses over each
partition's configuration port. A settings write goes to all four partitions,
a settings read is answered by ``u_part0``, and a ``REMAP[p][c]`` access goes
to partition p alone. A forwarded read waits a fixed 12 cycles.

.. list-table:: Partition configuration space
   :header-rows: 1

   * - ``cfg_addr``
     - Register
   * - 0x005
     - ``THRESHOLD``
   * - 0x006
     - ``GAP``
   * - 0x007
     - ``PED_LIMIT``
   * - 0x008
     - ``ESCAPE``
   * - 0x010 + k
     - ``COEF[k]``, k = 0 to 11
   * - 0x020 + 2(L-1)
     - ``CODE_LIMIT[L]``, L = 1 to 18
   * - 0x021 + 2(L-1)
     - ``CODE_INDEX[L]``
   * - 0x080 + i
     - ``SYMBOL[i]``, i = 0 to 127
   * - 0x100 + c
     - ``REMAP[c]``, c = 0 to 127

The settings addresses are bits 10:2 of the APB address. Unlisted words read
0 and ignore writes. Fields and reset values are those of the register map.
