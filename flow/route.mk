# Clock tree, routing and finishing for both levels, after placement

KLAYOUT ?= klayout
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LIBS := $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
# Decap cells placed after routing can break spacing to wires, so the fill is fillers only.
FILL_CELLS := $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# The fakeregfile has no layout. The top takes the partition's stream.
GDS_ALLOW_EMPTY := fakeregfile_128x64
GDS_IN_er_channel := $(GDS_LIBS)
GDS_IN_blansko_er := $(GDS_LIBS) $(FLOW_BUILD)/er_channel/final.gds

# clock trees
CTS_BUFFERS := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_SL
SEAM_LEAF_CELL := BUFx16f_ASAP7_75t_SL
FORWARD_DELAY_CELL := HB1xp67_ASAP7_75t_R
FORWARD_PORT_CELL := BUFx4f_ASAP7_75t_R
# About 24 ps a cell at SS ahead of the top's register tree. With three the
# top's registers came 40 ps before the partitions' (run t02, before the
# partitions' clock pins had drivers of their own), with five 20 to 60 ps
# after them, which spread core_clk over 131 ps (run t07). With four they
# came at 376 to 426 ps against the partitions' 310 to 347 ps, 116.2 ps over
# both levels (run t13), so the top takes three. The partition has none.
REGISTER_DELAY_CELL := BUFx4f_ASAP7_75t_R
REGISTER_TREE_DELAY_blansko_er ?= 3
REGISTER_TREE_DELAY_er_channel := 0
# the top's own drivers of the partitions' clock pins, balanced to 6 ps at SS
PARTITION_CLOCK_CELL := BUFx12f_ASAP7_75t_SL
PARTITION_CLOCK_FINE_CELL := BUFx2_ASAP7_75t_SL
PARTITION_CLOCK_REPEAT := 50
PARTITION_CLOCK_TOLERANCE := 6
HOLD_MARGIN ?= 10
# Half and shift get their hold repair on the tree only, and keep more margin
# for routing, where the repair sees full mode alone.
MODE_HOLD_MARGIN ?= 25
# The top's shift paths kept 2.4 ps too little hold at FF after routing with
# 25 (run t03); the partition's met with it. The top's registers behind the
# partitions' rxf_* hold with 20 ps more uncertainty in shift (its SDC), which
# also falls on their scan inputs. With 40 here, the repair stopped at its
# buffer limit (RSZ-0060, 8,478 buffers, 6,671 endpoints under the margin);
# with 32, 791 shift endpoints were left under 30 ps after routing, and the
# routed database's hold ECO could not route its 989 buffers (t29). The
# top keeps 40, and the mode repairs on the tree may add buffers up to
# HOLD_BUFFER_PERCENT of the instances. It is a setting of the clock step
# alone, so the later stages rerun only if the clock step's database changes.
SHIFT_HOLD_MARGIN_er_channel ?= 25
SHIFT_HOLD_MARGIN_blansko_er ?= 40
HOLD_BUFFER_PERCENT ?= 40

# detailed routing keeps its own thread count, whatever NUM_THREADS says
ROUTE_THREADS := 8

# The last setup misses are mended on the routed database: cells on
# failing paths take their SLVT twin, which has the same footprint and pins,
# so the routing stays (flow/eco.tcl). Run t05 missed by 11.9 ps on paths from
# the partitions into the crossbar. The partition was signed off without it
# up to c14, and then its routing left one net of 37 loads (the transmit
# stage's read select, behind a BUFx5) at 357 ps of slew at SS against the
# cells' 320 (the layout of commit aa9dbe8), so it takes both ECO stages too.
ECO_LEVELS := er_channel blansko_er

