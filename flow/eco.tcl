# Engineering change on the routed database: cells on setup-failing paths
# take their SLVT twin. ASAP7's R, L and SL cells share one footprint and one
# pin layout, so the routing stays as it is and only the stream changes.
# Registers, clock cells and the seam cells keep their masters.
#
# Two sessions: the first finds the swaps on extracted parasitics and writes
# them to a file; the second applies them to the routed database as it was.
# Extraction drops the router's patches, and a database written after it left
# 10 M2 patches out of the stream (run t06).
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_names.tcl

# A second round runs after the hold ECO, whose buffers are placed on shift
# hold alone and can cost full-mode setup. It keeps every hold buffer's master.
set after_hold [expr {[info exists ::env(ECO_AFTER_HOLD)] && $::env(ECO_AFTER_HOLD)}]
if {$after_hold} {
    set eco_source 5_4_eco_hold.odb
    set eco_stem 5_5_eco_setup
    set summary_file $level_dir/eco_setup_summary.txt
} else {
    set eco_source 5_2_route.odb
    set eco_stem 5_3_eco
    set summary_file $level_dir/eco_summary.txt
}
set swaps_file $level_dir/${eco_stem}_swaps.tcl

if {[info exists ::env(ECO_APPLY)]} {
    read_db $level_dir/$eco_source
    set block [ord::get_db_block]
    set count 0
    source $swaps_file
    foreach {name master} $eco_swaps {
        set inst [$block findInst $name]
        set twin [[ord::get_db] findMaster $master]
        if {$inst eq "NULL" || $twin eq "NULL"} {
            error "eco swap $name to $master: no such instance or master"
        }
        $inst swapMaster $twin
        incr count
    }
    set handle [open $summary_file a]
    report_line $handle "applied $count swaps to [file tail $level_dir]/$eco_source"

    # The recovery's LVT twins were judged in full mode. In half mode the
    # transmit tree has other latencies, so each is timed again there, on the
    # same extracted wires, and goes back to SLVT below the margin. A revert
    # only takes delay out, so no path of full mode loses slack by it.
    set recovered {}
    foreach {name master} $eco_swaps {
        if {[string match "*_ASAP7_75t_L" $master]} {
            lappend recovered $name
        }
    }
    if {[llength $recovered] > 0} {
        define_corners SS FF
        source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
        foreach corner {SS FF} {
            foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner)] {
                read_liberty -corner $corner $lib
            }
            read_spef -corner $corner $level_dir/${eco_stem}.spef
        }
        set ::clock_tree_built 1
        read_mode_sdc half
        set_propagated_clock [all_clocks]
        hold_seam_outputs
        set ::db [ord::get_db]
        source $::env(FLOW_DIR)/vt_recover.tcl
        set reverted 0
        foreach name [lsort -unique $recovered] {
            set inst [$block findInst $name]
            set slack [output_slack $inst]
            if {$slack ne "" && $slack < $::env(ECO_RECOVER_MARGIN)} {
                regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base
                $inst swapMaster [$::db findMaster ${base}_ASAP7_75t_SL]
                incr reverted
            }
        }
        report_line $handle [format "half mode: %d of %d recovered cells back to SLVT under %s ps; setup WNS %.1f ps, hold WNS %.1f ps (half, SS and FF)" \
            $reverted [llength [lsort -unique $recovered]] $::env(ECO_RECOVER_MARGIN) \
            [expr {[sta::worst_slack_cmd max] / 1e-12}] [expr {[sta::worst_slack_cmd min] / 1e-12}]]
    }

    # The swaps were judged in full mode, where hold is timed with them. The
    # hold ECO's mode is timed again here, and a miss stops the stage.
    if {$after_hold} {
        define_corners SS FF
        source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
        foreach corner {SS FF} {
            foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner)] {
                read_liberty -corner $corner $lib
            }
            read_spef -corner $corner $level_dir/${eco_stem}.spef
        }
        set ::clock_tree_built 1
        read_mode_sdc $::env(ECO_HOLD_MODE)
        set_propagated_clock [all_clocks]
        hold_seam_outputs
        set hold_paths [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
        if {[llength $hold_paths] == 0} {
            error "eco after hold: no hold path timed in $::env(ECO_HOLD_MODE) mode"
        }
        set hold_worst [expr {[[lindex $hold_paths 0] slack] / 1e-12}]
        report_line $handle [format "%s mode after the swaps: hold WNS %.1f ps (SS and FF)" $::env(ECO_HOLD_MODE) $hold_worst]
        if {$hold_worst < 0} {
            close $handle
            error [format "eco after hold: the swaps leave %s hold at %.1f ps" $::env(ECO_HOLD_MODE) $hold_worst]
        }
    }
    report_vt_mix $handle
    close $handle
    write_db $level_dir/${eco_stem}.odb
    exit
}

define_corners SS FF
read_db $level_dir/$eco_source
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
set block [ord::get_db_block]
set db [ord::get_db]
set start [clock seconds]

