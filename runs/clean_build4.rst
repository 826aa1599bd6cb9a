Clean build cb4: the RTL with the rewind and the five mends
============================================================

The rewind had been built as a functional ECO on release 1.0's layouts, and
both ECO'd levels still missed setup (``sr8``: -0.152 ns, ``srt7``:
-4.275 ns). Five functional faults were then found in that RTL, and the
machine that held the ECO's databases was replaced, so an ECO of the mends
would first have needed the whole release 1.0 build and the rewind ECO
again. We folded the rewind's patches into ``rtl/``, ``tb/`` and ``tests/``
instead (b3e7a3c), mended the faults (513198a), added a run for each and
the memory fault run (b3f159c), and built both levels afresh with the main
flow, in one ``make signoff`` from a fresh clone with an empty ``build/``
and an empty ``HOME`` at b3f159c, the flow at 12 threads and the sign-off
at 8.

Probes on the folded RTL
------------------------

While the mends were written, the partition flow ran on the folded RTL
alone (``pq1``) and the top was synthesized and placed on ``pq1``'s views
after its clock tree (``tq1``). Placed timing at the slow corner:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS
     - Failing endpoints
   * - ``pq1`` (partition, ``make partition-timing``)
     - -0.718 ns
     - 6, all in lane 1's symbol stage behind the decoder loop
   * - ``tq1`` (top, ``make top-timing``)
     - -0.068 ns
     - 1, in the top merge

The rewind's logic, which the ECO had left at -0.152 ns in the partition
and -4.275 ns in the top, did not show among the failing paths of a fresh
placement, so a new run was judged sound. ``pq1`` was stopped in detailed
routing once the mends were in.

The mends
---------

Each fault has a run that fails on the folded RTL and passes after the mend
(``tb/README.rst``; logs of the failing runs are not kept).

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Run, and its failing line before the mend
   * - Two forward resynchronizations of more than 32,768 windows in all
       hang the block
     - C lags its inputs by up to 32,767 windows while it catches up with
       the first jump, so a marker of the second reads as before C and
       replaces the one that closed C
     - an item that reads as before C from an input that has closed C waits
       at its head (``window_merge``, both merges); one gate into the take
       decision, from flops computed a cycle ahead
     - ``resync_twice`` (partition and top): "56 of 36652 windows closed
       with run set"
   * - ``s_axis_tready`` falls inside accepted packets; a stop then
       abandons a packet that its source offered whole
     - the intake judged a header for room after taking it and the next
       words; the port and the intake counted the abandon in cycles they
       refused words themselves
     - the ready flop sees ``tvalid`` and ``tlast`` on the pins and takes a
       header only when its lane can take the whole packet behind every
       packet already taken; both abandon counters count only cycles in
       which the source offers nothing
     - ``room``: "s_axis_tready low in 2359 cycles inside accepted packets,
       longest 41"; ``stop_stall``: "the port stopped taking it after packet
       37"
   * - An APB access that starts during a core reset is performed after it
     - the bridge refused only an access pending in the one cycle in which
       it saw the reset fall
     - any access pending while the bridge sees the core in reset is refused
     - ``core_reset_access``: "setup 53.469 ns after rst_n fell:
       apb_pslverr 0"
   * - ``stat_idle`` rises one cycle before the last beat is taken
     - ``stat_empty`` left out an end-of-window beat that was due but not
       yet loaded
     - the due beat counts as not empty
     - ``idle_beat``: "m_axis offers 8000100000000000 with stat_idle 1"
   * - A word taken in the cycle of the abandon is dropped with its packet
     - the ready flop did not look at the abandon timer
     - ready is held low once the timer has run out, and the packet is
       dropped two low cycles later
     - ``abandon_edge``: "last word taken at edge 1024: ABANDON 1, 0 of 1
       primitives out"

The intake's first mend lowered ready for one cycle in three inside a
packet while a lane could not take another, since a flop that sees only the
registered pins cannot know that the word it takes is the last. ``room``
still failed on it (583 cycles, longest 1), and the partition's interface
now lets ``s_axis_tvalid`` and ``s_axis_tlast`` reach the ready flop through
a few gates. With one more queue entry kept in front of a header for the
judgement cycle, ``room`` passes, and the throughput run gives 7.86 samples
per cycle (7.87 before).

The build
---------

``cb4`` started at 21:07 UTC. Its stages ran about twice as long as
``cb3``'s, with the function checks ``cf2`` and ``cf3`` beside the first
hour. The session ended before the top was routed, so the top's sign-off,
the hand-off views and the own checks of ``cb4`` did not run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run
     - Ended (UTC)
     - Setup at the slow corner on the sign-off's extraction
   * - partition flow to detailed routing
     - ``p15``
     - 22:33
     -
   * - first ECO round
     - ``e18``
     - 23:15
     - -0.265 ns at its start, +0.010 ns after repair in its own view
   * - second round
     - ``e19``
     - 23:59
     - -0.177 ns, +0.220 ns
   * - third round (leaf gates split)
     - ``e20``
     - 00:36
     - -0.074 ns, +0.152 ns
   * - fourth round (slew list)
     - ``e21``
     - 01:28
     -
   * - partition sign-off, beside the top's flow
     - ``sp14``
     - 02:30
     - -0.119 ns

``sp14`` ends SIGNOFF FAIL: 27 checks pass and setup alone fails, since
``signoff/pending`` had no row for it. With the row now listed, the verdict
on the same layout would be open.

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 447 s
   SIGNOFF FAIL tpg_partition (not signed off): 27 passed; failed: slack

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sp13`` (release 1.0, ``cb3``)
     - ``sp14`` (this RTL, ``cb4``)
   * - setup, slow / typical / fast
     - +0.006 ns
     - -0.119 / +2.710 / +3.251 ns
   * - hold, fast
     - +0.052 ns
     - +0.058 ns
   * - clock slew, typical
     - 135.0 ps
     - 141.3 ps
   * - power at the virus workload
     - 69.9 mW
     - 84.4 mW (44.7 mW of it clock)
   * - static IR drop
     - 0.062%
     - 0.114% (1.37 mV)
   * - utilization
     - 55.09%
     - 56.8%
   * - equivalence, gate-level simulation, DRC, LVS, antenna, electrical
     - pass
     - pass

The three failing endpoints lie behind lane 1's decoder loop, from
``u_decoder.item_length`` into the symbol stage, as in the probe ``pq1``
and as release 1.0's closest path. Not yet tried: a scripted ECO of the
routed database on these paths. Not run: the top of ``cb4``, its sign-off,
flat timing, the flat IR analysis, scan shift and ``make bist-gate`` on
final netlists, the hand-off views.