# the top's own clock pins on the built tree, ahead of a full-rate hold repair
CTS_TOP_SCRIPT_blansko_er := $(FLOW_DIR)/cts_top.tcl
# The partition's setup closes in the route stage; its ECO swaps cells on
# failing paths only, since every swap adds to its SLVT share (28.3% after the
# clock trees in run c20, against the limit of 25%), and then recovers SLVT below.
ECO_SETUP_MARGIN_er_channel ?= 0
ECO_SETUP_MARGIN_blansko_er ?= 15
ECO_ROUNDS ?= 5
# The top's hold ECO put two buffers on mo2_ready's path into the ejection
# queue's output flit, which then missed full-rate setup by 19.8 ps at
# sign-off (t29 on 554c0fe), so the top takes a second SLVT round after it.
ECO_AFTER_HOLD_LEVELS := blansko_er
finish_source = $(if $(filter $(1),$(ECO_AFTER_HOLD_LEVELS)),5_5_eco_setup.odb,$(if $(filter $(1),$(ECO_LEVELS)),5_4_eco_hold.odb,5_2_route.odb))
# drivers of nets over this slew (ps) on the routed wires take their SLVT twin
ECO_SLEW_LIMIT ?= 300
# shift-mode hold on the routed database, with the nets it touches routed again
ECO_HOLD_MODE ?= shift
# the partition keeps the margin of its shift hold repair on the tree
ECO_HOLD_MARGIN_er_channel ?= 25
ECO_HOLD_MARGIN_blansko_er ?= 30
# nets still over ECO_SLEW_LIMIT at SS after the SLVT ECO get this buffer halfway
ECO_SLEW_BUFFER ?= BUFx4f_ASAP7_75t_R
# sites kept beside the hold ECO's new cells at the top (flow/eco_hold.tcl)
ECO_CELL_PAD_blansko_er ?= 4
eco_hold_settings = ECO_HOLD_MODE=$(ECO_HOLD_MODE) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$(1)) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) ECO_SLEW_BUFFER=$(ECO_SLEW_BUFFER) \
  $(if $(ECO_CELL_PAD_$(1)),ECO_CELL_PAD=$(ECO_CELL_PAD_$(1)))
# SLVT cells with this much setup slack (ps) after their LVT twin, in full and
# half mode, take that twin in the ECO (flow/vt_recover.tcl); empty for none.
# The partition's repairs left 26.1% of its cells in SLVT (run c20), against
# 25%. The top's share was 7.5% (run t28), so it keeps its cells.
ECO_RECOVER_MARGIN_er_channel ?= 30
ECO_RECOVER_MARGIN_blansko_er ?=
eco_settings = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN_$(1)) ECO_ROUNDS=$(ECO_ROUNDS) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) \
  ECO_RECOVER_MARGIN='$(ECO_RECOVER_MARGIN_$(1))'

ROUTE_SETTINGS = CTS_BUFFERS='$(CTS_BUFFERS)' CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) SEAM_LEAF_CELL=$(SEAM_LEAF_CELL) FORWARD_DELAY_CELL=$(FORWARD_DELAY_CELL) FORWARD_PORT_CELL=$(FORWARD_PORT_CELL) \
  REGISTER_DELAY_CELL=$(REGISTER_DELAY_CELL) REGISTER_TREE_DELAY=$(REGISTER_TREE_DELAY_$(1)) \
  PARTITION_CLOCK_CELL=$(PARTITION_CLOCK_CELL) PARTITION_CLOCK_FINE_CELL=$(PARTITION_CLOCK_FINE_CELL) \
  PARTITION_CLOCK_REPEAT=$(PARTITION_CLOCK_REPEAT) PARTITION_CLOCK_TOLERANCE=$(PARTITION_CLOCK_TOLERANCE) \
  HOLD_MARGIN=$(HOLD_MARGIN) MODE_HOLD_MARGIN=$(MODE_HOLD_MARGIN) SHIFT_HOLD_MARGIN=$(SHIFT_HOLD_MARGIN_$(1)) FILL_CELLS='$(FILL_CELLS)'

route_env = $(call level_env,$(1)) $(ROUTE_SETTINGS)
route_settings = $(call level_settings,$(1)) $(ROUTE_SETTINGS)

define route_rules
# global route check of the placement, with its congestion picture
$(FLOW_BUILD)/$(1)/.groute_check.stamp: FORCE $(FLOW_BUILD)/$(1)/3_place.odb
	$$(call content_stamp,$(FLOW_BUILD)/$(1)/3_place.odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/global_route.tcl $(SDC_$(1)),$(call route_settings,$(1)))

$(FLOW_BUILD)/$(1)/4_0_groute_check.txt: $(FLOW_BUILD)/$(1)/.groute_check.stamp
	$$(call run_logged,$(FLOW_BUILD)/$(1)/logs/groute_check.log,$(1),\
	  QT_QPA_PLATFORM=offscreen $(call route_env,$(1)) $(openroad_cmd) $(FLOW_DIR)/global_route.tcl)
	@cat $$@

