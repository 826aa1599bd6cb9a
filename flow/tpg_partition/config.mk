# tpg_partition in IHP SG13G2 at 7.5 ns

export DESIGN_NAME = tpg_partition
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PARTITION_FLOW := $(PROJECT_DIR)/flow/tpg_partition
COMMON_FLOW := $(PROJECT_DIR)/flow/common
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# Sources and constraints
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/tpg_partition/flow.sdc

# Macros, with slow and fast views for the two-corner repair
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Synthesis, mapped against the slow corner where the 7.5 ns is timed
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
# ABC maps for delay. The area script has no delay target, and it left the
# decoder's one-cycle loop as 36 cell stages with its 19-bit comparisons in
# ripple form, which missed setup by 0.098 ns at sign-off (run sp7). The
# delay script maps the loop in 23 stages and the partition's logic, buffers
# aside, in 40,017 cells of 757,184 um2 against 49,869 cells of 742,472 um2
# (runs/partition_abc_delay.rst).
export ABC_CLOCK_PERIOD_IN_PS = 7500
export ABC_AREA = 0
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL ?= 0

# Floorplan
# The width holds the two state SRAMs side by side and the 850 um pin range.
# The height puts the placed cells and SRAMs at 51% of the core, below the
# 53% that the tree and hold repair will bring.
export DIE_AREA = 0 0 1700 1580
export CORE_AREA = 4.8 3.78 1695.36 1576.26
export MAKE_TRACKS = $(COMMON_FLOW)/make_tracks.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_replace.tcl
export IO_CONSTRAINTS = $(PARTITION_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PARTITION_FLOW)/macros.tcl
export TAPCELL_TCL = $(PARTITION_FLOW)/keepouts.tcl
export PDN_TCL = $(PARTITION_FLOW)/pdn.tcl

# Parasitics: per-layer RC fitted to the sign-off's extraction, so that the
# flow's repairs see the wires that sign-off will see (runs/partition_rc_calibration.rst)
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/rc_calibrated.tcl

# Placement
export PLACE_DENSITY ?= 0.55
export PLACE_REPAIR ?= 1
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/post_place.tcl
# Registers without a reset and the always-on leaf gates each got a tie cell
# of their own: 4,122 ties, 1.13% of the core in run e9. Ties within 30 um
# share one, up to the fanout limit of 8 (tie_share.tcl).
export TIE_SHARE = 1
export SCAN_CHAINS = clk=0,1,2,3
export SCAN_ORDER = south

# Clock tree
# Every register hangs from a clock gate of its own leaf cluster
# (clock_gates.tcl), and the tree is built on clk alone, over the gates'
# clock pins and the SRAMs. The gated nets get no tree of their own. The
# library's fanout limit of 8 holds on the tree too. Timing repair waits for
# the SDC to be read again with the tree built.
# A leaf holds at most four registers: sg13g2_slgcp_1, the library's only
# clock gate, drives eight at 0.164 ns of slew at the typical corner, over
# the clock slew limit of 150 ps, and four at 0.098 ns (run sp8). The third
# ECO round splits any larger leaf with the same bound (clock_split.tcl).
export PRE_CTS_TCL = $(PARTITION_FLOW)/clock_gates.tcl
export CLOCK_LEAF_SIZE = 4
export CLOCK_LEAF_SPAN = 90
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100 \
	-repair_clock_nets -clk_nets clk
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl
export TPG_SDC = $(SDC_FILE)

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(COMMON_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/pre_global_route.tcl
export METAL3_ADJUSTMENT = 0.5
export UPPER_ADJUSTMENT = 0.15
export BLOCK_DIODES_TCL = $(COMMON_FLOW)/block_diodes.tcl
export COMMON_FLOW

# Finishing
# The TopMetal1 straps are widened once routing is done. Decap cells are left
# out of the fill, because fill goes in after routing.
export PRE_FILLCELL_TCL = $(PARTITION_FLOW)/widen_straps.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Repair
export HOLD_SLACK_MARGIN = 0.06
