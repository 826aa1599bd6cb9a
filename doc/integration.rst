Integration notes
=================

``tpg_top`` is a hard block of 3,550 x 2,120 um in IHP SG13G2. It takes four
compressed 32-bit AXI4-Stream inputs on its west edge, one for each of its
128-channel partitions, and sends one 64-bit stream of trigger primitives
from its east edge, where its APB3 port also sits. The core clock enters at
the southwest corner. Ports, formats and registers are given in the interface
document and the behaviour in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Functional mode
     - Shift mode
     - Notes
   * - ``clk``
     - 133 MHz (7.5 ns)
     - 25 MHz
     - from the chip's clock source beside the southwest corner
   * - ``pclk``
     - 50 MHz, asynchronous to ``clk``
     - 25 MHz
     - drives only the APB bridge
   * - ``rst_n``
     - active low, at least 60 ns
     - held high
     - asserted asynchronously, released through a reset
       synchronizer inside the block
   * - ``presetn``
     - active low, at least 60 ns
     - held high
     - as ``rst_n``, in the ``pclk`` domain

The resets need no synchronizing outside the block and may be applied alone
or together. While ``rst_n`` is low, and for three ``clk`` cycles after it
rises, every ``sN_axis_tready`` and ``m_axis_tvalid`` is low. The shift mode
is ``scan_en`` and ``test_mode`` both at 1. In the functional mode both must
be 0.

Input streams
-------------

Each source drives one ``sN_axis`` stream with packets of one channel and one
window, as the interface document gives them. ``tready`` can be low at any
time, and a header is taken only when the lane behind it has room for the
whole packet.

After each reset, and after each rising edge of ``CTRL.run``, the intake drops
words up to and including the first word with ``tlast``. A source must
therefore send one word with ``tlast`` set (any value) before its first
packet. Without it, the first packet is dropped.

Window numbers advance by 0 to 3 from one accepted header to the next. After
a longer gap the partition resynchronizes on the fourth header in a row that
gives the same new window (``RESYNC``), and the three before it are dropped. A
source that steps its window backwards is recovered only by clearing and
setting ``run``.

When ``run`` is cleared, ``tready`` falls at the next packet boundary. The
source should finish the packet in flight within 1,024 ``clk`` cycles, or the
packet is dropped and counted as ``ABANDON``. It then holds its data until
``run`` is set again, and starts with the one-word packet above.

A source whose link is down stalls the top merge, which waits for that
partition's windows. Clearing its bit in ``PART_EN`` releases the merge at
once, and the write is accepted while the block runs.

Output stream
-------------

``m_axis_tready`` may be low at any time, and nothing is lost while it is.
Each window ends with one end-of-window beat (``m_axis_tlast`` high), and the
order of primitives inside a window is free. After ``run`` is cleared, the
block reaches idle only once the sink has taken the remaining beats.

APB
---

The port is APB3 with a 12-bit byte address, bits 1 and 0 ignored. Each
access crosses to ``clk`` and back, and the number of wait states is not
fixed. The master must wait for ``apb_pready``. An access to an address that is
not listed completes with ``apb_pslverr`` high and reads 0. A write is refused
the same way, and changes nothing, when its register is marked idle only and
the block is not idle, or when it sets ``run`` while BIST or clear-state is
busy. Reads of listed registers are never refused.

The first access may start in the first ``pclk`` cycle after ``presetn``
rises. An access started within 100 ns after ``rst_n`` rises may wait longer
for its answer but completes normally.

Bring-up
--------

The block comes out of reset idle, with ``run`` clear and the default
settings. Normal bring-up is:

#. Start both clocks, hold ``rst_n`` and ``presetn`` low for at least 60 ns
   and release them.
#. Read ``ID`` (0x54504701) and check that ``STATUS.idle`` is 1.
#. Write the code table (``CODE_LIMIT``, ``CODE_INDEX``, ``SYMBOL``,
   ``ESCAPE``), ``COEF``, ``THRESHOLD``, ``GAP``, ``PED_LIMIT``, the
   ``REMAP`` tables and ``PART_EN``.
#. Set ``CTRL.run``.
#. Let each source send its one-word packet and then its data.

To change a setting, clear ``run``, let the sources stop and the sink drain,
wait for ``STATUS.idle``, write, and set ``run`` again. ``CMD.clear_state``
may be written while idle when the next run must not continue the channels'
history.

