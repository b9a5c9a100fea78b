# Procedures shared by the OpenROAD stages

set design $::env(DESIGN)
set level_dir $::env(LEVEL_DIR)
set_thread_count $::env(NUM_THREADS)

proc read_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}

proc read_libs {corner} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner)] {
        read_liberty $lib
    }
}

# An SDC name that matches nothing stops the stage. OpenSTA only warns, so
# we catch its warnings while the file is read.
proc read_sdc_strict {file} {
    if {![file exists $file]} {
        error "SDC $file is missing"
    }
    set ::sdc_misses {}
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message] || [string match "no valid objects*" $message]} {
            lappend ::sdc_misses "STA-$id $message"
        }
        ::sta::sta_warn_plain $id $message
    }
    set status [catch {read_sdc $file} result]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_plain ::sta::sta_warn
    if {$status} {
        error "reading $file failed: $result"
    }
    if {[llength $::sdc_misses] > 0} {
        foreach miss $::sdc_misses {
            puts "SDC miss: $miss"
        }
        error "[llength $::sdc_misses] SDC names in $file match nothing"
    }
}

# The SDC reads the mode from this global and from MODE in the environment.
proc read_mode_sdc {mode} {
    set ::mode $mode
    set ::env(MODE) $mode
    read_sdc_strict $::env(SDC_FILE)
}

# The modes hold scan_en and test_mode by case analysis, and repair_design
# leaves constant nets alone. We free both pins while it runs, so that
# scan_en gets its buffer tree, and hold them again for timing repair.
proc repair_design_with_test_pins {{slew_margin 20}} {
    set test_pins [get_ports {scan_en test_mode}]
    set held [expr {$::mode eq "shift" ? 1 : 0}]
    unset_case_analysis $test_pins
    repair_design -slew_margin $slew_margin -cap_margin 20
    set_case_analysis $held $test_pins
}

# Seam nets: at the top, the nets of the seam port buffers that the
# floorplan placed under the seam pins, and each rx_clkN net, which runs from
# its port to its partition's pin with no cell. Repair leaves them alone.
proc block_port_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        if {[string match "seam_buffer_*" [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[regexp {^rx_clk[0-9]+$} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    return $nets
}
proc hold_block_port_nets {} {
    set nets [block_port_nets]
    foreach net $nets {
        $net setDoNotTouch 1
    }
    puts "[llength $nets] seam nets kept"
}
proc hold_seam_outputs {} {
    if {$::design eq "er_channel"} {
        set_false_path -to [get_ports {so_* tx_clk}]
        set_dont_touch [get_cells {tx_seam_leaf tx_fwd_delay u_tx_fwd.u_nor tx_clk_out}]
    } else {
        set_false_path -to [get_ports {so* tx_clk*}]
    }
}

proc load_checkpoint {odb {corner SS} {mode full}} {
    read_db $odb
    read_libs $corner
    read_mode_sdc $mode
}

proc set_placement_rc {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    # M5 tree wires instead of the platform's 51 ohm/um clock estimate
    set_wire_rc -clock -layer M5
}

proc set_level_routing_layers {} {
    set top $::env(MAX_ROUTING_LAYER)
    set_routing_layers -signal M2-$top -clock M4-$top
    set_global_routing_layer_adjustment M2-$top 0.25
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu_value} {
    return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value grid} {
    return [expr {round(double($value) / $grid) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor(double($value) / $grid + 1e-9) * $grid}]
}

proc report_line {handle args} {
    set text [join $args]
    puts $text
    puts $handle $text
}

# Worst setup paths with the number of cells between start and end
proc pin_owner {pin} {
    set inst [$pin instance]
    if {$inst eq "NULL" || [get_full_name $inst] eq ""} {
        return [get_full_name $pin]
    }
    return [get_full_name $inst]
}

proc report_worst_paths {handle count} {
    set paths [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack]
    report_line $handle [format "  %-9s %-6s %-56s %s" slack depth startpoint endpoint]
    set shown 0
    foreach path_end $paths {
        if {$shown >= $count} {
            break
        }
        set end_name [get_full_name [$path_end pin]]
        set start_pin [[[$path_end path] start_path] pin]
        set start [pin_owner $start_pin]
        set end [pin_owner [$path_end pin]]
        set cells {}
        foreach pin [[$path_end path] pins] {
            set owner [pin_owner $pin]
            if {$pin eq $start_pin || [get_full_name $pin] eq [get_full_name $start_pin]} {
                break
            }
            if {[$pin instance] ne "NULL" && $owner ne $end && $owner ni $cells} {
                lappend cells $owner
            }
        }
        report_line $handle [format "  %-9.1f %-6d %-56s %s" [expr {[$path_end slack] / 1e-12}] \
            [llength $cells] $start $end_name]
        incr shown
    }
}

proc report_mode_timing {handle mode} {
    set wns [expr {[sta::worst_slack_cmd max] / 1e-12}]
    set tns [expr {[sta::total_negative_slack_cmd max] / 1e-12}]
    report_line $handle [format "mode %s: WNS %.1f ps, TNS %.1f ps (setup at SS, ideal clocks)" $mode $wns $tns]
    set groups {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set clock [$path_end target_clk]
        set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
        if {[$path_end is_path_delay]} {
            set name "max_delay to $name"
        }
        lappend groups [format "%s %.1f" $name [expr {[$path_end slack] / 1e-12}]]
    }
    report_line $handle "mode $mode: worst slack by capturing clock: [join $groups {, }]"
    report_worst_paths $handle 10
}

# check_setup also lists endpoints that only a set_max_delay constrains, so
# each candidate is kept only when report_checks finds no constrained path to
# it. A port where a clock is defined, such as the forwarded tx_clk, carries
# that clock and is no data endpoint.
proc unconstrained_endpoints {} {
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_sources [get_full_name $source]
        }
    }
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set text [sta::redirect_string_end]
    set names {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s+(\S+)} $line -> name] || $name in $clock_sources} {
            continue
        }
        set object [get_pins -quiet $name]
        if {![llength $object]} {
            set object [get_ports -quiet $name]
        }
        set constrained 0
        foreach path_end [find_timing_paths -path_delay max -to $object -unconstrained] {
            if {![$path_end is_unconstrained]} {
                set constrained 1
            }
        }
        if {!$constrained} {
            lappend names $name
        }
    }
    return $names
}

proc report_vt_mix {handle} {
    set counts [dict create R 0 L 0 SL 0]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
            dict incr counts $vt
            incr total
        }
    }
    report_line $handle [format "Vt mix: RVT %d, LVT %d, SLVT %d (SLVT %.1f %% of %d cells)" \
        [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
        [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0}] $total]
}

# Database handles carry addresses, so lists of them are put in name order
# before they are walked; a walk in address order changes the database from
# run to run.
proc sort_by_name {objects} {
    set pairs {}
    foreach object $objects {
        lappend pairs [list [$object getName] $object]
    }
    set sorted {}
    foreach pair [lsort -dictionary -unique -index 0 $pairs] {
        lappend sorted [lindex $pair 1]
    }
    return $sorted
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driving cell"
}
