# IR drop across the hierarchy, IR maps and the TopMetal2 spacing check

IR_BUILD ?= build/ir
IR_PYTHON ?= python3
IR_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
IR_OPENROAD := openroad -no_init -threads 2 -exit
IR_SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
IR_SRAM_LEFS := $(foreach sram,$(IR_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)
IR_RUN ?= $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)

# Databases, final by default, as the sign-off reads them
IR_TOP_ODB ?= build/flow/tpg_top_eco/results/6_final.odb
IR_PARTITION_ODB ?= build/flow/tpg_partition_eco/results/6_final.odb

# Powers: the sign-off's virus runs, or with IR_POWER=estimate the tables
# that ir-estimate makes from default activity
IR_POWER ?= signoff
ifeq ($(IR_POWER),estimate)
IR_TOP_POWER ?= $(IR_BUILD)/estimate/tpg_top.tsv
IR_PARTITION_POWER ?= $(IR_BUILD)/estimate/tpg_partition.tsv
IR_POWER_KIND ?= estimated
else
IR_TOP_POWER ?= build/signoff/tpg_top/power/instances.tsv
IR_PARTITION_POWER ?= build/signoff/tpg_partition/power/instances.tsv
IR_POWER_KIND ?= sign-off virus
endif

# Drops are judged as a share of the supply of the corner that the sign-off
# power uses (typical, 1.20 V), as the specification's budget is.
IR_JUDGED_VOLTS ?= 1.20
IR_MAP_DIR ?= doc/images

IR_FLAT_SETTINGS = --judged-volts $(IR_JUDGED_VOLTS) --config signoff/tpg_top.toml --power $(IR_TOP_POWER) \
	--block-power tpg_partition=$(IR_PARTITION_POWER) --power-kind "$(IR_POWER_KIND)"

.PHONY: ir-estimate ir-flat ir-flat-125 ir-levels ir-maps ir-bad ir-taps ir-taps-bad tm2-spacing tm2-bad

# Flat database of one analysis: $(call ir_flatten,FOLDER)
ir_flatten = mkdir -p $(1) && $(IR_OPENROAD) -python scripts/ir/flatten.py --top $(IR_TOP_ODB) \
	--partition $(IR_PARTITION_ODB) --lefs "$(IR_SRAM_LEFS)" --out $(1)/flat.odb

# Per-instance power with default activity at the typical corner, for work
# before a sign-off run
IR_TYPICAL_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
IR_TYPICAL_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(1)_typ_1p20V_25C.lib

ir-estimate:
	mkdir -p $(IR_BUILD)/estimate
	IR_ODB=$(IR_PARTITION_ODB) IR_SDC=$(basename $(IR_PARTITION_ODB)).sdc \
	  IR_LIBS="$(IR_TYPICAL_CELLS) $(foreach sram,$(IR_SRAMS),$(call IR_TYPICAL_SRAM,$(sram)))" \
	  IR_TSV=$(IR_BUILD)/estimate/tpg_partition.tsv $(IR_OPENROAD) scripts/ir/estimate_power.tcl
	IR_ODB=$(IR_TOP_ODB) IR_SDC=$(basename $(IR_TOP_ODB)).sdc \
	  IR_LIBS="$(IR_TYPICAL_CELLS) $(call IR_TYPICAL_SRAM,RM_IHPSG13_2P_256x32_c2_bm_bist) build/flow/abstract/tpg_partition_typ.lib" \
	  IR_TSV=$(IR_BUILD)/estimate/tpg_top.tsv $(IR_OPENROAD) scripts/ir/estimate_power.tcl

# Flat analysis at the virus power against the hierarchy's 1.6%, and at
# 1.25 times that power against the specification's 2%
ir-flat:
	$(call ir_flatten,$(IR_BUILD)/flat)
	$(IR_PYTHON) scripts/ir/ir_drop.py --odb $(IR_BUILD)/flat/flat.odb --flat $(IR_BUILD)/flat/flat.odb.json \
	  $(IR_FLAT_SETTINGS) --limit 1.6 --label flat-$(IR_RUN) --out $(IR_BUILD)/flat

ir-flat-125:
	$(call ir_flatten,$(IR_BUILD)/flat_125)
	$(IR_PYTHON) scripts/ir/ir_drop.py --odb $(IR_BUILD)/flat_125/flat.odb --flat $(IR_BUILD)/flat_125/flat.odb.json \
	  $(IR_FLAT_SETTINGS) --scale 1.25 --limit 2.0 --label flat-125-$(IR_RUN) --out $(IR_BUILD)/flat_125

