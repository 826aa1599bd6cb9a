Partition: clock gates at the leaves of the tree
================================================

The partition's registers were clocked from 2.62 to 3.26 ns at slow on the
final layout of ``p10``/``e3``, a spread of 0.64 ns inside one block. The
tree came from the tree builder alone, with 310 clock gates and 2,058
ungated registers as the sinks of ``clk``.

How the old tree was built
--------------------------

The tree builder split ``clk`` into a tree over the clock gates and SRAMs
and a second tree over the ungated registers (``clk_regs``). Each gate then
got a tree of its own below it: seven levels of ``buf_16`` under each lane's
gate, which drives 1,178 registers, and three under the settings words'
gates, which drive 7 to 23. To bring the three kinds of branch to one
latency it put private delay chains in front of the shorter ones. The
longest were eleven ``buf_16`` (1.1 ns) ahead of the whole ``clk_regs``
tree, five ahead of some settings gates and nine ahead of the code-limit
registers. From sign-off run ``sp6``, a reset recovery path shows the
ungated chain::

     1   23.6342    0.0442    0.2159    0.4205 ^ delaybuf_124_clk/X (sg13g2_buf_16)
     ...
     1   22.7782    0.0307    0.1046    1.4714 ^ delaybuf_134_clk/X (sg13g2_buf_16)
     1   16.4560    0.0284    0.1014    1.5728 ^ clkbuf_regs_0_clk/X (sg13g2_buf_16)

The chains match the branches at one corner and one load only, so the
spread grew through routing, and every mismatch became hold repair (905
hold buffers right after the tree). The tree, its chains and the hold
buffers also took 4.8 points of the core (50.5% placed, 55.3% after the
tree).

The new tree
------------

``flow/tpg_partition/clock_gates.tcl`` runs before the tree builder
(``PRE_CTS_TCL``). It splits the registers of each gate into clusters of at
most 8 within 90 um of half-perimeter, by bisecting the longer side, and
puts a clone of the gate beside each cluster, with the original's enable
and test enable. The ungated registers are clustered the same way and each
cluster gets a gate whose enable is tied high. The tree is then built on
``clk`` alone (``-clk_nets clk``), over the gates' clock pins and the 12
SRAM clock pins, so every register sits one gate below a balanced tree of
one kind of sink, at every corner, and no delay chain is needed. The gated
nets, 8 registers at most, get no tree. The enables that now fan out to many
clones are buffered in the same step.

Trials on ``p10``'s placement
-----------------------------

All figures are the project's own latency measure over the 7,204 registers
after the tree and its repair, on placement parasitics (estimates). The
span is the cluster bound in um.

.. list-table::
   :header-rows: 1

   * - Trial
     - Span
     - Gates
     - Clock buffers
     - Hold buffers
     - Slow spread
     - Fast spread
     - Slow insertion
     - Utilization
   * - old tree (``p10``)
     - none
     - 310
     - 2,264 (135 delay)
     - 905
     - 0.585
     - 0.372
     - 3.406
     - 55.27%
   * - A
     - none
     - 1,029
     - 401
     - 163
     - 0.797
     - 0.350
     - 3.081
     -
   * - B
     - 40
     - 3,949
     - 826
     - 209
     - 0.227
     - 0.136
     - 2.526
     -
   * - C
     - 90
     - 2,112
     - 530
     - 121
     - 0.294
     - 0.171
     - 2.535
     - 53.95%
   * - D
     - 130
     - 1,600
     - 477
     - 94
     - 0.344
     - 0.172
     - 2.546
     -
   * - E (C with ``buf_8`` leaves)
     - 90
     - 2,112
     - 530
     - 103
     - 0.339
     - 0.160
     - 2.677
     - 53.48%

Without a bound on the span (A), clusters of ungated registers reached
170 fF and a 1.09 ns slew on one gate. A tight bound (B) gives the smallest
spread but four times as many gates, more area than the old tree's chains.
C was taken into the flow.

Remaining spread
----------------

In C the tree's own arrivals at the gates' clock pins spread by 0.19 ns at
slow, and the gates' delays by about 0.15 ns between a gate with one
register (0.15 ns) and one with eight (0.32 ns). The earliest registers in
the flow run sit under gates that the tree builder hung on a branch buffer
one level above the leaves.

The routed run ``p11``
----------------------

``p11`` took the partition from synthesis to a routed database with the new
tree (commit eba309d, with the decoder's comparison in tree form, which was
taken back afterwards). Figures are from the same measure, on the sign-off's
extraction of the routed database (``partition_routed``), and from our
count of cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old tree (``p10``, final ``e3``)
     - New tree (``p11``, routed)
   * - Slow spread and insertion (ns)
     - 0.64, 3.26 (``e3``)
     - 0.398, 2.465
   * - Fast spread and insertion (ns)
     - 0.372, 1.696 (``p10`` at the tree)
     - 0.182, 1.094
   * - Clock gates, clock buffers
     - 310, 2,264 (135 in delay chains)
     - 2,162, 532 (none in chains)
   * - Hold buffers after the tree, routed
     - 905, 1,072
     - 121, 296
   * - Utilization placed, tree, global route, routed
     - 50.51%, 55.27%, 55.69%, 56.03% (``e3``)
     - 50.37%, 53.89%, 54.42%, 54.42%
   * - Hold WNS at fast, routed
     - -0.034 ns (``sp1`` on ``p10``)
     - -0.010 ns on one SRAM input
   * - Setup WNS at slow, routed
     - -0.438 ns (``sp1`` on ``p10``)
     - -0.443 ns, the same decoder loop

