# Implementation through placement on OpenROAD-flow-scripts, both levels

FLOW_CORES ?= 12
FLOW_BUILD := $(CURDIR)/build/flow
CELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAM_NAMES := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SLOW_TIMING_LIBS := $(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,$(SRAM_NAMES),$(SRAM_LIBS)/$(sram)_slow_1p08V_125C.lib)

# ORFS on one level, with all its output in one folder:
# $(call orfs,LEVEL,FOLDER,TARGETS). FLOW_SETTINGS passes ORFS variables for
# a trial, for example FLOW_SETTINGS="SYNTH_HIERARCHICAL=1".
orfs = $(MAKE) -j 1 -C $(FLOW_HOME) --no-print-directory NUM_CORES=$(FLOW_CORES) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(2) \
	RESULTS_DIR=$(2)/results LOG_DIR=$(2)/logs REPORTS_DIR=$(2)/reports \
	OBJECTS_DIR=$(2)/objects $(FLOW_SETTINGS) $(3)

# One OpenROAD script with its settings: $(call openroad,SCRIPT,SETTINGS)
openroad = env $(2) openroad -no_init -exit $(CURDIR)/$(1)

PARTITION_BUILD ?= $(FLOW_BUILD)/tpg_partition
TOP_BUILD ?= $(FLOW_BUILD)/tpg_top
# The final top is the fourth timing ECO round's result (top-eco-fourth).
TOP_FINAL ?= $(FLOW_BUILD)/tpg_top_eco/results
ABSTRACT_BUILD ?= $(FLOW_BUILD)/abstract

.PHONY: partition-synth partition-floorplan partition-place partition-cts partition-grt \
	partition-final partition-timing \
	partition-abstract top-synth top-floorplan top-place top-timing ci-flow

# Partition
partition-synth:
	$(call orfs,tpg_partition,$(PARTITION_BUILD),synth)

partition-floorplan:
	$(call orfs,tpg_partition,$(PARTITION_BUILD),floorplan)

partition-place:
	$(call orfs,tpg_partition,$(PARTITION_BUILD),place)

partition-cts:
	$(call orfs,tpg_partition,$(PARTITION_BUILD),cts)

partition-grt:
	$(call orfs,tpg_partition,$(PARTITION_BUILD),$(PARTITION_BUILD)/results/5_1_grt.odb)

partition-final:
	$(call orfs,tpg_partition,$(PARTITION_BUILD),finish)

partition-timing:
	for mode in func shift; do \
	  $(call openroad,scripts/placed_timing.tcl,TIMING_ODB=$(PARTITION_BUILD)/results/3_place.odb \
	    TIMING_SDC=$(CURDIR)/constraints/tpg_partition/$$mode.sdc TIMING_LIBS="$(SLOW_TIMING_LIBS)" \
	    TIMING_REPORT=$(PARTITION_BUILD)/reports/placed_$${mode}_slow.rpt) || exit 1; \
	done

# Abstracts of the partition, one corner a session: the routed block with
# each corner's parasitics for the top's sign-off, and the block with its
# clock tree for the top's placement and tree.
ABSTRACT_CTS_BUILD := $(FLOW_BUILD)/abstract_cts
PARTITION_FINAL ?= $(FLOW_BUILD)/tpg_partition_eco/results
PARTITION_SPEF ?= $(PARTITION_FINAL)/6_final.spef

.PHONY: partition-abstract partition-abstract-cts
partition-abstract:
	mkdir -p $(ABSTRACT_BUILD)
	for corner in slow fast typ; do \
	  $(call openroad,flow/tpg_partition/abstract.tcl,ABSTRACT_ODB=$(PARTITION_FINAL)/6_final.odb \
	    ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(ABSTRACT_BUILD) ABSTRACT_TREE=1 \
	    ABSTRACT_SPEF=$(subst CORNER,$$corner,$(PARTITION_SPEF))) \
	    > $(ABSTRACT_BUILD)/$$corner.log 2>&1 || exit 1; \
	  $(call openroad,flow/tpg_top/partition_latency.tcl,LATENCY_ODB=$(PARTITION_FINAL)/6_final.odb \
	    LATENCY_CORNER=$$corner LATENCY_FILE=$(ABSTRACT_BUILD)/tpg_partition_$$corner.latency \
	    LATENCY_SPEF=$(subst CORNER,$$corner,$(PARTITION_SPEF))) \
	    > $(ABSTRACT_BUILD)/$$corner.latency.log 2>&1 || exit 1; \
	done