# Each level on its own, as the sign-off runs it, for maps and comparison
ir-levels:
	$(IR_PYTHON) scripts/ir/ir_drop.py --odb $(IR_PARTITION_ODB) --config signoff/tpg_partition.toml \
	  --power $(IR_PARTITION_POWER) --power-kind "$(IR_POWER_KIND)" --judged-volts $(IR_JUDGED_VOLTS) --limit 0.6 \
	  --label partition-$(IR_RUN) --out $(IR_BUILD)/partition
	$(IR_PYTHON) scripts/ir/ir_drop.py --odb $(IR_TOP_ODB) $(IR_FLAT_SETTINGS) --limit 1.0 \
	  --label top-$(IR_RUN) --out $(IR_BUILD)/top

# Maps of both rails at each level. The levels' voltage files are the
# sign-off's unless IR_MAP_PARTITION and IR_MAP_TOP name others, such as
# the folders of ir-levels.
IR_MAP_PARTITION ?= build/signoff/tpg_partition/ir
IR_MAP_TOP ?= build/signoff/tpg_top/ir
IR_MAP_FLAT ?= $(IR_BUILD)/flat
IR_OUTLINES = $(if $(wildcard $(IR_MAP_FLAT)/flat.odb.json),--outlines $(IR_MAP_FLAT)/flat.odb.json)

ir-maps:
	for net in VDD VSS; do \
	  lower=$$(echo $$net | tr A-Z a-z); \
	  $(IR_KLAYOUT_PYTHON) scripts/ir/ir_map.py --voltage $(IR_MAP_PARTITION)/$$net.voltage.csv --net $$net \
	    --judged-volts $(IR_JUDGED_VOLTS) --level tpg_partition --png $(IR_MAP_DIR)/ir_partition_$$lower.png || exit 1; \
	  $(IR_KLAYOUT_PYTHON) scripts/ir/ir_map.py --voltage $(IR_MAP_TOP)/$$net.voltage.csv --net $$net \
	    --judged-volts $(IR_JUDGED_VOLTS) --level tpg_top $(IR_OUTLINES) --png $(IR_MAP_DIR)/ir_top_$$lower.png || exit 1; \
	  $(IR_KLAYOUT_PYTHON) scripts/ir/ir_map.py --voltage $(IR_MAP_FLAT)/$$net.voltage.csv --net $$net \
	    --judged-volts $(IR_JUDGED_VOLTS) --level "flat hierarchy" $(IR_OUTLINES) --png $(IR_MAP_DIR)/ir_flat_$$lower.png || exit 1; \
	done

# Negative case: the flat analysis of a grid whose partition rails are fed
# from one end only must fail on both rails.
ir-bad:
	$(call ir_flatten,$(IR_BUILD)/bad)
	$(IR_OPENROAD) -python tests/cases/ir_bad/damage.py --odb $(IR_BUILD)/bad/flat.odb --out $(IR_BUILD)/bad/damaged.odb
	set -o pipefail; status=0; $(IR_PYTHON) scripts/ir/ir_drop.py --odb $(IR_BUILD)/bad/damaged.odb --flat $(IR_BUILD)/bad/damaged.odb.json \
	  $(IR_FLAT_SETTINGS) --limit 1.6 --label flat-bad-$(IR_RUN) --out $(IR_BUILD)/bad | tee $(IR_BUILD)/bad/result.txt \
	  || status=$$?; \
	grep -q "^FAIL VDD" $(IR_BUILD)/bad/result.txt && grep -q "^FAIL VSS" $(IR_BUILD)/bad/result.txt && test $$status -eq 1 \
	  || { echo "ir-bad: the damaged grid was not failed on both rails (status $$status)"; exit 1; }
	@echo "ir-bad: the flat analysis fails the damaged grid, as it must"

# Current of each of the top's supply taps at the virus power, from the flat
# analysis with its branch currents. A drop over the limit is ir-flat's
# verdict, so here only an analysis that cannot run stops the target.
IR_TAPS := $(IR_BUILD)/taps
IR_TAP_CHECK = $(IR_PYTHON) scripts/ir/tap_currents.py --taps 5 --tolerance 2

