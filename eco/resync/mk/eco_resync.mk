# Release 1.1 rewind ECO: the patched copy of the sources and its lint
ECO_RESYNC_DIR ?= build/eco/resync
ECO_RESYNC_SRC = $(ECO_RESYNC_DIR)/src
ECO_RESYNC_PATCHES ?= eco/resync/rtl.patch $(wildcard eco/resync/bench.patch)
ECO_RESYNC_COPY := rtl tb tests model designs design.json

.PHONY: eco-resync-src eco-resync-lint

# The copy is made again whenever a patch or a copied file changes content.
# Its stamp holds the checksums that it was made from.
eco-resync-src:
	@command -v patch >/dev/null || { echo "eco-resync-src: patch is not on PATH" >&2; exit 2; }
	@for file in $(ECO_RESYNC_PATCHES) $(ECO_RESYNC_COPY); do \
	  [ -e "$$file" ] || { echo "eco-resync-src: $$file is missing" >&2; exit 2; }; \
	done
	@for file in $(ECO_RESYNC_PATCHES); do \
	  grep -q '^+++ ' "$$file" || { echo "eco-resync-src: $$file changes no file" >&2; exit 2; }; \
	done
	@stamp=$$( { sha256sum $(ECO_RESYNC_PATCHES); \
	  find $(ECO_RESYNC_COPY) -type f -not -path '*/__pycache__/*' -print0 | sort -z | xargs -0 sha256sum; } | sha256sum); \
	if [ -f $(ECO_RESYNC_DIR)/src.stamp ] && [ "$$(cat $(ECO_RESYNC_DIR)/src.stamp)" = "$$stamp" ]; then \
	  echo "eco-resync-src: $(ECO_RESYNC_SRC) is up to date"; exit 0; \
	fi; \
	rm -rf $(ECO_RESYNC_SRC) $(ECO_RESYNC_DIR)/src.stamp && mkdir -p $(ECO_RESYNC_SRC) || exit 1; \
	tar -cf - --exclude=__pycache__ $(ECO_RESYNC_COPY) | tar -xf - -C $(ECO_RESYNC_SRC) || exit 1; \
	for patch_file in $(ECO_RESYNC_PATCHES); do \
	  echo "eco-resync-src: applying $$patch_file"; \
	  patch -d $(ECO_RESYNC_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -r - < $$patch_file \
	    || { echo "eco-resync-src: $$patch_file does not apply cleanly" >&2; exit 1; }; \
	done; \
	echo "$$stamp" > $(ECO_RESYNC_DIR)/src.stamp; \
	echo "eco-resync-src: $(ECO_RESYNC_SRC) made"

# Both levels with the project's lint settings, on the patched RTL, and then
# through the flow's SystemVerilog frontend, which is stricter than Verilator
# about declaration order
ECO_RESYNC_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ECO_RESYNC_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
ECO_RESYNC_LINT_FILES = $(ECO_RESYNC_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(ECO_RESYNC_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(ECO_RESYNC_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(ECO_RESYNC_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

eco-resync-lint: eco-resync-src
	@command -v verilator >/dev/null || { echo "eco-resync-lint: verilator is not on PATH" >&2; exit 2; }
	@command -v yosys >/dev/null || { echo "eco-resync-lint: yosys is not on PATH" >&2; exit 2; }
	@[ -n "$(PDK_ROOT)" ] || { echo "eco-resync-lint: PDK_ROOT is not set" >&2; exit 2; }
	@status=0; for top in tpg_partition tpg_top; do \
	  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -DFUNCTIONAL \
	    $(ECO_RESYNC_SRC)/rtl/*.sv --top-module $$top $(ECO_RESYNC_SRC)/tb/models/kit_waivers.vlt \
	    -I$(ECO_RESYNC_SRC)/tb/models $(ECO_RESYNC_LINT_FILES) $(ECO_RESYNC_SRC)/tb/models/sg13g2_slgcp_1.v \
	    -Wno-LATCH -Wno-MULTIDRIVEN > $(ECO_RESYNC_DIR)/lint_$$top.log 2>&1; \
	  result=$$?; \
	  if [ $$result -ne 0 ] || grep -q '^%' $(ECO_RESYNC_DIR)/lint_$$top.log; then \
	    grep '^%' $(ECO_RESYNC_DIR)/lint_$$top.log | head -n 20; \
	    echo "eco-resync-lint: $$top FAIL, see $(ECO_RESYNC_DIR)/lint_$$top.log" >&2; status=1; \
	  else \
	    echo "eco-resync-lint: $$top clean"; \
	  fi; \
	  yosys -q -p "read_liberty -lib $(ECO_RESYNC_LIBS); read_slang $(ECO_RESYNC_SRC)/rtl/*.sv --top $$top; \
	    hierarchy -check -top $$top" > $(ECO_RESYNC_DIR)/slang_$$top.log 2>&1; \
	  if [ $$? -ne 0 ]; then \
	    grep -A 3 'error' $(ECO_RESYNC_DIR)/slang_$$top.log | head -n 20; \
	    echo "eco-resync-lint: $$top does not elaborate in Yosys, see $(ECO_RESYNC_DIR)/slang_$$top.log" >&2; status=1; \
	  else \
	    echo "eco-resync-lint: $$top elaborates in Yosys"; \
	  fi; \
	done; exit $$status
