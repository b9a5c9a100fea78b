# Flat timing across the hierarchy, one mode and corner a session, or the table of all sessions

if {![info exists ::error_prefix]} {
    set ::error_prefix "FLAT TIMING ERROR"
}

# set_clock_uncertainty given to both checks (uncertainty_guard_*)
source [file join [file dirname [file normalize [info script]]] sdc_uncertainty_guard.tcl]

proc fail {message} {
    puts stderr "$::error_prefix: $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

proc need_file {path what} {
    if {![file isfile $path]} {
        fail "$what $path is missing"
    }
    if {[file size $path] == 0} {
        fail "$what $path is empty"
    }
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds / 1e-12}]]
}

# table of all sessions
proc collect_table {} {
    set fragments [setting FLAT_OUT]
    set report [setting FLAT_REPORT]
    set table [file rootname $report].tsv
    set rows {}
    set paths {}
    foreach mode [setting FLAT_MODES] {
        foreach corner [setting FLAT_CORNERS] {
            set fragment $fragments/${mode}_$corner.tsv
            if {![file isfile $fragment]} {
                fail "no result for mode $mode at $corner ($fragment): that session did not finish"
            }
            set handle [open $fragment]
            set found 0
            foreach line [split [string trim [read $handle]] "\n"] {
                set fields [split $line "\t"]
                switch [lindex $fields 0] {
                    summary {
                        lappend rows [lrange $fields 1 end]
                        set found 1
                    }
                    path {
                        lappend paths [lrange $fields 1 end]
                    }
                }
            }
            close $handle
            if {!$found} {
                fail "$fragment holds no summary row"
            }
        }
    }

    file mkdir [file dirname $report]
    set columns {mode corner setup_wns_ps setup_tns_ps setup_failing hold_wns_ps hold_tns_ps hold_failing endpoints unannotated_nets runtime_s}
    set handle [open $table w]
    puts $handle [join $columns "\t"]
    foreach row $rows {
        puts $handle [join $row "\t"]
    }
    close $handle

    set handle [open $report w]
    puts $handle "Flat timing of [setting FLAT_TOP] with propagated clocks (times in ps)"
    puts $handle ""
    puts $handle [format "%-6s %-6s %10s %12s %8s %10s %12s %8s %10s %12s" \
        mode corner "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing endpoints "no RC nets"]
    foreach row $rows {
        lassign $row mode corner setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing endpoints unannotated
        puts $handle [format "%-6s %-6s %10s %12s %8s %10s %12s %8s %10s %12s" \
            $mode $corner $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing $endpoints $unannotated]
    }
    puts $handle ""
    puts $handle "Worst paths"
    puts $handle [format "%-6s %-6s %-5s %9s  %-14s %s" mode corner check slack clock "startpoint -> endpoint"]
    foreach path $paths {
        lassign $path mode corner check slack start end clock
        puts $handle [format "%-6s %-6s %-5s %9s  %-14s %s -> %s" $mode $corner $check $slack $clock $start $end]
    }
    close $handle
    puts "wrote $report and $table"
}

if {[info exists ::env(FLAT_COLLECT)]} {
    collect_table
    exit 0
}

# Library and SPEF readers report misses only as warnings. We collect
# what they print and stop on the ones that mean a name did not match.
proc captured {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$status} {
        fail "$script: $result"
    }
    return $text
}

proc read_sdc_strict {file} {
    set ::sdc_misses {}
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message] || [string match "no valid objects*" $message]} {
            lappend ::sdc_misses "STA-$id $message"
        }
        ::sta::sta_warn_plain $id $message
    }
    uncertainty_guard_start
    set status [catch {read_sdc $file} result]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_plain ::sta::sta_warn
    lassign [uncertainty_guard_verdict "flat, $::env(MODE)"] uncertainty_ok uncertainty_line
    if {$status} {
        fail "reading $file failed: $result"
    }
    puts $uncertainty_line
    if {!$uncertainty_ok} {
        fail $uncertainty_line
    }
    if {[llength $::sdc_misses]} {
        foreach miss $::sdc_misses {
            puts "SDC miss: $miss"
        }
        fail "[llength $::sdc_misses] names in $file match nothing"
    }
}

# Drivers without parasitics, leaving out those whose net has no load
# (a tree buffer left over by the tree builder, an unused input).
proc unannotated_nets {} {
    set text [captured {report_parasitic_annotation -report_unannotated}]
    set names {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
        } else {
            set net [get_nets -quiet $name]
        }
        if {![llength $net]} {
            continue
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
        if {!([llength $loads] || [llength $ports])} {
            continue
        }
        # The seam pins of the top lie on their partition pins, so the top's
        # extraction has no wire for those nets, and the partition's SPEF does
        # not reach the flat net from the top's side. They are counted apart.
        set full_name [get_full_name $net]
        if {[regexp {^(u_ch\d/)?(rx_clk\d?|rx_rst_n\d?|tx_clk\d?|s[io]\d?_\w+(\[\d+\])?)$} $full_name]} {
            lappend ::abutting $full_name
            continue
        }
        lappend names $full_name
    }
    return $names
}

