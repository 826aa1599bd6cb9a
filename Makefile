# TPG block: model, bench, sign-off and implementation
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: all model cases lint bench-top bench-partition ci ci-function-top ci-function-partition ci-early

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

-include flow/flow.mk
include mk/fourstate.mk
include mk/gatesim.mk
include mk/ir.mk
include mk/timing.mk
include mk/bench_probe.mk
include mk/handoff.mk

# Landing checks: the model, the four-state check, the bench's probe build
# (primitive latency and the code limits' multicycle path), the sign-off's
# function group with coverage at both levels, the partition through placement, and
# the early constraint checks.
CI_JOBS ?= 8

ci-function-top:
	$(SIGNOFF) run signoff/tpg_top.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_top

ci-function-partition:
	$(SIGNOFF) run signoff/tpg_partition.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_partition

ci-early: ci-flow ci-top-synth
	$(SIGNOFF) run signoff/tpg_partition.toml --early build/flow/ci/tpg_partition/results/3_place.odb --out build/signoff/ci_early_partition
	$(SIGNOFF) run signoff/tpg_top.toml -D abstract=build/flow/ci/abstract --early build/flow/ci/tpg_top/results/1_2_yosys.v --out build/signoff/ci_early_top

# The mutant proofs give up after about a minute, so the long parts run one
# after another and the machine is never overloaded.
ci: model fourstate fourstate-bad bench-probe
	$(MAKE) ci-function-partition
	$(MAKE) ci-function-top
	$(MAKE) ci-early

# Layout pictures of the routed levels and the partition's congestion map,
# for the README
include mk/pictures.mk

# Floorplan targets on the final layouts
.PHONY: floorplan-final
floorplan-final:
	$(call openroad,scripts/check_floorplan.tcl,CHECK_ODB=build/flow/tpg_partition_eco/results/6_final.odb \
	  CHECK_LEVEL=tpg_partition CHECK_CONFIG=$(CURDIR)/flow/tpg_partition/config.mk)

# Every level from a clean checkout to GDS, the sign-off of both, and the
# project's own checks on the final layouts. It takes hours and runs outside
# CI.
SIGNOFF_JOBS ?= 8
OWN_CHECKS := floorplan-final scan-shift-partition scan-shift-top bist-gate flat-timing \
	ir-flat ir-flat-125 ir-maps tm2-spacing fourstate

.PHONY: signoff signoff-partition signoff-top own-checks
signoff:
	$(MAKE) partition-final
	$(MAKE) partition-routed-parasitics
	$(MAKE) partition-eco
	$(MAKE) partition-abstract
	$(MAKE) top-final
	$(MAKE) top-routed-parasitics
	$(MAKE) top-eco
	$(MAKE) top-relink
	$(MAKE) power-sources
	$(MAKE) signoff-partition
	$(MAKE) signoff-top
	$(MAKE) -k own-checks
	$(MAKE) handoff

signoff-partition:
	$(SIGNOFF) run signoff/tpg_partition.toml -j $(SIGNOFF_JOBS) --out build/signoff/tpg_partition

signoff-top:
	$(SIGNOFF) run signoff/tpg_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/tpg_top

own-checks: $(OWN_CHECKS)
