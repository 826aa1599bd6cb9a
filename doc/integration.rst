Integration notes
=================

``tpg_top`` is a hard block of 3,550 x 3,520 um in IHP SG13G2. It takes the
four compressed 32-bit AXI4-Stream inputs on its west edge, sends the 64-bit
primitive stream and serves the APB3 port on its east edge, and gets the core
clock and reset at the southwest corner. Five VDD and five VSS taps on
TopMetal2 along the north and south edges feed it from the chip's ring. Ports,
formats and registers are given in the interface document and the behaviour
in the specification.

On release 1.0's RTL both levels pass their own sign-off on the final
layouts, the partition in
run ``sp13`` and the top in run ``st11`` (SIGNOFF PASS), and flat timing
``f8`` over both passes. The layouts come from the clean build ``cb3``, one
uninterrupted ``make signoff`` from an empty build folder at commit
7d744bc. The project's own checks pass on the same layouts, the
partition's utilization included (see the end). The figures below come
from those runs and from ``make handoff`` on the same layouts.

Views
-----

``make handoff`` writes the views into ``build/handoff``, one folder for each
level and one for the activity, with ``MANIFEST.txt`` giving the size and
sha256 of every file. The chip needs the ``tpg_top`` folder and the activity.
The partition's folder is there for a rebuild of the top.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tpg_top.gds``
     - the final layout, with the four partitions and the SRAMs merged
   * - ``tpg_top.lef``
     - the abstract, with antenna data on every signal pin
   * - ``tpg_top.v``
     - the netlist, antenna diodes included, so that it pairs with the SPEF
       and matches the GDS
   * - ``tpg_top_slow.spef``, ``_typ``, ``_fast``
     - the sign-off's extraction at each corner (run ``st11``)
   * - ``tpg_top_slow.lib``, ``_typ``, ``_fast``
     - the timing view of each corner, each written in a session of its own
   * - ``tpg_top_slow.latency``, ``_typ``, ``_fast``
     - the clock latency at the port registers, by port
   * - ``tpg_top_func_slow.sdc``, ``_typ``, ``_fast``, and the same for
       ``shift``
     - each mode's constraints at each corner, with every value written out
   * - ``activity/virus.saif``
     - the power-virus activity at every cell pin and net of both levels,
       over the window that the sign-off's power analysis counts, with a
       README

The timing views are written from the implementation constraints without
their port drivers, since ``write_timing_model`` would fold a driving cell
into every arc and the chip adds its own. They keep the shift arcs as well as
the functional ones, and they hold the block's own clock latency in their
arcs, so chip timing with them needs no latency of its own for the block. The
partitions enter them through the partition's own views, written from the
sign-off's extraction of the partition at each corner, so the arcs that reach
into a partition are timed on the same parasitics as the partition's
sign-off. Flat timing ``f8`` covers the paths inside the partitions.

OpenSTA reads the activity with ``read_saif -scope TOP/tpg_tb/dut``, and
its README gives the window and how the run was made.

Each mode's SDC is handed off once for each corner, with every value and
object written out and every exception keeping its reason. The port delays
count from the clock arrival at one named register, the one nearest the mean
arrival at that corner, as the sign-off counts the port budgets, and each
file gives that register and its arrival in a comment. A timer without
``-reference_pin`` can add that arrival to the budgets. ``make handoff``
reads each file back in a plain OpenSTA session with the hand-off netlist,
that corner's Liberty and SPEF, and fails on any warning or error, or when
the file times the netlist differently from its source.

The LEF blocks Metal1 to TopMetal2 over the whole outline, so no chip wiring
may cross the block. Its supply pins are the TopMetal2 straps.

Outline and pins
----------------

The die is 0 0 3550 3520 um and the core 4.8 3.78 3545.28 3515.4 um. From
west to east it holds a 60 um margin, two partitions with a 30 um channel
between them and a second 60 um margin. The partitions sit 2x2 around a
horizontal spine at y = 1,580 to 1,940 um, which holds every signal pin
except the clock and reset. Signals are routed on Metal2 to TopMetal1 and
the supply on TopMetal2.

