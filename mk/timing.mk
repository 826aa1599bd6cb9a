# Flat timing and clock tree figures across the hierarchy

FLAT_BUILD ?= $(CURDIR)/build/flat
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_PARTITIONS := u_part0 u_part1 u_part2 u_part3
FLAT_THREADS ?= 2

# Netlist and parasitics of a level come as a pair from one database: the
# sign-off run's own export and extraction where a run has written both,
# else ours from flat-views. The flow's 6_final.v leaves out the antenna
# diodes that its 6_final.spef still names, so that pair can't be read.
# The sign-off's SPEF has maximum RC at slow and minimum RC at fast. Ours
# comes from the kit's one set of rules and serves both corners.
flat_signoff = $(and $(wildcard build/signoff/$(1)/layout/final.v),$(wildcard build/signoff/$(1)/parasitics/*.spef))
flat_netlist = $(if $(call flat_signoff,$(1)),build/signoff/$(1)/layout/final.v,$(FLAT_BUILD)/views/$(1).v)
flat_spef = $(if $(call flat_signoff,$(1)),$(firstword $(wildcard build/signoff/$(1)/parasitics/$(2)*.spef)),$(FLAT_BUILD)/views/$(1).spef)
FLAT_TOP_NETLIST ?= $(call flat_netlist,tpg_top)
FLAT_PARTITION_NETLIST ?= $(call flat_netlist,tpg_partition)
FLAT_TOP_SPEF_slow ?= $(call flat_spef,tpg_top,slow)
FLAT_TOP_SPEF_fast ?= $(call flat_spef,tpg_top,fast)
FLAT_PARTITION_SPEF_slow ?= $(call flat_spef,tpg_partition,slow)
FLAT_PARTITION_SPEF_fast ?= $(call flat_spef,tpg_partition,fast)

# FLAT_PARASITICS=0 times without any SPEF, which fails the check
# parasitics. FLAT_CHECK=0 prints the same figures and exits 0 on a miss.
FLAT_PARASITICS ?= 1
FLAT_CHECK ?= 1
FLAT_UNANNOTATED_MAX ?= 10

# Liberty of one corner a session
FLAT_CELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLAT_SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
FLAT_SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
FLAT_LIBS_slow := $(FLAT_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,$(FLAT_SRAMS),$(FLAT_SRAM_LIBS)/$(sram)_slow_1p08V_125C.lib)
FLAT_LIBS_fast := $(FLAT_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach sram,$(FLAT_SRAMS),$(FLAT_SRAM_LIBS)/$(sram)_fast_1p32V_m55C.lib)

# Clock tree limits from the specification, and the plan's split of the
# insertion delay between the top and a partition
FLAT_LIMITS := FLAT_INSERTION_MAX=5.1 FLAT_SKEW_MAX=0.7 FLAT_TOP_BUDGET=2.0 FLAT_PARTITION_BUDGET=2.0

# One session: $(call flat_session,MODE,CORNER,OUTPUT STEM,MORE SETTINGS)
flat_session = env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(FLAT_LIBS_$(2))" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	FLAT_TOP_SPEF=$(if $(filter 1,$(FLAT_PARASITICS)),$(FLAT_TOP_SPEF_$(2))) \
	FLAT_PARTITION_SPEF=$(if $(filter 1,$(FLAT_PARASITICS)),$(FLAT_PARTITION_SPEF_$(2))) \
	FLAT_SDC=constraints/tpg_top/$(1).sdc FLAT_PARTITIONS="$(FLAT_PARTITIONS)" \
	FLAT_PARTITION_SDC=$(if $(filter func,$(1)),constraints/tpg_partition/flat.sdc) \
	FLAT_CHECK=$(FLAT_CHECK) FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) $(FLAT_LIMITS) \
	FLAT_OUTPUT=$(3) $(4) \
	sta -no_init -no_splash -threads $(FLAT_THREADS) -exit $(CURDIR)/scripts/flat_timing.tcl > $(3).log 2>&1

# The session's own lines from its log
flat_summary = grep -E '^(PASS|FAIL|NOTE|FLAT|clock|  |flat|leaf|drivers|setup|hold|worst)' $(1).log

.PHONY: flat-timing flat-timing-bad flat-views

FLAT_INPUTS = $(sort $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) $(if $(filter 1,$(FLAT_PARASITICS)),\
	$(foreach corner,$(FLAT_CORNERS),$(FLAT_TOP_SPEF_$(corner)) $(FLAT_PARTITION_SPEF_$(corner)))))

# Every mode at both corners. A session that misses still lets the others run.
flat-timing: $(FLAT_INPUTS)
	mkdir -p $(FLAT_BUILD)
	status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_session,$(mode),$(corner),$(FLAT_BUILD)/$(mode)_$(corner)) || status=1; \
	  $(call flat_summary,$(FLAT_BUILD)/$(mode)_$(corner)); echo;)) \
	exit $$status

# Damaged inputs at the main mode and corner. Each session passes only if
# the checks listed in the case's expected file fail.
FLAT_BAD := $(CURDIR)/tests/cases/flat_bad

flat-timing-bad: $(FLAT_INPUTS)
	mkdir -p $(FLAT_BUILD)/bad
	status=0; \
	$(call flat_session,func,slow,$(FLAT_BUILD)/bad/missing_partition,\
	  FLAT_BREAK=$(FLAT_BAD)/missing_partition.tcl \
	  FLAT_EXPECT="$$(cat $(FLAT_BAD)/missing_partition.expected)") || status=1; \
	$(call flat_summary,$(FLAT_BUILD)/bad/missing_partition); echo; \
	$(call flat_session,func,slow,$(FLAT_BUILD)/bad/late_clock,\
	  FLAT_SDC_EXTRA=$(FLAT_BAD)/late_clock.sdc \
	  FLAT_EXPECT="$$(cat $(FLAT_BAD)/late_clock.expected)") || status=1; \
	$(call flat_summary,$(FLAT_BUILD)/bad/late_clock); \
	exit $$status

# Netlists and extracted parasitics of the final databases. A view is
# written again when its database changes or another one is named, which
# the .source file records.
FLAT_VIEWS := $(FLAT_BUILD)/views
FLAT_TOP_ODB ?= $(CURDIR)/build/flow/tpg_top_eco/results/6_final.odb
FLAT_PARTITION_ODB ?= $(CURDIR)/build/flow/tpg_partition_eco/results/6_final.odb

# $(call flat_view,OUTPUT,DATABASE,VIEW_NETLIST or VIEW_SPEF)
flat_view = env VIEW_ODB=$(2) $(3)=$(1).part \
	openroad -no_init -no_splash -threads $(FLAT_THREADS) -exit $(CURDIR)/scripts/flat_views.tcl \
	> $(1).log 2>&1 && mv $(1).part $(1) || { tail -20 $(1).log; exit 1; }

.PHONY: flat-source
$(FLAT_VIEWS)/tpg_top.source: flat-source
	mkdir -p $(FLAT_VIEWS)
	echo $(abspath $(FLAT_TOP_ODB)) | cmp -s - $@ || echo $(abspath $(FLAT_TOP_ODB)) > $@

$(FLAT_VIEWS)/tpg_partition.source: flat-source
	mkdir -p $(FLAT_VIEWS)
	echo $(abspath $(FLAT_PARTITION_ODB)) | cmp -s - $@ || echo $(abspath $(FLAT_PARTITION_ODB)) > $@

$(FLAT_VIEWS)/tpg_top.v: $(FLAT_TOP_ODB) $(FLAT_VIEWS)/tpg_top.source
	$(call flat_view,$@,$<,VIEW_NETLIST)

$(FLAT_VIEWS)/tpg_top.spef: $(FLAT_TOP_ODB) $(FLAT_VIEWS)/tpg_top.source
	$(call flat_view,$@,$<,VIEW_SPEF)

$(FLAT_VIEWS)/tpg_partition.v: $(FLAT_PARTITION_ODB) $(FLAT_VIEWS)/tpg_partition.source
	$(call flat_view,$@,$<,VIEW_NETLIST)

$(FLAT_VIEWS)/tpg_partition.spef: $(FLAT_PARTITION_ODB) $(FLAT_VIEWS)/tpg_partition.source
	$(call flat_view,$@,$<,VIEW_SPEF)

flat-views: $(addprefix $(FLAT_VIEWS)/,tpg_top.v tpg_top.spef tpg_partition.v tpg_partition.spef)
