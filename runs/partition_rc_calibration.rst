Partition: the flow's parasitics calibrated to the sign-off's extraction
=======================================================================

The flow estimates wire parasitics from the platform's per-layer RC
(``setRC.tcl``), while the sign-off extracts the routed layout with OpenRCX
and the kit's rules. On the final partition (``e3``,
``build/flow/tpg_partition_eco``) the two disagree by up to 0.34 ns on the
decoder loop, and every repair before the ECO worked on the flow's side of
that gap. We fitted the flow's RC to the sign-off's own extraction of ``e3``
(run ``sp6``) and timed the same database with both.

The fit
-------

``scripts/rc_lengths.tcl`` walks the wires of every net in
``6_final.odb`` and writes its length on each layer and its via cuts. It also
writes the placement estimate's Steiner length of every net, and routes the
design globally again with the flow's settings to write each net's
global-route length on each layer. ``scripts/rc_fit.py`` fits these by least
squares against each net's capacitance (ground plus coupling, since STA
grounds coupling) and resistance in the sign-off's slow SPEF, and writes
``flow/common/rc_calibrated.tcl``. The fit uses the 64,577 signal nets of at
least 2 um, and the 2,570 clock nets on their own. Coupling is 38% of the
signal nets' capacitance.

Note that the sign-off's three SPEF files hold one extraction at three
capacitance scales (``*C_UNIT 1.12 PF`` at slow, 0.88 at fast, 1 at typ),
with the same resistances. The fitted capacitances are at the slow scale,
and the generated file scales them by 0.88/1.12 for a ``fast`` scene when a
session has one.

Resistance fits the extraction almost exactly (relative error under 0.2%
for 80% of the nets): 0.44 ohm/um on Metal2 to Metal5, which is the rules'
value, and 20 ohm a via cut, which the sign-off sets on Via1 to Via4. The
platform has up to 5.8 times that on the wires and a tenth of it on the
vias.

.. list-table:: Fitted values against the platform's
   :header-rows: 1

   * - Layer
     - R, platform (ohm/um)
     - R, fitted (ohm/um)
     - C, platform (fF/um)
     - C, fitted to the detailed route (fF/um)
     - C, in the generated file (fF/um)
   * - Metal2
     - 2.535
     - 0.438
     - 0.169
     - 0.164
     - 0.144
   * - Metal3
     - 1.543
     - 0.441
     - 0.183
     - 0.188
     - 0.176
   * - Metal4
     - 0.631
     - 0.435
     - 0.166
     - 0.174
     - 0.180
   * - Metal5
     - 0.684
     - 0.440
     - 0.086
     - 0.177
     - 0.179
   * - Via1 to Via4 (ohm a via)
     - 2.0
     - 20.1
     -
     -
     -
   * - ``set_wire_rc -signal``
     - 2.073
     - 0.468
     - 0.173
     -
     - 0.191 per Steiner um
   * - ``set_wire_rc -clock``
     - 2.486
     - 0.450
     - 0.145
     -
     - 0.180 per Steiner um

Metal1 carries no signal wire in this layout and TopMetal1 none in the
partition, so both, and the top vias, keep the platform's values.

Only the global-route estimate reads ``set_layer_rc``, and its route is not
the detailed one. Each pin is joined to the centre of its global-routing
cell, so a short net reads much longer than it is routed, while long nets
come out right:

.. list-table:: Global-route length over detailed-route length, signal nets
   :header-rows: 1

   * - Detailed length (um)
     - 2 to 4
     - 4 to 8
     - 8 to 16
     - 16 to 32
     - 32 to 64
     - 64 to 128
     - 128 to 256
     - 256 to 512
     - over 512
   * - Nets
     - 9,756
     - 12,498
     - 10,903
     - 8,771
     - 8,522
     - 7,465
     - 3,992
     - 1,876
     - 794
   * - Ratio
     - 3.55
     - 2.46
     - 1.77
     - 1.44
     - 1.29
     - 1.19
     - 1.09
     - 1.04
     - 1.00

The global router also puts more on Metal2 and less on Metal4 and Metal5
than the detailed router does. The generated file therefore takes its layer
capacitances from a fit against the global-route lengths, and keeps the
physical resistances. ``set_wire_rc`` is fitted per um of the Steiner tree,
which is 6% shorter than the detailed route on average. Its resistance
leaves the vias out, because they sit in series with single pins. With the
vias folded in (1.72 and 2.18 ohm/um) the placement estimate put the
launching clock 0.29 ns late on the sign-off's worst path (3.624 ns against
3.335 ns).

Measurement
-----------

``scripts/rc_compare.tcl`` times the database at the slow corner with the
sign-off's libraries and ``effective.sdc`` (5% derate, propagated clocks,
on-chip variation). It estimates with the platform's RC and then with the
calibrated RC, each on placement and on a new global route of the
session's own (the flow's ``fastroute.tcl``), and last reads the sign-off's
SPEF. On the SPEF it must reproduce the sign-off's worst path, or it stops
with an error. On ``e3`` it reads the sign-off's figure::

   rc_compare: sign-off worst clk path g_lane[0].u_lane.u_decoder.bits[64]$_DFF_P_ to g_lane[0].u_lane.u_decoder.count[0]$_DFFE_PN0P_, slack -0.0982
   rc_compare: signoff_spef           decoder loop   -0.098 ns, partition   -0.098 ns

The decoder loop is the worst setup slack at the endpoints
``g_lane[*].u_lane.u_decoder.count[*]``.