The side pins are centred on the spine's middle (y = 1,760 um). They are
0.2 um wide and 1.0 um deep at the die edge, at a pitch of 0.84 um (two
horizontal tracks), and alternate between Metal3 and Metal5. Neighbouring
groups are 5.04 um apart, pin to pin. Within a group the ports come in the
order given below, and each bus from bit 0 at its south end.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group, south to north
     - y (um)
   * - west (x = 0)
     - ``s2_axis_tdata``, ``_tvalid``, ``_tlast``, ``_tready``
     - 1,683.36 to 1,711.92
   * - west
     - ``s3_axis_*``, in the same order
     - 1,716.96 to 1,745.52
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in[19:0]``
     - 1,750.56 to 1,768.20
   * - west
     - ``s1_axis_*``
     - 1,773.24 to 1,801.80
   * - west
     - ``s0_axis_*``
     - 1,806.84 to 1,835.40
   * - east (x = 3,550)
     - ``m_axis_tdata``, ``_tvalid``, ``_tlast``, ``_tready``
     - 1,684.20 to 1,739.64
   * - east
     - ``scan_out[19:0]``
     - 1,744.68 to 1,760.64
   * - east
     - ``pclk``, ``presetn``, ``apb_paddr``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``,
       ``apb_pslverr``
     - 1,765.68 to 1,834.56
   * - south (y = 0)
     - ``clk`` at x = 36.0 um and ``rst_n`` at x = 44.16 um, on Metal4,
       0.2 um wide and 1.0 um deep
     -

The clock and reset sit in the west margin, where the clock trunk starts,
so the chip's clock source should be placed beside the southwest corner. The
streams of the southern partitions (``s2``, ``s3``) are the southern pair of
groups, because each stream's pins face its own partition.

Clock latency and port timing
-----------------------------

The block's port budgets count from the mean clock arrival over all of its
registers on that clock, not from the clock pin (``at_mean_arrival`` in the
constraints). An input delay of 3.0 ns on ``s0_axis_tdata`` therefore means
that the data reaches the pin at most 3.0 ns after the clock edge reaches the
block's registers on average. Every port is timed with an ``sg13g2_buf_4``
driver and 20 fF of load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Input delay (ns)
     - Output delay (ns)
   * - ``sN_axis_*``
     - ``clk``
     - functional, shift
     - 0.0 to 3.0
     - 0.0 to 3.0
   * - ``m_axis_*``
     - ``clk``
     - functional, shift
     - 0.0 to 3.4
     - 0.0 to 3.4
   * - ``apb_*``
     - ``pclk``
     - functional, shift
     - 0.0 to 10.0
     - 0.0 to 10.0
   * - ``scan_*``, ``test_mode``
     - ``clk`` (chain 19 on ``pclk``)
     - shift
     - 0.0 to 10.0
     - 0.0 to 10.0
   * - ``scan_*``, ``test_mode``
     - ``clk`` (chain 19 on ``pclk``)
     - functional
     - 0.0 to 3.0
     - 0.0 to 3.0

The specification's limits set the stream, primitive and APB figures. The
scan ports keep the streams' budget in the functional mode because the idle
chains still reach the scan flops' data pins.

The latencies below are taken from the hand-off's latency files
(``tpg_top_slow.latency``, ``_typ``, ``_fast``), which
``scripts/port_latency.tcl`` measured on the final top with the sign-off's
extraction of each corner, one corner a session (``make handoff``, layout
and extraction of ``st11``). Each register counts midway between its early
and late arrival with the 5% derates, from the clock pin with its
``sg13g2_buf_4`` driver. The means over all registers agree with the clock
arrivals that ``st11`` reports to the last digit given.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, mean over all 3,857 registers (ns)
     - ``clk``, west stream registers (ns)
     - ``clk``, east stream registers (ns)
     - ``pclk``, mean over all 87 registers (ns)
   * - slow (1.08 V, 125 C)
     - 3.375
     - 3.236 to 3.286
     - 3.355 to 3.505
     - 0.558
   * - typical (1.20 V, 25 C)
     - 2.194
     - 2.100 to 2.134
     - 2.178 to 2.289
     - 0.358
   * - fast (1.32 V, -40 C)
     - 1.551
     - 1.483 to 1.510
     - 1.537 to 1.622
     - 0.241

The neighbours on the stream and APB ports must be clocked at this latency.
If the chip's clock reaches the ``clk`` pin at time T, the deserializers'
registers should see the same edge at about T + 3.375 ns at the slow corner
and T + 1.551 ns at the fast one, and the primitive sink's registers likewise.
The latency grows by a factor of 2.2 from fast to slow, so a neighbour's
tree should be built from similar buffers and wire to keep that ratio. A
neighbour clocked at the pin arrival instead would miss hold on the stream
inputs by about 3.4 ns at the slow corner, because their minimum input delay
is 0.0 ns from the mean arrival. A primitive sink clocked that way would
likewise lose about 3.4 ns of its 3.4 ns budget. The APB master is balanced to
the ``pclk`` figures in the same way. The scan ports need no balance at the
25 MHz tester clock.

Inside the block, flat timing ``f8`` gives an insertion delay of 3.869 ns at
slow and 1.817 ns at fast over every register of both levels, and a skew of
0.472 ns at slow and 0.261 ns at fast.

Supply
------