# clock trees and repair
$(FLOW_BUILD)/$(1)/.cts.stamp: FORCE $(FLOW_BUILD)/$(1)/3_place.odb
	$$(call content_stamp,$(FLOW_BUILD)/$(1)/3_place.odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/cts.tcl \
	  $(CTS_TOP_SCRIPT_$(1)) $(SDC_$(1)) $(MACRO_LIBS_SS_$(1)) $(MACRO_LIBS_FF_$(1)),$(call route_settings,$(1)) HOLD_BUFFER_PERCENT=$(HOLD_BUFFER_PERCENT))

$(FLOW_BUILD)/$(1)/4_cts.odb: $(FLOW_BUILD)/$(1)/.cts.stamp
	$$(call run_logged,$(FLOW_BUILD)/$(1)/logs/cts.log,$(1),$(call route_env,$(1)) $(openroad_cmd) $(FLOW_DIR)/cts.tcl)
	$(if $(CTS_TOP_SCRIPT_$(1)),$$(call run_logged,$(FLOW_BUILD)/$(1)/logs/cts_top.log,$(1),$(call route_env,$(1)) $(openroad_cmd) $(CTS_TOP_SCRIPT_$(1))))
	$(if $(CTS_TOP_SCRIPT_$(1)),$$(call run_logged,$(FLOW_BUILD)/$(1)/logs/cts_full.log,$(1),$(call route_env,$(1)) REPAIR_MODE=full HOLD_BUFFER_PERCENT=$(HOLD_BUFFER_PERCENT) $(openroad_cmd) $(FLOW_DIR)/cts.tcl))
	$$(call run_logged,$(FLOW_BUILD)/$(1)/logs/cts_half.log,$(1),$(call route_env,$(1)) REPAIR_MODE=half HOLD_MARGIN=$(MODE_HOLD_MARGIN) HOLD_BUFFER_PERCENT=$(HOLD_BUFFER_PERCENT) $(openroad_cmd) $(FLOW_DIR)/cts.tcl)
	$$(call run_logged,$(FLOW_BUILD)/$(1)/logs/cts_shift.log,$(1),$(call route_env,$(1)) REPAIR_MODE=shift HOLD_MARGIN=$(SHIFT_HOLD_MARGIN_$(1)) HOLD_BUFFER_PERCENT=$(HOLD_BUFFER_PERCENT) $(openroad_cmd) $(FLOW_DIR)/cts.tcl)

# global and detailed route
$(FLOW_BUILD)/$(1)/.route.stamp: FORCE $(FLOW_BUILD)/$(1)/4_cts.odb
	$$(call content_stamp,$(FLOW_BUILD)/$(1)/4_cts.odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/route.tcl \
	  $(SDC_$(1)) $(MACRO_LIBS_SS_$(1)) $(MACRO_LIBS_FF_$(1)),$(call route_settings,$(1)))

$(FLOW_BUILD)/$(1)/5_2_route.odb: $(FLOW_BUILD)/$(1)/.route.stamp
	$$(call run_logged,$(FLOW_BUILD)/$(1)/logs/route.log,$(1),\
	  $(call route_env,$(1)) NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit $(FLOW_DIR)/route.tcl)
	@cat $(FLOW_BUILD)/$(1)/route_summary.txt

# SLVT swaps on the routed database, for the levels in ECO_LEVELS
$(FLOW_BUILD)/$(1)/.eco.stamp: FORCE $(FLOW_BUILD)/$(1)/5_2_route.odb
	$$(call content_stamp,$(FLOW_BUILD)/$(1)/5_2_route.odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_names.tcl \
	  $(FLOW_DIR)/vt_recover.tcl $(SDC_$(1)) $(MACRO_LIBS_SS_$(1)) $(MACRO_LIBS_FF_$(1)),$(call route_settings,$(1)) $(eco_settings))

$(FLOW_BUILD)/$(1)/5_3_eco.odb: $(FLOW_BUILD)/$(1)/.eco.stamp
	$$(call run_logged,$(FLOW_BUILD)/$(1)/logs/eco.log,$(1),$(call route_env,$(1)) $(eco_settings) $(openroad_cmd) $(FLOW_DIR)/eco.tcl)
	$$(call run_logged,$(FLOW_BUILD)/$(1)/logs/eco_apply.log,$(1),$(call route_env,$(1)) $(eco_settings) ECO_APPLY=1 $(openroad_cmd) $(FLOW_DIR)/eco.tcl)
	@cat $(FLOW_BUILD)/$(1)/eco_summary.txt

