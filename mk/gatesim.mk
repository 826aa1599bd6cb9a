# Gate-level runs on the final netlists: scan shift and memory BIST

PYTHON ?= python3
PARTITION_NETLIST ?= build/flow/tpg_partition_eco/results/6_final.v
TOP_NETLIST ?= build/flow/tpg_top_eco2/results/6_final.v
GATESIM_BUILD ?= build/gatesim
GATESIM := $(PYTHON) scripts/gatesim/gatesim.py

.PHONY: scan-shift-partition scan-shift-top scan-shift-bad bist-gate

scan-shift-partition:
	$(GATESIM) scan --top tpg_partition --netlist $(PARTITION_NETLIST) --chains 4 \
	  --work $(GATESIM_BUILD)/scan_partition

# Chains 0 to 15 run through the four partitions, so both netlists are simulated.
scan-shift-top:
	$(GATESIM) scan --top tpg_top --netlist $(TOP_NETLIST) --partition $(PARTITION_NETLIST) \
	  --chains 20 --clock pclk=19 --work $(GATESIM_BUILD)/scan_top

# Each damage of tests/cases/scan_bad must make the partition's run fail.
scan-shift-bad:
	$(GATESIM) scan --top tpg_partition --netlist $(PARTITION_NETLIST) --chains 4 --damage swap \
	  --work $(GATESIM_BUILD)/scan_bad_swap
	$(GATESIM) scan --top tpg_partition --netlist $(PARTITION_NETLIST) --chains 4 --damage reset \
	  --work $(GATESIM_BUILD)/scan_bad_reset

# A clean BIST, then a stuck read-data bit in one macro of each kind
bist-gate:
	$(GATESIM) bist --netlist $(TOP_NETLIST) --partition $(PARTITION_NETLIST) --work $(GATESIM_BUILD)/bist \
	  --test bist --test bist_fault
