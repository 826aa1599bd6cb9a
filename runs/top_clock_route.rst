Top: clock trunk, routing and the first sign-off
================================================

Runs ``t3`` to ``t6`` take the top past placement, with the partition's
views from its clock-tree database (``t3`` to ``t5``) and then from its
routed database after the first ECO round (``t6``). ``t6`` was placed again
once those views had changed, so its floorplan, placement, tree and routes
all come from the final partition outline and pins.

Clock trunk
-----------

``flow/tpg_top/clock_trunk.tcl`` builds the trunk up the west margin and
along the spine, four equal branches to the partition clock pins and the
tap of the top's own tree. ``post_cts_top.tcl`` then balances the top's
registers against the partitions with a delay chain in front of the tap::

   [INFO FLW-0970] post_cts_top.tcl: 1 delay cells and 4 buffers in front of the tap
   [INFO FLW-0973] post_cts_top.tcl: slow top registers at 4.643 ns, -0.014 ns from the partitions
   [INFO FLW-0973] post_cts_top.tcl: fast top registers at 2.468 ns, -0.039 ns from the partitions

The flow's constraints first timed ``scan_en`` and ``test_mode`` from the
registers' mean arrival, about 5 ns into the cycle, which no repair can
meet across the die. Timed from the clk source for setup, and still from
the mean for hold, they no longer pull repair to the test paths. A first
try that timed them from the source for hold as well gave 6,965 hold
violations on the scan enables, and was stopped before repair.

Global route
------------

With the partition's adjustments (Metal2 0.65, Metal3 0.5, Metal4 and up
0.15) the top overflowed by 122, all of it horizontal where the spine's
wires pass the two FIFO SRAMs (x = 2,000 to 2,500 um). Metal3 at 0.35 left
6, and with Metal4 and up at 0.1 as well 4 to 8 single-track overflows at
the SRAMs' corners stayed. The incremental reroute that ORFS runs after
``repair_design`` at global route then did not end within 20 minutes. With
Metal3 at 0.25 and the upper layers at 0.05 the route had no overflow, and
repair at global route was skipped (``SKIP_INCREMENTAL_REPAIR``), since the
tree's repair had met setup and hold on the placement estimate::

   Metal3          376155        128199           34.08%             0 /  0 /  0
   Metal5          493802         90920           18.41%             0 /  0 /  0
   Total          1441410        287072           19.92%             0 /  0 /  0

Detailed routing ended with no violation in about 15 minutes.

First sign-off
--------------

The top's first full sign-off run, on ``t6`` with the partition's views and
GDS from the second ECO round (``e2``), fails on these items:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - ``slack``
     - setup -0.407 ns at slow, 203 endpoints
     - 146 of the worst paths start at ``u_target.access_addr`` and end in
       the register file, 30 at ``u_bist.bist_en``, 23 at the
       ``m_axis_tready`` input
   * - ``electrical``
     - 32 pins over their slew at slow, worst 2.11 ns against 0.595 ns
     - the FIFO SRAMs' BIST enables, driven from far away, and 12 drivers
       over their load
   * - ``macros``
     - the partition's LEF differs from the one the top was placed with
     - the second ECO round widened the bloated obstructions by 3 um at the
       west edge
   * - ``lvs``
     - not judged inside ``tpg_partition``
     - the partition's own run is not clean (two open nets)

The top's timing ECO (``make top-eco``) repaired setup and hold against the
sign-off's extraction in its session, and buffered 461 long macro nets, but
its incremental global route did not end within 15 minutes, as at the
flow's global route, and it was stopped. No ECO result exists for the top.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Overflow
     - Result
   * - ``t5``
     - global route
     - 122
     - failed (GRT-0116)
   * - ``t6``, Metal3 0.35
     - global route
     - 6
     - failed
   * - ``t6``, Metal3 0.35, upper 0.1
     - global route
     - 8
     - the reroute after repair did not end
   * - ``t6``, Metal3 0.25, upper 0.05
     - detailed route
     - 0
     - routed, no violation

Not run: the kit's extra DRC rules (left out above 10,000 cells, as at a
release).

Run t7: repair before detailed routing
--------------------------------------

``t6`` had no repair after global route, because ORFS's incremental reroute
after repair did not end on the top. Its sign-off (``st1``) missed setup by
0.407 ns and left the FIFO SRAMs' BIST inputs at a 2.11 ns slew, on nets
whose sign-off load was 1.2 to 2.6 times what the flow's global route
estimated (0.686 against 0.261 pF on a 1.7 mm net that a ``buf_2`` drove).
Run ``t7`` (commit c02c698) starts again from synthesis with the partition's
views from ``e3`` and changes four things:

* ``flow/tpg_top/pre_detail_route.tcl``, before detailed routing, routes the
  top globally afresh (13 seconds), repairs on those parasitics, legalises,
  and routes globally again in full. The global-route session itself
  refused ``repair_design`` after its antenna repair (EST-0104), so the step
  sits at the start of the detailed-route session.
* Repair keeps margins for the difference: 30% on slew and load, and 0.2 ns
  on setup.
* The top's registers are balanced to the midpoint of the partition's
  register latencies rather than to their mean (``post_cts_top.tcl``).