.. list-table:: Setup WNS of ``e3`` at slow, 6_final.odb
   :header-rows: 1

   * - Method
     - Decoder loop (ns)
     - Partition (ns)
     - Loop difference to sign-off (ns)
     - Partition difference to sign-off (ns)
   * - Platform RC, placement estimate
     - +0.240
     - +0.185
     - +0.339
     - +0.284
   * - Platform RC, global-route estimate
     - -0.199
     - -0.288
     - -0.101
     - -0.190
   * - Calibrated RC, placement estimate
     - +0.109
     - +0.019
     - +0.207
     - +0.117
   * - Calibrated RC, global-route estimate
     - -0.135
     - -0.135
     - -0.037
     - -0.037
   * - Sign-off SPEF
     - -0.098
     - -0.098
     - 0
     - 0

The calibrated global-route estimate is within 0.05 ns of the sign-off on
the loop. We checked it on two databases that took no part in the fit, each
against its own sign-off run: ``e4`` (``tpg_partition_eco3``, sign-off
-0.181 ns) and the routed ``p10`` before the ECO (``tpg_partition``,
-0.438 ns).

.. list-table:: Decoder loop, difference to sign-off (ns)
   :header-rows: 1

   * - Database
     - Platform, placement
     - Platform, global route
     - Calibrated, placement
     - Calibrated, global route
   * - ``e3`` (fitted)
     - +0.339
     - -0.101
     - +0.207
     - -0.037
   * - ``e4``
     - +0.478
     - -0.025
     - +0.291
     - -0.013
   * - ``p10``
     - +0.432
     - -0.053
     - +0.088
     - +0.042

On the whole partition the calibrated global-route estimate reads -0.037,
+0.021 and -0.055 ns from the sign-off on the three databases, and the
platform's -0.190, -0.108 and +0.081.

The guides that the database holds are not a substitute for a global route
in the session. OpenROAD warns that it cannot estimate from them
(``[WARNING GRT-0008] The read_guides command does not allow parasitics
estimation from the guides file.``), and on ``e3`` over 1,000 pins have no
route in them (EST-0026). On those guides the loop read
+0.393 ns with the platform's RC and +0.333 ns with the calibrated RC, which
is about the 0.42 ns of optimism that the ECO rounds saw.

What limits it
--------------

The placement estimate stays 0.1 to 0.3 ns optimistic on the loop. On the
sign-off's worst path of ``e3`` the cells read 6.247 ns there against 6.449
ns on the SPEF, while the clock arrives within 0.05 ns of the sign-off at
both ends. The path's 33 nets are routed only 4% longer than their Steiner
trees, but they carry 0.197 fF/um against 0.181 fF/um for the design as a
whole, most likely because the decoder sits in the crowded area at the
packet buffer's pins, where its nets couple more. Their wire capacitance sums to 422.6 fF on the
SPEF and 394.6 fF on the calibrated placement estimate. One value per um
cannot follow that.

The global-route estimate meets the 0.05 ns partly by a balance of two
errors: its short nets read long, and its layer capacitances are fitted to
that, while the loop's own nets couple more than average. The loop is also
sensitive to it. With the capacitances fitted to the detailed route and
everything else the same, the global-route estimate read -0.307 ns on the
loop (430 failing endpoints), against -0.135 ns with those fitted to the
global route (Metal2 0.144 fF/um instead of 0.164, Metal3 0.176 instead of
0.188), and the net-to-net
scatter of the fit is -24% to +27% (10th to 90th percentile). Repairs on the
global-route estimate should therefore keep a margin of about 0.05 ns.

Not checked here: the fast corner's values, which follow from the SPEF's
scale and were not timed against hold at fast, the typical corner, the
flow run again with the calibrated file, and the top level, which routes
TopMetal1 signals that this fit does not cover.

Running it again
----------------

The lengths, the fit and the comparison, run from the repository's root,
took 2 minutes 20 seconds together. Both stop with an error on a missing file or
a report that they cannot read::

   LIBS="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
   ODB=build/flow/tpg_partition_eco/results/6_final.odb
   SO=build/signoff/tpg_partition
   mkdir -p build/rc
   env LENGTHS_ODB=$ODB LENGTHS_OUT=build/rc/lengths.tsv LENGTHS_LIBS="$LIBS" \
     LENGTHS_STEINER=build/rc/steiner.spef LENGTHS_GLOBAL=build/rc/global \
     FASTROUTE_TCL=flow/common/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
     METAL3_ADJUSTMENT=0.5 UPPER_ADJUSTMENT=0.15 \
     openroad -no_init -exit scripts/rc_lengths.tcl
   python3 scripts/rc_fit.py --lengths build/rc/lengths.tsv \
     --spef $SO/parasitics/slow_1p08V_125C.spef --steiner build/rc/steiner.spef \
     --global-route build/rc/global --corner fast=$SO/parasitics/fast_1p32V_m40C.spef \
     --platform $FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl \
     --run "the sign-off extraction of run sp6 (partition e3, build/flow/tpg_partition_eco)" \
     --out flow/common/rc_calibrated.tcl
   env COMPARE_ODB=$ODB COMPARE_SPEF=$SO/parasitics/slow_1p08V_125C.spef \
     COMPARE_RC=flow/common/rc_calibrated.tcl COMPARE_LIBS="$LIBS" \
     COMPARE_SDC=$SO/timing/func/slow_1p08V_125C/effective.sdc COMPARE_SDC_CAP=fF \
     COMPARE_SIGNOFF=$SO/timing/func/slow_1p08V_125C/setup.rpt COMPARE_OUT=build/rc/compare \
     openroad -no_init -exit scripts/rc_compare.tcl

The comparison writes its table to ``build/rc/compare/compare.txt`` and the
worst loop path of each method beside it. Given the sign-off's SPEF of
``e4`` with the database of ``e3``, it stopped as it should::

   Error: rc_compare: this session reads -0.150807 ns on the sign-off's worst path, the sign-off -0.0982 ns
