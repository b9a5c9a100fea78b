# Hold repair of one mode on the routed database, then routing of what it changed
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_names.tcl

set mode $::env(ECO_HOLD_MODE)
define_corners SS FF
read_db $level_dir/5_3_eco.odb
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach corner {SS FF} {
    foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner)] {
        read_liberty -corner $corner $lib
    }
}
set ::clock_tree_built 1
read_mode_sdc $mode
set_propagated_clock [all_clocks]
hold_seam_outputs

# rxf_pop takes 65% of the period at full rate. A hold buffer on it in shift
# costs full-rate setup that this session does not see (c19: 29.5 ps on
# rxf_pop, then -25.5 ps at SS), and its shift hold here counts from an input
# delay of 0, where the top drives it through its receive inputs' logic.
if {$::design eq "er_channel"} {
    set_false_path -hold -from [get_ports rxf_pop]
}
set_placement_rc
set_dont_use $::env(PLACE_DONT_USE)
set block [ord::get_db_block]
set start [clock seconds]
hold_block_port_nets

# the ECO's extraction of the same wires; the SLVT swaps moved none
foreach corner {SS FF} {
    read_spef -corner $corner $level_dir/5_3_eco.spef
}

proc hold_line {label} {
    return [format "%s: hold WNS %.1f ps, %d endpoints under %s ps; setup WNS %.1f ps (%s, SS and FF)" $label \
        [expr {[sta::worst_slack_cmd min] / 1e-12}] \
        [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)]] \
        $::env(ECO_HOLD_MARGIN) [expr {[sta::worst_slack_cmd max] / 1e-12}] $::env(ECO_HOLD_MODE)]
}
set handle [open $level_dir/eco_hold_summary.txt w]
report_line $handle [hold_line "routed, $mode"]

# The route stage repairs hold in full rate only, and its setup repair and the
# SLVT swaps shortened shift paths to the ports by up to 52 ps (t12:
# scan_out[11] at -11.7 ps, FF). The top's inputs also need hold to spare for
# timing across both levels, whose port reference is the mean clock over the
# partitions' registers too, about 24 ps earlier at FF.
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}
set_level_routing_layers
global_route -start_incremental

