Top: second timing ECO round
============================

Run ``t8e`` repairs the final top of the first ECO round (``t7e``) against
the extraction of its sign-off run ``st5``, with the same steps as that round
(``make -f Makefile -f mk/top_eco.mk top-eco-second``). The whole top but the
clock nets is routed again, and then the trunk, branch and balance-chain
nets are built anew. Run ``st6`` is the sign-off's routing, antenna, timing
and electrical checks on the result.

What ``st5`` said
-----------------

::

   fail setup/func/slow_1p08V_125C: -0.33379 ns, u_merge.g_buffer[2].read_ptr to u_merge.g_buffer[2].count[1];
        3 of 8458 endpoints miss, by 0.6833 ns in all
   fail capacitance/func/slow_1p08V_125C: 6 pins over; worst place10927/X 659.7 fF (at most 600)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst place10177/X 9 (at most 8)
   fail nets: 2 nets break an antenna rule: pair_bist_addr[3] on Metal3 at eco_sram_buffer_33713128/A
        (ratio 1062.92, at most 200.00), pair_cfg_wdata[26] on Metal3 at eco_sram_buffer_28013071/A (ratio 557.05, at most 200.00)

The worst path ran through 31 ``rebuffer`` cells in series, each a
``buf_1`` with one load, which the first round's setup repair had strung
there (3.4 ns of the path's 11.4 ns). The first round's database held 84
such cells, 51 of them with a single load. Each of the two antenna nets
carries about 1.7 mm of Metal3 from a register of ``u_cfg_south``, and its
gates are buffers that the first round put beside partition pins. The
partition pins themselves show no gate, since the abstract has no antenna
areas. The six loads over their limit were two ``cfg_wdata_out`` registers
of ``u_cfg_south`` and four buffers that drive such macro-pin buffers over
the spine. ``place10177`` drives part of the reset tree and one macro-pin
buffer, 9 loads in all.

Fix
---

``flow/common/eco.tcl`` now does four more things in the repair session:

* Before repair it removes every ``rebuffer`` cell that drives exactly one
  load, found by query and checked before ``remove_buffers`` runs, since that
  command strips every buffer when its list is empty. In a scratch session
  a list with one empty entry took out 5,632 buffers, and the count check
  after it stopped the run (FLW-0988). Cells on clock nets never enter the
  list. ``ECO_REMOVE_CHAINS=0`` keeps them.
* It runs ``repair_design`` again after setup repair, and both runs take a
  margin on slew and load (``ECO_DESIGN_MARGIN``, in percent).
* Before routing it places an ``sg13g2_antennanp`` beside every cell that
  drives a macro input from within 40 um and is fed by a net whose driver is
  over 200 um away, on that input net.
* A net whose pins changed is routed again even when none of its cells
  moved. ``remove_buffers`` joins the two nets of a buffer into one that keeps
  the wire and guides of one part only.

The round's setup repair keeps to sizing, pin swaps, cloning and load splits
(``ECO_SEQUENCE=unbuffer,sizeup,swap,clone,split``), as after the clock
tree, and it strung no new chain::

   [INFO RSZ-0026] Removed 51 buffers.
   [INFO FLW-0987] eco.tcl: 51 of 51 single-load rebuffer cells removed
   [INFO FLW-0986] eco.tcl: 0 single-load rebuffer cells after setup repair
   [INFO FLW-0985] eco.tcl: 379 diodes beside cells that drive macro inputs

The round ran twice. With a 20% margin, ``repair_design`` inserted 51
buffers, and every check but one passed at sign-off. Two loads stayed over::

   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout13475/X 309 fF (at most 300), _24865_/Y 301.1 fF (at most 300)

``fanout13475`` is a ``buf_1`` that the round's own ``repair_design`` had
added, driving 1.2 mm. New nets are timed on placement estimates until they
are routed, and the margin did not cover the difference to the sign-off's
maximum-RC extraction. With 50% the first ``repair_design`` inserted 206
buffers in 230 nets and resized 169 cells, and 1,715 nets were routed
again. That run is the one kept. Its first detailed route left 20 antenna
nets, and one round of ``repair_antennas`` (29 diodes) cleared them. The ECO
session still reads -0.944 ns on ``u_part1/scan_en``. That is a path of the flow's constraints,
which leave ``scan_en`` free, and neither sign-off mode times it at 7.5 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``st5`` (first round)
     - second round, 20% margin
     - second round, 50% margin (``st6``)
   * - setup WNS at slow
     - -0.334 ns
     - +0.081 ns
     - +0.005 ns
   * - setup TNS, failing endpoints
     - -0.683 ns, 3
     - 0, 0
     - 0, 0
   * - hold WNS at fast
     - +0.017 ns
     - +0.030 ns
     - +0.029 ns
   * - loads over their limit at slow
     - 6 (worst 659.7 fF against 600)
     - 2 (worst 309.0 fF against 300)
     - 0 (worst 290.4 fF against 300)
   * - fanout over 8
     - 1 (9)
     - 0
     - 0 (worst 8)
   * - antenna nets (check_antennas)
     - 2
     - 0
     - 0
   * - detailed routing in the ECO session
     - 26 min (one route, three antenna rounds)
     - 13 min (one route, two antenna rounds)
     - 15 min (one route, one antenna round)
   * - ECO session
     - 31 min
     - 15 min
     - 17 min

The worst setup path of ``st6`` is inside the merge::

   pass setup/func/slow_1p08V_125C: 0.005328 ns, u_merge.g_buffer[0].read_ptr to u_merge.out_data[34]

The extra buffers of the 50% run cost 0.076 ns on it, against the run with
20%. ``routing`` and ``parasitics`` pass on 26,264 signal nets, with no
open, short or router violation. The pending rows ``tpg_top:slack``,
``tpg_top:electrical`` and ``tpg_top:antenna`` now match nothing, and the
sign-off fails on each of them until it is removed.

Antennas with the stricter deck
-------------------------------

The sign-off's antenna check cannot see the partitions' inputs, whose
abstract has no antenna areas. We ran the kit's antenna deck on the GDS with
its diode exemption taken out (``signoff help closing``, the ihp-sg13g2
section).

It took 25 minutes on each GDS, and the first round's GDS was run as well
for comparison. A relative ``report`` path is taken from the GDS's folder,
and the first try ended without a report for that reason.

.. list-table::
   :header-rows: 1

   * - Gate
     - Net
     - First round
     - Second round
   * - ``eco_sram_buffer_33713128/A`` (2811, 1593)
     - ``pair_bist_addr[3]``
     - 1085.1 (Metal4)
     - clean
   * - ``eco_sram_buffer_28013071/A`` (824, 1593)
     - ``pair_cfg_wdata[26]``
     - 557.6 (Metal3)
     - clean
   * - ``eco_sram_buffer_38713178/A`` (2558, 1593)
     - ``pair_cfg_wdata[26]``
     - 556.6 (Metal3)
     - clean
   * - inside ``u_out_fifo.u_ram_lo``, in line with ``A_ADDR[5]`` (2408, 1742)
     - an address net of the FIFO
     - 233.1 (Metal3)
     - clean
   * - ``place30012/A`` inside ``tpg_partition`` (436, 592 in its frame)
     - ``net30012``, inside the partition
     - 200.9 (Metal4)
     - 200.9 (Metal4)

The limit is 200. The one gate left is inside the partition, on a net that
neither leaves it nor changed, and its ratio is within the 220 that the
sign-off's notes on this kit let stand. Its report is ``build/top_eco2_antenna.lyrdb``.

Spine repeaters
---------------

``flow/tpg_top/spine_repeaters.tcl`` is meant for the top's placement, ahead
of the flow's ``repair_design``. It finds every net from a cell to a macro
input over 1,000 um away, with at most 8 loads and at least 1 ns of setup
slack, and builds a chain of ``buf_4`` towards each group of far loads, one
about every 900 um. On a copy of the top's placed database (``t7``,
``3_place.odb``), with placement estimates and the slow views::

   [INFO FLW-0977] spine_repeaters.tcl: 118 nets to macro inputs over 1,000 um from their driver
   [INFO FLW-0976] spine_repeaters.tcl: before, worst load 0.418 pF, longest wire 2056 um over 118 drivers
   [INFO FLW-0978] spine_repeaters.tcl: 162 repeaters
   [INFO FLW-0976] spine_repeaters.tcl: after, worst load 0.240 pF, longest wire 900 um over 280 drivers