Five VDD and five VSS taps on TopMetal2 lie along the north and south edges.
Each tap is 100 um of the rail's outermost TopMetal2 strap and must be fed
there from the chip's ring. The straps are 20 um wide at an 80 um pitch for
each rail and run the full width of the core. The currents below were
measured on the final layouts at the virus power of ``st11`` (331.7 mW at
the typical corner, 1.20 V) by ``make ir-taps`` (``taps2``) from commit
7d744bc. Each is the sum of the branch currents that leave the tap's source
squares (where the solver holds the grid at the supply) in the flat
analysis, and the five taps of a rail must add up to the rail's current
within 2%. In that analysis every cell and SRAM of both levels draws the
power that the sign-off found for it, with the partition's figures for each
copy. At 1.25 times the virus power each current is 1.25 times larger.

.. list-table::
   :header-rows: 1

   * - Rail
     - Edge
     - Strap (y, um)
     - Tap (x, um)
     - Current (mA)
   * - VDD
     - north
     - 3,493.78 to 3,513.78
     - 305 to 405
     - 43.08
   * - VSS
     - north
     - 3,453.78 to 3,473.78
     - 1,015 to 1,115
     - 64.12
   * - VDD
     - north
     - 3,493.78 to 3,513.78
     - 1,725 to 1,825
     - 56.48
   * - VSS
     - north
     - 3,453.78 to 3,473.78
     - 2,435 to 2,535
     - 67.40
   * - VDD
     - north
     - 3,493.78 to 3,513.78
     - 3,145 to 3,245
     - 46.49
   * - VSS
     - south
     - 13.78 to 33.78
     - 305 to 405
     - 46.08
   * - VDD
     - south
     - 53.78 to 73.78
     - 1,015 to 1,115
     - 66.15
   * - VSS
     - south
     - 13.78 to 33.78
     - 1,725 to 1,825
     - 54.02
   * - VDD
     - south
     - 53.78 to 73.78
     - 2,435 to 2,535
     - 64.24
   * - VSS
     - south
     - 13.78 to 33.78
     - 3,145 to 3,245
     - 44.80

Each rail carries 276.4 mA in all (331.7 mW at 1.20 V), and the five taps
of either rail add up to it within 0.1 mA. The ring must hold the taps at
the supply, because the block's drop budget counts from them and the ring's
own drop is outside it.

The specification allows 2% of static drop per rail at 1.25 times the
virus power, which is 1.6% at the virus power itself. The two levels share
it, with 0.6% for the partition and 1.0% for the top, as the locked limits
state.

.. list-table::
   :header-rows: 1

   * - Analysis
     - Limit
     - VDD
     - VSS
     - Run
   * - partition alone, fed where the top's straps cross it
     - 0.6%
     - 0.062%
     - 0.051%
     - ``sp13``
   * - top alone, fed at the taps (estimate, partitions drawing their
       power as a whole)
     - 1.0%
     - 0.52%
     - 0.52%
     - ``st11``
   * - both levels flat, at the virus power
     - 1.6%
     - 0.512%
     - 0.519%
     - ``make ir-flat`` (``ir4``) from commit 7d744bc, on the ``sp13`` and
       ``st11`` layouts and powers
   * - both levels flat, at 1.25 times the virus power
     - 2.0%
     - 0.640%
     - 0.649%
     - ``make ir-flat-125``, as above

