Build cb5: cb4 carried on to both sign-offs
===========================================

``cb4`` (``runs/clean_build4.rst``) ended with the partition signed off but
for setup (``sp14``: -0.119 ns at the slow corner) and the top in its first
ECO round. Its databases survived the session, so ``cb5`` carries them on:
the top's layout to its end in ``cb4``'s clone, a fifth partition round and
everything after it in a fresh clone (``/var/cache/tpg/s17/cb5``) whose
``build/`` links ``cb4``'s partition flow and fourth round. HOME was empty,
the flow ran at 6 to 8 threads and the sign-off at 7 to 8 jobs.

Because of that order the top's first two ECO rounds were timed on the
fourth partition round's views, not the fifth's, and ``make signoff`` from
a clean checkout would time them on the fifth's. The two rounds differ only
inside lane 1's and lane 0's decoders, away from the partition's ports, and
the views' LEF is the same file (``cmp``). The top of ``cb4`` had also been
put on the final LEF (``make top-relink``) before its third round, so that
round's database already held the final master and was not relinked again;
its final report and GDS merge the fifth round's partition GDS.

The top's layout in cb4
-----------------------

``resume_top.sh`` ran round 1's final report and GDS (killed at the end of
``cb4``), its extraction, round 2 and the relink, from 04:28 to 05:25 UTC.
In its own timer (the flow's constraints, which leave ``scan_en`` and
``test_mode`` free) round 2 started at -0.998 ns on 204 endpoints and ended
at -1.033 ns on 19, the worst of them ``u_part3/scan_en``. The sign-off holds
both pins by case analysis, so the round spent its effort on paths that the
sign-off does not time, and the merge paths below stayed as they were.

The partition's fifth round (``e22``)
-------------------------------------

The fourth round's pin swaps had read 0.20 ns of gain on lane 1's decoder
loop in their own timer, which times a changed net on no wire at all until
it is extracted again; the sign-off found 0.03 ns::

   fourth round, own view:  0* ... -0.148 ... final ... +0.053 (18 pin swaps)
   sp14: fail setup/func/slow_1p08V_125C: -0.1186 ns, item_length[14] to r_index[4]; 3 endpoints

The path shows where the time goes: ``_079920_``, a ``nand4_1`` (the library
has no stronger one), drives 30.6 fF to one ``buf_2`` 97 um away (0.607 ns,
slew 0.588 ns, and 0.327 ns in the buffer behind it), and ``_091062_``, an
``xnor2_1``, drives one ``buf_8`` 87 um away (0.339 ns). Sizing cannot help
those gates; moving the buffer beside its driver can, since the buffer then
drives the wire. ``flow/tpg_partition/setup_moves.tcl`` does that for every
gate output under 0.2 ns of slack at the slow corner, on the sign-off's
extraction, whose only load is a buffer 40 um or more away. A first version
walked only each endpoint's worst path and missed the next path of the same
endpoint, through a ``nand3_1`` driving a buffer 307 um away; the version
used walks every gate output and takes the pin's slack.

On placement estimates, in a scratch session on ``cb4``'s fourth round, the
28 moves took the three failing endpoints from -0.041, +0.012 and +0.040 ns
to +0.399, +0.262 and +0.293 ns. The round (``make partition-eco-fifth``)
leaves setup repair out (``ECO_SETUP_REPAIR = 0``), since repair would time
the moved nets on their old extraction. It ran from 05:11 to 06:15: 28
buffers moved, no hold violation, 252 nets routed again, 0 antenna
violations after repair. On the sign-off's extraction of the result, a
timer session with the flow's constraints read +0.043 ns at the slow
corner, and so did the sign-off.

``sp15``: SIGNOFF PASS
----------------------

``make signoff-partition`` at commit b2dde1c, 8 jobs, ``--record``::

   PASS  slack        36 of 36 items passed, 427 s
   SIGNOFF PASS tpg_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sp14`` (fourth round)
     - ``sp15`` (fifth round)
   * - setup, slow / typical / fast
     - -0.119 / +2.710 / +3.251 ns
     - +0.043 / +2.710 / +3.251 ns
   * - hold, fast
     - +0.058 ns
     - +0.060 ns
   * - clock slew, typical
     - 141.3 ps
     - 141.3 ps
   * - power at the virus workload
     - 84.4 mW
     - 84.4 mW (44.7 mW of it clock)
   * - static IR drop
     - 0.114%
     - 0.114% (1.37 mV)
   * - utilization
     - 56.8%
     - 56.78%
   * - coverage, lines and branches; mutants
     -
     - 99.77%, 99.41%; 28 of 30 and 17 of 20

The partition's utilization is over its target: ``make floorplan-final``
reads 56.8% against 53% +- 3% and fails (``fpf7``). The README's table had
given ``sp14``'s 56.8% beside the target without marking the miss.

The top's sign-off on the second round (``st12``)
-------------------------------------------------

``make signoff-top`` ran on round 2 beside ``sp15`` (8 and 7 jobs)::

   FAIL  slack        35 of 36 items passed, 373 s
        fail setup/func/slow_1p08V_125C: -0.81849 ns, g_spine[1].u_slice_far.skid_valid$_DFF_PN0_/Q
             to u_merge.g_buffer[0].count[1]$_DFF_PN0_/D; 10 of 8778 endpoints miss, by 2.88 ns in all
   ERROR lvs          11 of 12 items passed, 1525 s
        error inside/tpg_partition: nothing shows that this macro is clean: give its SPICE as netlist,
              or give its gds and sign that off first

