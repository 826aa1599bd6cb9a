# tpg_top in IHP SG13G2 at 7.5 ns, with the partition as a hard block

export DESIGN_NAME = tpg_top
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(PROJECT_DIR)/flow/tpg_top
COMMON_FLOW := $(PROJECT_DIR)/flow/common
ABSTRACT_DIR ?= $(PROJECT_DIR)/build/flow/abstract
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FIFO_SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist

# Sources and constraints
# tpg_partition comes from its Liberty view, so its RTL is left out.
export VERILOG_FILES = $(filter-out %/tpg_partition.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/tpg_top/flow.sdc

# Macros: the output FIFO's SRAMs and the placed partition's abstract. The
# partition's timing views are estimates until it has a clock tree.
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(FIFO_SRAM).lef $(ABSTRACT_DIR)/tpg_partition.lef
# The partition's own GDS is merged at the end.
PARTITION_GDS ?= $(PROJECT_DIR)/build/flow/tpg_partition_eco/results/6_final.gds
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(FIFO_SRAM).gds $(PARTITION_GDS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(FIFO_SRAM)_slow_1p08V_125C.lib $(ABSTRACT_DIR)/tpg_partition_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(FIFO_SRAM)_fast_1p32V_m55C.lib $(ABSTRACT_DIR)/tpg_partition_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(FIFO_SRAM)_typ_1p20V_25C.lib $(ABSTRACT_DIR)/tpg_partition_typ.lib
export CORNERS = slow fast

# Synthesis, mapped against the slow corner
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 7500
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# 60 + 1,700 + 30 + 1,700 + 60 um across, and 1,580 + 360 + 1,580 um up:
# the partitions 2x2 around the spine. Rows stop one row short of the die
# edges, so that no rail reaches the boundary.
export DIE_AREA = 0 0 3550 3520
export CORE_AREA = 4.8 3.78 3545.28 3515.4
export MAKE_TRACKS = $(COMMON_FLOW)/make_tracks.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_replace.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export TAPCELL_TCL = $(TOP_FLOW)/keepouts.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
# The spine's edges each lie under one rail's TopMetal2 strap, so the other
# rail crosses them by jumpers (runs/ir_hot_spots.rst).
export POST_PDN_TCL = $(TOP_FLOW)/ir_straps.tcl

# Placement
export PLACE_DENSITY ?= 0.55
export PLACE_REPAIR ?= 1
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/post_place.tcl
export SCAN_CHAINS = clk=16,17,18 pclk=19
export SCAN_ORDER = east

# Clock tree
# clock_trunk.tcl places the trunk and the partition branches and hands the
# tree builder the top's register tap and pclk, with the two settings below
# as its flags. post_cts_top.tcl balances the top's registers against the
# partitions' latency, which the partition's abstract target writes beside
# its timing views, and then runs the common repair.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 150
export PRE_CTS_TCL = $(TOP_FLOW)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts_top.tcl
export TPG_SDC = $(SDC_FILE)
export TPG_ABSTRACT_DIR = $(ABSTRACT_DIR)

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(COMMON_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/pre_global_route.tcl
# The spine's horizontal wires crowd Metal3 and Metal5 where they pass the
# FIFO SRAMs. With the partition's settings global route overflowed there by
# 122, by 6 with Metal3 at 0.35, and by 4 single tracks at the SRAMs'
# corners with Metal4 and up at 0.1 as well. With the partition's leaf
# clock gates, Metal3 at 0.25 and the rest at 0.05 left one Metal5 track
# over among the merge's registers in the spine's north half, beside a
# TopMetal1 strap's via stacks, and Metal3 at 0.2 left it after repair.
# On the mended APB bridge's top (cb6) the same settings left one track
# over at a few gcells of the spine's centre and at the east edge's APB
# pins in the routes ahead of detailed routing, with Metal3 at 37% and
# Metal4 and up below 20% in all, so the global router now sees 0.10 and 0.
export METAL3_ADJUSTMENT = 0.10
export UPPER_ADJUSTMENT = 0
# On the mended APB bridge's top (cb6) the first global route needed 49 of
# 50 congestion iterations, and the route after repair before detailed
# routing ended with 11 tracks over in the merge's corner of the spine
# (GRT-0116), so the router gets 100.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
# Repair after global route is left to the clock tree's repair and the
# routed database, because the incremental reroute after repair_design did
# not end within 20 minutes here.
export SKIP_INCREMENTAL_REPAIR = 1
# pre_detail_route.tcl does that repair instead: a fresh global route, repair
# on its parasitics, and a second full global route.
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/pre_detail_route.tcl
export BLOCK_DIODES_TCL = $(COMMON_FLOW)/block_diodes.tcl
export COMMON_FLOW
# The trunk and branches take Metal4 and up, which moved the partition pins'
# arrival from 1.90 to 1.53 ns at the slow corner on a trial global route.
export CLOCK_ROUTING_LAYERS = Metal4-TopMetal1

# Finishing
# Decap cells left out of the fill, because fill goes in after routing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Repair
export HOLD_SLACK_MARGIN = 0.06
# On the first routed top (t6), the sign-off's extraction gave long nets 1.2
# to 2.6 times the wire load of the flow's global-route estimate (0.686
# against 0.261 pF on a 1.7 mm net), and setup lost 0.4 ns from the tree's
# repair to sign-off. Repair keeps margins for that.
export SLEW_MARGIN = 30
export CAP_MARGIN = 30
export SETUP_SLACK_MARGIN = 0.2
