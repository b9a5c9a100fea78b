# Flat timing, clock trees and layout figures of the final layouts, with their tests

STA ?= sta
TCLSH ?= tclsh
REPORTS_DIR := $(FLOW_BUILD)/reports
REPORTS_WORK := $(FLOW_BUILD)/reports_work
REPORT_SCRIPTS := $(FLOW_ROOT)/scripts

FLAT_TOP_NETLIST ?= $(FLOW_BUILD)/blansko_er/final.v
FLAT_TOP_SPEF ?= $(FLOW_BUILD)/blansko_er/final.spef
FLAT_PARTITION_NETLIST ?= $(FLOW_BUILD)/er_channel/final.v
FLAT_PARTITION_SPEF ?= $(FLOW_BUILD)/er_channel/final.spef
FLAT_SDC ?= $(FLOW_ROOT)/constraints/blansko_er.sdc
FLAT_MODES := full half shift
FLAT_CORNERS := SS FF
FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF) $(FLAT_SDC)

# the flow's run-time Liberty copies, whose clock gates pass a held enable
flat_libs = $(call std_libs,er_channel,$(1))


flat_env = LIBS_SS='$(call flat_libs,SS)' LIBS_FF='$(call flat_libs,FF)' SRAM_LIB='$(SRAM_LIB)' \
  FLAT_TOP=blansko_er FLAT_NETLISTS='$(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST)' \
  TOP_SPEF='$(FLAT_TOP_SPEF)' PARTITION_SPEF='$(FLAT_PARTITION_SPEF)' PARTITIONS='u_ch0 u_ch1 u_ch2 u_ch3' \
  SDC_FILE='$(FLAT_SDC)'

# Each mode's slow and fast sessions run side by side on two threads each.
# $(1) script, $(2) fragment folder, $(3) extra settings
define flat_sessions
	@rm -rf $(2) && mkdir -p $(2)/logs
	@for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    ( start=$$(date +%s); \
	      $(flat_env) $(3) CORNER=$$corner MODE=$$mode $(STA) -no_init -no_splash -threads 2 -exit $(1) \
	        > $(2)/logs/$${mode}_$$corner.log 2>&1; status=$$?; \
	      echo "$$(basename $(1) .tcl) $$mode $$corner: exit $$status, $$(( $$(date +%s) - start )) s"; exit $$status ) & \
	    pids="$$pids $$!"; \
	  done; \
	  failed=0; for pid in $$pids; do wait $$pid || failed=1; done; pids=; \
	  if [ $$failed -ne 0 ]; then grep -h 'ERROR' $(2)/logs/$${mode}_*.log; echo "FAILED: see $(2)/logs"; exit 1; fi; \
	done
endef

# flat timing
$(REPORTS_DIR)/flat_timing.txt: $(FLAT_INPUTS) $(FLOW_BUILD)/er_channel/lib/.unpacked $(REPORT_SCRIPTS)/flat_timing.tcl $(REPORT_SCRIPTS)/sdc_uncertainty_guard.tcl
	$(call flat_sessions,$(REPORT_SCRIPTS)/flat_timing.tcl,$(REPORTS_WORK)/flat,FLAT_OUT=$(REPORTS_WORK)/flat)
	@FLAT_COLLECT=1 FLAT_OUT=$(REPORTS_WORK)/flat FLAT_REPORT=$@ FLAT_TOP=blansko_er \
	  FLAT_MODES='$(FLAT_MODES)' FLAT_CORNERS='$(FLAT_CORNERS)' $(TCLSH) $(REPORT_SCRIPTS)/flat_timing.tcl
	@cat $@

# clock trees
$(REPORTS_DIR)/clock_report.txt: $(FLAT_INPUTS) $(FLOW_BUILD)/er_channel/lib/.unpacked $(REPORT_SCRIPTS)/flat_timing.tcl $(REPORT_SCRIPTS)/sdc_uncertainty_guard.tcl $(REPORT_SCRIPTS)/clock_report.tcl
	$(call flat_sessions,$(REPORT_SCRIPTS)/clock_report.tcl,$(REPORTS_WORK)/clock,CLOCK_OUT=$(REPORTS_WORK)/clock)
	@CLOCK_COLLECT=1 CLOCK_OUT=$(REPORTS_WORK)/clock CLOCK_REPORT=$@ FLAT_TOP=blansko_er \
	  CLOCK_MODES='$(FLAT_MODES)' CLOCK_CORNERS='$(FLAT_CORNERS)' $(TCLSH) $(REPORT_SCRIPTS)/clock_report.tcl
	@cat $@