* The partition's LEF blocks Metal1 to TopMetal1 over its whole die, so
  that an ECO round's wires in the partition's margin no longer change it.
  The top's ``macros`` check, which compares that LEF with the one that the
  layout was made with, passes on ``t7``.

``flow.sdc`` also leaves out the path from ``test_mode`` to the ``pclk``
chain's output. Both sign-off modes hold ``test_mode`` constant, and the
flow's repair had spent all its effort on that one path (-0.92 ns).

In the flow's own timing the step took setup from -0.677 to -0.251 ns, and
detailed routing ended with no violation in 14 minutes. The sign-off's
timing and electrical checks on ``t7`` (``--only``, on its own
extraction) read::

   fail setup/func/slow_1p08V_125C: -0.64454 ns, u_cfg_south.bist_en_out to u_out_fifo.queue[219];
        422 of 8458 endpoints miss, by 70.02 ns in all
   fail hold/func/fast_1p32V_m40C: -0.039766 ns, u_out_fifo.wr_ptr[7] to u_out_fifo.u_ram_hi.u_macro/A_ADDR[7]
   fail slew/func/slow_1p08V_125C: 5 pins over; worst u_merge.out_data[28]/SCD 2.654 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 20 pins over; worst place10925/X 757.9 fF (at most 600)

The worst path is a chain of weak drivers on long nets (a ``buf_2`` driving
326 fF, an ``and3_1`` 184 fF, a ``nor2_2`` 226 fF): the flow's estimates
still read these loads low, so the margins were not enough, and the
sign-off's extraction has to drive the repair. That is the top's timing ECO.

The top's timing ECO
--------------------

``make top-eco`` repairs the routed ``t7`` against the sign-off's
extraction (``flow/common/eco.tcl``), with the partition's ``e3`` views.
The incremental global route that the partition's rounds use had not ended
on the top, so the ECO routes the changed nets globally, removes every
other wire, and routes the whole top again in detail (``ECO_REROUTE=all``).
It took four attempts:

.. list-table::
   :header-rows: 1

   * - Attempt
     - What happened
   * - clock wires removed too
     - Routed with no router violation in 10 minutes. The sign-off run on it
       (``st2``) found 5 trunk and branch nets open, 7 shorts at the
       partitions' clock pins and one M4.b marker on the trunk: the clock
       nets, routed again with their non-default rules, came out broken.
       Setup read -0.324 ns on 3 endpoints, against -0.645 ns on 422 before
       the ECO.
   * - clock wires kept, a second antenna round in a session of its own
     - The one antenna round in the ECO left 12 nets over the ratio, and
       the second round's router stopped on the kept trunk (DRT-0206).
   * - three antenna rounds in the ECO's own session
     - Antenna nets went from 41 to 12, 4 and 2. The router had still moved
       the kept trunk's wires: the sign-off's parasitics check found 8
       trunk and branch nets in pieces.
   * - the clock nets routed again (``flow/tpg_top/clock_reroute.tcl``)
     - The 24 trunk, branch and balance-chain nets, rebuilt under their own
       names with their non-default rules, routed incrementally on the
       clock layers and in detail with no violation. This is the final top
       (``build/flow/tpg_top_eco1``), signed off by run ``st4``.

The top's sign-off DRC took 13 minutes on ``st2`` and used about 1.5 GB
per process, where on ``st1`` it had not ended after 50 minutes and used 10
to 14 GB. The difference in between: the partition's GDS now had a run of
its own in which DRC and LVS passed, which the sign-off looks for in a
project's own macro.

Sign-off of the final top
-------------------------

Run ``st4`` (commit 85612a0) on the final top with the ``e3`` partition:
DRC on the kit's main rules and LVS pass, with the partition checked as a
black box on the strength of its own passing DRC and LVS run; so do
routing, parasitics, IR, power, clocks and the function checks. Three
checks fail::

   fail setup/func/slow_1p08V_125C: -0.33379 ns, u_merge.g_buffer[2].read_ptr to u_merge.g_buffer[2].count[1];
        3 of 8458 endpoints miss, by 0.6833 ns in all
   fail capacitance/func/slow_1p08V_125C: 6 pins over; worst place10927/X 659.7 fF (at most 600)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst place10177/X 9 (at most 8)
   fail antenna nets: pair_bist_addr[3] on Metal3 (ratio 1062.92, at most 200), pair_cfg_wdata[26] (557.05)

The worst setup path runs through 31 single-fanout ``rebuffer`` cells in a
row, about 3.4 ns of delay that the ECO's setup repair strung on it. The
post-CTS step (``flow/common/post_cts.tcl``) already removes such chains
and repairs again without them; ``eco.tcl`` does not yet, and that is the
next fix for the top's setup. The two antenna nets end at buffers that the
ECO put beside macro pins. Run ``st5`` repeats ``st4`` on the same layout
with those three items in the pending list and with ``--record``.
It ended SIGNOFF OPEN: 26 checks pass, and setup, the electrical limits,
the antenna rule and the levels check (open while the partition is) stay
open. Hold is +0.017 ns at the fast corner, the static drop at the taps
0.86% on VSS and 0.60% on VDD (an estimate, since the partitions draw what
their views state), and power 349 mW at the virus workload.