$(FLOW_BUILD)/$(1)/.eco_hold.stamp: FORCE $(FLOW_BUILD)/$(1)/5_3_eco.odb
	$$(call content_stamp,$(FLOW_BUILD)/$(1)/5_3_eco.odb $(FLOW_BUILD)/$(1)/5_3_eco.spef $(FLOW_DIR)/common.tcl $(FLOW_DIR)/eco_hold.tcl $(FLOW_DIR)/eco_names.tcl \
	  $(SDC_$(1)) $(MACRO_LIBS_SS_$(1)) $(MACRO_LIBS_FF_$(1)),$(call route_settings,$(1)) $(eco_hold_settings))

$(FLOW_BUILD)/$(1)/5_4_eco_hold.odb: $(FLOW_BUILD)/$(1)/.eco_hold.stamp
	$$(call run_logged,$(FLOW_BUILD)/$(1)/logs/eco_hold.log,$(1),\
	  $(call route_env,$(1)) $(eco_hold_settings) NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit $(FLOW_DIR)/eco_hold.tcl)
	@cat $(FLOW_BUILD)/$(1)/eco_hold_summary.txt

# SLVT swaps on the hold ECO's database, for the levels in ECO_AFTER_HOLD_LEVELS
$(FLOW_BUILD)/$(1)/.eco_setup.stamp: FORCE $(FLOW_BUILD)/$(1)/5_4_eco_hold.odb
	$$(call content_stamp,$(FLOW_BUILD)/$(1)/5_4_eco_hold.odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_names.tcl \
	  $(SDC_$(1)) $(MACRO_LIBS_SS_$(1)) $(MACRO_LIBS_FF_$(1)),$(call route_settings,$(1)) $(eco_settings) ECO_HOLD_MODE=$(ECO_HOLD_MODE) ECO_AFTER_HOLD=1)

$(FLOW_BUILD)/$(1)/5_5_eco_setup.odb: $(FLOW_BUILD)/$(1)/.eco_setup.stamp
	$$(call run_logged,$(FLOW_BUILD)/$(1)/logs/eco_setup.log,$(1),$(call route_env,$(1)) $(eco_settings) ECO_AFTER_HOLD=1 $(openroad_cmd) $(FLOW_DIR)/eco.tcl)
	$$(call run_logged,$(FLOW_BUILD)/$(1)/logs/eco_setup_apply.log,$(1),\
	  $(call route_env,$(1)) $(eco_settings) ECO_HOLD_MODE=$(ECO_HOLD_MODE) ECO_AFTER_HOLD=1 ECO_APPLY=1 $(openroad_cmd) $(FLOW_DIR)/eco.tcl)
	@cat $(FLOW_BUILD)/$(1)/eco_setup_summary.txt

# fill, final database and stream
$(FLOW_BUILD)/$(1)/.finish.stamp: FORCE $(FLOW_BUILD)/$(1)/$(call finish_source,$(1))
	$$(call content_stamp,$(FLOW_BUILD)/$(1)/$(call finish_source,$(1)) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/finish.tcl $(SDC_$(1)) \
	  $(filter-out $(GDS_LIBS),$(GDS_IN_$(1))),$(call route_settings,$(1)) FINISH_SOURCE=$(call finish_source,$(1)))

# finish.tcl writes the netlist, DEF and parasitics beside the database
$(FLOW_BUILD)/$(1)/final.odb $(FLOW_BUILD)/$(1)/final.v $(FLOW_BUILD)/$(1)/final.def $(FLOW_BUILD)/$(1)/final.spef &: $(FLOW_BUILD)/$(1)/.finish.stamp
	$$(call run_logged,$(FLOW_BUILD)/$(1)/logs/finish.log,$(1),$(call route_env,$(1)) FINISH_SOURCE=$(call finish_source,$(1)) $(openroad_cmd) $(FLOW_DIR)/finish.tcl)
	$$(call run_logged,$(FLOW_BUILD)/$(1)/logs/gds.log,$(1),\
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	    --output $(FLOW_BUILD)/$(1)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS_$(1)) \
	    --reference-dir $(realpath $(FLOW_BUILD))/$(1) && \
	  GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(FLOW_BUILD)/$(1)/final.def \
	    -rd in_files="$(GDS_IN_$(1))" -rd seal_file="" -rd out_file=$(FLOW_BUILD)/$(1)/final.gds \
	    -rd tech_file=$(FLOW_BUILD)/$(1)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py)

