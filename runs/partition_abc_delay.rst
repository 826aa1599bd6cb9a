Partition: synthesis mapped for delay
=====================================

The partition's setup at sign-off missed by 0.098 ns on 37 endpoints of the
decoder's one-cycle loop (run ``sp7`` on ``e3``), from the bit window through
the code match to the bit count. Its worst path in place::

   g_lane[0].u_lane.u_decoder.bits[64] to g_lane[0].u_lane.u_decoder.count[0]
   6.527 ns from the window register's clock pin to the count's D pin,
   34 cells, 3 of them placement buffers; slack -0.0982 ns

Most of its cells are single-load gates of drive 1 and 2 (``nand2``,
``o21ai``, ``nand4``), so the time is in the logic's depth, not in wires.

Cause
-----

The flow synthesized with ``ABC_AREA = 1``. ORFS's area script for ABC
(``strash; dch; map -B 0.9``, then sizing) takes no delay target: the
clock period that the flow passes (``-D 7500``) is only read by scripts
that hold ``{D}``, and this one doesn't. ABC therefore kept each of the
loop's 19-bit comparisons with the code limits as a ripple chain of about
16 ``nand2`` cells, and the comparisons in tree form that were tried at
eba309d came out of the same mapping as the same chain. The speed script
(``ABC_AREA = 0``: ``&syn2``, ``&if -g``, ``&synch2`` and sizing) balances
the logic for depth.

Trials
------

Both netlists are ORFS's synthesis of the frozen RTL at this commit, with
nothing else changed (``make partition-synth PARTITION_BUILD=...
FLOW_SETTINGS="ABC_AREA=0"``). The loop figures are from
``make partition-synth-loop`` (``scripts/synth_loop.tcl``): lane 0 at the
slow corner with ideal clocks and no wires, ABC's buffers still in (the
floorplan takes them out). Cells and area are from ``synth_stat.txt``,
with the ``buf`` cells counted apart, since the floorplan removes them and
repair puts back what the wires need.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Loop to count (ns, cells)
     - Loop to window (ns, cells)
     - Logic cells, buffers aside
     - Their area (um2)
   * - area script (as before)
     - 7.252, 63
     - 7.278, 61
     - 49,869
     - 742,472
   * - speed script
     - 6.121, 41
     - 6.409, 41
     - 40,017
     - 757,184

The speed script takes 1.1 ns off the loop to the count and 0.9 ns off the
loop to the window before placement, with 2% more logic area (14,712 um2,
0.55% of the core) and 9,852 fewer cells. The lane decoder synthesized on
its own gives the same picture: 40 cells and 4.18 ns against 20 cells and
3.49 ns on the loop.

The flow now maps the partition with the speed script
(``flow/tpg_partition/config.mk``). The top keeps the area script: its
logic has no such loop.

Through routing and the ECO rounds
----------------------------------

Run ``p12`` took the partition from synthesis to GDS at commit 6d802cf with
both changes: the delay script and the calibrated RC in the flow. A twin,
``p12b``, had the platform's RC instead and was stopped after the clock
tree, where we timed both on the calibrated RC in our own session (func
mode, slow corner, placement estimates; not a sign-off run):

.. list-table::
   :header-rows: 1

   * - Run
     - Flow's RC
     - Setup WNS after the tree (ns)
     - Endpoints missing
   * - ``p11`` (area script, tree-form comparison)
     - platform
     - -0.300
     - 235
   * - ``p12b``
     - platform
     - -0.367
     - 239
   * - ``p12``
     - calibrated
     - -0.099
     - 1

So the calibrated RC is what lets the flow's repairs close the loop: with
the platform's RC the delay script alone leaves as much to repair as before.
The sign-off's timing of each routed stage (``--only
parasitics,slack,electrical``):

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS, slow (ns)
     - Endpoints missing
     - Hold WNS, fast (ns)
     - Electrical
   * - ``p12``, routed
     - -0.464 (the code-limit gates' enable, behind an ``o21ai_1`` at 122 fF); decoder loop -0.167
     - 47
     - -0.028
     - 24 SRAM pins over slew, 1 over load; ``scan_in[0]`` without a port buffer
   * - ``e6``, first ECO round
     - -0.034 (decoder loop)
     - 3
     - met
     - ``scan_in[0]`` only
   * - ``e7``, second round (sign-off ``sp8``)
     - -0.007 (decoder loop, ``bits[65]`` to ``bits[75]``)
     - 3
     - met
     - pass

``sp8`` ran every check on ``e7``. Its size and equivalence checks read
the synthesized netlist of the earlier flow folder, since ``p12``'s stood
in a folder of its own, so only its layout checks count here: DRC, LVS,
routing, antenna, electrical, grid and macros pass, and two stay open, setup by 7 ps and the
clock slew at the typical corner (215 ps against 150 on 3,057 of 7,204
clock pins, the leaf gates of five to eight registers). The third round
(``e8``) splits those gates and repairs again (``runs/partition_clock_gates.rst``).

``e9`` is the final partition. Sign-off ``sp10`` on it (commit 3ae3b2d,
``--record``) ends SIGNOFF PASS with all 29 checks passing:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``e3``, sign-off ``sp7``
     - ``e9``, sign-off ``sp10``
   * - Setup WNS, slow (ns)
     - -0.098 (37 endpoints)
     - +0.043
   * - Hold WNS, fast (ns)
     - +0.048
     - +0.018
   * - Register spread and latency, slow (ns)
     - 0.611, 2.848
     - 0.310, 2.208
   * - Clock slew, typical (ps)
     - 107
     - 138
   * - Logic cells, synthesized
     - 49,511
     - 40,002
   * - Power at the virus workload (mW)
     - 74.4
     - 71.4
   * - Utilization (``make floorplan-final``)
     - 56.03%
     - 56.12%

Utilization stays over the target of 53% +- 3%: the 2,577 leaf gates take
2.99% of the core and the 4,122 tie cells 1.13% (our count of cell area on
``e9``), against the old tree's 2,264 clock buffers on ``e3``.
