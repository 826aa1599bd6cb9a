Clean builds cb2 and cb3: one uninterrupted ``make signoff``
=============================================================

The clean build ``cb1`` (see its own record) went on after five stops at
the commits that fixed them. These two builds ran ``make signoff`` once
each, from a fresh clone with an empty ``build/`` and an empty ``HOME``,
with the flow at 12 threads (``FLOW_CORES``) and the sign-off at 8
(``SIGNOFF_JOBS``), and nothing done by hand:

.. code-block:: sh

   git clone REPOSITORY tpg && cd tpg && ln -s EMPTY_FOLDER build
   HOME=EMPTY_HOME make signoff FLOW_CORES=12 SIGNOFF_JOBS=8

cb2: stopped in the second partition round
------------------------------------------

``cb2`` started at 5f7fe64 at 10:17 UTC. The partition flow and the first
ECO round ran through; 65 minutes in, the second round stopped in setup
repair:

.. code-block:: text

   [WARNING RSZ-0075] makeBufferedNet failed for driver _083969_/Y
   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'place29724/X' and net 'net29723' at grid (1206000, 522000): found route
   to 1 pins, expected 7

Cause. Repair builds a buffer tree from a net's global route, and the
second round's routes came from the flow's guide file, which holds the nets
as the flow routed them. The first round had changed ``net29723``'s loads,
so its guides reached only the driver. ``cb1``'s first two rounds ran at
d736d67, and 45801b7 later added an incremental reroute to every round:
the first round's result moved a little (cb2's second round found 332
endpoints failing setup where cb1's found 346), and with it the nets that
setup repair tried to buffer. The third round's stop on ``net23846`` in
``cb1`` (2 of 6 pins, from the database's own guides) is the same fault.

Fix (c3c4641). After reading the guides, ``eco.tcl`` marks each signal net
of two pins or more whose guides miss one of its pins, or that has none,
for the incremental router (one pin taken off and on again) and routes
those nets again before the parasitics are read (FLW-0946). It also routes
again the nets that ``repair_design`` and the macro-pin buffers changed
before setup repair, and should setup repair still stop, the round goes on
with the warning FLW-0947. On ``cb2``'s first round, a trial of the second
round with the fix (at 3 threads, stopped in detailed routing once ``cb3``
needed the cores) found 7,353 nets whose guides missed a pin and 484
without guides, and its setup repair ran to its end (WNS +0.275 ns in the
session, against the round's margin of 0.3 ns).

The check flags about 7,000 nets in every round, the first round on the
flow's own fresh guides too (7,060), so most flagged nets have a pin whose
centre lies just outside its guides rather than a route that misses it.
The criterion is conservative: a flagged net only gets a new global route,
and its wires stay unless the round changes its pins.

cb3: one ``make signoff`` at 7d744bc
------------------------------------

``cb3`` started at 7d744bc at 11:45 UTC and ran to its end without a stop.
A trial of the fix on ``cb2``'s folder (3 threads) ran beside its first
hour.

.. list-table::
   :header-rows: 1

   * - Stage
     - Runs
     - Ended (UTC)
   * - partition flow to detailed routing, and its extraction
     - ``p14``
     - 12:29
   * - partition ECO rounds, each with its extraction
     - ``e14``, ``e15``, ``e16``, ``e17`` (the fourth round)
     - 12:49, 13:15, 13:33, 13:51
   * - partition views, top floorplan, supply sources
     -
     - 13:54
   * - partition sign-off, beside the top's flow
     - ``sp13``
     - 14:15
   * - top flow, ECO rounds and relink
     - ``t12``, ``t12a``, ``t12b``, ``t12c``
     - 14:22, 14:40, 14:56
   * - top sign-off
     - ``st11``
     - 15:15
   * - hand-off views
     -
     - 15:34
   * - own checks, three at a time, then the IR maps
     - ``f8``, ``ir4``, ``taps2``, ``own4``
     - 15:56

No ECO round warned with FLW-0944, FLW-0945 or FLW-0947, so every
``repair_design``, setup repair and hold repair ran to its end, the third
round's second ``repair_design`` too. The fourth round's list held four
clock pins under one leaf gate and no macro input (``cb1``: four clock pins
and one SRAM input).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cb1`` (``sp12``, ``st10``, ``f7``)
     - ``cb3`` (``sp13``, ``st11``, ``f8``)
   * - partition setup, slow
     - +0.016 ns
     - +0.006 ns
   * - partition hold, fast
     - +0.053 ns
     - +0.052 ns
   * - partition clock slew, typical
     - 134.7 ps
     - 135.0 ps
   * - partition register spread, slow
     - 0.286 ns
     - 0.297 ns
   * - partition utilization
     - 55.09%
     - 55.09%
   * - top setup, slow
     - +0.099 ns
     - +0.198 ns
   * - top hold, fast
     - +0.045 ns
     - +0.057 ns
   * - top power, virus
     - 331.8 mW
     - 331.7 mW
   * - top IR drop (estimate)
     - 0.552%
     - 0.518%
   * - flat setup, slow / hold, fast
     - +0.016 / +0.045 ns
     - +0.006 / +0.052 ns
   * - flat insertion delay, slow / fast
     - 3.937 / 1.855 ns
     - 3.869 / 1.817 ns
   * - flat skew, slow / fast
     - 0.523 / 0.266 ns
     - 0.472 / 0.261 ns
   * - top ECO's end on ``scan_en`` (untimed at sign-off)
     - -0.565 ns
     - -0.330 ns

The partition's setup margin is thinner than in ``cb1``. Its worst path is
the decoder loop again, and the flat figure is the partition's own.

``make signoff`` ended with exit status 0 after 15,044 s (4 hours 11
minutes). Both sign-offs end SIGNOFF PASS (``sp13`` with 28 checks,
``st11`` with 29, the levels check included; the lock check reads "not
applicable" in a clone outside the workspace, and ``signoff lock`` passes in
the workspace). Every own check passes:

.. code-block:: text

   utilization 55.1% of 2658372 um2
   PASS scan shift of tpg_partition: 4 chains, 7204 flops, in 112 s
   PASS scan shift of tpg_top: 20 chains, 32760 flops, in 257 s
   PASS bist on build/flow/tpg_top_eco2/results/6_final.v with build/flow/tpg_partition_eco/results/6_final.v, in 297 s
   PASS VDD: 6.14 mV, 0.512% of 1.2 V (0.512% of 1.2 V), limit 1.6%, at FILLER_420_3333 (1605.12, 1595.16)
   PASS VSS: 6.23 mV, 0.519% of 1.2 V (0.519% of 1.2 V), limit 1.6%, at FILLER_476_4204 (2023.2, 1803.06)
   PASS VDD: 7.67 mV, 0.640% of 1.2 V (0.640% of 1.2 V), limit 2%, at FILLER_420_3333 (1605.12, 1595.16)
   PASS VSS: 7.79 mV, 0.649% of 1.2 V (0.649% of 1.2 V), limit 2%, at FILLER_476_4204 (2023.2, 1803.06)
   PASS VDD: 5 taps give 276.44 mA, and the rail draws 276.43 mA (+0.00%, limit 2%)
   PASS VSS: 5 taps give 276.43 mA, and the rail draws 276.43 mA (+0.00%, limit 2%)
   TM2 PASS build/flow/tpg_top_eco2/results/6_final.gds: 0 breaches of TM2.bR
   FOURSTATE PASS

Flat timing ``f8`` passes in both modes at both corners (setup +0.006 ns at
slow, hold +0.052 ns at fast). The tap currents (``taps2``) run from 43.08
to 67.40 mA, within 0.05 mA of ``cb1``'s. The IR maps in ``doc/images/``
and the layout pictures were made from ``cb3``'s results at the same
commit.

After the build, ``signoff run --release`` ran on the same layouts from the
same clone at both levels (7 jobs each, side by side) and ended SIGNOFF
PASS: the partition's run ``rp3`` with 29 checks and the top's run ``rt3``
with 30, each comparing its figures with the record that ``sp13`` and
``st11`` wrote. Both left out the kit's extra DRC rules, as a release of
over 10,000 cells does.