partition-abstract-cts:
	mkdir -p $(ABSTRACT_CTS_BUILD)
	for corner in slow fast typ; do \
	  $(call openroad,flow/tpg_partition/abstract.tcl,ABSTRACT_ODB=$(PARTITION_BUILD)/results/4_cts.odb \
	    ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(ABSTRACT_CTS_BUILD) ABSTRACT_TREE=1) \
	    > $(ABSTRACT_CTS_BUILD)/$$corner.log 2>&1 || exit 1; \
	  $(call openroad,flow/tpg_top/partition_latency.tcl,LATENCY_ODB=$(PARTITION_BUILD)/results/4_cts.odb \
	    LATENCY_CORNER=$$corner LATENCY_FILE=$(ABSTRACT_CTS_BUILD)/tpg_partition_$$corner.latency) \
	    > $(ABSTRACT_CTS_BUILD)/$$corner.latency.log 2>&1 || exit 1; \
	done

# Top
# The top's flow, synthesis to detailed routing, runs on the partition's
# views with its clock tree (abstract_cts), beside the partition's ECO
# rounds, so that a build from a clean checkout fits in a working day. The
# LEF is the same file as the routed one's (the die is blocked on every
# layer). The top's timing rounds, its relink and its sign-off then use the
# final partition's views. TOP_ABSTRACT picks other views, and TOP_CORES
# pins the top flow's threads, which share the machine with the rounds.
# The top's GDS at this stage merges the partition flow's own GDS; the
# rounds write it again with the final one.
TOP_ABSTRACT ?= $(ABSTRACT_CTS_BUILD)
TOP_CORES ?= 6
top_orfs = $(MAKE) -j 1 -C $(FLOW_HOME) --no-print-directory NUM_CORES=$(TOP_CORES) \
	DESIGN_CONFIG=$(CURDIR)/flow/tpg_top/config.mk WORK_HOME=$(TOP_BUILD) \
	RESULTS_DIR=$(TOP_BUILD)/results LOG_DIR=$(TOP_BUILD)/logs REPORTS_DIR=$(TOP_BUILD)/reports \
	OBJECTS_DIR=$(TOP_BUILD)/objects $(FLOW_SETTINGS) $(1) ABSTRACT_DIR=$(TOP_ABSTRACT) \
	PARTITION_GDS=$(PARTITION_BUILD)/results/6_final.gds

.PHONY: top-cts top-grt top-final
top-synth:
	$(call top_orfs,synth)

top-floorplan:
	$(call top_orfs,floorplan)

top-place:
	$(call top_orfs,place)

top-cts:
	$(call top_orfs,cts)

top-grt:
	$(call top_orfs,$(TOP_BUILD)/results/5_1_grt.odb)

top-final:
	$(call top_orfs,finish)

top-timing:
	for mode in func shift; do \
	  $(call openroad,scripts/placed_timing.tcl,TIMING_ODB=$(TOP_BUILD)/results/3_place.odb \
	    TIMING_SDC=$(CURDIR)/constraints/tpg_top/$$mode.sdc \
	    TIMING_LIBS="$(SLOW_TIMING_LIBS) $(ABSTRACT_BUILD)/tpg_partition_slow.lib" \
	    TIMING_REPORT=$(TOP_BUILD)/reports/placed_$${mode}_slow.rpt) || exit 1; \
	done

