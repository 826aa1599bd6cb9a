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