BIST may be run only while idle, for example between steps 2 and 3 or after
a stop. Write ``CMD.bist_start``, wait for ``STATUS.bist_done``, and read
``bist_pass`` and ``BIST_FAIL``. BIST clears the channel state, and the next
run starts each channel afresh.

Supply
------

Five VDD and five VSS taps on TopMetal2 lie along the north and south edges
and must be fed from the chip's ring. Each edge carries five taps that
alternate between the rails (VDD, VSS, VDD, VSS, VDD from west to east on the
north edge, and the reverse on the south edge). Their exact positions and
widths come with the block's LEF. The block's static drop, at most 2% per rail
at 1.25 times its power-virus power, counts from these taps. The ring's drop
is outside it. TopMetal2 of the ring that runs beside the block's
wide TopMetal2 lines for more than 50 um must keep 5 um from them.

Pins
----

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Edge
   * - core clock and reset
     - ``clk``, ``rst_n``
     - south, inside the west margin
   * - compressed streams
     - ``sN_axis_*``, N = 0 to 3
     - west, at the spine (y = 880 to 1,240 um)
   * - test inputs
     - ``scan_en``, ``test_mode``, ``scan_in[19:0]``
     - west, at the spine
   * - primitive stream
     - ``m_axis_*``
     - east, at the spine
   * - APB3
     - ``pclk``, ``presetn``, ``apb_*``
     - east, at the spine
   * - test outputs
     - ``scan_out[19:0]``
     - east, at the spine
   * - supply
     - five VDD and five VSS taps on TopMetal2
     - north and south

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
     - Mode
   * - ``sN_axis_*``
     - ``clk``
     - 0.0 to 3.0
     - 0.0 to 3.0
     - functional, shift
   * - ``m_axis_*``
     - ``clk``
     - 0.0 to 3.4
     - 0.0 to 3.4
     - functional, shift
   * - ``apb_*``
     - ``pclk``
     - 0.0 to 10.0
     - 0.0 to 10.0
     - functional, shift
   * - ``scan_*``
     - ``clk``, ``pclk``
     - 0.0 to 10.0
     - 0.0 to 10.0
     - shift

Every port is timed with an ``sg13g2_buf_4`` driver and 20 fF of load. The
delays count from the mean clock arrival at the block's registers on those
ports, not from the clock pin. For example, an input delay of 3.0 ns means
that the data reaches ``s0_axis_tdata`` at most 3.0 ns after the clock edge
reaches the input slices. Likewise, an output delay of 3.4 ns means that
``m_axis_tdata`` is valid at the pin 7.5 - 3.4 = 4.1 ns after the edge reaches
the output register. A neighbour should balance its clock to that
latency. The table gives it as the sign-off timing of the routed top (run
``st5``) measured it, with extracted parasitics, midway between the early
and late derates.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean ``clk`` latency at the port registers (ns)
     - Mean ``pclk`` latency at the APB registers (ns)
   * - slow (1.08 V, 125 C)
     - 4.04
     - 0.55
   * - fast (1.32 V, -40 C)
     - 1.84
     - 0.24
   * - typical (1.20 V, 25 C)
     - 2.62
     - 0.35

Measured figures
----------------

The points that this note once left open are settled as follows.

* The partition outline is 1,700 x 1,580 um and ``TAPS`` is 6 (the
  specification's Floorplan and Sizes sections).
* The configuration store sits in the partitions behind a narrow port, and
  the two output FIFO macros lie side by side at mid-height of the spine's
  east end (design review DR-15 and DR-16).
* At the power-virus workload a partition draws 74.4 mW and the block about
  349 mW at the typical corner (sign-off runs ``sp6`` and ``st5``). The
  static drop is 0.08% in the partition, 0.86% at the top (an estimate, the
  partitions drawing what their views state), and 0.83% over the hierarchy
  in the flat analysis (1.04% at 1.25 times the virus power), which stands
  in because the top's analysis does not conduct through the partitions'
  TopMetal1 pins.
* Each supply tap is 100 um of the rail's outermost TopMetal2 strap, 20 um
  wide, centred at x = 355, 1,065, 1,775, 2,485 and 3,195 um on the north and
  south edges (the specification's Power grid section).
* The partition has four chains of 1,801 flops, and the top's own chains
  hold 1,285 or 1,286 flops on ``clk`` and 87 on ``pclk``. At 25 MHz a full
  shift of the longest chain takes 72 us.
