Partition: timing ECO on the routed database
============================================

Runs ``e1`` to ``e4`` repair the routed partition of ``p10`` against the
sign-off's own extraction (``flow/common/eco.tcl``, make target
``partition-eco``). Each round reads both corners' SPEF of the database
before it, repairs slew, load, setup and hold, reroutes only the nets of
cells that it added, resized or moved, and has ORFS write the final
database, its reports and the GDS again.

What the sign-off said
----------------------

On the flow's routed database (commit 7d64546, first full sign-off run)::

   fail setup/func/slow_1p08V_125C: -0.43836 ns, u_config.addr_q[5] to u_config.g_coef[5].u_gate.u_icg/GATE;
        118 of 15227 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.034151 ns; 49 of 15225 endpoints miss
   fail slew/func/slow_1p08V_125C: 11 pins over; worst g_lane[0].u_lane.u_pkt_buf.u_macro/A_DIN[1] 0.9378 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst g_lane[0].u_lane.u_pkt_buf.u_macro/B_DOUT[31] 82.49 fF (at most 64)
   fail shorts: 1 shorts: VDD to VSS on TopMetal1 at 38.210 1254.960 um

The worst setup path ran through an ``o21ai_1`` that drove 139 fF with a
2.07 ns slew into a clock gate's enable. The flow had timed it on its own
nominal extraction, where the same path met timing. The short came from the
widened TopMetal1 straps: a 10 um VDD piece beside the packet buffer was
widened with them and reached the VSS strap. The strap script now widens
only the straps that run the partition's height.

Diagnosis and fix
-----------------

Round ``e1`` met setup in its own session (+0.044 ns) and hold, and the
sign-off then read::

   fail setup/func/slow_1p08V_125C: -0.37718 ns, u_config.g_code[4].limit_word[1] to g_lane[0].u_lane.u_decoder.bits[54];
        106 of 15227 endpoints miss

The nets that a round changes are timed on estimates until they are
extracted again, and on the decoder loop these read 0.42 ns optimistic.
``repair_design`` also left the SRAM pins over their limits. Round ``e2``
therefore starts from ``e1``'s final database and its extraction, asks for
0.3 ns of setup margin, and puts a ``buf_4`` beside every SRAM pin whose net
reaches over 200 um (342 buffers). After ``e2`` slew, load and hold pass at
every corner, and setup still misses on the same paths::

   fail setup/func/slow_1p08V_125C: -0.35712 ns, u_config.g_code[2].limit_word[1] to g_lane[0].u_lane.u_decoder.count[2];
        89 of 15227 endpoints miss

All 89 failing endpoints are in the decoder, and their worst paths all start
at the code-limit registers (``u_config.g_code[*].limit_word``).

``e2`` also left two nets without wires, the two that ``repair_design``
split for fanout (``net37047`` and ``net37058``), which the sign-off's
parasitics check found. A pass that reconnected one pin of each such net
and routed again, run on ``e2``'s database on its own, was stopped when the
router reported 565 violations that it did not clear.

The code-limit registers' clock
-------------------------------

The worst path of ``e2`` was launched 0.48 ns later than it was captured:
its clock reached ``limit_word[1]`` through nine delay buffers
(``delaybuf_95_clk`` to ``delaybuf_103_clk``) and a clock gate at 3.10 ns,
and the decoder register at 2.62 ns (early, at the capture edge). The tree
builder balances the ungated branches against the lanes' gated ones with
such chains, and it overshot here. A walk of every register's clock path on
``e2`` with the sign-off's slow extraction (late arrivals) showed:

.. list-table::
   :header-rows: 1

   * - Registers
     - Late clock arrival, slow (ns)
   * - all 342 code-limit registers, below one private chain of nine buffers
     - 3.03 to 3.15, mean 3.09
   * - the decoders that they feed
     - mean 2.91
   * - the whole partition, 7,204 registers
     - 2.62 to 3.26

``flow/tpg_partition/clock_trim.tcl`` finds that chain from the registers,
not by name, and takes out the four buffers nearest its root before repair.
It runs in the second round (make target ``partition-eco-second``), which
was run again as ``e3`` from ``e1``'s database. On ``e3`` the code-limit
registers are clocked at 2.63 to 2.75 ns (mean 2.69), so the partition's
earliest and latest registers stay where they were (2.62 and 3.26 ns).

The same round left three nets without wires after its antenna repair
(``net37047``, ``net37058``, ``net37060``): they had no guides, so the
router skipped them. ``eco.tcl`` now builds each such net anew under its own
name, which the incremental global route takes as a new net and routes, and
the router then routes it; the round stops with an error if a net is still
open. On ``e3`` it rerouted the three nets and the router ended with no
violation. The first ``e3`` attempt, whose pass only reconnected one pin,
stopped at that check.

Sign-off run ``sp4`` on ``e3`` (the scripts of commit 1283f09)::

   fail setup/func/slow_1p08V_125C: -0.09816 ns, g_lane[0].u_lane.u_decoder.bits[64] to g_lane[0].u_lane.u_decoder.count[0];
        37 of 15227 endpoints miss, by 1.47 ns in all

No worst path starts at a code-limit register any more; what is left is the
decoder's own loop from its bit window to its count. Routing, LVS and
parasitics pass, and so do DRC on the kit's main rules, electrical, hold,
IR and the rest; only setup and the record stay open.

A third round (``e4``, make target ``partition-eco-third``) repaired
``e3`` against ``sp4``'s extraction with 0.35 ns of setup margin. On the
flow's guide file its repair stopped on a stale route (RSZ-0074, a net whose
pins ``e3`` had changed), and without any routes loaded it crashed in the
global router's callback; it ran on the database's own guides, by sizing and
pin swaps only, since buffer moves rebuild nets from global routes. In its
session it read +0.149 ns after 129 resized cells and 113 pin swaps, but the
sign-off's run on it (``sp5``, stopped once its timing was known) read::

   fail setup/func/slow_1p08V_125C: -0.18052 ns, g_lane[0].u_lane.u_decoder.bits[64] to g_lane[0].u_lane.u_decoder.bits[57];
        49 of 15227 endpoints miss, by 3.613 ns in all

Run ``sp6`` repeated ``sp4`` on ``e3`` with ``--record``, which wrote the
partition's figures to ``runs/signoff.csv``. It ended SIGNOFF OPEN: 27
checks pass, DRC and LVS included, and only setup is open.

The larger cells load the loop's long nets more than the session's
wire-load estimate of the 533 rerouted nets showed. ``e4`` is worse than
``e3``, so ``e3`` stays the final partition (``build/flow/tpg_partition_eco``),
``partition-eco`` runs the first two rounds, and the third stays as a target
of its own to repeat this run. Setup stays pending at -0.098 ns: what is
left is the decoder's one-cycle loop itself, from its bit window through
the code match to its count, which the RTL freeze keeps as it is.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS, slow (ns)
     - Failing endpoints
     - Hold WNS, fast (ns)
     - SRAM pins over slew or load
   * - ``p10``, routed
     - -0.438
     - 118
     - -0.034
     - 15
   * - ``e1``
     - -0.377
     - 106
     - met
     - 12
   * - ``e2``
     - -0.357
     - 89
     - met
     - 0
   * - ``e3``, second round again with the clock trim (final)
     - -0.098
     - 37
     - +0.048
     - 0
   * - ``e4``, third round, sizing and pin swaps
     - -0.181
     - 49
     - not read
     - 0

Not checked here: the kit's extra DRC rules, which were left out of these
runs as a release of over 10,000 cells leaves them out.
