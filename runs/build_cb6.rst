Build cb6: the top laid out again on the mended APB bridge
==========================================================

The APB bridge's view of the core reset lost its APB reset (8e70a25), so an
access that starts right after ``presetn`` while ``rst_n`` is still low is
refused. The bridge lies in the top alone, so the final partition of
``cb5`` (``e22``) stays, and ``cb6`` lays out only the top again, from a
fresh clone at 8e70a25 (``/var/cache/tpg/s18/cb6``) whose ``build/`` links
``cb5``'s partition rounds, views and supply sources. HOME was empty, the
flow ran at 12 threads.

Floorplan and supply sources
----------------------------

``make top-floorplan`` and ``make power-sources`` ran from 17:18 to 17:20
UTC. The supply sources that ``power-sources`` writes into ``signoff/`` came
out unchanged, as the outline and grid are release 1.0's.

Constraints of the top's rounds
-------------------------------

``cb4``'s first two top rounds had timed ``scan_en`` and ``test_mode`` at
7.5 ns with no input budget (``flow.sdc``), and those paths made up the
worst of both rounds' own timers, so repair left the top merge's paths that
the sign-off then found at -0.818 ns (``st12``). The rounds now read
``constraints/tpg_top/eco_flow.sdc``, which gives the test controls the
shift mode's 10 ns budget and a 40 ns bound (5514a75).

Global route ahead of detailed routing
--------------------------------------

The flow's global route (``t14``) converged with no overflow after 49 of
its 50 congestion iterations and a second pass, once the router had taken
the non-default rule off ``clk_branch_u_part1_0`` and
``clknet_1_1_5_clk_top_tap``::

   Total          1434385        304231           21.21%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:20:32

``cb4``'s top had converged in 25 iterations, so this placement sits at the
router's edge. The congestion reports of its iterations name one-track
overflows at a gcell of capacity 4 where ``clk_trunk_6`` crosses the
merge's nets at the spine's centre (x 1,778 um, y 1,750 um), at the APB
pins on the east edge, and along the spine's north half around the merge
(x 2,052 to 2,203 um, y 1,843 to 1,944 um).

``pre_detail_route.tcl`` routes the level globally again for repair's
parasitics, repairs, and routes once more for the detailed router. That
step stopped three times:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``t14``
     - none
     - first route 1 / 0 / 5 on Metal3 and 1 / 0 / 6 on Metal5, 11 tracks
       over (GRT-0116)
   * - ``t14a``
     - 100 congestion iterations (b8cc5d4)
     - first route 2 tracks over in one Metal4 gcell (GRT-0116)
   * - ``t14b``
     - both routes accept overflow (d3b6047)
     - repair from -7.445 ns (50 slew and 38 load violations on the
       route's parasitics) to -0.455 ns in the flow's view; the second
       route left 1 track over, and ORFS's step, which takes guides only
       from a route without overflow, stopped (EST-0005) after 1 hour 12
       minutes

Every attempt left a track or two at the same few gcells, while Metal3
stood at 37% and Metal4 and up under 20% of their tracks. The global router
now derates Metal3 by 0.10 (was 0.15) and Metal4 to TopMetal1 by 0 (was
0.02), in the flow and in the top's rounds, and only the first route of
``pre_detail_route.tcl`` accepts overflow (e2aeefc). The top runs again
from its global route with these settings (``t14c``).

The routed top (``t14c``)
-------------------------

With the new derating the flow's global route converged in 5 iterations
and 15 seconds (20 minutes before), and the routes of
``pre_detail_route.tcl`` in seconds::

   Total          1553106        293357           18.89%             0 /  0 /  0
   [INFO FLW-0951] pre_detail_route.tcl: before repair, setup WNS -0.236 ns, hold WNS -0.106 ns
   [INFO FLW-0952] pre_detail_route.tcl: after the reroute, setup WNS 0.096 ns, hold WNS -0.127 ns

``cb4``'s top had read -0.208 ns at the same point. The detailed route
ended with no violation and no antenna violation after repair. On the
sign-off's extraction, before any round (``sq1``)::

   fail setup/func/slow_1p08V_125C: -0.37454 ns, g_spine[1].u_slice_far.skid_valid$_DFF_PN0_/Q
        to u_merge.out_data[43]$_DFFE_PN0P_/D; 25 of 8774 endpoints miss, by 0.7524 ns in all
   PASS  clocks       16 of 16 items passed

Flat timing on the same extraction (``f13``) reads the same setup, hold
+0.003 ns at slow and +0.008 ns at fast, and a clk skew of 0.390 ns at
slow, where ``cb5``'s final top read 0.819 ns after its three rounds.

The first round and after
-------------------------

The first round repaired from -0.043 to +0.230 ns in its own view (the
flow's partition views and ``eco_flow.sdc``). On the sign-off's extraction of
its result (``sq2``)::

   fail setup/func/slow_1p08V_125C: -0.0453 ns, g_spine[1].u_slice_far.skid_valid$_DFF_PN0_/Q
        to u_merge.out_data[4]$_DFFE_PN0P_/D; 1 of 8774 endpoints miss
   fail recovery/func/slow_1p08V_125C: -0.38904 ns, u_core_reset.stage2$_DFF_PN0_/Q
        to u_regs.g_err_part[3].g_err[5].count[9]$_DFF_PN0_/RESET_B; 34 of 3313 endpoints miss
   fail fanout/func/slow_1p08V_125C: clkbuf_0_pclk/X 16 (at most 8)

The recovery and fanout misses are new in this build and not yet traced.
``make top-layout`` then ran the second and third rounds and the relink to
their end (23:58 UTC), but the session ended before the top's sign-off and
the own checks could run, so ``cb6``'s final top has no figures yet.

The end of cb6
--------------

The session's hand-in was cut off by a shutdown of its machine, and the
machine that followed held none of ``/var/cache``: ``cb5``'s and ``cb6``'s
databases, extractions, GDS and sign-off folders were lost with it. The
commits that these runs were made at had not landed either. They were made
again, with the same changes in the same order, on the next machine, and
the records name the new commits (for example e2aeefc for the flow of
``t14c``). So ``cb6``'s final top (three rounds and the relink, ``t14e``)
was never signed off, and the recovery and fanout misses of ``sq2`` were
never traced on it. The next build, ``cb7`` (``runs/build_cb7.rst``), lays
out both levels again from a clean checkout.
