Build cb7: both levels from a clean checkout on a new machine
=============================================================

The machine that held ``cb5`` and ``cb6`` was replaced, and no database,
extraction or GDS of this RTL survived (``runs/build_cb6.rst``). ``cb7``
started ``make signoff SIGNOFF_JOBS=8`` from a fresh clone at e2aeefc
(``/var/cache/tpg/s19/cb7``) at 03:03 UTC, with an empty build folder and
HOME and the flow at its default of 12 threads. The stages ran about twice
as fast as in ``cb4`` on this machine.

The partition
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run
     - Ended (UTC)
   * - partition flow to GDS
     - ``p16``
     - 03:48
   * - first to fourth ECO round
     - ``e23`` to ``e26``
     - 04:15, 04:41, 05:03, 05:30
   * - fifth round (buffers moved beside weak drivers)
     - ``e27``
     - 05:52
   * - views for the top's rounds and sign-off
     -
     - 05:58

The partition repeats ``cb4`` and ``cb5`` figure for figure: the first
round found the same 7,157 nets whose guides miss a pin (FLW-0946), the
fifth moved the same buffers (``place28977``, a ``buf_2`` 97 um from
``_079920_``, a ``nand4_1``, at -0.119 ns), and its sign-off reads the
figures of ``sp15``.

The top beside the partition's rounds
-------------------------------------

Laid out after the partition, the top would have ended after the working
day. Its flow to detailed routing needs only the partition's LEF, the same
file for every partition database since the die is blocked on every layer,
and timing views for placement, tree and first repair. At 04:47 a second
clone at the same commit (``cb7p``), whose partition folder links
``cb7``'s, wrote the partition's clock-tree views (``make
partition-abstract-cts``) and ran ``make top-final`` on them at 6 threads
(``t15``), beside the partition's third to fifth rounds. Global route
converged with no overflow, repair ahead of detailed routing went from
-0.681 to -0.542 ns in the flow's view, whose worst paths start at
``test_mode``, which the sign-off holds by case analysis, and detailed
routing ended with no violation at 05:29. The recipe was then changed to do
the same (888ed1c): ``make signoff`` runs the top's flow on the clock-tree
views beside the partition's rounds. ``cb7``'s make was stopped as it
reached the top's floorplan, pulled 888ed1c, took ``t15``'s folder and went
on from the supply sources (``make power-sources``, then ``make -j 2
signoff-partition top-layout``). There ``top-final`` only merged the GDS
again, now with the partition flow's GDS as the recipe says (``t15`` had
merged the first round's, a file that nothing after it reads).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run
     - Ended (UTC)
   * - top's first timing round, on the final partition views
     - ``t15a``
     - 06:26
   * - second round
     - ``t15b``
     - 06:43
   * - third round (buffers moved and sized beside weak drivers) and relink
     - ``t15c``
     - 07:02
   * - top's sign-off
     - ``st14``
     - 07:23

``sp17``: SIGNOFF PASS
----------------------

``make signoff-partition`` at 888ed1c, 4 jobs beside the top's rounds,
``--record``::

   SIGNOFF PASS tpg_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup +0.043 / +2.710 / +3.251 ns at slow, typical and fast, hold
+0.060 ns at fast, clock slew 141.3 ps, 84.38 mW at the virus workload,
static IR drop 0.114%, utilization 56.78%, mutants 28 of 30 and 17 of 20.

``st14``: the top fails on setup alone
--------------------------------------

``make signoff-top`` at 888ed1c, 8 jobs, ``--record``::

   PASS  electrical   19 of 19 items passed, 56 s
   FAIL  slack        35 of 36 items passed, 58 s
        fail setup/func/slow_1p08V_125C: -0.11527 ns (at least 0), u_core_reset.stage2$_DFF_PN0_/Q to u_part0/rst_n;
        4 of 8774 endpoints miss, by 0.2877 ns in all
   PASS  clocks       16 of 16 items passed, 238 s
   PASS  lvs          11 of 11 items passed, 697 s
   PASS  drc          3 of 3 items passed, 894 s
   SIGNOFF FAIL tpg_top (not signed off): 28 passed; failed: slack

