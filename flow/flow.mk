# Physical flow for er_channel and blansko_er on ASAP7

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))
FLOW_BUILD := $(FLOW_ROOT)/build

# A stage whose recipe fails loses its target. The clock step writes
# 4_cts.odb and then repairs it in further sessions; when one of those
# stopped (t29), the unrepaired database stood and the next make routed it.
.DELETE_ON_ERROR:

NUM_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad

FLOW_LEVELS := er_channel blansko_er

# libraries
VT_LIST := RVT LVT SLVT
std_lib_stems = $(foreach vt,$(VT_LIST),asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120 \
  asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122 asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120 \
  asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120 asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123)
std_libs = $(foreach stem,$(call std_lib_stems,$(2)),$(FLOW_BUILD)/$(1)/lib/$(stem).lib)

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops are barred from
# synthesis only, so that placement may size the twins we swap in.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
PLACE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

# synthesis
CLOCK_PERIOD_PS := 1000
ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_speed.script
SYNTH_SETTINGS := CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) ABC_SCRIPT=$(ABC_SCRIPT) \
  ABC_DRIVER_CELL='BUFx2_ASAP7_75t_R' ABC_LOAD_IN_FF=3.898 \
  TIEHI_CELL_AND_PORT='TIEHIx1_ASAP7_75t_R H' TIELO_CELL_AND_PORT='TIELOx1_ASAP7_75t_R L' \
  MIN_BUF_CELL_AND_PORTS='BUFx2_ASAP7_75t_R A Y'

# floorplan and placement
TAP_SETTINGS := TAP_CELL=TAPCELL_ASAP7_75t_R TAP_DISTANCE=25 MACRO_HALO=2 \
  SRAM_MASTER=fakeregfile_128x64 SRAM_GAP=14 BLOCK_CHANNEL=12 \
  INJECTION_PATTERN='^u_iq(\d+)[./]' EJECTION_PATTERN='^u_eq(\d+)[./]'
PLACE_DENSITY_er_channel ?= 0.66
# at 0.66 the top's placement stalled near 30 % overflow and once diverged
PLACE_DENSITY_blansko_er ?= 0.75
# placed partitions have no clock tree yet: their views carry ideal clocks
VIEW_CLOCKS ?= ideal
CELL_PAD ?= 1
# The routed top came out 44 ps slower than at global route on the crossbar
# paths (run t02), so its repair keeps a margin.
SETUP_MARGIN_er_channel ?= 0
SETUP_MARGIN_blansko_er ?= 20
CHAIN_LENGTH := 500

