Clean build: both levels from an empty build folder
===================================================

We cloned the repository into a folder of its own, gave it an empty
``build/`` and ran ``make signoff`` with the flow at 12 threads
(``FLOW_CORES``) and the sign-off at 8 (``SIGNOFF_JOBS``). The first start,
at 23afa0a, stopped ten minutes in, and we started again from an empty
folder at d736d67. The build is run
``cb1``. Its partition is ``p13`` with ECO rounds ``e10`` to ``e13``, its top
``t11`` with rounds ``t11a`` and ``t11b`` and the relink ``t11c``, and its
sign-off runs are ``sp11`` and ``sp12`` (partition) and ``st10`` (top).

The build did not go through in one piece. After the first stop it
stopped four more times, and each time we fixed the cause, committed,
fast-forwarded the clone and went on with the next make targets of the
``signoff`` recipe in the same build folder. Nothing else was done by hand
between the targets but what the last part of this record names.

.. list-table::
   :header-rows: 1

   * - Stop
     - Where and what
     - Fix, commit
   * - 1
     - placement's setup repair, EST-0104 (inconsistent parasitics state),
       after ``tie_share.tcl`` had removed 2,816 ties
     - estimate again after the ties are shared, d736d67; the run was
       started again from nothing
   * - 2
     - third partition ECO round, RSZ-0074 in setup repair (a buffer move
       found routes to 1 of a net's 8 pins in the flow's guide file)
     - the round starts from the database's own guides and repairs setup
       by sizing and pin swaps only, 6ad83f8
   * - 3
     - the same round, RSZ-0074 in the second ``repair_design`` (routes to
       2 of ``net23846``'s 6 pins)
     - the incremental global route ends and starts again between the two
       repairs, and a repair that still stops leaves a warning (FLW-0944),
       45801b7. The warning came, so the stale route is in the database's
       guides from an earlier round, not in this round's edits
   * - 4
     - the disk ran full during the partition's sign-off and the top's
       global placement
     - old build folders removed; the sign-off and the top's layout run
       again from the top's floorplan
   * - 5
     - sign-off ``sp11`` of the third round: SIGNOFF FAIL on clock slew
       (four pins at 153.1 ps against 150 at the typical corner) and on one
       SRAM input's slew (``A_BIST_ADDR[2]`` of lane 1's packet buffer,
       0.66 ns against 0.60)
     - a fourth round for what is left over its slew limits
       (``slew_list.tcl``, ``slew_fixes.tcl``), a734455 and b943723

Shared tie cells
----------------

Every register without a reset and every always-on leaf gate had a tie
cell of its own: 4,122 ties in ``e9``, 1.13% of the core, which kept that
layout at 56.12% against the target of 53% +- 3%. ``tie_share.tcl`` now
merges ties of one kind that lie within 30 um, up to the fanout limit of 8,
after placement and again after the leaf gates are made::

   [INFO FLW-0999] tie_share.tcl: 3784 tie cells, 2816 removed
   [INFO FLW-0999] tie_share.tcl: 1518 tie cells, 451 removed

.. list-table::
   :header-rows: 1

   * - Layout
     - Ties
     - Cell area, macros aside (um2)
     - Utilization (sign-off)
     - Utilization (``make floorplan-final``)
   * - ``e9`` (``sp10``)
     - 4,122
     - 1,113,010
     - 56.12%
     - 56.12%, fails
   * - ``e13`` (``sp12``)
     - 1,072 after the tree
     - 1,085,545
     - 55.09%
     - 55.1%, passes

The leaves of four registers are now built at the tree rather than split in
a later ECO round, which the third round confirms (``clock_split.tcl: 0 of
2527 gates over 4 registers split``).

The fourth ECO round
--------------------

``sp11`` failed on the third round's layout with these items::

   fail slew/func/typ_1p20V_25C: 153.11 ps (at most 150), u_intake.u_remap.entry[1247]$_DFF_PN0_/CLK; 4 of 7204 pins over
   fail slew/func/slow_1p08V_125C: 1 pins over; worst g_lane[1].u_lane.u_pkt_buf.u_macro/A_BIST_ADDR[2] 0.6625 ns (at most 0.5952)

