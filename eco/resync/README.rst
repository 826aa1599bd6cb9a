Rewind ECO
==========

This folder keeps the rewind of release 1.1 as it was built: a functional
ECO on the released layouts of both levels. The rewind has since been folded
into ``rtl/``, ``tb/`` and ``tests/`` (the patches applied as they stand), and
the layouts are made by the main flow from that RTL. The ECO's make files
(``mk/``) and sign-off configurations (``signoff/``) are therefore outside
the build and CI. They run at commit bdd6712, where they lay in the
repository's own ``mk/`` and ``signoff/`` folders, together with the ECO
scripts ``flow/common/eco_*.tcl``, ``flow/common/stale_guides.tcl`` and
``scripts/eco_*.py``.

Release 1.1 adds the backwards window resynchronization (the rewind) of the
specification's Intake, End-of-window markers and Restarts sections as a
functional ECO on the released layouts of both levels. The release 1.0 RTL
stays as it is. ``rtl.patch`` holds the change, and ``make eco-resync-src``
applies it, with ``bench.patch`` where that exists, to a copy of the sources
in ``build/eco/resync/src``. ``make eco-resync-lint`` lints both levels of
the copy with the project's lint settings. No port of ``tpg_partition`` or
``tpg_top`` changes, and no register is renamed.

The patch
---------

In the intake, a header that is refused for its window now counts towards the
four of one window whether it lies ahead of Wc or behind it. The fourth header
at least 16 windows behind Wc is a rewind, while one 1 to 15 windows behind is
always dropped. A rewind waits until both lanes' descriptor registers are
free and both descriptor queues have room, and then loads a restart mark into
both registers at once. A restart mark is a window mark with a word count of
1, so the descriptor queues keep their width. The lane that owns the packet
gets the packet's descriptor behind its restart mark, which is the same to the
lane as a restart that carries the descriptor. The rewind pulses
``stat_err`` bits 3 and 4 together.

In each lane the decoder's sequencer takes a restart mark in two steps. It
sends an end-of-window marker for its current window and then a restart beat
for the new window, which becomes the lane's window. The hit finder keeps one
more bit with each queued marker window and gives the beat type ``2'b11`` for
a restart. The decoder's one-cycle length loop is not touched: no register of
the loop (``bits``, ``count``, ``busy``, ``first_pending``) gets a new
next-state function, and ``start_ok`` is unchanged.

