# Functional ECO of release 1.1 (resync) on the released layouts

ECO_RESYNC_BUILD := $(CURDIR)/build/eco/resync/flow
ECO_RESYNC_RTL ?= $(CURDIR)/build/eco/resync/src/rtl
# The recorded runs were made at six threads: repair and the detailed router
# repeat exactly only at a fixed count.
ECO_RESYNC_CORES ?= 6

# In the order of config.mk, so that Yosys numbers the cells alike. A recipe
# expands this when it runs, after the patched copy has been made.
eco_resync_sources = $(sort $(wildcard $(ECO_RESYNC_RTL)/*.sv))

.PHONY: eco-resync-partition-synth
eco-resync-partition-synth: eco-resync-src
	test -d $(ECO_RESYNC_RTL)
	rm -rf $(ECO_RESYNC_BUILD)/partition_synth
	$(call orfs,tpg_partition,$(ECO_RESYNC_BUILD)/partition_synth,synth) FLOW_CORES=$(ECO_RESYNC_CORES) \
	  NUM_CORES=$(ECO_RESYNC_CORES) VERILOG_FILES="$(eco_resync_sources)" \
	  > $(ECO_RESYNC_BUILD)/partition_synth.log 2>&1

# Partition
# The cones of the changed registers go into the released partition
# (eco_functional.tcl), which is then routed, repaired on the sign-off's
# extraction of the released layout, and written as 6_1_fill.odb of a work
# folder of its own (ECO_RESYNC_FUNCTIONAL), where ORFS writes the final
# database and the GDS. Four timing rounds (eco_round.tcl) then repair the
# new cells on the sign-off's extraction of the layout before each, with
# every released cell held, the third and fourth with the path fixes of
# eco_paths.tcl, and the fourth's result in ECO_RESYNC_PARTITION is the
# ECO'd partition.
ECO_RESYNC_FUNCTIONAL := $(ECO_RESYNC_BUILD)/partition_functional
ECO_RESYNC_ROUND1 := $(ECO_RESYNC_BUILD)/partition_round1
ECO_RESYNC_ROUND2 := $(ECO_RESYNC_BUILD)/partition_round2
ECO_RESYNC_ROUND3 := $(ECO_RESYNC_BUILD)/partition_round3
ECO_RESYNC_PARTITION := $(ECO_RESYNC_BUILD)/partition
# Registers whose next state changes, one a line, as the patch's README
# lists them. Optional: cones are also copied where a sink reads a new
# register or differs in simulation (eco_cones.py).
ECO_RESYNC_REGISTERS ?= $(CURDIR)/eco/resync/registers.txt
ECO_RESYNC_SPEF ?= $(CURDIR)/build/signoff/tpg_partition/parasitics
ECO_RESYNC_CPUS ?= 0-11
ECO_RESYNC_STALE ?= 1

.PHONY: eco-resync-partition eco-resync-partition-layout eco-resync-partition-functional eco-resync-partition-round
eco-resync-partition: eco-resync-partition-synth
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-resync-partition-layout

eco-resync-partition-layout: eco-resync-partition-functional
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-resync-partition-round \
	  ROUND_FROM=$(ECO_RESYNC_FUNCTIONAL) ROUND_TO=$(ECO_RESYNC_ROUND1)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-resync-partition-round \
	  ROUND_FROM=$(ECO_RESYNC_ROUND1) ROUND_TO=$(ECO_RESYNC_ROUND2)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-resync-partition-round \
	  ROUND_FROM=$(ECO_RESYNC_ROUND2) ROUND_TO=$(ECO_RESYNC_ROUND3) ROUND_PATHS="$(ECO_RESYNC_ROUND_PATHS)"
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-resync-partition-round \
	  ROUND_FROM=$(ECO_RESYNC_ROUND3) ROUND_TO=$(ECO_RESYNC_PARTITION) ROUND_PATHS="$(ECO_RESYNC_ROUND4_PATHS)"

# The placement of the new cells (eco_functional.tcl's ECO_PLACE settings):
# each starts from the dead cells of its registers' released cones, and a
# timing-driven global placement of the new cells alone, every released cell
# held, then places them. Started from the mean of their pins and spread
# (empty settings, ep9), the sign-off's extraction of the functional ECO read
# -2.405 ns; so placed (tg1), -1.551 ns, with 188 cells and 570 rerouted nets
# fewer.
ECO_RESYNC_PARTITION_PLACE ?= ECO_PLACE=seeded ECO_PLACE_GLOBAL=1 ECO_PLACE_TIMING=1
eco-resync-partition-functional:
	test -f $(ECO_RESYNC_BUILD)/partition_synth/results/1_2_yosys.v
	test -z "$(ECO_RESYNC_REGISTERS)" || test -f $(ECO_RESYNC_REGISTERS)
	rm -rf $(ECO_RESYNC_FUNCTIONAL) && mkdir -p $(ECO_RESYNC_FUNCTIONAL)/results $(ECO_RESYNC_FUNCTIONAL)/spef \
	  $(ECO_RESYNC_FUNCTIONAL)/logs $(ECO_RESYNC_FUNCTIONAL)/reports
	cp -a $(PARTITION_FINAL)/../objects $(ECO_RESYNC_FUNCTIONAL)/
	cp $(PARTITION_FINAL)/6_1_fill.sdc $(ECO_RESYNC_FUNCTIONAL)/results/
	cp $(ECO_RESYNC_BUILD)/partition_synth/results/1_2_yosys.v $(ECO_RESYNC_FUNCTIONAL)/results/
	cp $(ECO_RESYNC_SPEF)/slow_1p08V_125C.spef $(ECO_RESYNC_SPEF)/fast_1p32V_m40C.spef $(ECO_RESYNC_FUNCTIONAL)/spef/
	cp flow/common/eco_functional.tcl $(ECO_RESYNC_FUNCTIONAL)/eco_functional.tcl
	env ECO_ODB=$(PARTITION_FINAL)/6_final.odb ECO_SDC=$(CURDIR)/constraints/tpg_partition/flow.sdc \
	  $(PARTITION_ROUTING) ECO_SPEF_SLOW=$(ECO_RESYNC_FUNCTIONAL)/spef/slow_1p08V_125C.spef \
	  ECO_SPEF_FAST=$(ECO_RESYNC_FUNCTIONAL)/spef/fast_1p32V_m40C.spef \
	  ECO_LIBS_SLOW="$(ECO_SLOW_LIBS)" ECO_LIBS_FAST="$(ECO_FAST_LIBS)" ECO_THREADS=$(ECO_RESYNC_CORES) \
	  ECO_OUT=$(ECO_RESYNC_FUNCTIONAL)/results/6_1_fill.odb DONT_USE_CELLS="$(ECO_DONT_USE)" \
	  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" CLOCK_LEAF_SIZE=$(PARTITION_LEAF_SIZE) \
	  ECO_OLD_NETLIST=$(PARTITION_BUILD)/results/1_2_yosys.v \
	  ECO_NEW_NETLIST=$(ECO_RESYNC_FUNCTIONAL)/results/1_2_yosys.v ECO_REGISTERS=$(ECO_RESYNC_REGISTERS) \
	  ECO_WORK=$(ECO_RESYNC_FUNCTIONAL)/cones ECO_CONES=$(CURDIR)/scripts/eco_cones.py \
	  ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=0.05 ECO_STALE_GUIDES=$(ECO_RESYNC_STALE) \
	  ECO_REPAIR_SPREAD=0 ECO_ESTIMATE_CHANGED=1 ECO_REPAIR_NEW=1 ECO_ANTENNA=fresh $(ECO_RESYNC_PARTITION_PLACE) \
	  taskset -c $(ECO_RESYNC_CPUS) openroad -no_init -exit $(ECO_RESYNC_FUNCTIONAL)/eco_functional.tcl \
	  > $(ECO_RESYNC_FUNCTIONAL)/eco.log 2>&1 || { tail -5 $(ECO_RESYNC_FUNCTIONAL)/eco.log; exit 1; }
	cp flow/common/eco_antenna.tcl $(ECO_RESYNC_FUNCTIONAL)/eco_antenna.tcl
	env ECO_ROUTED_ODB=$(ECO_RESYNC_FUNCTIONAL)/results/6_1_fill.routed.odb ECO_OUT=$(ECO_RESYNC_FUNCTIONAL)/results/6_1_fill.odb \
	  ECO_THREADS=$(ECO_RESYNC_CORES) FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" $(PARTITION_ROUTING) \
	  taskset -c $(ECO_RESYNC_CPUS) openroad -no_init -exit $(ECO_RESYNC_FUNCTIONAL)/eco_antenna.tcl \
	  > $(ECO_RESYNC_FUNCTIONAL)/antenna.log 2>&1 || { tail -5 $(ECO_RESYNC_FUNCTIONAL)/antenna.log; exit 1; }
	$(call orfs,tpg_partition,$(abspath $(ECO_RESYNC_FUNCTIONAL)),do-6_report do-gds) NUM_CORES=$(ECO_RESYNC_CORES) \
	  > $(ECO_RESYNC_FUNCTIONAL)/finish.log 2>&1 || { tail -5 $(ECO_RESYNC_FUNCTIONAL)/finish.log; exit 1; }
	test -f $(ECO_RESYNC_FUNCTIONAL)/results/6_final.odb && test -f $(ECO_RESYNC_FUNCTIONAL)/results/6_final.gds


# The timing rounds, each on the sign-off's extraction of the layout before
# it (the release's configuration on that layout, parasitics only), from
# ROUND_FROM to ROUND_TO. The first starts from the functional ECO and each
# later one from the one before: the first round of ep9 left the lanes'
# marker queue at -1.51 ns in its own view.
ECO_RESYNC_ROUND_SETUP_MARGIN ?= 0.3
ROUND_FROM ?= $(ECO_RESYNC_FUNCTIONAL)
ROUND_TO ?= $(ECO_RESYNC_PARTITION)
# The third round's path fixes ahead of its repair (eco_paths.tcl): new leaf
# gates split where their registers see more than 0.22 ns of clock slew at
# the slow corner (about 134 ps at the typical one, where the limit is 150),
# released buffer chains of more than 0.5 ns bypassed, the single-load new
# cells of the worst 200 failing paths put on their lines and legalized,
# a first setup pass that may take new buffers out (ECO_UNBUFFER), and a
# setup margin of 0.8 ns, since the repair's view read 0.1 to 0.9 ns better
# than the extraction of the routed round in the trials pr1 to pr3. Without
# them the rounds had stopped at -1.162 ns (sr5); the third round so gave
# -0.344 ns on its extraction (pr3), and a fourth one as it (pr4) -0.355 ns.
# ROUND_PATHS is empty for the first two rounds, which stay as ep11 ran
# them.
ECO_RESYNC_ROUND_PATHS ?= ECO_SPLIT_SLEW=0.22 ECO_BYPASS_GAIN=0.5 ECO_COMPACT_PATHS=200 ECO_UNBUFFER=1 \
	ECO_SETUP_MARGIN=0.8
# The fourth round as the third, with the failing loads of weak released
# buffers handed to new ones (ECO_SPLIT_DRIVERS): the third had left lane
# 0's marker queue behind fanout34033, a buf_1 with 8 loads and no room to
# grow (-0.344 ns), and the fourth took it to -0.152 ns (pr5). A fifth
# round as the fourth (pr6) gained nothing.
ECO_RESYNC_ROUND4_PATHS ?= $(ECO_RESYNC_ROUND_PATHS) ECO_SPLIT_DRIVERS=200
ROUND_PATHS ?=
eco-resync-partition-round:
	test -f $(ROUND_FROM)/results/6_final.odb
	rm -rf $(ROUND_FROM)_parasitics
	$(SIGNOFF) run signoff/tpg_partition.toml -j $(ECO_RESYNC_CORES) -D layout=$(ROUND_FROM)/results \
	  --only parasitics --out $(ROUND_FROM)_parasitics
	test -s $(ROUND_FROM)_parasitics/parasitics/slow_1p08V_125C.spef
	test -s $(ROUND_FROM)_parasitics/parasitics/fast_1p32V_m40C.spef
	rm -rf $(ROUND_TO) && mkdir -p $(ROUND_TO)/results $(ROUND_TO)/logs $(ROUND_TO)/reports
	cp -a $(ROUND_FROM)/objects $(ROUND_TO)/
	cp $(ROUND_FROM)/results/6_1_fill.sdc $(ROUND_FROM)/results/1_2_yosys.v $(ROUND_TO)/results/
	cp flow/common/eco_round.tcl $(ROUND_TO)/eco_round.tcl
	env ECO_ODB=$(ROUND_FROM)/results/6_final.odb ECO_RELEASED_ODB=$(PARTITION_FINAL)/6_final.odb \
	  ECO_SDC=$(CURDIR)/constraints/tpg_partition/flow.sdc $(PARTITION_ROUTING) \
	  ECO_SPEF_SLOW=$(ROUND_FROM)_parasitics/parasitics/slow_1p08V_125C.spef \
	  ECO_SPEF_FAST=$(ROUND_FROM)_parasitics/parasitics/fast_1p32V_m40C.spef \
	  ECO_LIBS_SLOW="$(ECO_SLOW_LIBS)" ECO_LIBS_FAST="$(ECO_FAST_LIBS)" ECO_THREADS=$(ECO_RESYNC_CORES) \
	  ECO_OUT=$(ROUND_TO)/results/6_1_fill.odb DONT_USE_CELLS="$(ECO_DONT_USE)" \
	  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" ECO_SETUP_MARGIN=$(ECO_RESYNC_ROUND_SETUP_MARGIN) ECO_HOLD_MARGIN=0.05 \
	  $(ROUND_PATHS) taskset -c $(ECO_RESYNC_CPUS) openroad -no_init -exit $(ROUND_TO)/eco_round.tcl \
	  > $(ROUND_TO)/eco.log 2>&1 || { tail -5 $(ROUND_TO)/eco.log; exit 1; }
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-resync-partition-round-finish ECO_RESYNC_PARTITION=$(ROUND_TO)

# Leaf clock buffers over the fanout limit (eco_clock_fanout.tcl, which
# writes nothing where none is over), antenna diodes and fill, each in a
# session of its own, then ORFS's final database, reports and GDS
.PHONY: eco-resync-partition-round-finish
eco-resync-partition-round-finish:
	test -f $(ECO_RESYNC_PARTITION)/results/6_1_fill.routed.odb
	cp flow/common/eco_clock_fanout.tcl $(ECO_RESYNC_PARTITION)/eco_clock_fanout.tcl
	env ECO_ROUTED_ODB=$(ECO_RESYNC_PARTITION)/results/6_1_fill.routed.odb ECO_RELEASED_ODB=$(PARTITION_FINAL)/6_final.odb \
	  ECO_OUT=$(ECO_RESYNC_PARTITION)/results/6_1_fill.odb ECO_MAX_FANOUT=8 ECO_THREADS=$(ECO_RESYNC_CORES) $(PARTITION_ROUTING) \
	  taskset -c $(ECO_RESYNC_CPUS) openroad -no_init -exit $(ECO_RESYNC_PARTITION)/eco_clock_fanout.tcl \
	  > $(ECO_RESYNC_PARTITION)/clock_fanout.log 2>&1 || { tail -5 $(ECO_RESYNC_PARTITION)/clock_fanout.log; exit 1; }
	cp flow/common/eco_antenna.tcl $(ECO_RESYNC_PARTITION)/eco_antenna.tcl
	env ECO_ROUTED_ODB=$(ECO_RESYNC_PARTITION)/results/6_1_fill.routed.odb ECO_OUT=$(ECO_RESYNC_PARTITION)/results/6_1_fill.odb \
	  ECO_THREADS=$(ECO_RESYNC_CORES) FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" $(PARTITION_ROUTING) \
	  taskset -c $(ECO_RESYNC_CPUS) openroad -no_init -exit $(ECO_RESYNC_PARTITION)/eco_antenna.tcl \
	  > $(ECO_RESYNC_PARTITION)/antenna.log 2>&1 || { tail -5 $(ECO_RESYNC_PARTITION)/antenna.log; exit 1; }
	$(call orfs,tpg_partition,$(abspath $(ECO_RESYNC_PARTITION)),do-6_report do-gds) NUM_CORES=$(ECO_RESYNC_CORES) \
	  > $(ECO_RESYNC_PARTITION)/finish.log 2>&1 || { tail -5 $(ECO_RESYNC_PARTITION)/finish.log; exit 1; }
	test -f $(ECO_RESYNC_PARTITION)/results/6_final.odb && test -f $(ECO_RESYNC_PARTITION)/results/6_final.gds

# Partition views
# The top takes the ECO'd partition's timing views, each corner from the
# sign-off's extraction of that corner, one corner a session as in
# mk/abstract_signoff.mk, and its LEF.
ECO_RESYNC_EXTRACTION := $(ECO_RESYNC_BUILD)/partition_parasitics
ECO_RESYNC_VIEWS := $(ECO_RESYNC_BUILD)/abstract
ECO_RESYNC_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C typ:typ_1p20V_25C

.PHONY: eco-resync-partition-views
eco-resync-partition-views:
	test -f $(ECO_RESYNC_PARTITION)/results/6_final.odb
	rm -rf $(ECO_RESYNC_EXTRACTION) $(ECO_RESYNC_VIEWS)
	$(SIGNOFF) run signoff/tpg_partition.toml -j $(ECO_RESYNC_CORES) -D layout=$(ECO_RESYNC_PARTITION)/results \
	  --only parasitics --out $(ECO_RESYNC_EXTRACTION)
	mkdir -p $(ECO_RESYNC_VIEWS)
	for pair in $(ECO_RESYNC_CORNERS); do \
	  corner=$${pair%%:*}; \
	  spef=$(ECO_RESYNC_EXTRACTION)/parasitics/$${pair#*:}.spef; \
	  test -s $$spef || { echo "eco-resync-partition-views: $$spef is missing" >&2; exit 1; }; \
	  log=$(ECO_RESYNC_VIEWS)/$$corner.log; \
	  $(call openroad,flow/tpg_partition/abstract.tcl,ABSTRACT_ODB=$(ECO_RESYNC_PARTITION)/results/6_final.odb \
	    ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(ECO_RESYNC_VIEWS) ABSTRACT_TREE=1 ABSTRACT_SPEF=$$spef) \
	    > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	  test -s $(ECO_RESYNC_VIEWS)/tpg_partition_$$corner.lib || exit 1; \
	  log=$(ECO_RESYNC_VIEWS)/$$corner.latency.log; \
	  $(call openroad,flow/tpg_top/partition_latency.tcl,LATENCY_ODB=$(ECO_RESYNC_PARTITION)/results/6_final.odb \
	    LATENCY_CORNER=$$corner LATENCY_FILE=$(ECO_RESYNC_VIEWS)/tpg_partition_$$corner.latency \
	    LATENCY_SPEF=$$spef) > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	done
	test -s $(ECO_RESYNC_VIEWS)/tpg_partition.lef

# Top
# The top's new netlist is synthesized against the released partition
# views, since the partition's ports do not change. The cones go into the
# released top, which is repaired on the sign-off's extraction of the
# released top with the ECO'd partition's views, then put on the ECO'd
# partition's LEF (relink_partition.tcl, as top-relink does), and ORFS
# writes the final database and the GDS with the ECO'd partition's GDS.
ECO_RESYNC_TOP := $(ECO_RESYNC_BUILD)/top
ECO_RESYNC_TOP_SPEF ?= $(CURDIR)/build/signoff/tpg_top/parasitics
ECO_RESYNC_TOP_REGISTERS ?= $(CURDIR)/eco/resync/registers_top.txt
ECO_RESYNC_TOP_CPUS ?= 0-11
# The top is routed globally once the edits are done: the global router's
# incremental mode crashed there on the first update after the transplant
# (Signal 11 in grt::GlobalRouter::updateDirtyRoutes), as it had not ended in
# the release's top rounds.
ECO_RESYNC_TOP_REROUTE ?= global

# The repair may read the released partition views, so that the top's ECO
# can start before the partition's views exist: the partition's ports and
# their registers do not change.
ECO_RESYNC_TOP_REPAIR_VIEWS ?= $(ECO_RESYNC_VIEWS)

# The top's repair swaps no pins, keeps its resized released cells in place
# and routes the clock trunk and branches whole (eco_functional.tcl's
# ECO_PIN_SWAP, ECO_FIT_RELEASED and ECO_REROUTE_NDR): x21 left an input of
# a released gate open, moved 15 released cells and left 11 trunk nets open.
#
# The top's rows hold only about 6% of its core, so the global placement of
# its new cells cannot bring the overflow much under 0.23: on the released
# partition views it reverted at 0.24 (x19), and on the two-cycle restart
# pick it went on to 3,850 iterations, its wirelength doubled at 0.23 and
# it stopped on a NaN step (GPL-0305, x20). It ends at 0.3, ahead of that;
# the projection onto the rows and the spreading then make the cells legal.
ECO_RESYNC_TOP_OVERFLOW ?= 0.3

.PHONY: eco-resync-top-synth eco-resync-top eco-resync-top-layout eco-resync-top-eco eco-resync-top-finish
eco-resync-top-synth: eco-resync-src
	test -d $(ECO_RESYNC_RTL)
	rm -rf $(ECO_RESYNC_BUILD)/top_synth
	$(call orfs,tpg_top,$(ECO_RESYNC_BUILD)/top_synth,synth) ABSTRACT_DIR=$(ABSTRACT_BUILD) \
	  NUM_CORES=$(ECO_RESYNC_CORES) \
	  VERILOG_FILES="$(filter-out %/tpg_partition.sv,$(eco_resync_sources))" \
	  > $(ECO_RESYNC_BUILD)/top_synth.log 2>&1

eco-resync-top: eco-resync-top-synth eco-resync-partition-views
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-resync-top-layout

# The functional ECO and its finish, then two timing rounds (below) with
# the path fixes, the trunk's nets routed whole and the whole level routed
# globally ahead of each detailed route. Their first trial routed the
# detailed route on the incremental guides and stalled at 13 violations
# after four and a half hours (tr1); on guides of the whole level the same
# round routed clean in 9 minutes (tr2), and the sign-off's setup went from
# -8.108 ns (x22) to -5.426 ns. The second round adds ECO_SPLIT_DRIVERS
# (tr3, -4.275 ns). A third round, with 400 or 200 paths compacted (tr4,
# tr5), had its global route send nets of the new cones on detours of
# over 1.5 mm along the spine (FLW-0898) and read -10.3 and -11.6 ns, so the
# recipe stops at two. The rounds ran at eight threads.
ECO_RESYNC_TOP_FUNCTIONAL := $(ECO_RESYNC_BUILD)/top_functional
ECO_RESYNC_TOP_ROUND1 := $(ECO_RESYNC_BUILD)/top_round1
ECO_RESYNC_TOP_ROUND_CORES ?= 8
ECO_RESYNC_TOP_ROUND1_PATHS ?= ECO_REROUTE_NDR=1 ECO_REROUTE=global ECO_SPLIT_SLEW=0.22 ECO_BYPASS_GAIN=0.5 \
	ECO_COMPACT_PATHS=400 ECO_UNBUFFER=1 ECO_SETUP_MARGIN=0.8
ECO_RESYNC_TOP_ROUND2_PATHS ?= $(ECO_RESYNC_TOP_ROUND1_PATHS) ECO_SPLIT_DRIVERS=400
eco-resync-top-layout: eco-resync-top-eco
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-resync-top-finish ECO_RESYNC_TOP=$(ECO_RESYNC_TOP_FUNCTIONAL)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-resync-top-round ECO_RESYNC_CORES=$(ECO_RESYNC_TOP_ROUND_CORES) \
	  TOP_ROUND_FROM=$(ECO_RESYNC_TOP_FUNCTIONAL) TOP_ROUND_TO=$(ECO_RESYNC_TOP_ROUND1) \
	  ECO_RESYNC_TOP_ROUND_PATHS="$(ECO_RESYNC_TOP_ROUND1_PATHS)"
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-resync-top-round ECO_RESYNC_CORES=$(ECO_RESYNC_TOP_ROUND_CORES) \
	  TOP_ROUND_FROM=$(ECO_RESYNC_TOP_ROUND1) TOP_ROUND_TO=$(ECO_RESYNC_TOP) \
	  ECO_RESYNC_TOP_ROUND_PATHS="$(ECO_RESYNC_TOP_ROUND2_PATHS)"

eco-resync-top-eco:
	test -f $(ECO_RESYNC_BUILD)/top_synth/results/1_2_yosys.v
	test -s $(ECO_RESYNC_TOP_REPAIR_VIEWS)/tpg_partition_slow.lib
	test -z "$(ECO_RESYNC_TOP_REGISTERS)" || test -f $(ECO_RESYNC_TOP_REGISTERS)
	rm -rf $(ECO_RESYNC_TOP_FUNCTIONAL) && mkdir -p $(ECO_RESYNC_TOP_FUNCTIONAL)/results $(ECO_RESYNC_TOP_FUNCTIONAL)/spef \
	  $(ECO_RESYNC_TOP_FUNCTIONAL)/logs $(ECO_RESYNC_TOP_FUNCTIONAL)/reports $(ECO_RESYNC_TOP_FUNCTIONAL)/relink
	cp -a $(TOP_FINAL)/../objects $(ECO_RESYNC_TOP_FUNCTIONAL)/
	cp $(TOP_FINAL)/6_1_fill.sdc $(ECO_RESYNC_TOP_FUNCTIONAL)/results/
	cp $(ECO_RESYNC_BUILD)/top_synth/results/1_2_yosys.v $(ECO_RESYNC_TOP_FUNCTIONAL)/results/
	cp $(ECO_RESYNC_TOP_SPEF)/slow_1p08V_125C.spef $(ECO_RESYNC_TOP_SPEF)/fast_1p32V_m40C.spef $(ECO_RESYNC_TOP_FUNCTIONAL)/spef/
	cp flow/common/eco_functional.tcl $(ECO_RESYNC_TOP_FUNCTIONAL)/eco_functional.tcl
	env ECO_ODB=$(TOP_FINAL)/6_final.odb ECO_SDC=$(CURDIR)/constraints/tpg_top/eco_flow.sdc $(TOP_ROUTING) \
	  ECO_SPEF_SLOW=$(ECO_RESYNC_TOP_FUNCTIONAL)/spef/slow_1p08V_125C.spef ECO_SPEF_FAST=$(ECO_RESYNC_TOP_FUNCTIONAL)/spef/fast_1p32V_m40C.spef \
	  ECO_LIBS_SLOW="$(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIBS)/$(TOP_FIFO_SRAM)_slow_1p08V_125C.lib $(ECO_RESYNC_TOP_REPAIR_VIEWS)/tpg_partition_slow.lib" \
	  ECO_LIBS_FAST="$(CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIBS)/$(TOP_FIFO_SRAM)_fast_1p32V_m55C.lib $(ECO_RESYNC_TOP_REPAIR_VIEWS)/tpg_partition_fast.lib" \
	  ECO_THREADS=$(ECO_RESYNC_CORES) ECO_OUT=$(ECO_RESYNC_TOP_FUNCTIONAL)/results/6_1_fill.eco.odb DONT_USE_CELLS="$(ECO_DONT_USE)" \
	  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" CLOCK_LEAF_SIZE=8 \
	  ECO_OLD_NETLIST=$(TOP_BUILD)/results/1_2_yosys.v \
	  ECO_NEW_NETLIST=$(ECO_RESYNC_TOP_FUNCTIONAL)/results/1_2_yosys.v ECO_REGISTERS=$(ECO_RESYNC_TOP_REGISTERS) \
	  ECO_WORK=$(ECO_RESYNC_TOP_FUNCTIONAL)/cones ECO_CONES=$(CURDIR)/scripts/eco_cones.py \
	  ECO_SETUP_MARGIN=0.2 ECO_HOLD_MARGIN=0.05 ECO_STALE_GUIDES=$(ECO_RESYNC_STALE) \
	  ECO_REROUTE=$(ECO_RESYNC_TOP_REROUTE) ECO_PLACE=seeded ECO_PLACE_GLOBAL=1 ECO_PLACE_OVERFLOW=$(ECO_RESYNC_TOP_OVERFLOW) \
	  ECO_ESTIMATE_CHANGED=1 \
	  ECO_REPAIR_SPREAD=0 ECO_REPAIR_NEW=1 ECO_PIN_SWAP=0 ECO_FIT_RELEASED=1 ECO_REROUTE_NDR=1 \
	  taskset -c $(ECO_RESYNC_TOP_CPUS) openroad -no_init -exit $(ECO_RESYNC_TOP_FUNCTIONAL)/eco_functional.tcl \
	  > $(ECO_RESYNC_TOP_FUNCTIONAL)/eco.log 2>&1 || { tail -5 $(ECO_RESYNC_TOP_FUNCTIONAL)/eco.log; exit 1; }

eco-resync-top-finish:
	test -f $(ECO_RESYNC_TOP)/results/6_1_fill.eco.odb
	test -s $(ECO_RESYNC_VIEWS)/tpg_partition.lef
	test -f $(ECO_RESYNC_PARTITION)/results/6_final.gds
	cp $(ECO_RESYNC_VIEWS)/tpg_partition.lef $(ECO_RESYNC_TOP)/relink/partition_views.lef
	env RELINK_ODB=$(ECO_RESYNC_TOP)/results/6_1_fill.eco.odb RELINK_LEF=$(ECO_RESYNC_TOP)/relink/partition_views.lef \
	  RELINK_OUT=$(ECO_RESYNC_TOP)/results/6_1_fill.odb \
	  openroad -no_init -exit $(CURDIR)/flow/tpg_top/relink_partition.tcl \
	  > $(ECO_RESYNC_TOP)/relink/relink.log 2>&1 || { tail -5 $(ECO_RESYNC_TOP)/relink/relink.log; exit 1; }
	$(call orfs,tpg_top,$(abspath $(ECO_RESYNC_TOP)),do-6_report do-gds) ABSTRACT_DIR=$(ECO_RESYNC_VIEWS) \
	  PARTITION_GDS=$(ECO_RESYNC_PARTITION)/results/6_final.gds NUM_CORES=$(ECO_RESYNC_CORES) \
	  > $(ECO_RESYNC_TOP)/finish.log 2>&1 || { tail -5 $(ECO_RESYNC_TOP)/finish.log; exit 1; }
	test -f $(ECO_RESYNC_TOP)/results/6_final.odb && test -f $(ECO_RESYNC_TOP)/results/6_final.gds

# A timing round on the ECO'd top, as on the partition: on the sign-off's
# extraction of the top's layout from TOP_ROUND_FROM, with every released
# cell held, its diodes and fill in the round's own session, then the
# partition's LEF and ORFS's final database and GDS (eco-resync-top-finish).
TOP_ROUND_FROM ?= $(ECO_RESYNC_TOP_FUNCTIONAL)
TOP_ROUND_TO ?= $(ECO_RESYNC_TOP)
ECO_RESYNC_TOP_ROUND_PATHS ?= $(ECO_RESYNC_TOP_ROUND1_PATHS)
.PHONY: eco-resync-top-round
eco-resync-top-round:
	test -f $(TOP_ROUND_FROM)/results/6_final.odb
	rm -rf $(TOP_ROUND_FROM)_parasitics
	$(SIGNOFF) run signoff/tpg_top_resync.toml -j $(ECO_RESYNC_CORES) -D layout=$(TOP_ROUND_FROM)/results \
	  --only parasitics --out $(TOP_ROUND_FROM)_parasitics
	test -s $(TOP_ROUND_FROM)_parasitics/parasitics/slow_1p08V_125C.spef
	test -s $(TOP_ROUND_FROM)_parasitics/parasitics/fast_1p32V_m40C.spef
	rm -rf $(TOP_ROUND_TO) && mkdir -p $(TOP_ROUND_TO)/results $(TOP_ROUND_TO)/logs $(TOP_ROUND_TO)/reports $(TOP_ROUND_TO)/relink
	cp -a $(TOP_ROUND_FROM)/objects $(TOP_ROUND_TO)/
	cp $(TOP_ROUND_FROM)/results/6_1_fill.sdc $(TOP_ROUND_FROM)/results/1_2_yosys.v $(TOP_ROUND_TO)/results/
	cp -a $(TOP_ROUND_FROM)/cones $(TOP_ROUND_FROM)/eco.log $(TOP_ROUND_TO)/
	cp flow/common/eco_round.tcl $(TOP_ROUND_TO)/eco_round.tcl
	env ECO_ODB=$(TOP_ROUND_FROM)/results/6_final.odb ECO_RELEASED_ODB=$(TOP_FINAL)/6_final.odb \
	  ECO_SDC=$(CURDIR)/constraints/tpg_top/eco_flow.sdc $(TOP_ROUTING) \
	  ECO_SPEF_SLOW=$(TOP_ROUND_FROM)_parasitics/parasitics/slow_1p08V_125C.spef \
	  ECO_SPEF_FAST=$(TOP_ROUND_FROM)_parasitics/parasitics/fast_1p32V_m40C.spef \
	  ECO_LIBS_SLOW="$(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIBS)/$(TOP_FIFO_SRAM)_slow_1p08V_125C.lib $(ECO_RESYNC_TOP_REPAIR_VIEWS)/tpg_partition_slow.lib" \
	  ECO_LIBS_FAST="$(CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIBS)/$(TOP_FIFO_SRAM)_fast_1p32V_m55C.lib $(ECO_RESYNC_TOP_REPAIR_VIEWS)/tpg_partition_fast.lib" \
	  ECO_THREADS=$(ECO_RESYNC_CORES) ECO_OUT=$(TOP_ROUND_TO)/results/6_1_fill.eco.odb DONT_USE_CELLS="$(ECO_DONT_USE)" \
	  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" ECO_SETUP_MARGIN=$(ECO_RESYNC_ROUND_SETUP_MARGIN) ECO_HOLD_MARGIN=0.05 \
	  ECO_ANTENNA=session $(ECO_RESYNC_TOP_ROUND_PATHS) \
	  taskset -c $(ECO_RESYNC_TOP_CPUS) openroad -no_init -exit $(TOP_ROUND_TO)/eco_round.tcl \
	  > $(TOP_ROUND_TO)/eco_round.log 2>&1 || { tail -5 $(TOP_ROUND_TO)/eco_round.log; exit 1; }
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-resync-top-finish ECO_RESYNC_TOP=$(TOP_ROUND_TO)
