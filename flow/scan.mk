# Scan stitching between global and detailed placement, and the shift simulation

define scan_rules
$(FLOW_BUILD)/$(1)/.scan_stitch.stamp: FORCE $(FLOW_BUILD)/$(1)/3_1_global_place.odb
	$$(call content_stamp,$(FLOW_BUILD)/$(1)/3_1_global_place.odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/scan_stitch.tcl,$(call level_settings,$(1)))

# odb edits only, so one thread
$(FLOW_BUILD)/$(1)/3_2_scan_stitch.odb: $(FLOW_BUILD)/$(1)/.scan_stitch.stamp
	$$(call run_logged,$(FLOW_BUILD)/$(1)/logs/scan_stitch.log,$(1),\
	  $(call level_env,$(1)) NUM_THREADS=1 $(OPENROAD) -no_init -no_splash -threads 1 -exit $(FLOW_DIR)/scan_stitch.tcl)

scan-stitch-$(1): $(FLOW_BUILD)/$(1)/3_2_scan_stitch.odb

.PHONY: scan-stitch-$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call scan_rules,$(level))))

# shift through every chain of both levels
scan-sim: $(foreach level,$(FLOW_LEVELS),$(FLOW_BUILD)/$(level)/3_2_scan_stitch.odb)
	@FLOW_HOME='$(FLOW_HOME)' OPENROAD='$(OPENROAD)' bash $(FLOW_ROOT)/scripts/scan_shift_sim.sh

# the same on the final netlists, clock trees, repair and fill included
scan-sim-final: $(foreach level,$(FLOW_LEVELS),$(FLOW_BUILD)/$(level)/final.odb)
	@FLOW_HOME='$(FLOW_HOME)' OPENROAD='$(OPENROAD)' SCAN_SIM_STAGE=final SCAN_SIM_OUT=$(FLOW_BUILD)/scan_sim_final \
	  bash $(FLOW_ROOT)/scripts/scan_shift_sim.sh

# the shift simulation must fail on a partition whose chain 5 skips a flop
SCAN_BAD := $(FLOW_BUILD)/scan_sim_bad
scan-sim-bad: $(FLOW_BUILD)/er_channel/3_2_scan_stitch.odb
	@rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	@CASE_ODB=$< CASE_CHAINS=$(FLOW_BUILD)/er_channel/scan_chains.txt CASE_NETLIST=$(SCAN_BAD)/er_channel.v \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit $(FLOW_ROOT)/tests/cases/scan_skip_link.tcl \
	  > $(SCAN_BAD)/case.log 2>&1 || { tail -n 20 $(SCAN_BAD)/case.log; exit 1; }
	@if FLOW_HOME='$(FLOW_HOME)' SCAN_SIM_OUT=$(SCAN_BAD)/out SCAN_SIM_LEVELS=er_channel \
	  SCAN_SIM_NETLIST_er_channel=$(SCAN_BAD)/er_channel.v bash $(FLOW_ROOT)/scripts/scan_shift_sim.sh > $(SCAN_BAD)/sim.log 2>&1; then \
	  echo "shift simulation passed a chain that skips a flop"; exit 1; \
	fi
	@grep -E '^(SCAN SIM FAIL|  chain 5 )' $(SCAN_BAD)/sim.log
	@grep -q '^  chain 5 .* FAIL' $(SCAN_BAD)/sim.log || { echo "shift simulation failed, but not on chain 5"; exit 1; }
	@echo "shift simulation rejects the skipped link as expected"

.PHONY: scan-sim scan-sim-final scan-sim-bad