``window_merge`` gets the parameter ``HOLD_RESTART``. At 1 (the default, the
partition merge) a restart beat waits at the head of its lane's buffer and
counts as having closed C. Once both lanes show one and no end-of-window beat
is due, the existing start scan finds the earliest of their windows, one input
a cycle, and the merge loads it as C and sends one restart beat. The scan
reads an input's head into ``scan_held`` in one cycle and compares it with
``start_pick`` in the next, so the heads' read muxes and the 16-bit compare
lie in different cycles; a scan of two inputs takes three cycles, one more
than the released start scan. In one cycle the partition's restart pick
missed setup by 1.5 ns at the slow corner after a timing round that had
sized every new cell (run r2 of the ECO's record).

At 0 (``tpg_top`` sets it) a restart beat is taken at once, or a ``PART_EN``
bit is set during a run, and the input is out of step. Its primitives then
pass at once. Its next window is kept as a distance from C in
``next_offset``, which counts down with C like the markers' distances, so the
test for a return to step (a distance of 0 to 3) reads flops only. In the
cycle of that return no end-of-window beat goes out and the input takes no
marker, so C and the distance are settled. When every running input is out of
step, the scan finds the smallest distance and C moves forward by it. Whether
a head lies before or after C still comes from the flops computed a cycle
ahead, so no 16-bit compare is added to the choice of item.

The register file counts a rewind in ``REWIND[p]`` and no longer in
``ERR[p][3]`` or ``ERR[p][4]``.

Registers
---------

The new registers are these.

.. list-table::
   :header-rows: 1

   * - Level
     - Module (instance)
     - Register
     - Bits
   * - partition
     - ``lane_decoder`` (``g_lane[l].u_lane.u_decoder``)
     - ``marker_sent``
     - 1 per lane
   * - partition
     - ``lane_hit_finder`` (``g_lane[l].u_lane.u_hit_finder``)
     - ``marker_is_restart[0:1]``
     - 2 per lane
   * - partition
     - ``window_merge`` (``u_merge``)
     - ``scan_index``, ``scan_found``, ``scan_done``, ``start_pick``
       (the partition merge had no start scan), ``scan_primed``,
       ``scan_held``, ``scan_held_wanted``, ``scan_held_last``
     - 1, 1, 1, 16, 1, 16, 1, 1
   * - top
     - ``window_merge`` (``u_merge``)
     - ``out_of_step``, ``next_known``, ``g_closed[i].g_step.enable_q``,
       ``next_offset[0:3]``, ``scan_primed``, ``scan_held``,
       ``scan_held_wanted``, ``scan_held_last``
     - 4, 4, 4, 64, 1, 16, 1, 1
   * - top
     - ``top_regfile`` (``u_regs``)
     - ``rewind_count[0:3]``
     - 64

These existing registers get a new next-state function. ``registers.txt``
(partition) and ``registers_top.txt`` (top) list them by instance path for
the cone extraction.

.. list-table::
   :header-rows: 1

   * - Level
     - Module (instance)
     - Registers
   * - partition
     - ``part_intake`` (``u_intake``)
     - ``state``, ``window_valid``, ``window_current``, ``resync_count``,
       ``resync_window``, ``words``, ``packet_start``, ``start_valid``,
       ``start_window``, ``err`` (bits 1, 3 and 4), ``mark_pending``,
       ``mark_window``, and for both lanes ``desc_valid``,
       ``desc_mark_only``, ``desc_slot``, ``desc_detector``,
       ``desc_window``, ``desc_start``, ``desc_words``
   * - partition
     - ``lane_desc_fifo`` (``g_lane[l].u_lane.u_desc_fifo``)
     - ``read_ptr``, ``count``
   * - partition
     - ``lane_decoder`` (``g_lane[l].u_lane.u_decoder``)
     - ``lane_window``, ``window_set``, ``item_marker``
   * - partition
     - ``lane_hit_finder`` (``g_lane[l].u_lane.u_hit_finder``)
     - ``marker_count``, ``marker_entry``
   * - partition
     - ``lane_output_fifo`` (``g_lane[l].u_lane.u_out_fifo``)
     - ``entry`` (bit 62 only)
   * - partition
     - ``window_merge`` (``u_merge``)
     - ``g_buffer[i].count``, ``g_buffer[i].read_ptr``, ``window``,
       ``head_early``, ``head_later``, ``marker_reached``,
       ``marker_ahead``, ``out_valid``, ``out_check``, ``out_data``
   * - top
     - ``window_merge`` (``u_merge``)
     - ``g_buffer[i].count``, ``g_buffer[i].read_ptr``, ``window``,
       ``head_early``, ``head_later``, ``marker_reached``,
       ``marker_ahead``, ``scan_index``, ``scan_found``, ``scan_done``,
       ``start_pick``, ``last_pick``, ``out_valid``, ``out_data``
   * - top
     - ``top_regfile`` (``u_regs``)
     - ``g_err_part[p].g_err[3].count``, ``g_err_part[p].g_err[4].count``,
       ``err_q``, ``group_q``, ``error_q``

``error_q`` has no name of its own in the released top netlist, so
``registers_top.txt`` leaves it out and the cone extraction finds it by
simulation.

Size
----

Yosys and ABC, mapped to the slow library module by module, count about 400
more cells (25 flops) for each partition, half of them in the partition
merge's new start scan, and about 1,650 more (140 flops) for the top's own
logic: 1,260 in its merge and 390 in the register file. These are estimates, since ABC moves
the count of a module by about 100 cells for any change.