The LVS error is an ordering fault of this session: the top's sign-off
judged the partition GDS before ``sp15`` had signed it off, which
``make signoff`` never does. The run was stopped in DRC once the third
round had been written, so ``st12`` has no verdict.

The setup misses lie in the top merge, 6.6 ns of logic from the far spine
slice's ``skid_valid``. Its worst stage is ``_18392_``, a ``nand2_2`` that
drives one ``buf_2`` 701 um away (160.8 fF, 0.619 ns, then 0.392 ns in the
buffer); a ``nand3_1`` drives a ``buf_4`` 185 um away further on.

The top's third round (``t13c``)
--------------------------------

``make top-eco-third`` uses the same moves, with ``SETUP_MOVE_RESIZE = 1``:
a moved buffer takes a drive for the wire that it then drives (``buf_4``
from 100 um, ``buf_8`` from 200 um, ``buf_16`` from 400 um), since a
``buf_2`` at the end of 701 um would have taken most of the gain back. On
placement estimates of round 2 the moves took the five worst merge
endpoints up by 0.39 to 0.59 ns (for example ``count[1]`` from +0.069 to
+0.459 ns; the estimates read about 0.9 ns better than the extraction on
these long nets). The round ran from 07:13: 50 buffers moved, 4 of them
sized up (``place11408`` from ``buf_2`` to ``buf_16``), 3 hold endpoints
repaired, 483 nets routed again with the rest of the top.

The top's sign-off on the third round (``st13``)
------------------------------------------------

``make signoff-top`` at commit 4e0ac21, 8 jobs, ``--record``, after
``sp15``::

   FAIL  slack        35 of 36 items passed, 222 s
        fail setup/func/slow_1p08V_125C: -0.35988 ns, g_spine[1].u_slice_near.skid_valid$_DFF_PN0_/Q
             to u_merge.g_buffer[0].count[1]$_DFF_PN0_/D; 4 of 8778 endpoints miss, by 0.8863 ns in all
   PASS  lvs          11 of 11 items passed, 1325 s
   PASS  drc          3 of 3 items passed, 1565 s
   SIGNOFF FAIL tpg_top (not signed off): 28 passed; failed: slack

Every other check passed: hold +0.006 ns at fast, typical and fast setup
+1.840 and +2.595 ns, clock slew 43.4 ps, IR drop and power (391.3 mW at the
virus workload), coverage and mutants (96.7% and 85.0%). The third round
took the worst from -0.818 to -0.360 ns and the misses from 10 endpoints to
4. The worst path now starts at the near slice's ``skid_valid``, a
``sdfrbpq_1`` that drives 135 fF (0.826 ns), and runs through 30 gates of the
top merge's buffer logic. The top's rounds had timed ``scan_en`` and
``test_mode`` at 7.5 ns under the flow's constraints, and their paths made
up the worst of the first two rounds' own timers, so repair never reached
these paths. That was the next fix (below).

Own checks on the final layouts of cb5
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make floorplan-final`` (``fpf7``)
     - FAIL: utilization 56.8% against 53% +- 3%; keep-outs, pin sides,
       orientation, scan chains and routing layers pass
   * - ``make scan-shift-partition``, ``make scan-shift-top``
     - PASS: 4 chains and 7,261 flops; 20 chains and 33,148 flops
   * - ``make bist-gate``
     - PASS: ``bist`` and ``bist_fault`` on both final netlists (655 s)
   * - ``make bist-gate-bad``
     - PASS: the fault on the wrong macro fails with ``BIST_FAIL: read of
       c80 gave 00000100, expected 00000400``
   * - ``make tm2-spacing``
     - PASS: 0 breaches among 137 TopMetal2 shapes
   * - ``make handoff``
     - PASS: the 12 SDC files read back in ``sta``
   * - ``make flat-timing``
     - FAIL: func slow setup -0.360 ns on 4 endpoints (as ``st13``), clk
       skew 0.819 ns at slow against 0.7 (``u_out_fifo.stored[8]`` at
       4.307 ns, the partitions' registers from 3.488 ns), func fast hold
       -0.068 ns on 3 top endpoints (``m_axis_tready`` to
       ``u_out_reg.in_ready``, whose clock arrives 0.38 ns after the mean)
   * - ``make ir-flat``, ``make ir-flat-125``, ``make ir-taps``
     - PASS: 0.562% and 0.806% of VDD and VSS drop at the virus power and
       1.25 times it; the five taps of each rail carry its 326.09 mA

The flat skew and hold misses come from late clock arrivals at the top's
output end (``u_out_fifo``, ``u_out_reg``). Their cause was not traced on
``cb5``; release 1.0's top read 0.472 ns of skew (``f8``).

cb5's top is not the final top: the APB bridge was mended after it
(8e70a25), and the top was laid out again from that commit in ``cb6``
(``runs/build_cb6.rst``). The partition of ``cb5`` (``e22``, ``sp15``) is
the final partition, since the mend lies outside it.
