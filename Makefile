# TPG block: model, bench, sign-off and implementation
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: all model cases lint bench-top bench-partition ci ci-function-top ci-function-partition ci-early \
	ci-early-checks ci-function ci-layout

all: model

# Reference model
model:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

cases:
	$(PYTHON) model/gen_cases.py

# RTL lint. MULTIDRIVEN is waived because per-entry clock gates write one
# array from several always blocks, each on its own gated clock.
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -DFUNCTIONAL \
	  $(wildcard rtl/*.sv) --top-module tpg_top tb/models/kit_waivers.vlt \
	  -Itb/models $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  tb/models/sg13g2_slgcp_1.v -Wno-LATCH -Wno-MULTIDRIVEN

# Function checks of the sign-off, each in a folder of its own
bench-top:
	$(SIGNOFF) run signoff/tpg_top.toml -j $(JOBS) --only lock,design,bench --out build/signoff/function_top

bench-partition:
	$(SIGNOFF) run signoff/tpg_partition.toml -j $(JOBS) --only lock,design,bench --out build/signoff/function_partition

# Partition unit benches (collars, merge, intake, the partition against the model)
.PHONY: unit-partition
unit-partition:
	PARTITION_WORK=build/unit_partition bash tests/unit/partition/run.sh

-include flow/flow.mk
include mk/abstract_signoff.mk
include mk/fourstate.mk
include mk/gatesim.mk
include mk/ir.mk
include mk/timing.mk
include mk/bench_probe.mk
include mk/handoff.mk

# Landing checks: the model, the four-state check, the bench's probe build
# and the partition's unit benches
# (primitive latency and the code limits' multicycle path), the sign-off's
# function group with coverage at both levels, the partition through placement, and
# the early constraint checks.
# The function group (8 sign-off jobs) and the CI's layout (6 flow threads)
# run side by side, so that the machine's 15 cores are not oversubscribed and
# the mutant proofs keep their time.
CI_JOBS ?= 8
CI_FLOW_CORES ?= 6

ci-function-top:
	$(SIGNOFF) run signoff/tpg_top.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_top

ci-function-partition:
	$(SIGNOFF) run signoff/tpg_partition.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_partition

ci-early: ci-flow ci-top-synth
	$(MAKE) ci-early-checks

ci-early-checks:
	$(SIGNOFF) run signoff/tpg_partition.toml --early build/flow/ci/tpg_partition/results/3_place.odb --out build/signoff/ci_early_partition
	$(SIGNOFF) run signoff/tpg_top.toml -D abstract=build/flow/ci/abstract --early build/flow/ci/tpg_top/results/1_2_yosys.v --out build/signoff/ci_early_top

# The mutant proofs give up after about a minute, so each branch keeps its
# jobs and threads pinned: the function branch (bench probe, then both
# levels' function groups) beside the layout branch (the partition through
# placement and its checks, then the top's synthesis), and the early
# constraint checks once both have ended.
ci: model fourstate fourstate-bad
	$(MAKE) --no-print-directory --output-sync=recurse -j 2 ci-function ci-layout
	$(MAKE) ci-early-checks

ci-function: bench-probe unit-partition
	$(MAKE) ci-function-partition
	$(MAKE) ci-function-top

ci-layout:
	$(MAKE) ci-flow FLOW_CORES=$(CI_FLOW_CORES)
	$(MAKE) ci-top-synth FLOW_CORES=$(CI_FLOW_CORES)

# Layout pictures of the routed levels and the partition's congestion map,
# for the README
include mk/pictures.mk

# Floorplan targets on the final layouts
.PHONY: floorplan-final
FLOORPLAN_FINAL_ODB ?= build/flow/tpg_partition_eco/results/6_final.odb
floorplan-final:
	$(call openroad,scripts/check_floorplan.tcl,CHECK_ODB=$(FLOORPLAN_FINAL_ODB) \
	  CHECK_LEVEL=tpg_partition CHECK_CONFIG=$(CURDIR)/flow/tpg_partition/config.mk)

# Every level from a clean checkout to GDS, the sign-off of both, and the
# project's own checks on the final layouts. It takes hours and runs outside
# CI.
SIGNOFF_JOBS ?= 8
OWN_CHECKS := floorplan-final scan-shift-partition scan-shift-top bist-gate bist-gate-bad flat-timing \
	ir-flat ir-flat-125 ir-taps ir-maps tm2-spacing fourstate

.PHONY: signoff signoff-partition signoff-top own-checks
# The top's flow to detailed routing runs beside the partition's ECO
# rounds, on the partition's clock-tree views (flow/flow.mk), and the
# partition's sign-off beside the top's rounds, once the top's floorplan
# has given the supply sources of both levels. The hand-off views come
# before the own checks, so that a failing check still leaves them. The
# own checks run three at a time, the IR maps last, since they draw the
# flat analysis's results; every check runs even when one fails.
signoff:
	$(MAKE) partition-final
	$(MAKE) partition-abstract-cts
	$(MAKE) -j 2 partition-layout top-final
	$(MAKE) power-sources
	$(MAKE) -j 2 signoff-partition top-layout
	$(MAKE) signoff-top
	$(MAKE) handoff
	status=0; $(MAKE) -k -j 3 $(filter-out ir-maps,$(OWN_CHECKS)) || status=$$?; \
	  $(MAKE) ir-maps || status=1; exit $$status

.PHONY: partition-layout top-layout
partition-layout:
	$(MAKE) -j 1 partition-routed-parasitics
	$(MAKE) -j 1 partition-eco
	$(MAKE) -j 1 partition-abstract
	$(MAKE) -j 1 partition-abstract-signoff

top-layout:
	$(MAKE) -j 1 top-final
	$(MAKE) -j 1 top-routed-parasitics
	$(MAKE) -j 1 top-eco
	$(MAKE) -j 1 top-relink
	$(MAKE) -j 1 top-eco-fourth

# A full build moves the main figures, so both sign-offs renew
# runs/signoff.csv (--record), which is then committed with the run.
SIGNOFF_RECORD ?= --record
signoff-partition:
	$(SIGNOFF) run signoff/tpg_partition.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/tpg_partition

signoff-top:
	$(SIGNOFF) run signoff/tpg_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/tpg_top

own-checks: $(OWN_CHECKS)