The spread misses the aim of 0.3 ns at slow. Of its 0.40 ns, 0.25 ns is the
tree builder's own spread at the gates' clock pins, and most of the rest is
the gates' load: a gate with one register is 0.17 ns faster than one with
eight. The earliest registers sit under gates that the tree builder hung
one level above the leaves. A floor on the cluster size, or a dummy load on
small clusters, is the next step.

The ECO rounds on ``p11`` made setup worse
-------------------------------------------

Three first ECO rounds on ``p11``'s routed database, all with the sign-off's
extraction, each read +0.052 ns in their own session. We then timed each result with
func.sdc on the sign-off's extraction of it (slow corner, OpenSTA in our own
session, not a sign-off run):

.. list-table::
   :header-rows: 1

   * - Round
     - eco.tcl
     - RC for changed nets
     - Setup WNS
   * - ``e5``
     - with rebuffer removal, second repair_design and diodes
     - calibrated
     - -0.86 ns
   * - ``e5a``
     - as for ``e1`` to ``e3``
     - platform
     - -0.74 ns
   * - ``e5b``
     - as for ``e1`` to ``e3``
     - calibrated
     - -0.95 ns

Their worst paths run through buffers that repair_design made in the ECO
session, for example::

     1.08    0.91    4.09 ^ fanout36627/X        (sg13g2_buf_1, on bits[77] of the decoder)
     1.70    1.43    5.80 ^ fanout36623/X        (sg13g2_buf_1, on the reset into the code-limit gates)

so the ECO's own repair of loads and fanout, and not its setup moves, is
the cause. On ``p11`` with the sign-off's extraction, OpenROAD reports 17
fanout violations that the sign-off does not, because it counts the
antenna diodes that the flow's antenna repair hung on those nets. One of
them is ``place32017/X`` (fanout 9 against 8), which drives ``bits[77]``'s
loads and got ``fanout36627`` in the ECO. ``p11`` and its rounds are
therefore not the final partition, and ``e3`` stays final.

A fourth first round, ``e5c``, takes the antenna repair's 170 diodes out
before it repairs (``ECO_REMOVE_DIODES``) and leaves them to its own
antenna rounds. repair_design then found no fanout violation and added 4
buffers where the others had added 18 to 20. At the sign-off (slack,
electrical, antenna and routing only, out folder ``cand_c``)::

   fail setup/func/slow_1p08V_125C: -0.31806 ns, g_lane[0].u_lane.u_decoder.bits[67]$_DFF_P_/Q to
        g_lane[0].u_lane.u_decoder.busy$_DFFE_PN0P_/D; 103 of 16700 endpoints miss, by 13.02 ns in all
   fail slew/func/slow_1p08V_125C: 7 pins over; worst g_lane[0].u_lane.u_pkt_buf.u_macro/A_BIST_DIN[8]
        0.6061 ns (at most 0.5952)

Hold, antenna and routing pass, and utilization is 54.73%. So the ECO now
gains on the leaf-tree partition (-0.443 to -0.318 ns) instead of losing,
but one round does not reach ``e3``'s -0.098 ns. A second round is the
next step.

A placement trial (``p11m``) with the code limits' two-cycle path read by
global placement gave the same placement as ``p11`` to the last digit, so
that constraint does not move the loop's cells either.

Clock slew at the typical corner, and the leaf size
---------------------------------------------------

The leaf-tree partition with ABC's delay script (``p12``, its rounds ``e6``
and ``e7``; ``runs/partition_abc_delay.rst``) was the first to go through
every sign-off check. ``sp8`` on ``e7`` found::

   fail slew/func/typ_1p20V_25C: 215.22 ps (at most 150),
        g_lane[1].u_lane.u_state_port.valid[13]$_DFFE_PN0P_/CLK; 3057 of 7204 pins over

Our own reading of the slew at each gate's registers, typical corner, on
the sign-off's extraction of ``e7`` (OpenSTA in our session):

.. list-table::
   :header-rows: 1

   * - Registers on the gate
     - Gates
     - Mean slew at the registers (ns)
   * - 1
     - 444
     - 0.033
   * - 2
     - 719
     - 0.069
   * - 3 and 4
     - 536
     - 0.094 to 0.098
   * - 5 to 7
     - 33
     - 0.144 to 0.147
   * - 8
     - 406
     - 0.164

``sg13g2_slgcp_1`` is the library's only clock gate, and eight registers
with their wire are more than it drives within 150 ps. The fanout bound of
8 came from the Liberty limit alone. The tree step now clusters four
registers a gate (``CLOCK_LEAF_SIZE = 4``), and a third ECO round splits
any larger leaf of a routed partition by the same bisection
(``flow/tpg_partition/clock_split.tcl``, make target
``partition-eco-third``).

Its first form (``e8``, from ``e7``) split 439 gates and met setup at the
sign-off for the first time (``sp9``, stopped once its timing was known),
but its clones hung from the tree's leaf buffers and took 76 of them over
the fanout limit of 8 (13 loads at most)::

   fail fanout/func/slow_1p08V_125C: 76 pins over; worst clkbuf_leaf_147_clk/X 13 (at most 8)

Cloning each such buffer in place would have taken 12 of the buffers above
them over as well, so the script now clones every clock buffer over the
limit beside each further cluster of at most 8 of its loads and looks at
the level above again: 88 clones in two passes, none over. ``e9`` is that
round, again from ``e7``.

On ``e9`` the sign-off ``sp10`` passes the clock slew (138 ps at the
typical corner, limit 150), the fanout limit and every other check. Over
the 7,204 registers it reads a spread of 0.310 ns and a mean latency of
2.208 ns at the slow corner, against 0.611 and 2.848 ns on ``e3``; the
aim of 0.3 ns is missed by 10 ps.