The top merge's paths, which ``st13`` had missed by 0.360 ns, now miss by
0.014 ns on one endpoint; the rounds timing the test controls at the
tester period (``eco_flow.sdc``) let repair reach them. The recovery and fanout misses that ``cb6``'s first
round had shown (``sq2``) are not in ``st14``: electrical passes, and the slack check fails on setup
alone. Typical and fast setup pass (+1.737 and
+2.537 ns), hold passes (+0.027 ns at fast), clock slew 33.8 ps, 392.1 mW,
IR drop 0.617%, mutants 96.7% and 85.0%.

Three of the four misses are the core reset's paths to the partitions'
``rst_n`` pins (-0.115, -0.084, -0.075 ns); the fourth is the far spine
slice's ``skid_valid`` to ``u_merge.out_data[7]`` (-0.014 ns, the one miss
of flat timing too). The worst::

   u_core_reset.stage2/Q (sdfrbpq_1)          0.393   4.230  (clock arrives 3.836)
   _22436_/X (mux2_2, test-mode bypass)       0.407   4.637  7 loads, 79 fF
   place11832/X (buf_16)                      0.254   4.891  225 fF
   place11653/X (buf_2)                       0.538   5.428  5 loads, 177 fF, slew 0.567 ns
   eco_sram_buffer_11414474/X (buf_4)         0.416   5.844
   u_part0/rst_n                                              required 5.729 (setup 3.033 in the view)

The partition's view asks 3.03 ns of setup at ``rst_n``, and the core reset
synchronizer is clocked from the top's tap 0.95 ns after ``u_part0``'s
branch. ``place11653``, a ``buf_2`` driving 177 fF, takes 0.54 ns and
hands a 0.57 ns slew to the next buffer.