# CI: the partition from a clean folder through placement, without timing
# repair. Then the placed-database checks in every mode, the floorplan check,
# and both checks on a damaged copy, where they must report exactly the
# damage. The six checks run side by side.
CI_BUILD := $(FLOW_BUILD)/ci/tpg_partition
CI_ODB := $(CI_BUILD)/results/3_place.odb
CI_CHECKS := CHECK_ODB=$(CI_ODB) CHECK_LIBS="$(SLOW_TIMING_LIBS)" CHECK_MACROS=4 CHECK_ASYNC=rst_n
CI_FLOORPLAN := CHECK_ODB=$(CI_ODB) CHECK_LEVEL=tpg_partition \
	CHECK_CONFIG=$(CURDIR)/flow/tpg_partition/config.mk
CI_MODES := func shift flow

.PHONY: ci-flow-place ci-floorplan ci-placed-damaged ci-floorplan-damaged \
	$(addprefix ci-placed-,$(CI_MODES))

ci-flow: ci-flow-place
	$(MAKE) --no-print-directory --output-sync=target -j 6 $(addprefix ci-placed-,$(CI_MODES)) \
	  ci-floorplan ci-placed-damaged ci-floorplan-damaged

ci-flow-place:
	rm -rf $(CI_BUILD)
	$(call orfs,tpg_partition,$(CI_BUILD),place) PLACE_REPAIR=0

$(addprefix ci-placed-,$(CI_MODES)): ci-placed-%:
	$(call openroad,scripts/check_placed.tcl,$(CI_CHECKS) \
	  CHECK_SDC=$(CURDIR)/constraints/tpg_partition/$*.sdc)

ci-floorplan:
	$(call openroad,scripts/check_floorplan.tcl,$(CI_FLOORPLAN))

ci-placed-damaged:
	$(call openroad,scripts/check_placed.tcl,$(CI_CHECKS) \
	  CHECK_SDC=$(CURDIR)/tests/cases/placed_bad/unmatched.sdc \
	  CHECK_BREAK=$(CURDIR)/tests/cases/placed_bad/damage.tcl \
	  CHECK_EXPECT="$$(cat $(CURDIR)/tests/cases/placed_bad/expected)")

ci-floorplan-damaged:
	$(call openroad,scripts/check_floorplan.tcl,$(CI_FLOORPLAN) \
	  CHECK_CONFIG=$(CURDIR)/tests/cases/floorplan_bad/config.mk \
	  CHECK_BREAK=$(CURDIR)/tests/cases/floorplan_bad/damage.tcl \
	  CHECK_EXPECT="$$(cat $(CURDIR)/tests/cases/floorplan_bad/expected)")

# CI: views of the CI's placed partition, then the top's synthesis against
# them, for the top's early constraint check
CI_ABSTRACT := $(FLOW_BUILD)/ci/abstract
CI_TOP_BUILD := $(FLOW_BUILD)/ci/tpg_top

.PHONY: ci-top-synth
ci-top-synth: ci-flow-place
	rm -rf $(CI_ABSTRACT) $(CI_TOP_BUILD)
	mkdir -p $(CI_ABSTRACT)
	for corner in slow fast typ; do \
	  $(call openroad,flow/tpg_partition/abstract.tcl,ABSTRACT_ODB=$(CI_ODB) \
	    ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(CI_ABSTRACT)) \
	    > $(CI_ABSTRACT)/$$corner.log 2>&1 || exit 1; \
	done
	$(call orfs,tpg_top,$(CI_TOP_BUILD),synth) ABSTRACT_DIR=$(CI_ABSTRACT)

# Supply sources of the IR analysis at both levels, into signoff/
SOURCES_SETTINGS = SOURCES_DIR=$(CURDIR)/signoff CROSSINGS_FILE=$(FLOW_BUILD)/crossings.txt
.PHONY: power-sources
power-sources:
	$(call openroad,scripts/power_sources.tcl,SOURCES_LEVEL=top TOP_ODB=$(TOP_BUILD)/results/2_floorplan.odb $(SOURCES_SETTINGS))
	$(call openroad,scripts/power_sources.tcl,SOURCES_LEVEL=partition \
	  PARTITION_ODB=$(PARTITION_FINAL)/6_final.odb $(SOURCES_SETTINGS))

