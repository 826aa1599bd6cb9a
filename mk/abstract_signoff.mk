# Partition views for the top's sign-off, from the sign-off's own extraction

# The flow's 6_final.spef carries nominal RC, which partition-abstract puts
# into all three views, while the sign-off times the slow corner on maximum
# RC and the fast corner on minimum RC. These views take each corner's
# parasitics from the sign-off's extraction of the final partition instead.
# partition-abstract and its folder stay as they are, because the top's
# layout was built on them.
ABSTRACT_SIGNOFF_BUILD ?= $(FLOW_BUILD)/abstract_signoff
ABSTRACT_SIGNOFF_EXTRACTION ?= $(CURDIR)/build/signoff/partition_final
ABSTRACT_SIGNOFF_JOBS ?= 4
ABSTRACT_SIGNOFF_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C typ:typ_1p20V_25C

.PHONY: partition-abstract-signoff partition-final-parasitics partition-abstract-signoff-views
partition-abstract-signoff:
	$(MAKE) -j 1 partition-final-parasitics
	$(MAKE) -j 1 partition-abstract-signoff-views

partition-final-parasitics:
	rm -rf $(ABSTRACT_SIGNOFF_EXTRACTION)
	$(SIGNOFF) run signoff/tpg_partition.toml -j $(ABSTRACT_SIGNOFF_JOBS) -D layout=$(PARTITION_FINAL) \
	  --only parasitics --out $(ABSTRACT_SIGNOFF_EXTRACTION)

# One corner a session, as for partition-abstract, with the latency file
# that the top's clock tree step reads beside each view. A warning in a
# session fails the target, since a SPEF that misses or misnames nets still
# gives a view, timed partly on no wire at all.
partition-abstract-signoff-views:
	rm -rf $(ABSTRACT_SIGNOFF_BUILD)
	mkdir -p $(ABSTRACT_SIGNOFF_BUILD)
	for pair in $(ABSTRACT_SIGNOFF_CORNERS); do \
	  corner=$${pair%%:*}; \
	  spef=$(ABSTRACT_SIGNOFF_EXTRACTION)/parasitics/$${pair#*:}.spef; \
	  test -s $$spef || { echo "partition-abstract-signoff: $$spef is missing" >&2; exit 1; }; \
	  log=$(ABSTRACT_SIGNOFF_BUILD)/$$corner.log; \
	  $(call openroad,flow/tpg_partition/abstract.tcl,ABSTRACT_ODB=$(PARTITION_FINAL)/6_final.odb \
	    ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(ABSTRACT_SIGNOFF_BUILD) ABSTRACT_TREE=1 ABSTRACT_SPEF=$$spef) \
	    > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	  ! grep -E '^\[(WARNING|ERROR)' $$log || { echo "partition-abstract-signoff: see $$log" >&2; exit 1; }; \
	  test -s $(ABSTRACT_SIGNOFF_BUILD)/tpg_partition_$$corner.lib || exit 1; \
	  log=$(ABSTRACT_SIGNOFF_BUILD)/$$corner.latency.log; \
	  $(call openroad,flow/tpg_top/partition_latency.tcl,LATENCY_ODB=$(PARTITION_FINAL)/6_final.odb \
	    LATENCY_CORNER=$$corner LATENCY_FILE=$(ABSTRACT_SIGNOFF_BUILD)/tpg_partition_$$corner.latency \
	    LATENCY_SPEF=$$spef) > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	  ! grep -E '^\[(WARNING|ERROR)' $$log || { echo "partition-abstract-signoff: see $$log" >&2; exit 1; }; \
	done
	test -s $(ABSTRACT_SIGNOFF_BUILD)/tpg_partition.lef
