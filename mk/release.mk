# Release 1.1: the rewind ECO on release 1.0's layouts

ECO_RESYNC_DESIGNS := $(ECO_RESYNC_DIR)/designs

# Design files of the patched copy, its paths pointing into the copy, for the
# ECO's sign-off configurations
.PHONY: eco-resync-designs
eco-resync-designs: eco-resync-src
	$(PYTHON) scripts/eco_design.py --copy $(ECO_RESYNC_SRC) --design design.json --out $(ECO_RESYNC_DESIGNS)/tpg_top.json
	$(PYTHON) scripts/eco_design.py --copy $(ECO_RESYNC_SRC) --design designs/tpg_partition.json \
	  --out $(ECO_RESYNC_DESIGNS)/tpg_partition.json

# Sign-off of both ECO'd levels. The top's drc and lvs take the partition as
# a black box that passed in the partition's run on the same GDS.
RESYNC_PARTITION_LAYOUT := build/eco/resync/flow/partition/results
RESYNC_TOP_LAYOUT := build/eco/resync/flow/top/results
RESYNC_PARTITION_SIGNOFF := build/signoff/tpg_partition_resync
RESYNC_TOP_SIGNOFF := build/signoff/tpg_top_resync

.PHONY: signoff-partition-resync signoff-top-resync
signoff-partition-resync: eco-resync-designs
	$(SIGNOFF) run signoff/tpg_partition_resync.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(RESYNC_PARTITION_SIGNOFF)

signoff-top-resync: eco-resync-designs
	$(SIGNOFF) run signoff/tpg_top_resync.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(RESYNC_TOP_SIGNOFF)