# picture of the final layout
$(FLOW_BUILD)/$(1)/final.png: $(FLOW_BUILD)/$(1)/final.odb $(FLOW_DIR)/picture.tcl
	$$(call run_logged,$(FLOW_BUILD)/$(1)/logs/final_picture.log,$(1),\
	  QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final $(call level_env,$(1)) $(openroad_cmd) $(FLOW_DIR)/picture.tcl)

picture-$(1): $(FLOW_BUILD)/$(1)/final.png

groute-check-$(1): $(FLOW_BUILD)/$(1)/4_0_groute_check.txt
cts-$(1): $(FLOW_BUILD)/$(1)/4_cts.odb
route-$(1): $(FLOW_BUILD)/$(1)/5_2_route.odb
eco-$(1): $(FLOW_BUILD)/$(1)/5_3_eco.odb
finish-$(1): $(FLOW_BUILD)/$(1)/final.odb

.PHONY: picture-$(1) groute-check-$(1) cts-$(1) route-$(1) eco-$(1) finish-$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call route_rules,$(level))))

# The partition's views for the top from its final layout, one corner a
# session, so that the fast view keeps its own clock-to-output
# slew budgets at the partition's pins, in ps, which the top must meet
VIEW_CLOCK_SLEW ?= 60
VIEW_INPUT_SLEW ?= 80
view_settings = VIEW_CLOCK_SLEW=$(VIEW_CLOCK_SLEW) VIEW_INPUT_SLEW=$(VIEW_INPUT_SLEW)

$(FLOW_BUILD)/er_channel/.final_views.stamp: FORCE $(FLOW_BUILD)/er_channel/final.odb
	$(call content_stamp,$(FLOW_BUILD)/er_channel/final.odb $(FLOW_BUILD)/er_channel/final.spef \
	  $(FLOW_DIR)/common.tcl $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/forward_clock_arc.py $(FLOW_DIR)/pin_slew_limits.py \
	  $(SDC_er_channel),$(call route_settings,er_channel) $(view_settings))

$(FLOW_BUILD)/er_channel/final_views.txt: $(FLOW_BUILD)/er_channel/.final_views.stamp
	$(call run_logged,$(FLOW_BUILD)/er_channel/logs/final_views_SS.log,er_channel,\
	  $(call route_env,er_channel) $(view_settings) CORNER=SS $(openroad_cmd) $(FLOW_DIR)/finish.tcl && \
	  python3 $(FLOW_DIR)/forward_clock_arc.py $(FLOW_BUILD)/er_channel/er_channel_SS.lib tx_clk core_clk && \
	  python3 $(FLOW_DIR)/pin_slew_limits.py $(FLOW_BUILD)/er_channel/er_channel_SS.lib $(VIEW_CLOCK_SLEW) $(VIEW_INPUT_SLEW))
	$(call run_logged,$(FLOW_BUILD)/er_channel/logs/final_views_FF.log,er_channel,\
	  $(call route_env,er_channel) $(view_settings) CORNER=FF $(openroad_cmd) $(FLOW_DIR)/finish.tcl && \
	  python3 $(FLOW_DIR)/forward_clock_arc.py $(FLOW_BUILD)/er_channel/er_channel_FF.lib tx_clk core_clk && \
	  python3 $(FLOW_DIR)/pin_slew_limits.py $(FLOW_BUILD)/er_channel/er_channel_FF.lib $(VIEW_CLOCK_SLEW) $(VIEW_INPUT_SLEW))
	$(call run_logged,$(FLOW_BUILD)/er_channel/logs/final_views_TT.log,er_channel,\
	  $(call route_env,er_channel) $(view_settings) CORNER=TT $(openroad_cmd) $(FLOW_DIR)/finish.tcl && \
	  python3 $(FLOW_DIR)/forward_clock_arc.py $(FLOW_BUILD)/er_channel/er_channel_TT.lib tx_clk core_clk && \
	  python3 $(FLOW_DIR)/pin_slew_limits.py $(FLOW_BUILD)/er_channel/er_channel_TT.lib $(VIEW_CLOCK_SLEW) $(VIEW_INPUT_SLEW))
	@cd $(FLOW_BUILD)/er_channel && sha256sum er_channel.lef er_channel_SS.lib er_channel_FF.lib er_channel_TT.lib > $@

final-views-er_channel: $(FLOW_BUILD)/er_channel/final_views.txt

.PHONY: final-views-er_channel