# layout figures
LAYOUT_LEVELS := er_channel blansko_er

$(REPORTS_DIR)/layout_figures.txt: $(foreach level,$(LAYOUT_LEVELS),$(FLOW_BUILD)/$(level)/final.odb) $(REPORT_SCRIPTS)/layout_figures.tcl
	@rm -rf $(REPORTS_WORK)/layout && mkdir -p $(REPORTS_WORK)/layout
	@for level in $(LAYOUT_LEVELS); do \
	  LEVEL_NAME=$$level LAYOUT_ODB=$(FLOW_BUILD)/$$level/final.odb LAYOUT_OUT=$(REPORTS_WORK)/layout \
	    $(OPENROAD) -no_init -no_splash -threads 1 -exit $(REPORT_SCRIPTS)/layout_figures.tcl \
	    > $(REPORTS_WORK)/layout/$$level.log 2>&1 || { tail -n 5 $(REPORTS_WORK)/layout/$$level.log; exit 1; }; \
	done
	@LAYOUT_COLLECT=1 LAYOUT_OUT=$(REPORTS_WORK)/layout LAYOUT_REPORT=$@ LAYOUT_LEVELS='$(LAYOUT_LEVELS)' \
	  $(TCLSH) $(REPORT_SCRIPTS)/layout_figures.tcl
	@cat $@

flat-timing: $(REPORTS_DIR)/flat_timing.txt
clock-report: $(REPORTS_DIR)/clock_report.txt
layout-figures: $(REPORTS_DIR)/layout_figures.txt

# Each script must stop with its own message on a bad input.
# $(1) test name, $(2) log, $(3) expected message
define expect_failure
if [ $$status -eq 0 ]; then echo "FAIL $(1): the script passed a bad input"; exit 1; fi; \
	if grep -q '$(3)' $(2); then echo "PASS $(1): $$(grep -m1 '$(3)' $(2))"; \
	else tail -n 5 $(2); echo "FAIL $(1): exit $$status without the expected message"; exit 1; fi
endef

# the top's netlist with one partition left out
test-flat-timing: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF) $(FLAT_SDC) $(FLOW_BUILD)/er_channel/lib/.unpacked
	@mkdir -p $(REPORTS_WORK)/tests
	@sed -f $(FLOW_ROOT)/tests/cases/flat_timing_partition_left_out.sed $(FLAT_TOP_NETLIST) > $(REPORTS_WORK)/tests/partition_left_out.v
	@$(flat_env) FLAT_NETLISTS='$(REPORTS_WORK)/tests/partition_left_out.v $(FLAT_PARTITION_NETLIST)' \
	  CORNER=SS MODE=full FLAT_OUT=$(REPORTS_WORK)/tests/flat $(STA) -no_init -no_splash -threads 2 -exit \
	  $(REPORT_SCRIPTS)/flat_timing.tcl > $(REPORTS_WORK)/tests/flat_timing.log 2>&1; status=$$?; \
	  $(call expect_failure,flat_timing partition left out,$(REPORTS_WORK)/tests/flat_timing.log,partition instance u_ch2 is not in the netlist)

# a partition SPEF that is not there
test-clock-report: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_NETLIST) $(FLAT_SDC)
	@mkdir -p $(REPORTS_WORK)/tests
	@env $(flat_env) $$(cat $(FLOW_ROOT)/tests/cases/clock_report_missing_spef.env) CORNER=SS MODE=full \
	  CLOCK_OUT=$(REPORTS_WORK)/tests/clock $(STA) -no_init -no_splash -threads 2 -exit \
	  $(REPORT_SCRIPTS)/clock_report.tcl > $(REPORTS_WORK)/tests/clock_report.log 2>&1; status=$$?; \
	  $(call expect_failure,clock_report missing SPEF,$(REPORTS_WORK)/tests/clock_report.log,partition SPEF .*no_such_extraction.spef is missing)

# the partition's database given as the top's
test-layout-figures: $(FLOW_BUILD)/er_channel/final.odb
	@mkdir -p $(REPORTS_WORK)/tests
	@env $$(cat $(FLOW_ROOT)/tests/cases/layout_figures_wrong_level.env) LAYOUT_OUT=$(REPORTS_WORK)/tests/layout \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit $(REPORT_SCRIPTS)/layout_figures.tcl \
	  > $(REPORTS_WORK)/tests/layout_figures.log 2>&1; status=$$?; \
	  $(call expect_failure,layout_figures wrong level,$(REPORTS_WORK)/tests/layout_figures.log,holds er_channel. not blansko_er)