The timer on the sign-off's extraction (``slew_list.tcl``) lists exactly
these five pins, at 153.106 ps for the worst clock pin as the sign-off
reads it. The four clock pins hang from one leaf gate whose registers lie
apart, and ``sg13g2_slgcp_1`` can't be sized up, so ``slew_fixes.tcl``
splits the gate in two. The SRAM input is the one slew miss that the third
round's stopped ``repair_design`` left, and it gets a buffer beside the
pin. The round then needed 2 pin swaps and 2 hold buffers and routed 49
nets again.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sp10`` / ``st9`` (before)
     - ``sp12`` / ``st10`` (clean build)
   * - Partition setup, hold (ns)
     - +0.043, +0.018
     - +0.016, +0.053
   * - Partition clock slew at typ, spread at slow
     - 138 ps, 0.310 ns
     - 134.7 ps, 0.286 ns
   * - Partition power, IR
     - 71.4 mW, 0.036%
     - 69.9 mW, 0.062%
   * - Top setup, hold (ns)
     - +0.218, +0.014
     - +0.099, +0.045
   * - Top power, IR (estimate)
     - 338.0 mW, 0.69%
     - 331.8 mW, 0.552%
   * - Verdicts
     - PASS, PASS
     - PASS (28 checks), PASS (29 checks, levels included)

Both sign-offs ran with ``--record`` and renewed ``runs/signoff.csv``,
since the tie sharing moved the cell area by more than the record's 2%.
The lock check reads "not applicable" in the clone, which stands outside
the project's workspace; ``signoff lock`` in the workspace passes.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall clock (UTC)
   * - first start at 23afa0a, stopped in placement
     - 04:21 to 04:31
   * - partition flow ``p13`` (synthesis 1.6 min, placement 6.5, tree 3.1,
       global route 4.9, detailed route 18.8), routed parasitics, rounds
       ``e10`` and ``e11`` with their parasitics, ``e12`` stopped
     - 04:47 to 06:00
   * - ``e12`` again (stopped), and a third time
     - 06:18 to 06:38
   * - views, top floorplan, supply sources, then ``sp11`` beside ``t11``
       until the disk ran full
     - 06:38 to 06:48
   * - ``sp11`` beside ``t11`` again
     - 06:56 to 07:22
   * - ``t11a``, beside it ``e13`` (07:38 to 07:45), the views again and
       ``sp12`` (07:51 to 08:12)
     - 07:23 to 08:03
   * - ``t11b`` and ``t11c``
     - 08:03 to 08:24
   * - ``st10``
     - 08:24 to 08:38
   * - hand-off views, then the own checks
     - from 08:38

By hand
-------

* The fourth round was run into ``build/flow/tpg_partition_eco4`` and
  moved to ``build/flow/tpg_partition_eco`` once done, because the top's
  flow read the partition's GDS from the final folder meanwhile; the third
  round's result was moved to ``tpg_partition_eco.third`` (and a copy kept
  as ``tpg_partition_eco3``, the folder that ``partition-eco-third`` now
  writes).
* The fourth round's parasitics are the sign-off's extraction of the third
  round's layout from ``sp11``, copied to ``build/signoff/partition_eco3``
  rather than extracted again by ``partition-eco-third``'s own
  ``--only parasitics`` run, which came in with the fourth round.
* The views after the fourth round were written to a folder of their own
  and moved file by file into ``build/flow/abstract``, so that the top's
  second ECO round, starting meanwhile, read whole files.
* The top's flow files are the same at 45801b7 and b943723, so ``t11a`` and
  ``t11b`` ran the flow that b943723 holds.

Own checks and release
----------------------

On the same layouts, at b943723: ``make floorplan-final`` (utilization
55.1%), scan shift of both levels, ``make bist-gate``, flat timing ``f7``
(setup +0.016 ns, hold +0.045 ns, insertion 3.937 ns and skew 0.523 ns at
slow), the flat IR analysis ``ir3`` (VDD 0.491%, VSS 0.560% at 331.8 mW),
``make ir-taps`` (each rail's five taps add up to 276.54 mA), the IR maps,
the TopMetal2 spacing rule and the four-state check all pass.
``signoff run --release`` passes at both levels (``rp2``, 29 checks;
``rt2``, 30 checks). The own checks ran three at a time (``make -k -j 3``)
rather than one after another as ``make signoff`` runs them.