On the database before the flow's repair (``3_3_place_gp.odb``) it found 113
nets and placed 156 repeaters, and the worst load went from 0.421 to 0.240 pF
and the longest wire from 2058 to 896 um. On ``3_place.odb`` setup went
from -0.21 to -0.23 ns (TNS -0.69 to -0.84 ns). The four worst endpoints
are the partitions' ``scan_en`` pins and two scan outputs, which the flow's
constraints time and the sign-off's modes do not. Two merge endpoints on
paths without repeaters came out 27 ps and 10 ps short once legalisation
had moved cells by up to 10 um. An earlier try with repeaters every 500 um
on every net over 700 um, buffer trees included, placed 878 repeaters and
took setup to -0.74 ns. A ``buf_4``
stage costs about 0.35 ns at the slow corner on such a wire, more than the
wire itself, so the final script buffers only nets into macros, keeps the
spacing wide and leaves nets short of slack alone. The top has not been
placed with it yet.

Not checked
-----------

The second round ran only the sign-off's routing, parasitics, slack,
electrical and antenna checks. DRC, LVS, IR, power, clocks, flat timing and
the function checks were not run on it, and the clock trunk and branch nets
that ``clock_reroute.tcl`` rebuilt were not compared with the first round's.
Setup is met by 5 ps only. The ECO does not touch the partition, so the
partition's own setup miss (-0.098 ns) and the levels check stand as before.
