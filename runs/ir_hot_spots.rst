IR hot spots under the power virus
==================================

We looked for the static IR hot spots of both levels under the power virus
and cleared the two at the top with local straps and vias. The powers are
the virus runs of the sign-off (349.1 mW for the top, run ``st5``, and
74.4 mW for each partition, run ``sp6``, both at the typical corner), and
the databases are the final ones (``tpg_top_eco1`` and
``tpg_partition_eco``). Every figure below comes from ``make ir-flat``,
``ir-flat-125`` and ``ir-levels`` with ``IR_TOP_POWER`` and
``IR_PARTITION_POWER`` set to those runs' tables, and drops are given as a
share of 1.20 V, as in the specification's Power grid section.

The fix is measured on a modified copy of the routed top, not on a flow
run. Routing congestion and timing after the change are not yet measured.

Hot spots and causes
--------------------

.. list-table::
   :header-rows: 1

   * - Analysis
     - Rail
     - Worst
     - Where
     - Cause
   * - flat and top
     - VSS
     - 9.94 mV flat, 10.37 mV top
     - (3528, 1644) um, the spine's east end beside the FIFO macros
     - VSS reaches the spine from the northern row only, and the east
       margin's VSS strap is missing there
   * - flat and top
     - VDD
     - 7.01 mV flat, 7.22 mV top
     - (1328, 1882) um, the north edge of the spine's west half
     - VDD reaches the spine from the southern row only, and two ``buf_16``
       clock buffers of the top's tree (``clkbuf_4_6_0`` and
       ``clkbuf_4_7_0``) sit beside it, 33 um from the nearest VDD strap
   * - partition
     - VSS
     - 0.94 mV
     - (753, 465) um
     - a pair of ``buf_16`` clock buffers of the partition's tree
       (``clkbuf_4_6_0`` and ``clkbuf_4_7_0``), 13 um from a strap
   * - partition
     - VDD
     - 0.67 mV
     - (133, 801) um
     - the rows from 700 to 1,100 um, a quarter of the height, which draw
       31 mW of the 74.4 mW

The spine is 360 um tall, which is 4.5 periods of the top's TopMetal2
straps, so each of its edges lies under a strap of one rail only. The VDD
strap at y = 1,573.8 to 1,593.8 um overlaps the southern partitions' pins by
2.66 um (one row of 15 TopVia2 cuts at each of 34 crossings), and the VSS
strap at 1,933.8 to 1,953.8 um overlaps the northern ones' by 10.6 um. No
strap of the other rail reaches a pin at either edge, so the spine's VDD
comes up through the southern partitions alone and its VSS down through the
northern ones. The drop jumps across the edges where the rail does not
cross. At x = 1,300 um the southern partitions' top rows read 3.5 mV on VSS
and the spine's bottom rows 8.5 mV, and on VDD the northern partitions'
bottom rows read 3.7 mV against 6.5 mV in the spine's top rows. The rows
that carry the spine's current show it too: the southern partitions' worst
VDD is 5.2 mV against 3.8 mV in the northern ones, and the other way round
on VSS (5.5 against 4.1 mV).

pdngen leaves the east margin's VSS strap (x = 3,509.9 to 3,519.9 um) in
three pieces beside the east pin column, with gaps from y = 1,592.0 to
1,673.9 um and from 1,841.5 to 1,923.4 um. It therefore misses the spine's
VSS straps at y = 1,623.8 and 1,863.8 um, and the Metal1 rails at the VSS
hot spot reach their first TopMetal1 strap at x = 3,404.8 um, 124 um away.

The two hot spots that the specification's Power grid section expects are
not hot spots here. The seven
trunk buffers stand 530 um apart on the trunk's route and draw 0.031 to
0.041 mW each, and the west margin draws 0.17 mW in all. Its worst drop
near the root corner is 3.0 mV on VDD and 1.7 mV on VSS. In the partition
the four SRAMs draw 2.7 mW of the 74.4 mW (1.26 mW for each packet buffer,
0.11 mW for each state memory), and the SRAM rows have the lowest drop of
the partition (at most 0.45 mV). Clock buffers draw 32.6 mW there. The
partition reads 0.078% against its 0.6% share, so it gets no Metal5.

Fix
---

``flow/tpg_top/ir_straps.tcl`` runs after pdngen in the top's power grid
step and finds everything by query: the partitions as blocks whose supply
pins are on TopMetal1, the spine between their rows, the straps over each
edge and the margin straps' pieces.

