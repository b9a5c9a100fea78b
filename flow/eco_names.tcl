# Names in the ECO stages. The database keeps the escapes of the netlist's
# names (u_iq1.input_flit\[45\]$_DFF_P_), the router prints them so, and the
# timer prints them without (u_pt_east.q[242]$_DFF_P_/D). A name is looked up
# as given, with its brackets escaped, and with its backslashes dropped.
proc eco_name_candidates {name} {
    set plain [string map {\\ {}} $name]
    return [lsort -unique [list $name $plain [string map {[ \\[ ] \\]} $plain]]]
}

# a pin INST/TERM or a net NAME of the block, or NULL
proc eco_find {block kind name} {
    foreach candidate [eco_name_candidates $name] {
        if {$kind eq "net"} {
            set found [$block findNet $candidate]
        } else {
            set slash [string last / $candidate]
            set inst [$block findInst [string range $candidate 0 [expr {$slash - 1}]]]
            set found NULL
            if {$inst ne "NULL"} {
                set found [$inst findITerm [string range $candidate [expr {$slash + 1}] end]]
            }
        }
        if {$found ne "NULL"} {
            return $found
        }
    }
    return NULL
}

# pins over the max transition set on the design, from the timer's report
proc eco_slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    set count [sta::max_slew_violation_count]
    if {$count > 0 && ![llength $pins]} {
        error "report_check_types shows $count slew violations, and none of its lines parsed"
    }
    return [lsort -unique $pins]
}

# a net that only a tie cell drives is constant, and its slew is no matter
proc eco_constant_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match "TIE*" [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