# Slew on the routed wires. The SLVT ECO swaps drivers of nets over the
# limit, but a driver that is SLVT already keeps its slew, and a swap may not
# be enough: t16's sign-off found four pins over the cells' 320 ps at SS, on
# two-pin nets of 110 to 120 um (pass-through bits behind BUFx2, and a
# repeater behind a BUFx3 of SLVT). Each net still over ECO_SLEW_LIMIT at SS
# gets a buffer halfway between its driver and the loads over the limit.
# Clock, seam and constant nets are left alone.
set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
set slew_loads [dict create]
foreach name [eco_slew_violators] {
    set iterm [eco_find $block iterm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "slew violation on $name, which names no pin with a net"
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL" || [eco_constant_net $net]} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match "seam_buffer_*" [$driver getName]]} {
        continue
    }
    dict lappend slew_loads [$net getName] [list $iterm $name]
}
set slew_buffers 0
dict for {net_name iterms} $slew_loads {
    set net [$block findNet $net_name]
    lassign [[net_driver $net] getLocation] driver_x driver_y
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $iterms {
        lassign $load iterm name
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [get_pins $name]
    }
    set x [expr {($driver_x + $sum_x / [llength $iterms]) / 2}]
    set y [expr {($driver_y + $sum_y / [llength $iterms]) / 2}]
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $pins \
        -buffer_name eco_slew_buffer_$slew_buffers -net_name eco_slew_net_$slew_buffers
    # insert_buffer may append a number to the names it is given, so the
    # buffer is found as the new driver of the loads
    set buffer [net_driver [[lindex $iterms 0 0] getNet]]
    if {![string match "eco_slew_buffer_*" [$buffer getName]]} {
        error "no slew buffer ahead of [lindex $iterms 0 1]; its driver is [$buffer getName]"
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr slew_buffers
}
set left [llength [eco_slew_violators]]
report_line $handle "slew: $slew_buffers buffers on nets over $::env(ECO_SLEW_LIMIT) ps at SS (estimated); $left pins over after"

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_line $handle [hold_line "repaired, estimated on the new nets"]

# Only new and resized cells move. Legalizing everything moved 1,416 cells
# and sent 2,676 nets back to the router (t13's first try).
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
# ECO_CELL_PAD, where set, keeps the new cells that many sites from their
# neighbours. On t31's routed top the 144 new cells at the usual padding
# clustered beside the receive registers under the partitions' rxf_* pins,
# and the router kept the same 124 violations there through four tries, the
# last with every signal net's wires taken away.
if {[info exists ::env(ECO_CELL_PAD)] && $::env(ECO_CELL_PAD) ne ""} {
    set new_cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $places [$inst getName]]} {
            lappend new_cells [$inst getName]
        }
    }
    set new_cells [get_cells $new_cells]
    set_placement_padding -instances $new_cells -left $::env(ECO_CELL_PAD) -right $::env(ECO_CELL_PAD)
}
detailed_placement
if {[info exists new_cells]} {
    set_placement_padding -instances $new_cells -left 0 -right 0
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
# The legalizer keeps the padding between the cells it moves, but not
# towards locked cells, so the check judges overlaps, sites and rows alone.
# With padding it failed on 689 cells beside t29's 989 new hold buffers.
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# nets of new and moved cells lose their wires and are routed again
set touched {}
set added 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name]} {
        if {[dict get $places $name] eq [$inst getLocation]} {
            continue
        }
        incr moved
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend touched $net
        }
    }
}
set touched [sort_by_name $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
report_line $handle "$added cells added, $moved moved, [llength $touched] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $level_dir/5_4_congestion.rpt
global_connect

# The router can stop on a pin of an untouched net with no access point
# (DRT-1231), as it did on a scan-enable pin in t13's first try. That net's
# wires go too, and the router runs again. A try that ends with violations
# (t14's second try kept 28, shorts and spacing between new and old nets)
# sends the nets that the report names back to the router. After four tries
# the stage fails rather than write a database with violations.
proc free_nets {nets} {
    set freed 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr freed
        }
    }
    return $freed
}
set route_start [clock seconds]
set log $level_dir/logs/eco_hold.log
set drc_file $level_dir/5_4_route_drc.rpt
set tries 4
for {set attempt 1} {1} {incr attempt} {
    set seen [file size $log]
    file delete -force $drc_file
    if {[catch {detailed_route -output_drc $drc_file -droute_end_iter 64 -verbose 1} message]} {
        if {$attempt >= $tries || ![string match "*DRT-1231*" $message]} {
            error $message
        }
        set handle_log [open $log r]
        seek $handle_log $seen
        set text [read $handle_log]
        close $handle_log
        set names {}
        foreach {match name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
            lappend names $name
        }
        set nets {}
        foreach name [lsort -unique $names] {
            set iterm [eco_find $block iterm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "DRT-1231 on $name, which names no pin with a net"
            }
            lappend nets [$iterm getNet]
        }
        set freed [free_nets [sort_by_name $nets]]
        if {$freed == 0} {
            error $message
        }
        report_line $handle "detailed route try $attempt stopped on DRT-1231; [llength $names] pins, $freed nets to route again"
        continue
    }
    set violations 0
    set names {}
    if {[file exists $drc_file]} {
        set drc [open $drc_file r]
        set text [read $drc]
        close $drc
        set violations [regexp -all -line {^\s*violation type} $text]
        foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
            lappend names $name
        }
    }
    if {$violations == 0} {
        break
    }
    if {$attempt >= $tries} {
        error "detailed route ended with $violations violations after $attempt tries, see $drc_file"
    }
    set nets {}
    foreach name [lsort -unique $names] {
        set net [eco_find $block net $name]
        if {$net eq "NULL"} {
            error "router violation on net $name, which names no net"
        }
        lappend nets $net
    }
    set freed [free_nets [sort_by_name $nets]]
    if {$freed == 0} {
        error "detailed route ended with $violations violations on no net with wires, see $drc_file"
    }
    report_line $handle "detailed route try $attempt ended with $violations violations; $freed nets to route again"
}
report_line $handle "detailed route [expr {[clock seconds] - $route_start}] s, $violations router violations"
report_line $handle "eco hold: [expr {[clock seconds] - $start}] s"
close $handle
write_db $level_dir/5_4_eco_hold.odb