The top's three rounds had not seen these misses, because they time the
partition on the views from the flow's extraction (``abstract``), which ask
2.80 ns of setup at ``rst_n``, where the sign-off's views
(``abstract_signoff``, from the sign-off's maximum-RC extraction) ask
3.03 ns. The third round therefore read about +0.11 ns on the paths that
``st14`` found 0.115 ns short.

Own checks on the third round's layout
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make floorplan-final`` (``fpf9``)
     - FAIL: utilization 56.8% against 53% +- 3%; the other five pass
   * - ``make scan-shift-partition``, ``make scan-shift-top`` (``scan11``)
     - PASS: 4 chains of 7,261 flops, 0 mismatches; 20 chains, 0 mismatches
   * - ``make bist-gate`` (``bist10``)
     - PASS: ``bist`` and ``bist_fault`` on both final netlists (374 s)
   * - ``make bist-gate-bad`` (``bist11``)
     - PASS: the fault on the wrong macro fails with ``BIST_FAIL: read of
       c80 gave 00000100, expected 00000400``
   * - ``make handoff`` (``ho6``)
     - PASS: the 12 SDC files read back in ``sta``
   * - ``make flat-timing`` (``f14``)
     - FAIL: func slow setup -0.014 ns on 1 top endpoint; hold passes in
       every mode and corner (+0.021 ns at fast); clk skew 0.646 ns at slow
       and 0.289 ns at fast (limit 0.7)
   * - ``make ir-flat``, ``make ir-flat-125`` (``ir9``)
     - PASS: VDD 0.618% and VSS 0.635% at 392.1 mW, 0.772% and 0.794% at
       1.25 times
   * - ``make tm2-spacing`` (``tm2r5``), ``make fourstate`` (``fs6``)
     - PASS: 0 breaches among 137 TopMetal2 shapes; FOURSTATE PASS

``make ir-taps`` passed after them (each rail's five taps give its
326.75 mA, +0.00%), and ``make ir-maps`` ran to its end. Its pictures were
not copied into the repository.

The fourth top round (``t15d``)
-------------------------------

A fourth round was added to the recipe (c381554, ``make top-eco-fourth``).
It starts from the relinked third round, whose folder is now
``tpg_top_eco3``, and times the partition on the sign-off's views. Setup
repair keeps to sizing and pin swaps and keeps every rebuffer cell, so the
third round's moved buffers stay where they are. In its own view the round
started at exactly the sign-off's figure::

   Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   | ... |  Worst
          | Buffers |  Gates  | Buffers  |  Gates | Swaps |          |          | ... | St/EnPt
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.115 | ... | u_part0/rst_n
    final |       0 |       8 |        0 |      0 |     2 |    +0.0% |    0.130 | ... | u_part1/rst_n
   [INFO RSZ-0051] Resized 8 instances: 8 up, 0 up match, 0 down, 0 VT

.. list-table::
   :header-rows: 1

   * - Cell
     - Before
     - After
   * - ``place11653`` (the ``rst_n`` tree's weak buffer)
     - ``buf_2``
     - ``buf_4``
   * - ``place11955``
     - ``buf_2``
     - ``buf_4``
   * - ``place11439``
     - ``buf_4``
     - ``buf_16``
   * - ``place11588``, ``wire14900``
     - ``buf_8``
     - ``buf_16``
   * - ``eco_sram_buffer_22114581``, ``eco_sram_buffer_46614826``
     - ``buf_4``
     - ``buf_8``

Load repair then added two buffers (``wire14935``, ``wire14936``) and hold
repair six ``dlygate4sd3_1``. The round ran from 14:25 to 14:39 UTC,
with the sign-off's extraction of the third round made in 36 s.

``st15``: the top passes
------------------------

``make signoff-top`` at 2c96432, 8 jobs, ``--record``, with the pending row
for top setup removed (the first run of the round's result passed every
slack item and asked for the row to go)::

   PASS  slack        36 of 36 items passed, 94 s
   PASS  lvs          11 of 11 items passed, 618 s
   PASS  drc          3 of 3 items passed, 773 s
   PASS  mutants      2 of 2 items passed, 1128 s
   SIGNOFF PASS tpg_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``st14`` (``t15c``)
     - ``st15`` (``t15d``)
   * - setup, slow
     - -0.115 ns, 4 endpoints
     - +0.014 ns
   * - setup, typical and fast
     - +1.737, +2.537 ns
     - +1.720, +2.530 ns
   * - hold, fast
     - +0.027 ns
     - +0.058 ns
   * - worst ``rst_n`` path
     - -0.115 ns
     - +0.126 ns (``u_part3``)
   * - cell area
     - 517,601 um2
     - 517,868 um2
   * - power, IR drop
     - 392.1 mW, 0.617%
     - 392.1 mW, 0.617%

The worst path is now the top merge's, from the far spine slice's
``skid_valid`` to ``u_merge.out_data[7]``, at +0.014 ns. The partition was
signed off again at the same commit (``sp18``, SIGNOFF PASS, 30 checks,
the figures of ``sp17``), in a folder of its own, since the own checks
read ``sp17``'s.

Own checks on the final layouts
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make floorplan-final`` (``fpf10``)
     - FAIL: utilization 56.8% against 53% +- 3%; the other five pass
   * - ``make scan-shift-partition``, ``make scan-shift-top`` (``scan12``)
     - PASS: 4 chains of 7,261 flops; 20 chains of 33,146 flops; 0
       mismatches
   * - ``make bist-gate`` (``bist12``), ``make bist-gate-bad`` (``bist13``)
     - PASS: ``bist`` and ``bist_fault`` on both final netlists (420 s); the
       fault on the wrong macro fails as it must
   * - ``make handoff`` (``ho7``)
     - PASS: the 12 SDC files read back in ``sta``
   * - ``make flat-timing`` (``f15``)
     - PASS in every mode and corner: setup +0.014 ns at slow, hold
       +0.043 ns at fast, clk skew 0.637 ns at slow and 0.279 ns at fast
       (limit 0.7)
   * - ``make ir-flat``, ``make ir-flat-125``, ``make ir-taps``,
       ``make ir-maps`` (``ir10``)
     - PASS: VDD 0.617% and VSS 0.635% at 392.1 mW, 0.772% and 0.793% at
       1.25 times; each rail's taps add up to its current; the maps in
       ``doc/images/`` are these
   * - ``make tm2-spacing`` (``tm2r6``), ``make fourstate`` (``fs7``)
     - PASS: 0 breaches among 137 TopMetal2 shapes; FOURSTATE PASS

The kit's whole deck, main and extra rules, then ran once on each final
GDS: ``drc`` passed with no marker on the partition (``fd9``, 5,505 s) and
on the top with the partition as a black box (``fd10``, 3,641 s).

Both levels give SIGNOFF PASS and every own check passes but the
partition's utilization, which stays in ``signoff/pending``. By the
requirements the design is therefore not signed off. The taller outline
that would meet it needs a new floorplan and layout of both levels and was
not run.

