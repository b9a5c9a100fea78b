# Global route with repair, then detailed route
source $::env(FLOW_DIR)/common.tcl

define_corners SS FF
read_db $level_dir/4_cts.odb
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach corner {SS FF} {
    foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner)] {
        read_liberty -corner $corner $lib
    }
}
set ::clock_tree_built 1
read_mode_sdc full
set_propagated_clock [all_clocks]

hold_seam_outputs
set_placement_rc
set_dont_use $::env(PLACE_DONT_USE)
set block [ord::get_db_block]
hold_block_port_nets
set start [clock seconds]

# global route
# A few edges may stay over by one track; the detailed router clears them.
# Run t10 stopped on 3 such edges by the pass-through registers, against
# 3,037,497 of resource. Each call sets the flag anew.
set_level_routing_layers
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $level_dir/5_1_congestion.rpt
estimate_parasitics -global_routing

# repair on global-route parasitics
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
repair_design_with_test_pins
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $level_dir/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
# At the top, setup and slew again after the hold repair. Hold buffers on
# the trunk of mo2_ready cost its early registers 9.6 ps of setup, and a net
# of 58 loads came out of routing at 0.329 ns of slew against 0.32 though it
# met a 20% margin here (run t04), so this round keeps 35%. The slew repair
# in turn left a pass-through input on a weak buffer 53 ps short (run t08),
# so setup is repaired once more before the last hold repair. The partition
# needed none of this (c05).
if {$::design eq "blansko_er"} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
    repair_design_with_test_pins 35
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $level_dir/5_1_congestion_timing.rpt
estimate_parasitics -global_routing

# The repair times its new and changed nets on estimates until they are
# routed. On the top of commit aa9dbe8 it ended at +20.5 ps, and the
# incremental route of those nets gave -59.1 ps (from u_rx0's hold register
# into the crossbar, a buffer of 10 loads on 337 um of guides). One more
# round on the routed nets gave +17.2 ps. The stage repeats the round, at
# most twice, while setup fails after the incremental route.
for {set round 1} {$round <= 2 && [sta::worst_slack_cmd max] < 0} {incr round} {
    puts [format "setup WNS %.1f ps after the incremental route; repair round %d" \
        [expr {[sta::worst_slack_cmd max] / 1e-12}] $round]
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $level_dir/5_1_congestion_timing.rpt
    estimate_parasitics -global_routing
}
check_placement -verbose
global_connect

set handle [open $level_dir/route_summary.txt w]
report_line $handle "global route and repair [expr {[clock seconds] - $start}] s, [expr {$round - 1}] repair rounds after the incremental route"
report_line $handle [format "global route: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps (full, SS and FF together)" \
    [expr {[sta::worst_slack_cmd max] / 1e-12}] [expr {[sta::total_negative_slack_cmd max] / 1e-12}] \
    [expr {[sta::worst_slack_cmd min] / 1e-12}]]
write_db $level_dir/5_1_grt.odb

# antennas
# ASAP7's technology LEF has no antenna rules, so there is nothing to repair.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
        incr antenna_layers
    }
}
if {$antenna_layers > 0} {
    repair_antennas -iterations 5 -ratio_margin 10
    detailed_placement
    check_placement -verbose
}
report_line $handle "layers with antenna rules: $antenna_layers"

# detailed route
set start [clock seconds]
detailed_route -output_drc $level_dir/5_2_route_drc.rpt -output_maze $level_dir/5_2_maze.log \
    -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $level_dir/5_2_route_drc.rpt]} {
    set drc [open $level_dir/5_2_route_drc.rpt r]
    set violations [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
}
report_line $handle "detailed route [expr {[clock seconds] - $start}] s, $violations router violations"
close $handle

write_db $level_dir/5_2_route.odb