* At each spine edge it adds TopMetal2 jumpers of the rail that the edge
  strap does not carry. Each jumper is 20 um wide and 80 um long, centred on
  a partition pin of that rail, and joins the rail's nearest strap in the
  spine to its nearest strap over the row. It passes through a window cut in
  the edge strap with 5 um on each side (TM2.bR), and a TopVia2 array lands
  it on the pin (14 x 10 cuts for VDD, 11 x 10 for VSS). A window that would
  cut a via on the edge strap is left out.
* It fills the gaps of a margin strap at the width of its longest piece,
  with TopVia2 arrays to the TopMetal2 straps across the fill and the
  strap's own via stack down to every Metal1 rail under it.

On the routed copy the script drew::

   [INFO FLW-0917] ir_straps.tcl: 22 VSS jumpers across the spine edge at 1580.0 um, 22 via arrays
   [INFO FLW-0917] ir_straps.tcl: 29 VDD jumpers across the spine edge at 1940.0 um, 34 via arrays
   [INFO FLW-0918] ir_straps.tcl: 2 margin strap gaps filled, 2 rail via stacks

There it keeps clear of the signal wires, so the two fills stop short of
two TopMetal1 wires (y = 1,592.0 to 1,654.0 and 1,875.7 to 1,923.4 um), and
the wires on Metal2 to Metal5 leave room for only 2 of the fills' 20 rail
stacks. At the power grid step nothing is in the way, and the same script
draws the full gaps and all 20 stacks. We measured that case as well, on a
second copy of the routed top with the signal wires left out of the
script's view ("grid step" below).

We also asked whether more spine straps would help. After the bridges, the
cells right under a spine strap and those midway between two straps differ
by 0.07 mV (VDD) and 0.18 mV (VSS) in median, so halving the 150 um pitch
would gain a few tenths of a millivolt at most. It would also take
TopMetal1 tracks and Metal2 to Metal5 stack sites in the spine, already the
top's most crowded region, so we left the pitch as it is.

Results
-------

"Routed copy" is the copy that keeps clear of the signal wires, and "grid
step" the copy that stands for the script in a flow run.

.. list-table:: VDD
   :header-rows: 1

   * - Analysis
     - Limit
     - Before
     - Routed copy
     - Grid step
   * - flat, virus power
     - 1.6%
     - 7.01 mV, 0.584%
     - 5.86 mV, 0.488%
     - 5.86 mV, 0.488%
   * - flat, 1.25 times the virus power
     - 2%
     - 8.76 mV, 0.730%
     - 7.32 mV, 0.610%
     - 7.32 mV, 0.610%
   * - top alone
     - 1.0%
     - 7.22 mV, 0.601%
     - 6.06 mV, 0.505%
     - 6.06 mV, 0.505%
   * - partition alone
     - 0.6%
     - 0.67 mV, 0.056%
     - unchanged
     - unchanged

.. list-table:: VSS
   :header-rows: 1

   * - Analysis
     - Limit
     - Before
     - Routed copy
     - Grid step
   * - flat, virus power
     - 1.6%
     - 9.94 mV, 0.829%
     - 6.68 mV, 0.557%
     - 6.60 mV, 0.550%
   * - flat, 1.25 times the virus power
     - 2%
     - 12.43 mV, 1.036%
     - 8.36 mV, 0.696%
     - 8.25 mV, 0.688%
   * - top alone
     - 1.0%
     - 10.37 mV, 0.864%
     - 6.69 mV, 0.557%
     - 6.67 mV, 0.555%
   * - partition alone
     - 0.6%
     - 0.94 mV, 0.078%
     - unchanged
     - unchanged

The flat analyses after the change read::

   IR flat-after1: 349.1 mW (sign-off virus, x1), corner typ_1p20V_25C at 1.2 V, fed over the points of power.sources, 585 s
   PASS VDD: 5.86 mV, 0.488% of 1.2 V (0.488% of 1.2 V), limit 1.6%, at place11133 (1613.25, 1595.33)
   PASS VSS: 6.68 mV, 0.557% of 1.2 V (0.557% of 1.2 V), limit 1.6%, at FILLER_433_7339 (3528, 1644.3)

The spine is still the hottest part, about 1 mV above the partitions'
edges on both rails, but now fed from both rows. On the routed copy the VSS
worst stays where the fill got no rail stack. With the stacks of the grid
step the east margin falls from 6.68 to 4.87 mV, and the VSS worst moves to
(2028, 1773) um beside the western FIFO macro. Each row now carries part of
the spine's current on both rails, so the row that carried none of it on a
rail rises by 0.4 to 0.7 mV there and the other falls by 0.4 to 0.8 mV.
Every level keeps its share with room to spare.

Checks
------

On the modified routed copy:

