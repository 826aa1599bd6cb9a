# Gate-level runs on the final netlists: scan shift and memory BIST

PYTHON ?= python3
PARTITION_NETLIST ?= build/flow/tpg_partition_eco/results/6_final.v
TOP_NETLIST ?= build/flow/tpg_top_eco/results/6_final.v
GATESIM_BUILD ?= build/gatesim
GATESIM := $(PYTHON) scripts/gatesim/gatesim.py

.PHONY: scan-shift-partition scan-shift-top scan-shift-bad bist-gate bist-gate-bad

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

# The same fault run with the first fault on the wrong macro
# (+bist_fault_wrong: lane 0's packet buffer of the same partition) must
# fail on the final netlists, with the bench's BIST error and not for any
# other reason. BIST_BAD_TEST=bist_fault (the right macro) shows the target
# fail.
BIST_BAD_TEST ?= bist_fault +bist_fault_wrong
BIST_BAD_LOG = $(GATESIM_BUILD)/bist_bad/$(subst $(space),_,$(subst +,,$(BIST_BAD_TEST))).log
space := $(subst ,, )
bist-gate-bad:
	rm -rf $(GATESIM_BUILD)/bist_bad
	status=0; $(GATESIM) bist --netlist $(TOP_NETLIST) --partition $(PARTITION_NETLIST) \
	  --work $(GATESIM_BUILD)/bist_bad --test "$(BIST_BAD_TEST)" || status=$$?; \
	if [ $$status -ne 0 ] && grep -q "ERROR in BIST with a fault in the packet buffer of partition 2, lane 1" $(BIST_BAD_LOG); then \
	  grep -m 1 "ERROR in BIST" $(BIST_BAD_LOG); echo "bist-gate-bad: the run with the fault on the wrong macro fails, as it must"; \
	else \
	  echo "bist-gate-bad: the run with the fault on the wrong macro did not fail on the bench's BIST check (exit $$status)" >&2; exit 1; \
	fi