# Timing ECO of the routed partition, in five rounds, each against the
# sign-off's extraction of the database before it. The first starts from
# the routed database before the straps are widened and the fill goes in,
# each later one from the final database of the round before. Each result
# takes the place of the filled database in a work folder of its own, where
# ORFS then writes the final database, its reports and the GDS again.
ECO_SCRIPT ?= flow/common/eco.tcl
ECO_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
ECO_SLOW_LIBS = $(SLOW_TIMING_LIBS)
ECO_FAST_LIBS = $(CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach sram,$(SRAM_NAMES),$(SRAM_LIBS)/$(sram)_fast_1p32V_m55C.lib)
ECO_FIRST_BUILD ?= $(FLOW_BUILD)/tpg_partition_eco1
ECO_SECOND_BUILD ?= $(FLOW_BUILD)/tpg_partition_eco2
ECO_THIRD_BUILD ?= $(FLOW_BUILD)/tpg_partition_eco3
ECO_FOURTH_BUILD ?= $(FLOW_BUILD)/tpg_partition_eco4
ECO_FIFTH_BUILD ?= $(FLOW_BUILD)/tpg_partition_eco
PARTITION_LEAF_SIZE := $(shell sed -n 's/^export CLOCK_LEAF_SIZE = //p' $(CURDIR)/flow/tpg_partition/config.mk)

comma := ,
PARTITION_ROUTING = FASTROUTE_TCL=$(CURDIR)/flow/common/fastroute.tcl COMMON_FLOW=$(CURDIR)/flow/common \
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 METAL3_ADJUSTMENT=0.5 UPPER_ADJUSTMENT=0.15
# $(call partition_eco,FROM_ODB,SPEF_FOLDER,BUILD,BEFORE_FILL,SETUP_MARGIN,PRE_REPAIR,GUIDES,SEQUENCE)
# eco.tcl runs from a copy in the work folder, since OpenROAD reads a script
# as it goes and an edit during a run breaks it. The partition keeps its
# rebuffer cells: removed on the routed partition, one left its merged net
# with a diagonal wire that the incremental global route refused (GRT-0265).
# Its antenna diodes go before repair, since OpenROAD counts them as fanout.
partition_eco = rm -rf $(3) && mkdir -p $(3)/spef && \
	cp -a $(PARTITION_BUILD)/results $(PARTITION_BUILD)/logs $(PARTITION_BUILD)/reports \
	  $(PARTITION_BUILD)/objects $(3)/ && \
	cp $(2)/slow_1p08V_125C.spef $(2)/fast_1p32V_m40C.spef $(3)/spef/ && \
	cp $(ECO_SCRIPT) $(3)/eco.tcl && \
	env ECO_ODB=$(1) \
	  ECO_SDC=$(CURDIR)/constraints/tpg_partition/flow.sdc $(PARTITION_ROUTING) \
	  ECO_SPEF_SLOW=$(3)/spef/slow_1p08V_125C.spef ECO_SPEF_FAST=$(3)/spef/fast_1p32V_m40C.spef \
	  ECO_LIBS_SLOW="$(ECO_SLOW_LIBS)" ECO_LIBS_FAST="$(ECO_FAST_LIBS)" ECO_THREADS=$(FLOW_CORES) \
	  ECO_OUT=$(3)/results/6_1_fill.odb DONT_USE_CELLS="$(ECO_DONT_USE)" \
	  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" ECO_BEFORE_FILL=$(4) ECO_SETUP_MARGIN=$(5) ECO_PRE_REPAIR=$(6) \
	  ECO_GUIDES=$(7) ECO_SEQUENCE=$(8) ECO_REMOVE_CHAINS=0 ECO_REMOVE_DIODES=1 \
	  CLOCK_LEAF_SIZE=$(PARTITION_LEAF_SIZE) openroad -no_init -exit $(3)/eco.tcl > $(3)/eco.log 2>&1 && \
	$(call orfs,tpg_partition,$(3),do-6_report do-gds)

.PHONY: partition-routed-parasitics partition-eco partition-eco-first partition-eco-second partition-eco-third \
	partition-eco-fourth partition-eco-fifth