# a slack item that gives no figure
test-slack-table:
	@mkdir -p $(REPORTS_WORK)/tests
	@python3 $(REPORT_SCRIPTS)/signoff_slack_table.py $(FLOW_ROOT)/tests/cases/slack_report_unparsed.json \
	  > $(REPORTS_WORK)/tests/slack_table.log 2>&1; status=$$?; \
	  $(call expect_failure,signoff_slack_table unparsed item,$(REPORTS_WORK)/tests/slack_table.log,unparsed slack item)

test-reports: test-flat-timing test-clock-report test-layout-figures test-slack-table

# Clock uncertainty on both checks, in every mode of each level's SDC, read
# on a level's database: $(1) level, $(2) database, $(3) modes
define uncertainty_checks
	@mkdir -p $(REPORTS_WORK)/uncertainty
	@for mode in $(3); do \
	  $(call level_env,$(1)) CHECK_ODB=$(2) MODE=$$mode $(OPENROAD) -no_init -no_splash -threads 2 -exit \
	    $(REPORT_SCRIPTS)/check_sdc_uncertainty.tcl > $(REPORTS_WORK)/uncertainty/$(1)_$$mode.log 2>&1; status=$$?; \
	  grep -h '^\(PASS\|FAIL\) uncertainty' $(REPORTS_WORK)/uncertainty/$(1)_$$mode.log \
	    || { tail -n 5 $(REPORTS_WORK)/uncertainty/$(1)_$$mode.log; echo "FAIL uncertainty ($(1) $$mode): no verdict"; exit 1; }; \
	  [ $$status -eq 0 ] || exit 1; \
	done
endef

# $(1) test name, $(2) level, $(3) database, $(4) mode, $(5) sed case, $(6) expected message
define uncertainty_case
	@mkdir -p $(REPORTS_WORK)/tests
	@sed -f $(FLOW_ROOT)/tests/cases/$(5).sed $(SDC_$(2)) > $(REPORTS_WORK)/tests/$(5).sdc
	@$(call level_env,$(2)) SDC_FILE=$(REPORTS_WORK)/tests/$(5).sdc CHECK_ODB=$(3) MODE=$(4) \
	  $(OPENROAD) -no_init -no_splash -threads 2 -exit $(REPORT_SCRIPTS)/check_sdc_uncertainty.tcl \
	  > $(REPORTS_WORK)/tests/$(5).log 2>&1; status=$$?; \
	  $(call expect_failure,$(1),$(REPORTS_WORK)/tests/$(5).log,$(6))
endef

# on the final layouts; the top reads the partition's final views
sdc-uncertainty: $(FLOW_BUILD)/er_channel/final.odb $(FLOW_BUILD)/blansko_er/final.odb $(FLOW_BUILD)/er_channel/final_views.txt
	$(call uncertainty_checks,er_channel,$(FLOW_BUILD)/er_channel/final.odb,full half shift views)
	$(call uncertainty_checks,blansko_er,$(FLOW_BUILD)/blansko_er/final.odb,full half shift)

# the top's SDC with the shift setup uncertainty of the registers behind rxf_* left out
test-sdc-uncertainty: $(FLOW_BUILD)/blansko_er/final.odb $(FLOW_BUILD)/er_channel/final_views.txt
	$(call uncertainty_case,sdc_uncertainty top hold alone,blansko_er,$<,shift,sdc_uncertainty_rxf_hold_alone,^FAIL uncertainty .blansko_er shift.*CLK and [0-9]* more: -hold alone)

# CI: the partition's SDC after global placement, and with its clocks' setup uncertainty left out
sdc-uncertainty-ci: $(FLOW_BUILD)/er_channel/3_1_global_place.odb
	$(call uncertainty_checks,er_channel,$<,full half shift views)
	$(call uncertainty_case,sdc_uncertainty partition hold alone,er_channel,$<,full,sdc_uncertainty_clock_hold_alone,^FAIL uncertainty .er_channel full.*: -hold alone)

.PHONY: flat-timing clock-report layout-figures test-flat-timing test-clock-report test-layout-figures test-slack-table test-reports \
  sdc-uncertainty test-sdc-uncertainty sdc-uncertainty-ci
