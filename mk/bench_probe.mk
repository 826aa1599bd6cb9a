# Probe build of the bench, with the lane taps, and its runs
PYTHON ?= python3
PROBE_OUT := build/bench_probe
PROBE_TIMEOUT ?= 120

PROBE_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PROBE_FILES = $(PROBE_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(PROBE_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(PROBE_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PROBE_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tb/models/sg13g2_slgcp_1.v \
  $(wildcard rtl/*.sv) \
  tb/tpg_tb_pkg.sv tb/tpg_tb_checker.sv tb/tpg_tb_source.sv \
  tb/tpg_tb_latency_probe.sv tb/tpg_tb_code_limit_probe.sv tb/tpg_tb.sv

# The sign-off's own switches and optimization, with BENCH_PROBES added
PROBE_FLAGS = --cc --main --exe --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DBENCH_PROBES \
  --x-initial unique --x-assign unique --output-groups 2 --output-split-cfuncs 1000 \
  --top-module tpg_tb
PROBE_OPT = OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=

.PHONY: bench-probe

# Every run of the sign-off's bench list and the latency run with +probe
# must pass and check some busy decoder cycles. The +probe_break run must
# fail on the code-limit probe, or the probe is not looking.
bench-probe:
	@command -v verilator >/dev/null || { echo "bench-probe: verilator is not on PATH" >&2; exit 2; }
	@command -v timeout >/dev/null || { echo "bench-probe: timeout is not on PATH" >&2; exit 2; }
	@[ -n "$(PDK_ROOT)" ] || { echo "bench-probe: PDK_ROOT is not set" >&2; exit 2; }
	@for file in $(PROBE_FILES) design.json; do \
	  [ -f "$$file" ] || { echo "bench-probe: $$file is missing" >&2; exit 2; }; \
	done
	rm -rf $(PROBE_OUT)/logs
	mkdir -p $(PROBE_OUT)/logs

	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(PROBE_OUT)/runs.txt
	@[ -s $(PROBE_OUT)/runs.txt ] || { echo "bench-probe: design.json lists no bench run" >&2; exit 2; }
	echo "+test=latency +probe" >> $(PROBE_OUT)/runs.txt

	verilator $(PROBE_FLAGS) -Mdir $(PROBE_OUT)/obj -o bench $(PROBE_FILES) > $(PROBE_OUT)/build.log 2>&1 \
	  && $(MAKE) -s -C $(PROBE_OUT)/obj -f Vtpg_tb.mk -j 2 $(PROBE_OPT) >> $(PROBE_OUT)/build.log 2>&1 \
	  || { tail -n 30 $(PROBE_OUT)/build.log; echo "bench-probe: the probe build failed" >&2; exit 1; }

	@failed=0; total=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  log="$(PROBE_OUT)/logs/$$name.log"; \
	  timeout $(PROBE_TIMEOUT) $(PROBE_OUT)/obj/bench +verilator+seed+1 $$plusargs +period_ns=7.5 < /dev/null > "$$log" 2>&1; \
	  status=$$?; \
	  cycles=$$(sed -n 's/^FIGURE code_limit_checked_cycles \([0-9]*\)$$/\1/p' "$$log" | tail -n 1); \
	  verdict=PASS; \
	  if [ $$status -ne 0 ]; then verdict="FAIL (exit status $$status)"; \
	  elif [ "$$(grep -v '^- ' "$$log" | tail -n 1)" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$$log"; then \
	    verdict="FAIL (no BENCH PASS)"; \
	  elif [ -z "$$cycles" ] || [ "$$cycles" -eq 0 ]; then verdict="FAIL (no code-limit cycles checked)"; \
	  elif [ "$$plusargs" = "+test=latency +probe" ] && ! grep -q "^FIGURE primitive_latency_cycles " "$$log"; then \
	    verdict="FAIL (no primitive latency figure)"; \
	  fi; \
	  echo "bench-probe: $$name $$verdict, $${cycles:-no} code-limit cycles"; \
	  if [ "$$verdict" != PASS ]; then failed=1; grep "ERROR" "$$log" | head -n 5; else total=$$((total + cycles)); fi; \
	done < $(PROBE_OUT)/runs.txt; \
	name="test=latency,probe,probe_break"; \
	log="$(PROBE_OUT)/logs/$$name.log"; \
	timeout $(PROBE_TIMEOUT) $(PROBE_OUT)/obj/bench +verilator+seed+1 +test=latency +probe +probe_break +period_ns=7.5 \
	  < /dev/null > "$$log" 2>&1; \
	if [ "$$(grep -v '^- ' "$$log" | tail -n 1)" = "BENCH FAIL" ] \
	  && grep -q "code limits of partition 0 lane 0 changed while its decoder was busy" "$$log"; then \
	  echo "bench-probe: $$name failed on the code-limit probe, as it must"; \
	else \
	  echo "bench-probe: $$name did not fail on the code-limit probe"; failed=1; \
	fi; \
	echo "bench-probe: $$total code-limit cycles checked in all"; \
	[ $$failed -eq 0 ] || { echo "bench-probe: FAIL, logs in $(PROBE_OUT)/logs" >&2; exit 1; }; \
	echo "bench-probe: PASS"