RTL_er_channel ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/channel/*.v)) $(sort $(wildcard $(FLOW_ROOT)/rtl/lib/*.v))
SDC_er_channel ?= $(FLOW_ROOT)/constraints/er_channel.sdc
MACRO_LEFS_er_channel := $(SRAM_LEF)
MACRO_LIBS_SS_er_channel := $(SRAM_LIB)
MACRO_LIBS_FF_er_channel := $(SRAM_LIB)
MACRO_LIBS_TT_er_channel := $(SRAM_LIB)
LEVEL_SETTINGS_er_channel := CORE_UTILIZATION=58 ASPECT=2 DIE_AREA_MAX=5832 MAX_ROUTING_LAYER=M6 MAX_SUPPLY_LAYER=M6 SCAN_CHAINS=12

RTL_blansko_er ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/top/*.v)) $(sort $(wildcard $(FLOW_ROOT)/rtl/lib/*.v))
SDC_blansko_er ?= $(FLOW_ROOT)/constraints/blansko_er.sdc
# The top is synthesized against the placed partition's view, and placed and
# routed with the routed partition's views.
MACRO_LIBS_SYNTH_er_channel := $(SRAM_LIB)
MACRO_LIBS_SYNTH_blansko_er := $(SRAM_LIB) $(FLOW_BUILD)/er_channel/placed_views/er_channel_SS.lib
MACRO_LEFS_blansko_er := $(SRAM_LEF) $(FLOW_BUILD)/er_channel/er_channel.lef
MACRO_LIBS_SS_blansko_er := $(SRAM_LIB) $(FLOW_BUILD)/er_channel/er_channel_SS.lib
MACRO_LIBS_FF_blansko_er := $(SRAM_LIB) $(FLOW_BUILD)/er_channel/er_channel_FF.lib
MACRO_LIBS_TT_blansko_er := $(SRAM_LIB) $(FLOW_BUILD)/er_channel/er_channel_TT.lib
# Five rows above the partitions hold the seam port buffers, one cell for
# every seam port but rx_clkN, so that the far die sees a buffer at each pin.
LEVEL_SETTINGS_blansko_er := DIE_WIDTH=252 DIE_HEIGHT=179.55 CORE_UTILIZATION=0 ASPECT=0 \
  SEAM_ROWS=5 SEAM_BUFFER_CELL=BUFx2_ASAP7_75t_R \
  MAX_ROUTING_LAYER=M7 MAX_SUPPLY_LAYER=M7 SCAN_CHAINS=12

# what every stage script of a level sees; the thread count stays out of the stamps
level_env = $(call level_settings,$(1)) NUM_THREADS=$(NUM_THREADS)
level_settings = FLOW_DIR='$(FLOW_DIR)' PLATFORM_DIR='$(PLATFORM_DIR)' FLOW_HOME='$(FLOW_HOME)' \
  DESIGN=$(1) LEVEL_DIR='$(FLOW_BUILD)/$(1)' \
  TECH_LEF='$(TECH_LEF)' SC_LEFS='$(SC_LEFS)' MACRO_LEFS='$(MACRO_LEFS_$(1))' \
  LIBS_SS='$(call std_libs,$(1),SS)' LIBS_FF='$(call std_libs,$(1),FF)' LIBS_TT='$(call std_libs,$(1),TT)' \
  MACRO_LIBS_SS='$(MACRO_LIBS_SS_$(1))' MACRO_LIBS_FF='$(MACRO_LIBS_FF_$(1))' MACRO_LIBS_TT='$(MACRO_LIBS_TT_$(1))' \
  SDC_FILE='$(SDC_$(1))' PIN_FILE='$(FLOW_DIR)/pins/$(1).pins' \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' PLACE_DONT_USE='$(PLACE_DONT_USE)' $(SYNTH_SETTINGS) $(TAP_SETTINGS) $(LEVEL_SETTINGS_$(1)) \
  PLACE_DENSITY=$(PLACE_DENSITY_$(1)) VIEW_CLOCKS=$(VIEW_CLOCKS) CELL_PAD=$(CELL_PAD) SETUP_MARGIN=$(SETUP_MARGIN_$(1)) CHAIN_LENGTH=$(CHAIN_LENGTH)

# A stamp holds the hash of a stage's input files and settings. It is
# rewritten only when that hash changes, so a stage reruns on new content
# and never on a new file date alone.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.files || { rm -f $@.files; exit 1; }
	@{ cat $@.files; echo "$(subst ",,$(2))"; } | sha256sum > $@.new
	@rm -f $@.files
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# run a tool with its log, show the log's end when it fails, and keep the time
define run_logged
	@mkdir -p $(dir $(1))
	@echo "$(notdir $(basename $(1))) $(2)"
	@start=$$(date +%s); \
	( $(3) ) > $(1) 2>&1 || { tail -n 40 $(1); echo "FAILED: see $(1)"; exit 1; }; \
	echo "$(notdir $(basename $(1))) $$(( $$(date +%s) - start )) s" >> $(dir $(1))runtime.txt
endef

openroad_cmd = $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit

define level_rules
# The clock gate's arc holds a condition under which OpenSTA passes no rising
# edge while the enable is held at 1, which leaves the gated registers and a
# divided clock's source latency untimed. The run-time copies drop it.
$(FLOW_BUILD)/$(1)/lib/.unpacked:
	@mkdir -p $$(@D)
	@for stem in $(call std_lib_stems,SS) $(call std_lib_stems,FF) $(call std_lib_stems,TT); do \
	  if [ -f $(PLATFORM_DIR)/lib/NLDM/$$$$stem.lib.gz ]; then zcat $(PLATFORM_DIR)/lib/NLDM/$$$$stem.lib.gz > $$(@D)/$$$$stem.lib; \
	  else cp $(PLATFORM_DIR)/lib/NLDM/$$$$stem.lib $$(@D)/$$$$stem.lib; fi || exit 1; done
	@sed -i '/when : "(ENA) + (!ENA \* SE)";/d' $$(@D)/asap7sc7p5t_SEQ_*.lib
	@touch $$@

$(FLOW_BUILD)/$(1)/.synth.stamp: FORCE
	$$(call content_stamp,$(RTL_$(1)) $(FLOW_DIR)/synth.tcl $(MACRO_LIBS_SYNTH_$(1)),$(1) $(VT_LIST) $(DONT_USE_CELLS) $(SYNTH_SETTINGS) RTL=$(RTL_$(1)))

$(FLOW_BUILD)/$(1)/synth.v: $(FLOW_BUILD)/$(1)/.synth.stamp $(FLOW_BUILD)/$(1)/lib/.unpacked
	$$(call run_logged,$(FLOW_BUILD)/$(1)/logs/synth.log,$(1),\
	  $(call level_env,$(1)) RTL_FILES='$(RTL_$(1))' \
	  SYNTH_LIBS='$(call std_libs,$(1),SS)' \
	  SYNTH_DFF_LIB='$(FLOW_BUILD)/$(1)/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib' \
	  MACRO_LIBS='$(MACRO_LIBS_SYNTH_$(1))' $(YOSYS) -c $(FLOW_DIR)/synth.tcl)

$(FLOW_BUILD)/$(1)/.floorplan.stamp: FORCE $(FLOW_BUILD)/$(1)/synth.v
	$$(call content_stamp,$(FLOW_BUILD)/$(1)/synth.v $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/common.tcl \
	  $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/pins/$(1).pins $(SDC_$(1)) $(MACRO_LEFS_$(1)),$(call level_settings,$(1)))

$(FLOW_BUILD)/$(1)/1_floorplan.odb: $(FLOW_BUILD)/$(1)/.floorplan.stamp
	$$(call run_logged,$(FLOW_BUILD)/$(1)/logs/floorplan.log,$(1),$(call level_env,$(1)) $(openroad_cmd) $(FLOW_DIR)/floorplan.tcl)

$(FLOW_BUILD)/$(1)/.scan_swap.stamp: FORCE $(FLOW_BUILD)/$(1)/1_floorplan.odb
	$$(call content_stamp,$(FLOW_BUILD)/$(1)/1_floorplan.odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/scan_swap.tcl,$(call level_settings,$(1)))

$(FLOW_BUILD)/$(1)/2_1_scan_swap.odb: $(FLOW_BUILD)/$(1)/.scan_swap.stamp
	$$(call run_logged,$(FLOW_BUILD)/$(1)/logs/scan_swap.log,$(1),$(call level_env,$(1)) $(openroad_cmd) $(FLOW_DIR)/scan_swap.tcl)

$(FLOW_BUILD)/$(1)/.pdn.stamp: FORCE $(FLOW_BUILD)/$(1)/2_1_scan_swap.odb
	$$(call content_stamp,$(FLOW_BUILD)/$(1)/2_1_scan_swap.odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/pdn.tcl,$(call level_settings,$(1)))

$(FLOW_BUILD)/$(1)/2_2_pdn.odb: $(FLOW_BUILD)/$(1)/.pdn.stamp
	$$(call run_logged,$(FLOW_BUILD)/$(1)/logs/pdn.log,$(1),$(call level_env,$(1)) $(openroad_cmd) $(FLOW_DIR)/pdn.tcl)

$(FLOW_BUILD)/$(1)/.global_place.stamp: FORCE $(FLOW_BUILD)/$(1)/2_2_pdn.odb
	$$(call content_stamp,$(FLOW_BUILD)/$(1)/2_2_pdn.odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/global_place.tcl $(SDC_$(1)) $(MACRO_LIBS_SS_$(1)),$(call level_settings,$(1)))

$(FLOW_BUILD)/$(1)/3_1_global_place.odb: $(FLOW_BUILD)/$(1)/.global_place.stamp
	$$(call run_logged,$(FLOW_BUILD)/$(1)/logs/global_place.log,$(1),$(call level_env,$(1)) $(openroad_cmd) $(FLOW_DIR)/global_place.tcl)

$(FLOW_BUILD)/$(1)/.place.stamp: FORCE $(FLOW_BUILD)/$(1)/3_2_scan_stitch.odb
	$$(call content_stamp,$(FLOW_BUILD)/$(1)/3_2_scan_stitch.odb $(FLOW_DIR)/place.tcl \
	  $(FLOW_DIR)/timing_report.tcl $(FLOW_DIR)/picture.tcl $(FLOW_DIR)/common.tcl \
	  $(SDC_$(1)) $(MACRO_LIBS_SS_$(1)),$(call level_settings,$(1)))

# the two other modes are timed in sessions of their own beside each other
$(FLOW_BUILD)/$(1)/3_place.odb: $(FLOW_BUILD)/$(1)/.place.stamp
	$$(call run_logged,$(FLOW_BUILD)/$(1)/logs/place.log,$(1),$(call level_env,$(1)) $(openroad_cmd) $(FLOW_DIR)/place.tcl)
	$$(call run_logged,$(FLOW_BUILD)/$(1)/logs/timing_modes.log,$(1),\
	  $(call level_env,$(1)) NUM_THREADS=2 MODE=half $(OPENROAD) -no_init -no_splash -threads 2 -exit $(FLOW_DIR)/timing_report.tcl \
	    > $(FLOW_BUILD)/$(1)/logs/timing_half.log 2>&1 & half=$$$$!; \
	  $(call level_env,$(1)) NUM_THREADS=2 MODE=shift $(OPENROAD) -no_init -no_splash -threads 2 -exit $(FLOW_DIR)/timing_report.tcl \
	    > $(FLOW_BUILD)/$(1)/logs/timing_shift.log 2>&1; shift=$$$$?; wait $$$$half && [ $$$$shift -eq 0 ])
	@cat $(FLOW_BUILD)/$(1)/floorplan_report.txt $(FLOW_BUILD)/$(1)/scan_swap_report.txt $(FLOW_BUILD)/$(1)/scan_stitch_report.txt \
	  $(FLOW_BUILD)/$(1)/place_summary.txt $(FLOW_BUILD)/$(1)/timing_half.txt $(FLOW_BUILD)/$(1)/timing_shift.txt \
	  > $(FLOW_BUILD)/$(1)/place_report.txt
	$$(call run_logged,$(FLOW_BUILD)/$(1)/logs/picture.log,$(1),\
	  QT_QPA_PLATFORM=offscreen $(call level_env,$(1)) $(openroad_cmd) $(FLOW_DIR)/picture.tcl)

synth-$(1): $(FLOW_BUILD)/$(1)/synth.v
floorplan-$(1): $(FLOW_BUILD)/$(1)/2_2_pdn.odb
global-place-$(1): $(FLOW_BUILD)/$(1)/3_1_global_place.odb
place-$(1): $(FLOW_BUILD)/$(1)/3_place.odb

check-floorplan-$(1): $(FLOW_BUILD)/$(1)/3_place.odb
	@$(call level_env,$(1)) CHECK_ODB=$$< $(OPENROAD) -no_init -no_splash -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl

# a Tcl script of one's own in the level's settings: make openroad-LEVEL SCRIPT=file MODE=mode
openroad-$(1):
	$(call level_env,$(1)) MODE=$$(or $$(MODE),full) $(openroad_cmd) $$(SCRIPT)

.PHONY: synth-$(1) floorplan-$(1) global-place-$(1) place-$(1) check-floorplan-$(1) openroad-$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

include $(FLOW_DIR)/scan.mk

# the top reads the partition's views
$(FLOW_BUILD)/blansko_er/.synth.stamp: $(FLOW_BUILD)/er_channel/placed_views/er_channel_SS.lib
$(FLOW_BUILD)/blansko_er/.floorplan.stamp: $(FLOW_BUILD)/er_channel/final_views.txt

$(FLOW_BUILD)/er_channel/.views.stamp: FORCE $(FLOW_BUILD)/er_channel/3_place.odb
	$(call content_stamp,$(FLOW_BUILD)/er_channel/3_place.odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/views.tcl $(SDC_er_channel),$(call level_settings,er_channel))

# one corner a session, so that the fast view keeps its own clock-to-output
$(FLOW_BUILD)/er_channel/placed_views/er_channel_SS.lib: $(FLOW_BUILD)/er_channel/.views.stamp
	$(call run_logged,$(FLOW_BUILD)/er_channel/logs/views_SS.log,er_channel,\
	  $(call level_env,er_channel) CORNER=SS $(openroad_cmd) $(FLOW_DIR)/views.tcl)
	$(call run_logged,$(FLOW_BUILD)/er_channel/logs/views_FF.log,er_channel,\
	  $(call level_env,er_channel) CORNER=FF $(openroad_cmd) $(FLOW_DIR)/views.tcl)
	$(call run_logged,$(FLOW_BUILD)/er_channel/logs/views_TT.log,er_channel,\
	  $(call level_env,er_channel) CORNER=TT $(openroad_cmd) $(FLOW_DIR)/views.tcl)

views-er_channel: $(FLOW_BUILD)/er_channel/placed_views/er_channel_SS.lib

# CI: the partition through global placement, then the gate in every mode
ci-flow: $(FLOW_BUILD)/er_channel/3_1_global_place.odb
	@status=0; for mode in full half shift; do \
	  $(call level_env,er_channel) NUM_THREADS=2 MODE=$$mode $(OPENROAD) -no_init -no_splash -threads 2 -exit \
	    $(FLOW_DIR)/ci_checks.tcl > $(FLOW_BUILD)/er_channel/logs/ci_$$mode.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|ci checks)|ERROR' $(FLOW_BUILD)/er_channel/logs/ci_$$mode.log; \
	done; exit $$status

# the floorplan check must reject a pin on the wrong side
test-check-floorplan:
	@mkdir -p $(FLOW_BUILD)/tests
	@$(call level_env,er_channel) CASE_ODB=$(FLOW_BUILD)/tests/bad_floorplan.odb \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_ROOT)/tests/cases/bad_floorplan.tcl \
	  > $(FLOW_BUILD)/tests/bad_floorplan_build.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/tests/bad_floorplan_build.log; exit 1; }
	@$(call level_env,er_channel) CHECK_ODB=$(FLOW_BUILD)/tests/bad_floorplan.odb \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl \
	  > $(FLOW_BUILD)/tests/bad_floorplan_check.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(FLOW_BUILD)/tests/bad_floorplan_check.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL pin sides' $(FLOW_BUILD)/tests/bad_floorplan_check.log; then \
	  echo "check_floorplan rejects bad_floorplan as expected"; \
	else echo "check_floorplan did not reject bad_floorplan"; exit 1; fi

# and the top's check must reject a partition out of its place under the seam
# rows, a second cell on a seam net and a seam net without its buffer, each
# planted in a copy of the top's placement
check_case = @$(call level_env,blansko_er) SOURCE_ODB=$< CASE_ODB=$(FLOW_BUILD)/tests/$(1).odb \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_ROOT)/tests/cases/$(1).tcl \
	  > $(FLOW_BUILD)/tests/$(1)_build.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/tests/$(1)_build.log; exit 1; }; \
	$(call level_env,blansko_er) CHECK_ODB=$(FLOW_BUILD)/tests/$(1).odb \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl \
	  > $(FLOW_BUILD)/tests/$(1)_check.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(FLOW_BUILD)/tests/$(1)_check.log; \
	if [ $$status -ne 0 ] && grep -q "$(2)" $(FLOW_BUILD)/tests/$(1)_check.log; then \
	  echo "check_floorplan rejects $(1) as expected"; \
	else echo "check_floorplan did not reject $(1)"; exit 1; fi

test-check-floorplan-top: $(FLOW_BUILD)/blansko_er/3_place.odb
	@mkdir -p $(FLOW_BUILD)/tests
	$(call check_case,partition_below_core_edge,^FAIL channels.*u_ch2 not 5 rows below the core's north edge)
	$(call check_case,seam_net_two_buffers,^FAIL seam nets.*si0_valid reaches seam_buffer_si0_valid behind its buffer)
	$(call check_case,seam_net_without_buffer,^FAIL seam nets.*so0_valid reaches u_ch0 (er_channel))

.PHONY: views-er_channel ci-flow test-check-floorplan test-check-floorplan-top FORCE
FORCE:

include $(FLOW_DIR)/route.mk