partition-routed-parasitics:
	rm -rf build/signoff/partition_routed
	$(SIGNOFF) run signoff/tpg_partition.toml -D layout=$(PARTITION_BUILD)/results --only parasitics \
	  --out build/signoff/partition_routed

partition-eco-first:
	$(call partition_eco,$(PARTITION_BUILD)/results/5_2_route.odb,$(CURDIR)/build/signoff/partition_routed/parasitics,$(ECO_FIRST_BUILD),$(CURDIR)/flow/tpg_partition/widen_straps.tcl,0.05,,$(PARTITION_BUILD)/results/route.guide,)
	rm -rf build/signoff/partition_eco1
	$(SIGNOFF) run signoff/tpg_partition.toml -D layout=$(ECO_FIRST_BUILD)/results --only parasitics \
	  --out build/signoff/partition_eco1

partition-eco-second:
	$(call partition_eco,$(ECO_FIRST_BUILD)/results/6_final.odb,$(CURDIR)/build/signoff/partition_eco1/parasitics,$(ECO_SECOND_BUILD),,0.3,,$(PARTITION_BUILD)/results/route.guide,)
	rm -rf build/signoff/partition_eco2
	$(SIGNOFF) run signoff/tpg_partition.toml -D layout=$(ECO_SECOND_BUILD)/results --only parasitics \
	  --out build/signoff/partition_eco2

# The third round splits the leaf clock gates that drive more registers
# than the tree step's bound (clock_split.tcl), which the clock slew limit
# at the typical corner asks for, and repairs setup and hold again. It
# starts from the database's own guides, which the earlier rounds kept up to
# date, and repairs setup by sizing and pin swaps only: on the flow's guide
# file, whose nets the first two rounds had changed, a buffer move stopped
# the clean build's third round (RSZ-0074, a net with routes to 1 of its 8
# pins).
partition-eco-third:
	$(call partition_eco,$(ECO_SECOND_BUILD)/results/6_final.odb,$(CURDIR)/build/signoff/partition_eco2/parasitics,$(ECO_THIRD_BUILD),,0.3,$(CURDIR)/flow/tpg_partition/clock_split.tcl,db,sizeup$(comma)swap)
	rm -rf build/signoff/partition_eco3
	$(SIGNOFF) run signoff/tpg_partition.toml -D layout=$(ECO_THIRD_BUILD)/results --only parasitics \
	  --out build/signoff/partition_eco3

# The fourth round fixes what the third left over its slew limits, found by
# the timer on the sign-off's extraction (slew_list.tcl): a register clock
# pin over 145 ps at the typical corner gets its leaf gate split, and a
# macro input over its limit at the slow corner a buffer beside it
# (slew_fixes.tcl). The clean build's third round left four clock pins at
# 153 ps and one SRAM input at 0.66 ns against 0.60.
SLEW_LIST := $(FLOW_BUILD)/slew_list/pins.txt
partition-eco-fourth:
	rm -rf $(dir $(SLEW_LIST)) && mkdir -p $(dir $(SLEW_LIST)) && touch $(SLEW_LIST)
	for corner in typ slow; do \
	  spef=$$(ls $(CURDIR)/build/signoff/partition_eco3/parasitics/$${corner}_*.spef) && \
	  $(call openroad,flow/tpg_partition/slew_list.tcl,SLEW_ODB=$(ECO_THIRD_BUILD)/results/6_final.odb \
	    SLEW_SDC=$(CURDIR)/constraints/tpg_partition/func.sdc SLEW_CORNER=$$corner SLEW_SPEF=$$spef \
	    SLEW_LIST=$(SLEW_LIST)) > $(dir $(SLEW_LIST))/$$corner.log 2>&1 || { tail -3 $(dir $(SLEW_LIST))/$$corner.log; exit 1; }; \
	done
	cat $(SLEW_LIST)
	export SLEW_LIST=$(SLEW_LIST); \
	$(call partition_eco,$(ECO_THIRD_BUILD)/results/6_final.odb,$(CURDIR)/build/signoff/partition_eco3/parasitics,$(ECO_FOURTH_BUILD),,0.05,$(CURDIR)/flow/tpg_partition/slew_fixes.tcl,db,sizeup$(comma)swap)
	rm -rf build/signoff/partition_eco4
	$(SIGNOFF) run signoff/tpg_partition.toml -D layout=$(ECO_FOURTH_BUILD)/results --only parasitics \
	  --out build/signoff/partition_eco4

