# Layout pictures of the routed levels and the partition's congestion map

SHELL := /bin/bash
PYTHON ?= python3
PICTURE_BUILD := build/pictures
PICTURE_IMAGES := doc/images
PICTURE_OPENROAD := openroad -no_init -threads 2 -exit
PICTURE_KLAYOUT := klayout -zz -r scripts/layout_picture.py

# Databases, final by default
PICTURE_PARTITION_ODB ?= build/flow/tpg_partition_eco/results/6_final.odb
PICTURE_TOP_ODB ?= build/flow/tpg_top_eco/results/6_final.odb
PICTURE_ABSTRACT_LEF ?= build/flow/abstract/tpg_partition.lef
PICTURE_GUIDES ?= build/flow/tpg_partition/results/route.guide
PICTURE_CLOCK_PORT ?= clk

# The walk along the clock tree only asks Liberty which cells are buffers,
# inverters or clock gates, so any corner serves.
PICTURE_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
PICTURE_SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
PICTURE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach sram,$(PICTURE_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)

.PHONY: pictures pictures-partition pictures-top pictures-clock-tree pictures-congestion

pictures: pictures-partition pictures-top pictures-clock-tree pictures-congestion

# DEF and clock tree of a level: $(call picture_tree,ODB,NAME)
# A failed walk removes both files, so that make never takes them as done.
picture_tree = mkdir -p $(PICTURE_BUILD) && PICTURE_ODB=$(1) PICTURE_DEF=$(PICTURE_BUILD)/$(2).def \
	PICTURE_CLOCK=$(PICTURE_BUILD)/$(2).clock PICTURE_LIBERTY=$(PICTURE_LIBERTY) \
	PICTURE_CLOCK_PORT=$(PICTURE_CLOCK_PORT) $(PICTURE_OPENROAD) scripts/picture_clock.tcl \
	|| { rm -f $(PICTURE_BUILD)/$(2).def $(PICTURE_BUILD)/$(2).clock; exit 1; }

# A source file names the database that each DEF came from, so another
# database makes it again even when that one is older.
$(PICTURE_BUILD)/%.source: FORCE
	mkdir -p $(PICTURE_BUILD)
	echo "$(PICTURE_$(if $(filter tpg_top,$*),TOP,PARTITION)_ODB)" | cmp -s - $@ || \
	  echo "$(PICTURE_$(if $(filter tpg_top,$*),TOP,PARTITION)_ODB)" > $@

.PHONY: FORCE
FORCE:

$(PICTURE_BUILD)/tpg_partition.def $(PICTURE_BUILD)/tpg_partition.clock &: $(PICTURE_PARTITION_ODB) scripts/picture_clock.tcl \
	  $(PICTURE_BUILD)/tpg_partition.source
	$(call picture_tree,$(PICTURE_PARTITION_ODB),tpg_partition)

$(PICTURE_BUILD)/tpg_top.def $(PICTURE_BUILD)/tpg_top.clock &: $(PICTURE_TOP_ODB) scripts/picture_clock.tcl \
	  $(PICTURE_BUILD)/tpg_top.source
	$(call picture_tree,$(PICTURE_TOP_ODB),tpg_top)

pictures-partition: $(PICTURE_BUILD)/tpg_partition.def $(PICTURE_BUILD)/tpg_partition.clock
	mkdir -p $(PICTURE_IMAGES)
	$(PICTURE_KLAYOUT) -rd def=$(PICTURE_BUILD)/tpg_partition.def -rd clock=$(PICTURE_BUILD)/tpg_partition.clock \
	  -rd lefs="$(PICTURE_LEFS)" \
	  -rd images="480:$(PICTURE_IMAGES)/tpg_partition_routed.png 1600:$(PICTURE_IMAGES)/tpg_partition_routed_large.png"

pictures-clock-tree: $(PICTURE_BUILD)/tpg_partition.def $(PICTURE_BUILD)/tpg_partition.clock
	mkdir -p $(PICTURE_IMAGES)
	$(PICTURE_KLAYOUT) -rd def=$(PICTURE_BUILD)/tpg_partition.def -rd clock=$(PICTURE_BUILD)/tpg_partition.clock \
	  -rd lefs="$(PICTURE_LEFS)" -rd style=clock -rd images="1600:$(PICTURE_IMAGES)/tpg_partition_clock_tree.png"

# The top reads the partitions as their abstract, and the picture puts the
# routed partition in their place.
pictures-top: $(PICTURE_BUILD)/tpg_top.def $(PICTURE_BUILD)/tpg_top.clock \
	  $(PICTURE_BUILD)/tpg_partition.def $(PICTURE_BUILD)/tpg_partition.clock $(PICTURE_ABSTRACT_LEF)
	mkdir -p $(PICTURE_IMAGES)
	$(PICTURE_KLAYOUT) -rd def=$(PICTURE_BUILD)/tpg_top.def -rd clock=$(PICTURE_BUILD)/tpg_top.clock \
	  -rd block_def=$(PICTURE_BUILD)/tpg_partition.def -rd block_clock=$(PICTURE_BUILD)/tpg_partition.clock \
	  -rd lefs="$(PICTURE_LEFS) $(abspath $(PICTURE_ABSTRACT_LEF))" \
	  -rd images="480:$(PICTURE_IMAGES)/tpg_top_routed.png 1600:$(PICTURE_IMAGES)/tpg_top_routed_large.png"

pictures-congestion:
	$(PYTHON) scripts/congestion_map.py $(PICTURE_GUIDES) \
	  $(PICTURE_IMAGES)/tpg_partition_congestion.png --width 480 --title "tpg_partition"