# parasitics of the routed wires; ASAP7 has one set of rules for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level_dir/${eco_stem}.spef
foreach corner {SS FF} {
    read_spef -corner $corner $level_dir/${eco_stem}.spef
}

proc timing_line {label} {
    return [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps (full, SS and FF)" $label \
        [expr {[sta::worst_slack_cmd max] / 1e-12}] [expr {[sta::total_negative_slack_cmd max] / 1e-12}] \
        [expr {[sta::worst_slack_cmd min] / 1e-12}]]
}

# the SLVT twin of a combinational cell, or "" if it has none or must stay
proc faster_twin {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base]} {
        return ""
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TAP|FILL|DECAP|TIE)} $base]} {
        return ""
    }
    if {[$master isBlock] || [$inst isDoNotTouch]} {
        return ""
    }
    if {$::after_hold && [string match "hold*" [$inst getName]]} {
        return ""
    }
    set twin [$::db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
        return ""
    }
    return $twin
}

set handle [open $summary_file w]
report_line $handle [timing_line "routed"]
# find_timing_paths takes the library's time unit, ps in ASAP7
set margin $::env(ECO_SETUP_MARGIN)
set swapped 0
set swaps {}
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack]
    set changed 0
    foreach path_end $paths {
        # the data path only, from the endpoint back to the launching pin
        set start_pin [get_full_name [[[$path_end path] start_path] pin]]
        foreach pin [[$path_end path] pins] {
            if {[get_full_name $pin] eq $start_pin} {
                break
            }
            if {[$pin instance] eq "NULL"} {
                continue
            }
            set inst [$block findInst [get_full_name [$pin instance]]]
            if {$inst eq "NULL"} {
                continue
            }
            set twin [faster_twin $inst]
            if {$twin ne ""} {
                $inst swapMaster $twin
                lappend swaps [$inst getName] [$twin getName]
                incr changed
            }
        }
    }
    report_line $handle [format "round %d: %d paths within %.0f ps, %d cells to SLVT; %s" $round [llength $paths] \
        $margin $changed [timing_line "after"]]
    incr swapped $changed
    if {$changed == 0} {
        break
    }
}

# slew on the routed wires
# Two nets of 8 and 47 loads came out of routing at 323 to 330 ps of slew
# against the cells' 320, though the route stage's repair kept a 35% margin
# (run t11). Below ECO_SLEW_LIMIT, their drivers take the SLVT twin, which
# drives harder on the same footprint.
set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
set over [eco_slew_violators]
set slew_swaps 0
foreach name $over {
    # The timer prints names without the database's escapes, and a lookup of
    # them as printed found none of t16's pass-through pins, which the ECO
    # then left alone at 350 to 358 ps.
    set iterm [eco_find $block iterm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "slew violation on $name, which names no pin with a net"
    }
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {[$net getSigType] eq "CLOCK" || [eco_constant_net $net] || [string match "seam_buffer_*" [$driver getName]]} {
        continue
    }
    set twin [faster_twin $driver]
    if {$twin ne ""} {
        $driver swapMaster $twin
        lappend swaps [$driver getName] [$twin getName]
        incr slew_swaps
    }
}
set left [eco_slew_violators]
report_line $handle [format "slew: %d pins over %s ps, %d drivers to SLVT; %d pins over after: %s" [llength $over] \
    $::env(ECO_SLEW_LIMIT) $slew_swaps [llength $left] [join [lrange $left 0 9] " "]]
report_line $handle [timing_line "after the slew swaps"]
incr swapped $slew_swaps

report_line $handle "eco: $swapped cells to SLVT in [expr {[clock seconds] - $start}] s"

# Vt recovery (flow/vt_recover.tcl), after the swaps above
if {$::env(ECO_RECOVER_MARGIN) ne ""} {
    source $::env(FLOW_DIR)/vt_recover.tcl
    set before [sta::worst_slack_cmd max]
    set recover_start [clock seconds]
    set recovered [vt_recover $block $::env(ECO_RECOVER_MARGIN)]
    lappend swaps {*}$recovered
    report_line $handle [format "recovery: %d SLVT cells to LVT of %d with %s ps to spare, %d kept; setup WNS %.1f ps before, %.1f ps after (full, SS and FF), %d s" \
        [expr {[llength $recovered] / 2}] $::vt_recover_tried $::env(ECO_RECOVER_MARGIN) $::vt_recover_kept \
        [expr {$before / 1e-12}] [expr {[sta::worst_slack_cmd max] / 1e-12}] [expr {[clock seconds] - $recover_start}]]
    report_line $handle [timing_line "after the recovery"]
}
close $handle

set out [open $swaps_file w]
puts $out "# Written by flow/eco.tcl: instance and new master of each swap, SLVT twins first, then the recovery's LVT twins"
puts $out "set eco_swaps {"
foreach {name master} $swaps {
    puts $out "    [list $name $master]"
}
puts $out "}"
close $out
