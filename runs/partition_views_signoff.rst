Partition views from the sign-off's extraction (run av1)
=========================================================

The top's sign-off timed the partition boundary on views that
``partition-abstract`` writes from the flow's ``6_final.spef``. That SPEF
carries nominal RC. Its body is the same as the sign-off's typical
extraction, which differs from the slow and fast ones only in the
capacitance unit (``*C_UNIT 1.12 PF`` at slow, ``0.88 PF`` at fast). So the
typical view was right, and the slow and fast views were timed on nominal
wires.

``make partition-abstract-signoff`` now extracts the final partition with the
sign-off (``--only parasitics``) and writes each corner's view and latency
file from that corner's SPEF, one corner a session. We ran it on release 1.0's
partition (``e17``). The extraction reproduced the SPEFs of ``sp13`` exactly,
and the views equal the hand-off's partition views, which were already
written from those SPEFs. The typical view and the LEF are unchanged.

Boundary arcs at 20 fF, old against new:

.. list-table::
   :header-rows: 1

   * - Arc
     - Slow, old
     - Slow, new
     - Fast, old
     - Fast, new
   * - ``clk`` to ``m_axis_tdata[0]``, rise
     - 2.541
     - 2.585
     - 1.168
     - 1.147
   * - ``clk`` to ``s_axis_tready``, rise
     - 2.837
     - 2.904
     - 1.285
     - 1.255
   * - ``s_axis_tdata[0]`` setup, rise
     - -0.882
     - -0.906
     - -0.482
     - -0.469
   * - ``s_axis_tdata[0]`` hold, rise
     - 0.957
     - 0.981
     - 0.511
     - 0.497
   * - ``rst_n`` setup, rise
     - 2.629
     - 2.792
     - 0.988
     - 0.921
   * - ``clk`` latency, latest register
     - 2.006
     - 2.050
     - 0.984
     - 0.960

The top's timing (``st11`` layout, ``--only timing``) moved only at the
boundary. Every worst slack lies in the top's own logic and kept its value to
the picosecond, so no check changed its verdict. Functional mode, in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Worst, old and new
     - Into partitions, old / new
     - Out of partitions, old / new
   * - slow
     - setup
     - 0.198
     - 0.884 / 0.719
     - 2.181 / 2.123
   * - slow
     - hold
     - 0.197
     - 0.625 / 0.612
     - 0.305 / 0.343
   * - typical
     - setup
     - 1.890
     - 2.500 / 2.500
     - 4.144 / 4.144
   * - typical
     - hold
     - 0.135
     - 0.318 / 0.318
     - 0.192 / 0.192
   * - fast
     - setup
     - 2.602
     - 3.107 / 3.095
     - 5.262 / 5.294
   * - fast
     - hold
     - 0.057
     - 0.157 / 0.168
     - 0.113 / 0.094

The closest boundary paths are now the synchronized reset into ``u_part3``
at slow (0.719 ns of setup) and ``u_part1/cfg_rdata[8]`` into the north
configuration slice at fast (94 ps of hold). The shift mode's constraints
were being edited during these runs, so its figures were not judged.