# The fifth round mends setup on lane 1's decoder loop, where the fourth
# round's pin swaps read 0.20 ns of gain and the sign-off found 0.03
# (-0.148 to -0.119 ns in the clean build cb4): a buffer that a weak gate
# drives from afar goes beside the gate, on every path with less than
# 0.2 ns of slack at the slow corner (setup_moves.tcl). Setup repair stays
# out, since it would time the moved nets on their old wires; repair of
# slew, load and hold runs as in every round.
partition-eco-fifth:
	export SETUP_MOVE_SLACK=0.2 ECO_SETUP_REPAIR=0; \
	$(call partition_eco,$(ECO_FOURTH_BUILD)/results/6_final.odb,$(CURDIR)/build/signoff/partition_eco4/parasitics,$(ECO_FIFTH_BUILD),,0.05,$(CURDIR)/flow/tpg_partition/setup_moves.tcl,db,)

# One round after the other, also under make -j
partition-eco:
	$(MAKE) -j 1 partition-eco-first
	$(MAKE) -j 1 partition-eco-second
	$(MAKE) -j 1 partition-eco-third
	$(MAKE) -j 1 partition-eco-fourth
	$(MAKE) -j 1 partition-eco-fifth

# Timing ECO of the routed top, in four rounds, each against the
# sign-off's extraction of the database before it. The first three time the
# partition on its views from the flow's extraction (abstract), the fourth on
# those that the top's sign-off reads (abstract_signoff). Each round routes the whole top again but the clock
# nets (ECO_REROUTE=all), since the top's incremental reroute did not end,
# and then routes the trunk, branch and balance-chain nets anew. eco.tcl
# first takes out single-load rebuffer cells, and setup repair then keeps
# to sizing, pin swaps, cloning and load splits, so that it strings no new
# chain. repair_design keeps a 50% margin on slew and load, because new
# nets are timed on estimates until they are routed, and with 20% two loads
# still came out up to 3% over their limit at sign-off
# (runs/top_eco_second.rst). The rounds time scan_en and test_mode at the
# tester's 40 ns (eco_flow.sdc), as the sign-off's shift mode does: timed
# at 7.5 ns under flow.sdc, they made up the worst paths of cb4's first two
# rounds, and repair then left the top merge's paths alone.
TOP_ECO_FIRST_BUILD ?= $(FLOW_BUILD)/tpg_top_eco1
TOP_ECO_SECOND_BUILD ?= $(FLOW_BUILD)/tpg_top_eco2
TOP_ECO_THIRD_BUILD ?= $(FLOW_BUILD)/tpg_top_eco3
TOP_ECO_FOURTH_BUILD ?= $(FLOW_BUILD)/tpg_top_eco
TOP_ECO_VIEWS ?= $(ABSTRACT_BUILD)
TOP_FIFO_SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist

TOP_ROUTING = FASTROUTE_TCL=$(CURDIR)/flow/common/fastroute.tcl COMMON_FLOW=$(CURDIR)/flow/common \
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 METAL3_ADJUSTMENT=0.10 UPPER_ADJUSTMENT=0 \
	CLOCK_ROUTING_LAYERS=Metal4-TopMetal1