* ``check_power_grid`` finds every shape of both nets connected.
* The router's checker (``drt::check_drc``) over 19 boxes that cover both
  spine edges and the east margin gives no marker, as on the original. On
  a copy with a VSS TopMetal1 strap drawn across two ``scan_out`` wires it
  gives four short markers.
* ``scripts/ir/supply_clearance.py``, new with this work, compares the
  supply nets' wires, vias and pins and the partitions' supply pins layer
  by layer, and applies TM2.bR to the whole TopMetal2 layer with the rule
  of ``scripts/ir/tm2_spacing.py``. It passes the original, the copy and
  the grid-step database. A first version of the strap script left the edge
  straps' pin shapes whole, and this check failed it with 51 shorts. On a
  copy with a TopMetal2 short, a 1 um gap and a 3 um gap beside a 20 um
  strap over 100 um it fails with one of each.

The script was also run at the power grid step, from the top's
``2_3_floorplan_tapcell.odb`` with ``pdn.tcl`` and ``pdngen`` before it,
and ``supply_clearance.py`` passes that database. ``check_power_grid`` on
it fails on both nets with and without the script, with the same 1,658
warnings, all on the FIFO macros' Metal1 pin pieces. It is no test of the
script at that stage.

``scripts/power_sources.tcl`` on the copy gives the same ten taps and the
same 340 partition points for each rail. It lists the VSS row at the north
edge once for each piece of the cut edge strap, though, 833 entries in all
with 340 distinct.

Not checked: a flow run with the script in the power grid step, and with
it placement, routing congestion, timing in both modes and antennas; the
kit's DRC and LVS decks on a GDS; ``make tm2-spacing`` on a GDS (TM2.bR was
judged on the database copies); TopMetal2 density (two jumpers add about 3%
to a 200 um window over the straps' 50%); current density. The maps of
before and after are in ``build/ir_work/maps`` and have not been committed.

In the flow: the final top
--------------------------

``ir_straps.tcl`` ran in the power grid step of run ``t10`` (commit
6d802cf), the top on the delay-mapped partition's views::

   [INFO FLW-0917] ir_straps.tcl: 22 VSS jumpers across the spine edge at 1580.0 um, 22 via arrays
   [INFO FLW-0917] ir_straps.tcl: 29 VDD jumpers across the spine edge at 1940.0 um, 34 via arrays
   [INFO FLW-0918] ir_straps.tcl: 2 margin strap gaps filled, 20 rail via stacks

Global route had no overflow (Metal3 at 0.15, upper layers at 0.02), the
detailed route ended with no violation, and after its two ECO rounds and
``make top-relink`` the top's sign-off ``st9`` passes in both modes at every
corner, with DRC, LVS and the antenna rule (``runs/runs.csv``). ``make
tm2-spacing`` on its GDS finds no breach of TM2.bR among 137 TopMetal2
shapes.

Before the relink, the top's own analysis in ``st8`` read VSS 1.03% at
(2032, 1689) um: the top still held the partition's LEF from before the
partition's ECO rounds widened its TopMetal1 straps, so the partitions drew
their current at the narrower pins. A copy of that layout with the 51
jumpers taken out read 1.27% at the same point, so the jumpers lower the
top's own figure as well, and they stay. On the final layouts:

.. list-table::
   :header-rows: 1

   * - Analysis
     - Limit
     - VDD
     - VSS
     - Run
   * - top alone, virus power (an estimate: each partition draws its run's power at its pins)
     - 1.0%
     - 5.95 mV, 0.50%
     - 8.24 mV, 0.69%
     - sign-off ``st9``
   * - partition alone, virus power
     - 0.6%
     - 0.42 mV, 0.03%
     - 0.43 mV, 0.04%
     - sign-off ``sp10``
   * - flat, virus power (338.0 mW)
     - 1.6%
     - 6.58 mV, 0.548% at (1151, 1625) um
     - 8.43 mV, 0.702% at (2026, 1690) um
     - ``make ir-flat``, 0758ff9
   * - flat, 1.25 times the virus power
     - 2%
     - 8.22 mV, 0.685%
     - 10.53 mV, 0.878%
     - ``make ir-flat-125``, 0758ff9

The worst VSS point now lies in the spine's west half, at the east end of
a row whose Metal1 rail (y = 1,689.4 um) ends at x = 2,038.6 um and is fed
from the TopMetal1 strap at x = 1,902.8 um alone: the next VSS stack, at
x = 2,052.8 um, starts one row higher. The maps of both rails before the
jumpers (``t8e``, ``doc/images/ir_*_before_jumpers.png``) and on the final
layouts (``doc/images/ir_*_vdd.png`` and ``ir_*_vss.png``) are made by
``make ir-maps``.
