Scan enable timed in shift mode (runs ss1 and ss2)
==================================================

Both sign-off modes used to hold ``scan_en`` by case analysis, so its path
from the port through its buffer tree to every scan flop's SE pin and every
clock gate's test enable was timed nowhere. The top's flow constraints timed
it at 7.5 ns instead, which left -0.330 ns in the top's timing ECO on paths
that the sign-off never times.

The shift constraints now time ``scan_en`` as a tester input. The partition
gives it the 3.0 ns budget of every other port. The top gives it 10.0 ns
after both ``clk`` and ``pclk``, for the ``pclk`` chain too, and bounds it
at one tester period (40 ns) where it is seen against the other clock, as
the functional crossings are bounded at the core period. ``test_mode`` and
both resets stay held. The ECO's own flow constraints
(``constraints/tpg_top/eco_flow.sdc``) give ``scan_en`` and ``test_mode``
the same 10.0 ns and a 40 ns bound, so that repair no longer works on them
at 7.5 ns. In the ECO's two-corner session on release 1.0's top the worst
setup moved from -0.40 ns (``u_part3/scan_en``, flow constraints) to
+0.20 ns.

We timed release 1.0's layouts with the new shift constraints
(``signoff run --only timing``, runs ``ss1`` on ``e17`` and ``ss2`` on
``t12c``). Every timing check passes at both levels, and the worst slacks of
each level are unchanged. ``scan_en`` alone:

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Slow (ns)
     - Fast (ns)
     - Worst path
   * - partition
     - setup
     - +29.864
     - +34.217
     - about 21 buffers to a clock gate's test enable
       (``u_config.g_code[6].u_limit_gate.u_icg_leaf2/SCE``), arriving at
       11.6 ns
   * - partition
     - hold
     - +1.266
     - +0.425
     - to ``u_config.wdata_q[28]$_DFF_P_/SCE``
   * - top
     - setup
     - +22.136
     - +26.789
     - to ``u_part3/scan_en``, against the partition view's setup arc
   * - top
     - hold
     - +0.303
     - +0.081
     - through the port's buffer tree to an input slice's skid register

The partition's shift mode now has 9,182 ``scan_en`` endpoints: 7,204 scan
flops and 1,978 clock gates. The other 550 clock gates have their enable
tied high, so their test enable changes nothing. Flat timing in shift mode
(``make flat-timing FLAT_MODES=shift``) passes at both corners, with
``scan_en`` at +22.153 ns of setup and +0.833 ns of hold at the fast corner
through the partitions. The top's fast hold of +0.081 ns is the thinnest
figure. The typical corner was not judged on its own.

The CI's early check on the top's synthesized netlist (``ci6``) then failed:
the bound from ``clk`` through ``scan_en`` to ``pclk`` matched no path,
because the ``pclk`` chain only comes with scan insertion, and before it no
``pclk`` flop reads ``scan_en``. The shift constraints now set that bound
only where a ``pclk`` flop is a scan flop. The early check passes on the
synthesized netlist with it, and the sign-off timing of the released top
was run again with it (``ss3``).