ir-taps:
	$(call ir_flatten,$(IR_TAPS))
	status=0; $(IR_PYTHON) scripts/ir/ir_drop.py --odb $(IR_TAPS)/flat.odb --flat $(IR_TAPS)/flat.odb.json \
	  $(IR_FLAT_SETTINGS) --limit 1.6 --currents --label taps-$(IR_RUN) --out $(IR_TAPS) || status=$$?; \
	test $$status -le 1
	$(IR_TAP_CHECK) --analysis $(IR_TAPS) --config signoff/tpg_top.toml --tsv $(IR_TAPS)/taps.tsv

# Negative cases on the analysis of ir-taps: a list with one VDD tap left out
# must fail the count and the sum, and a damaged current file or a folder
# without an analysis must not run.
IR_TAPS_BAD := $(IR_BUILD)/taps_bad

ir-taps-bad:
	$(IR_PYTHON) tests/cases/ir_taps_bad/damage.py --analysis $(IR_TAPS) --config signoff/tpg_top.toml --out $(IR_TAPS_BAD)
	set -o pipefail; status=0; $(IR_TAP_CHECK) --analysis $(IR_TAPS) --config $(IR_TAPS_BAD)/sources.toml \
	  --tsv $(IR_TAPS_BAD)/left_out.tsv | tee $(IR_TAPS_BAD)/left_out.txt || status=$$?; \
	grep -q "^FAIL VDD: the list gives 4 taps" $(IR_TAPS_BAD)/left_out.txt && grep -q "^FAIL VDD: 4 taps give" $(IR_TAPS_BAD)/left_out.txt \
	  && grep -q "^PASS VSS: 5 taps give" $(IR_TAPS_BAD)/left_out.txt && test $$status -eq 1 && test ! -e $(IR_TAPS_BAD)/left_out.tsv \
	  || { echo "ir-taps-bad: the list without a tap was not failed (status $$status)"; exit 1; }
	set -o pipefail; status=0; $(IR_TAP_CHECK) --analysis $(IR_TAPS_BAD)/damaged --config signoff/tpg_top.toml \
	  --tsv $(IR_TAPS_BAD)/damaged.tsv | tee $(IR_TAPS_BAD)/damaged.txt || status=$$?; \
	grep -q "^TAPS CANNOT RUN: cannot parse line [0-9]* of .*VDD.current.csv" $(IR_TAPS_BAD)/damaged.txt && test $$status -eq 2 \
	  || { echo "ir-taps-bad: the damaged current file was not refused (status $$status)"; exit 1; }
	set -o pipefail; status=0; $(IR_TAP_CHECK) --analysis $(IR_TAPS_BAD)/empty --config signoff/tpg_top.toml \
	  --tsv $(IR_TAPS_BAD)/empty.tsv | tee $(IR_TAPS_BAD)/empty.txt || status=$$?; \
	grep -q "^TAPS CANNOT RUN: no .*run.json" $(IR_TAPS_BAD)/empty.txt && test $$status -eq 2 \
	  || { echo "ir-taps-bad: the folder without an analysis was not refused (status $$status)"; exit 1; }
	@echo "ir-taps-bad: the tap check fails the missing tap, the damaged file and the missing analysis, as it must"

# TopMetal2 spacing beside wide lines, on the final GDS of each level
GDS ?= build/flow/tpg_top_eco/results/6_final.gds
TM2_PARTITION_GDS ?= build/flow/tpg_partition_eco/results/6_final.gds

tm2-spacing:
	$(IR_KLAYOUT_PYTHON) scripts/ir/tm2_spacing.py --gds $(GDS) --report $(IR_BUILD)/tm2/top.txt
	$(IR_KLAYOUT_PYTHON) scripts/ir/tm2_spacing.py --gds $(TM2_PARTITION_GDS) --optional --report $(IR_BUILD)/tm2/partition.txt

# Negative case: a generated GDS with exactly one breach must fail with it.
tm2-bad:
	$(IR_KLAYOUT_PYTHON) tests/cases/tm2_bad/make_gds.py --gds $(IR_BUILD)/tm2_bad/tm2_bad.gds
	set -o pipefail; status=0; $(IR_KLAYOUT_PYTHON) scripts/ir/tm2_spacing.py --gds $(IR_BUILD)/tm2_bad/tm2_bad.gds \
	  | tee $(IR_BUILD)/tm2_bad/result.txt || status=$$?; \
	grep -q "^TM2 FAIL .*: 1 breach of " $(IR_BUILD)/tm2_bad/result.txt && test $$status -eq 1 \
	  || { echo "tm2-bad: the check did not fail the one breach (status $$status)"; exit 1; }
	@echo "tm2-bad: the spacing check fails the generated breach, as it must"