TOP_ECO_SETTINGS := ECO_REMOVE_CHAINS=1 ECO_DESIGN_MARGIN=50 ECO_SEQUENCE=unbuffer,sizeup,swap,clone,split
# $(call top_eco,FROM_ODB,SPEF_FOLDER,BUILD,REROUTE,VIEWS,SETTINGS), then
# the clock nets routed again (flow/tpg_top/clock_reroute.tcl). VIEWS names
# the partition's views, TOP_ECO_VIEWS when empty, and SETTINGS replaces
# some of TOP_ECO_SETTINGS.
top_eco = rm -rf $(3) && mkdir -p $(3)/spef && \
	cp -a $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects $(3)/ && \
	cp $(2)/slow_1p08V_125C.spef $(2)/fast_1p32V_m40C.spef $(3)/spef/ && \
	cp $(ECO_SCRIPT) $(3)/eco.tcl && \
	env ECO_ODB=$(1) ECO_SDC=$(CURDIR)/constraints/tpg_top/eco_flow.sdc \
	  ECO_SPEF_SLOW=$(3)/spef/slow_1p08V_125C.spef ECO_SPEF_FAST=$(3)/spef/fast_1p32V_m40C.spef \
	  ECO_LIBS_SLOW="$(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIBS)/$(TOP_FIFO_SRAM)_slow_1p08V_125C.lib $(or $(5),$(TOP_ECO_VIEWS))/tpg_partition_slow.lib" \
	  ECO_LIBS_FAST="$(CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIBS)/$(TOP_FIFO_SRAM)_fast_1p32V_m55C.lib $(or $(5),$(TOP_ECO_VIEWS))/tpg_partition_fast.lib" \
	  ECO_THREADS=$(FLOW_CORES) ECO_OUT=$(3)/results/6_1_fill.odb DONT_USE_CELLS="$(ECO_DONT_USE)" \
	  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" ECO_BEFORE_FILL= ECO_SETUP_MARGIN=0.2 ECO_REROUTE=$(4) \
	  $(TOP_ECO_SETTINGS) $(6) $(TOP_ROUTING) openroad -no_init -exit $(3)/eco.tcl > $(3)/eco.log 2>&1 && \
	mv $(3)/results/6_1_fill.odb $(3)/results/6_1_fill.eco.odb && \
	env CLOCK_ODB=$(3)/results/6_1_fill.eco.odb CLOCK_OUT=$(3)/results/6_1_fill.odb CLOCK_THREADS=$(FLOW_CORES) \
	  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" $(TOP_ROUTING) \
	  openroad -no_init -exit $(CURDIR)/flow/tpg_top/clock_reroute.tcl > $(3)/clock_reroute.log 2>&1 && \
	$(call orfs,tpg_top,$(3),do-6_report do-gds) ABSTRACT_DIR=$(or $(5),$(TOP_ECO_VIEWS))

.PHONY: top-routed-parasitics top-eco top-eco-first top-eco-second top-eco-third top-eco-fourth
top-routed-parasitics:
	rm -rf build/signoff/top_routed
	$(SIGNOFF) run signoff/tpg_top.toml -D abstract=$(TOP_ECO_VIEWS) -D layout=$(TOP_BUILD)/results \
	  --only parasitics --out build/signoff/top_routed

top-eco-first:
	$(call top_eco,$(TOP_BUILD)/results/5_2_route.odb,$(CURDIR)/build/signoff/top_routed/parasitics,$(TOP_ECO_FIRST_BUILD),all)
	rm -rf build/signoff/top_eco1
	$(SIGNOFF) run signoff/tpg_top.toml -D abstract=$(TOP_ECO_VIEWS) -D layout=$(TOP_ECO_FIRST_BUILD)/results \
	  --only parasitics --out build/signoff/top_eco1

top-eco-second:
	$(call top_eco,$(TOP_ECO_FIRST_BUILD)/results/6_final.odb,$(CURDIR)/build/signoff/top_eco1/parasitics,$(TOP_ECO_SECOND_BUILD),all)
	rm -rf build/signoff/top_eco2
	$(SIGNOFF) run signoff/tpg_top.toml -D abstract=$(TOP_ECO_VIEWS) -D layout=$(TOP_ECO_SECOND_BUILD)/results \
	  --only parasitics --out build/signoff/top_eco2