The top's own analysis does not conduct through the partitions' TopMetal1
pins, so the flat analysis stands for the hierarchy. Note that the chip's
TopMetal2 must keep 5 um from the block's straps wherever a line wider than
5 um runs beside one for more than 50 um (the kit's rule TM2.bR). The
outermost straps lie 6.22 um inside the north edge and 13.78 um inside the
south edge, so a ring outside the outline meets the rule.

Resets
------

Both resets are active low, asserted asynchronously and released through
reset synchronizers inside the block, so the chip needs no synchronizer of
its own. They may be applied in either order, alone or together, and both
clocks must run while they are low. The minimum lengths cover the other
domain's synchronizer at a ``pclk`` period of 20 ns.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n`` alone
     - 80 ns
   * - ``presetn`` alone
     - 60 ns
   * - both
     - 80 ns

While ``rst_n`` is low, and for three ``clk`` cycles after it rises, every
``sN_axis_tready`` and ``m_axis_tvalid`` is low. The first APB access may
start in the first ``pclk`` cycle after ``presetn`` rises. One that starts
less than 100 ns after ``rst_n`` rises may be refused with ``apb_pslverr``,
so bring-up should release ``rst_n`` first or wait 100 ns. In the shift mode
both resets are held high.

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``rst_n``, ``presetn``
     - Clocks
   * - functional
     - 0
     - 0
     - as needed
     - ``clk`` 7.5 ns, ``pclk`` 20 ns
   * - scan shift
     - 1
     - 1
     - held at 1
     - both 40 ns

The block has full scan with clock gating and 20 chains. Bits 0 to 15 run
through the partitions (partition p on bits 4p to 4p+3), bits 16 to 18 are
the top's ``clk`` chains and bit 19 its ``pclk`` chain. Each bit of
``scan_in`` appears on the same bit of ``scan_out`` exactly the chain's
length in shift cycles later. Outside ``test_mode`` the scan outputs are
held at 0.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 15
     - ``clk``
     - 1,801
   * - 16, 17
     - ``clk``
     - 1,286
   * - 18
     - ``clk``
     - 1,285
   * - 19
     - ``pclk``
     - 87

That makes 32,760 flops in all, every flop of both levels. A full load of
the longest chain takes 1,801 x 40 ns = 72 us. The shift simulation of the
final netlists passes every chain (``make scan-shift-partition`` and
``make scan-shift-top`` from commit 7d744bc, on the layouts of ``sp13`` and
``st11``).

Memory BIST
-----------

One March C- controller tests all 18 SRAMs at once. It runs only while the
block is idle:

#. Check that ``STATUS.idle`` (0x00C, bit 0) is 1, clearing ``CTRL.run`` and
   letting the sink drain first if needed.
#. Write 1 to ``CMD.bist_start`` (0x008, bit 1).
#. Wait for ``STATUS.bist_done`` (bit 2). The run takes 2,629 ``clk``
   cycles, about 19.7 us at 7.5 ns.
#. Read ``STATUS.bist_pass`` (bit 3) and ``BIST_FAIL`` (0xC80).

``BIST_FAIL`` has one bit for each macro. Bits 4p to 4p+3 belong to
partition p (lane 0 packet buffer, lane 0 channel state, lane 1 packet
buffer, lane 1 channel state), and bits 16 and 17 to the low and high words
of the output FIFO. A start while the block is not idle is refused with
``apb_pslverr``. The end of BIST clears the channel state, so the next run
starts every channel afresh. The bench's ``bist`` run passes on the final
netlists of both levels (``make bist-gate`` from commit 7d744bc).

Known limits
------------

The partition's utilization on the current layout is 56.8%
(``make floorplan-final``, run ``fpf10``), over the target of 53% +- 3%,
and stands in ``signoff/pending``. Release 1.0's was 55.1%.

Setup passes at every corner at both levels (+0.043 ns at slow in
``sp17``, +0.014 ns in ``st15``, +0.014 ns flat in ``f15``), and so does
hold, by +0.060 ns in ``sp17``, +0.058 ns in ``st15`` and +0.043 ns flat at
the fast corner in ``f15``.
The kit's whole DRC deck, its extra rules included, found nothing on the
current GDS of either level (runs ``fd9`` and ``fd10``). The activity SAIF
comes from a simulation without cell delays, so it leaves glitches out, as
the sign-off's power does.

The current RTL
---------------

The RTL at this commit adds the rewind of the specification's Intake and
Restarts sections and mends five functional faults. Its ports, pins and
outline are those of release 1.0, so the chip's wiring and floorplan do not
change. What a neighbour sees changes in the places below. Both levels are
laid out (build ``cb7``) and pass their sign-off (``sp17``, ``st15``). The
layout figures and views elsewhere in these notes are release 1.0's, from
``cb3``; ``make handoff`` writes this RTL's.

.. list-table::
   :header-rows: 1

   * - Where
     - Release 1.0
     - Current RTL
   * - A source that restarts its window count 16 or more windows behind
     - its headers are dropped as ``WINDOW`` until software clears and sets
       ``CTRL.run``
     - the partition restarts at the new window after four headers of it,
       and the output's window numbers step back after the end-of-window
       beat of the last window before the jump
   * - ``ERR[p][3]`` and ``ERR[p][4]``
     - count every window-refused header and every resynchronization
     - a rewind counts in neither, but in the new ``REWIND[p]`` at
       0xC90 + 4p
   * - Primitives of a partition that has rewound alone
     - (no rewind)
     - leave at once, in whatever window is open at the output, until that
       partition is back within three windows of the others or every
       partition has rewound
   * - ``s_axis_tready`` of a partition
     - falls inside accepted packets while a lane waits for room
     - falls in front of a header, and inside a packet only for the two
       short stalls that the specification, Intake, gives; at the top's pins
       the input port's register slices may take up to four words of the
       packet first
   * - A stop while the output is held
     - a packet that its source offers whole may be abandoned after 1,024
       cycles
     - only a packet that its source leaves waiting for 1,024 cycles is
       abandoned
   * - An APB access that starts while ``rst_n`` is low
     - may wait for the end of the reset and then take effect
     - is refused with ``apb_pslverr`` and read data 0

The restart beat (type ``2'b11``) travels only from a partition to the top
merge and never reaches ``m_axis``.