proc load_flat_design {corner mode} {
    set ::session_start [clock seconds]
    set ::flat_top [setting FLAT_TOP blansko_er]
    set ::partitions [expr {[info exists ::env(PARTITIONS)] ? $::env(PARTITIONS) : {u_ch0 u_ch1 u_ch2 u_ch3}}]
    if {$corner ni {SS FF TT}} {
        fail "CORNER must be SS, FF or TT, not '$corner'"
    }
    if {$mode ni {full half shift}} {
        fail "MODE must be full, half or shift, not '$mode'"
    }

    # inputs
    set libs [concat [setting LIBS_$corner] [setting SRAM_LIB]]
    set netlists [setting FLAT_NETLISTS]
    set top_spef [setting TOP_SPEF]
    set sdc [setting SDC_FILE]
    foreach lib $libs {
        need_file $lib Liberty
    }
    foreach netlist $netlists {
        need_file $netlist netlist
    }
    need_file $top_spef "top SPEF"
    if {[llength $::partitions]} {
        set partition_spef [setting PARTITION_SPEF]
        need_file $partition_spef "partition SPEF"
    }
    need_file $sdc SDC

    # libraries and netlists
    suppress_msg 1212
    foreach lib $libs {
        read_liberty $lib
    }
    foreach netlist $netlists {
        read_verilog $netlist
    }
    if {![link_design $::flat_top]} {
        fail "$::flat_top does not link"
    }

    # Physical-only cells have no Liberty view. Anything else without one
    # is a cell or module that no file defines.
    set unlinked {}
    foreach inst [sta::network_leaf_instances] {
        if {[$inst liberty_cell] eq "NULL"} {
            set master [[$inst cell] name]
            if {![string match FILLER* $master] && ![string match TAPCELL* $master]} {
                dict lappend unlinked $master [get_full_name $inst]
            }
        }
    }
    dict for {master names} $unlinked {
        puts "unlinked: $master ([llength $names] instances, first [lindex $names 0])"
    }
    if {[dict size $unlinked]} {
        fail "[dict size $unlinked] masters have no Liberty cell or module: [dict keys $unlinked]"
    }
    foreach partition $::partitions {
        set inst [get_cells -quiet $partition]
        if {![llength $inst]} {
            fail "partition instance $partition is not in the netlist"
        }
        if {[$inst is_leaf]} {
            fail "$partition is a leaf cell, not a hierarchical instance"
        }
    }
    set ::leaf_count [llength [sta::network_leaf_instances]]
    puts "linked $::flat_top: $::leaf_count leaf instances, partitions [join $::partitions {, }]"

    # parasitics, the top's first, since each partition's boundary nets join the top's networks
    set spef_warnings {}
    set text [captured {read_spef $top_spef}]
    foreach partition $::partitions {
        append text [captured {read_spef -path $partition $partition_spef}]
    }
    foreach line [split $text "\n"] {
        if {[string match Warning* $line] && [regexp {not found|not connected|no name map} $line]} {
            lappend spef_warnings $line
        }
    }
    if {[llength $spef_warnings]} {
        fail "[llength $spef_warnings] SPEF names match nothing in the netlist, first: [lindex $spef_warnings 0]"
    }
    set ::abutting {}
    set ::unannotated [unannotated_nets]
    set limit [setting MAX_UNANNOTATED 10]
    puts "seam nets abutting a partition pin, without parasitics: [llength $::abutting]"
    puts "nets with loads and no parasitics: [llength $::unannotated]"
    foreach name [lrange $::unannotated 0 19] {
        puts "  no parasitics: $name"
    }
    if {[llength $::unannotated] > $limit} {
        fail "[llength $::unannotated] loaded nets have no parasitics (limit $limit)"
    }

    # constraints, after the parasitics, since port budgets follow the mean clock arrival
    set ::clock_tree_built 1
    set ::mode $mode
    set ::env(MODE) $mode
    read_sdc_strict $sdc
    set_propagated_clock [all_clocks]
    if {![llength [all_clocks]]} {
        fail "$sdc defines no clock in mode $mode"
    }

    # The top SDC takes its flat branch only when it finds the rate mux under u_ch0.
    if {[llength $::partitions]} {
        if {$mode eq "shift"} {
            if {[llength [get_clocks -quiet rx_clk*]]} {
                fail "$sdc took its hardened-partition branch on the flat netlist (rx_clkN clocks in shift)"
            }
        } else {
            foreach partition $::partitions {
                regexp {(\d+)$} $partition -> n
                if {![llength [get_clocks -quiet tx_clk${n}_mux]]} {
                    fail "$sdc took its hardened-partition branch on the flat netlist (no tx_clk${n}_mux)"
                }
            }
        }
    }
}

if {[info exists ::flat_load_only]} {
    return
}

set corner [setting CORNER]
set mode [setting MODE]
set fragments [setting FLAT_OUT]
set path_count [setting PATH_COUNT 5]
load_flat_design $corner $mode

# slack
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
if {$setup_wns > 1e20 || $hold_wns > 1e20} {
    fail "no constrained setup or hold path in mode $mode at $corner"
}
set summary [list summary $mode $corner [ps $setup_wns] [ps [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max] [ps $hold_wns] [ps [sta::total_negative_slack_cmd min]] \
    [sta::endpoint_violation_count min] [sta::endpoint_count] [llength $::unannotated] \
    [expr {[clock seconds] - $::session_start}]]

# Worst paths. A new path search frees the previous one's path ends, so
# each list is read before the next search.
set rows [list [join $summary "\t"]]
foreach {check delay} {setup max hold min} {
    set ranked {}
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count $path_count -sort_by_slack] {
        lappend ranked [list [$path_end slack] $path_end]
    }
    if {![llength $ranked]} {
        fail "no $check paths found in mode $mode at $corner"
    }
    foreach pair [lrange [lsort -real -index 0 $ranked] 0 [expr {$path_count - 1}]] {
        set path_end [lindex $pair 1]
        set clock [get_property $path_end endpoint_clock]
        set clock_name [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
        lappend rows [join [list path $mode $corner $check [ps [$path_end slack]] \
            [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]] $clock_name] "\t"]
    }
}

file mkdir $fragments
set handle [open $fragments/${mode}_$corner.tsv w]
puts $handle [join $rows "\n"]
close $handle
puts [join [lrange $summary 1 end] " "]