# The third round mends setup in the top merge, where the second left
# -0.818 ns at the slow corner on the sign-off's extraction (build cb5): a
# nand2_2 drove one buf_2 700 um away, and weaker gates further buffers 50
# to 250 um away. Each such buffer on a pin under 0.2 ns of slack goes
# beside its driver and takes a drive for the wire that it then drives
# (setup_moves.tcl with SETUP_MOVE_RESIZE = 1). Setup repair stays out, as
# in the partition's fifth round; its unbuffer move would also take the
# moved buffers out again on their old extraction.
top-eco-third:
	export ECO_PRE_REPAIR=$(CURDIR)/flow/tpg_partition/setup_moves.tcl SETUP_MOVE_SLACK=0.2 SETUP_MOVE_RESIZE=1 \
	  ECO_SETUP_REPAIR=0; \
	$(call top_eco,$(TOP_ECO_SECOND_BUILD)/results/6_final.odb,$(CURDIR)/build/signoff/top_eco2/parasitics,$(TOP_ECO_THIRD_BUILD),all)

# The fourth round starts from the third's result on the final partition
# LEF (top-relink) and repairs setup by sizing and pin swaps only, on the
# partition's views from the sign-off's extraction. The flow's views ask
# 2.80 ns of setup at a partition's rst_n and the sign-off's 3.03 ns, so the
# third round read slack where the sign-off found the reset synchronizer's
# paths to the four rst_n pins 0.075 to 0.115 ns short (build cb7, sign-off
# st14). The round keeps its rebuffer cells, the third round's moved
# buffers among them.
top-eco-fourth:
	rm -rf build/signoff/top_eco3
	$(SIGNOFF) run signoff/tpg_top.toml -D abstract=$(TOP_ECO_VIEWS) -D layout=$(TOP_ECO_THIRD_BUILD)/results \
	  --only parasitics --out build/signoff/top_eco3
	$(call top_eco,$(TOP_ECO_THIRD_BUILD)/results/6_final.odb,$(CURDIR)/build/signoff/top_eco3/parasitics,$(TOP_ECO_FOURTH_BUILD),all,$(ABSTRACT_SIGNOFF_BUILD),ECO_REMOVE_CHAINS=0 ECO_SEQUENCE=sizeup$(comma)swap)

top-eco:
	$(MAKE) -j 1 top-eco-first
	$(MAKE) -j 1 top-eco-second
	$(MAKE) -j 1 top-eco-third

# The decoder loop on the partition's synthesized netlist (scripts/synth_loop.tcl)
.PHONY: partition-synth-loop
partition-synth-loop:
	env LOOP_NETLIST=$(PARTITION_BUILD)/results/1_2_yosys.v LOOP_LIBS="$(SLOW_TIMING_LIBS)" \
	  sta -no_init -exit $(CURDIR)/scripts/synth_loop.tcl

# The routed top's partition instances on the partition's final LEF
# (relink_partition.tcl), whose supply pins the partition's ECO rounds
# widen after the top has been placed on its earlier views; then ORFS
# writes the third round's database and GDS, with the final partition GDS,
# again, for the fourth round to start from.
.PHONY: top-relink
top-relink:
	mkdir -p $(TOP_ECO_THIRD_BUILD)/relink
	cp $(ABSTRACT_BUILD)/tpg_partition.lef $(TOP_ECO_THIRD_BUILD)/relink/partition_views.lef
	env RELINK_ODB=$(TOP_ECO_THIRD_BUILD)/results/6_final.odb \
	  RELINK_LEF=$(TOP_ECO_THIRD_BUILD)/relink/partition_views.lef \
	  RELINK_OUT=$(TOP_ECO_THIRD_BUILD)/results/6_1_fill.odb \
	  openroad -no_init -exit $(CURDIR)/flow/tpg_top/relink_partition.tcl \
	  > $(TOP_ECO_THIRD_BUILD)/relink/relink.log 2>&1 || { tail -5 $(TOP_ECO_THIRD_BUILD)/relink/relink.log; exit 1; }
	$(call orfs,tpg_top,$(TOP_ECO_THIRD_BUILD),do-6_report do-gds) ABSTRACT_DIR=$(ABSTRACT_BUILD)
