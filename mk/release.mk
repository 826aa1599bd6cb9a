# Release 1.1: the rewind ECO on release 1.0's layouts

ECO_RESYNC_DESIGNS := $(ECO_RESYNC_DIR)/designs

# Design files of the patched copy, its paths pointing into the copy, for the
# ECO's sign-off configurations
.PHONY: eco-resync-designs
eco-resync-designs: eco-resync-src
	$(PYTHON) scripts/eco_design.py --copy $(ECO_RESYNC_SRC) --design design.json --out $(ECO_RESYNC_DESIGNS)/tpg_top.json
	$(PYTHON) scripts/eco_design.py --copy $(ECO_RESYNC_SRC) --design designs/tpg_partition.json \
	  --out $(ECO_RESYNC_DESIGNS)/tpg_partition.json