# The project's own checks on the ECO'd layouts, each in a folder of its own
# under RESYNC_CHECKS, with the sign-off runs' exports, extraction and virus
# power. The four-state check runs on the patched RTL.
RESYNC_CHECKS := build/eco/resync/checks
RESYNC_CHECK_SETTINGS = FLOORPLAN_FINAL_ODB=$(RESYNC_PARTITION_LAYOUT)/6_final.odb \
	PARTITION_NETLIST=$(RESYNC_PARTITION_LAYOUT)/6_final.v TOP_NETLIST=$(RESYNC_TOP_LAYOUT)/6_final.v \
	GATESIM_BUILD=$(RESYNC_CHECKS)/gatesim \
	FLAT_BUILD=$(CURDIR)/$(RESYNC_CHECKS)/flat \
	FLAT_TOP_NETLIST=$(RESYNC_TOP_SIGNOFF)/layout/final.v \
	FLAT_PARTITION_NETLIST=$(RESYNC_PARTITION_SIGNOFF)/layout/final.v \
	FLAT_TOP_SPEF_slow=$(RESYNC_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	FLAT_TOP_SPEF_fast=$(RESYNC_TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	FLAT_PARTITION_SPEF_slow=$(RESYNC_PARTITION_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	FLAT_PARTITION_SPEF_fast=$(RESYNC_PARTITION_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	IR_BUILD=$(RESYNC_CHECKS)/ir IR_TOP_ODB=$(RESYNC_TOP_LAYOUT)/6_final.odb \
	IR_PARTITION_ODB=$(RESYNC_PARTITION_LAYOUT)/6_final.odb \
	IR_TOP_POWER=$(RESYNC_TOP_SIGNOFF)/power/instances.tsv \
	IR_PARTITION_POWER=$(RESYNC_PARTITION_SIGNOFF)/power/instances.tsv \
	IR_MAP_PARTITION=$(RESYNC_PARTITION_SIGNOFF)/ir IR_MAP_TOP=$(RESYNC_TOP_SIGNOFF)/ir \
	IR_MAP_DIR=doc/images/release_1_1 \
	GDS=$(RESYNC_TOP_LAYOUT)/6_final.gds TM2_PARTITION_GDS=$(RESYNC_PARTITION_LAYOUT)/6_final.gds
RESYNC_OWN_CHECKS := floorplan-final scan-shift-partition scan-shift-top bist-gate flat-timing \
	ir-flat ir-flat-125 ir-taps tm2-spacing

.PHONY: fourstate-resync own-checks-resync
fourstate-resync: eco-resync-src
	$(FOURSTATE_TOOLS) scripts/fourstate.sh --override $(ECO_RESYNC_SRC)/rtl --out $(RESYNC_CHECKS)/fourstate

own-checks-resync:
	mkdir -p doc/images/release_1_1
	status=0; $(MAKE) -k -j 3 $(RESYNC_OWN_CHECKS) fourstate-resync $(RESYNC_CHECK_SETTINGS) || status=$$?; \
	  $(MAKE) ir-maps $(RESYNC_CHECK_SETTINGS) || status=1; exit $$status

# The ECO's hand-off views, beside release 1.0's
.PHONY: handoff-resync
handoff-resync:
	$(MAKE) handoff HANDOFF_DIR=build/eco/resync/handoff HANDOFF_PARTITION_LAYOUT=$(RESYNC_PARTITION_LAYOUT) \
	  HANDOFF_TOP_LAYOUT=$(RESYNC_TOP_LAYOUT) HANDOFF_PARTITION_SIGNOFF=$(RESYNC_PARTITION_SIGNOFF) \
	  HANDOFF_TOP_SIGNOFF=$(RESYNC_TOP_SIGNOFF) HANDOFF_TOP_PARTITION_VIEWS=$(ECO_RESYNC_VIEWS)

# The kit's whole deck, extra rules included, once on each ECO'd GDS
.PHONY: fulldeck-resync
fulldeck-resync:
	$(SIGNOFF) run signoff/tpg_partition_fulldeck.toml -D layout=$(RESYNC_PARTITION_LAYOUT) --only drc \
	  --out build/signoff/fulldeck_partition_resync
	$(SIGNOFF) run signoff/tpg_top_fulldeck.toml -D layout=$(RESYNC_TOP_LAYOUT) -D partition=$(RESYNC_PARTITION_LAYOUT) \
	  -D abstract=$(ECO_RESYNC_VIEWS) --only drc --out build/signoff/fulldeck_top_resync

# Release 1.1 from a clean checkout: release 1.0's layouts, their extraction
# by the sign-off, the ECO at both levels, the sign-off of both ECO'd levels,
# the hand-off views and the own checks on them, and the kit's whole deck on
# both GDS. Release 1.0's own sign-offs and checks are make signoff's; here
# the ECO repairs on a parasitics-only extraction of the released layouts,
# which is the same extraction as the sign-off's.
RELEASE_TOP_EXTRACTION := build/signoff/top_final

.PHONY: release-1.1 release-1.1-layouts release-1.1-eco top-final-parasitics
release-1.1:
	$(MAKE) release-1.1-layouts
	$(MAKE) release-1.1-eco

release-1.1-layouts:
	$(MAKE) partition-final
	$(MAKE) partition-routed-parasitics
	$(MAKE) partition-eco
	$(MAKE) partition-abstract
	$(MAKE) partition-abstract-signoff
	$(MAKE) top-floorplan
	$(MAKE) power-sources
	$(MAKE) top-layout
	$(MAKE) top-final-parasitics

top-final-parasitics:
	rm -rf $(RELEASE_TOP_EXTRACTION)
	$(SIGNOFF) run signoff/tpg_top.toml -j 4 --only parasitics --out $(RELEASE_TOP_EXTRACTION)

RELEASE_ECO_SETTINGS = ECO_RESYNC_SPEF=$(ABSTRACT_SIGNOFF_EXTRACTION)/parasitics \
	ECO_RESYNC_TOP_SPEF=$(CURDIR)/$(RELEASE_TOP_EXTRACTION)/parasitics

release-1.1-eco:
	$(MAKE) eco-resync-designs
	$(MAKE) eco-resync-partition $(RELEASE_ECO_SETTINGS)
	$(MAKE) eco-resync-partition-views $(RELEASE_ECO_SETTINGS)
	$(MAKE) -j 2 signoff-partition-resync eco-resync-top $(RELEASE_ECO_SETTINGS)
	$(MAKE) signoff-top-resync
	$(MAKE) handoff-resync
	status=0; $(MAKE) own-checks-resync || status=$$?; $(MAKE) fulldeck-resync || status=1; exit $$status
