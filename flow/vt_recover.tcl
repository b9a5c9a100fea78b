# Vt recovery on a timed database: SLVT cells with setup slack to spare take
# their LVT twin. ASAP7's SL and L cells share one footprint and one pin
# layout, so routing stays as it is.
#
# Cells are tried one at a time, from the most slack down. A swap stands only
# while the worst setup slack through the cell's output pins stays at or above
# the margin; every path whose slack a swap changes runs through that cell, so
# no path ends below the margin that was not below it before. A slower cell
# only adds delay to data paths, so hold slack grows or stays. A swap that
# takes an output's slew over vt_recover_slew (ps) is undone too, so that the
# slew limits keep their margin. Registers, clock cells, seam cells and
# don't-touch cells keep their masters.
set vt_recover_slew 200

# the LVT twin of a combinational SLVT cell, or "" if it has none or must stay
proc slower_twin {inst} {
    set master [$inst getMaster]
    if {![regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base]} {
        return ""
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TAP|FILL|DECAP|TIE)} $base]} {
        return ""
    }
    if {[$master isBlock] || [$inst isDoNotTouch]} {
        return ""
    }
    if {[regexp {^(clkbuf|clkload|tx_seam_leaf|tx_fwd_|tx_clk_out|sram_clock_|seam_buffer_|u_clk_|u_rate_|u_tx_test_mux|u_tx_fwd|u_divider)} \
             [$inst getName]]} {
        return ""
    }
    set twin [$::db findMaster ${base}_ASAP7_75t_L]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
        return ""
    }
    return $twin
}

# worst setup slack through the instance's output pins, in the library's unit
# (ps), or "" where a pin is on a clock network or no path passes
proc output_slack {inst} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$iterm getName]]
        if {[sta::is_clock $pin]} {
            return ""
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF" || $slack > 1e6} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# worst slew at the instance's output pins, in ps
proc output_slew {inst} {
    set worst 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$iterm getName]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

# Returns the list {instance master ...} of the swaps that stand.
proc vt_recover {block margin} {
    set candidates {}
    foreach inst [$block getInsts] {
        set twin [slower_twin $inst]
        if {$twin eq ""} {
            continue
        }
        set slack [output_slack $inst]
        if {$slack eq "" || $slack < $margin} {
            continue
        }
        lappend candidates [list $slack [$inst getName] $inst $twin]
    }
    set swaps {}
    set kept 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate before name inst twin
        set master [$inst getMaster]
        $inst swapMaster $twin
        set after [output_slack $inst]
        if {$after eq "" || $after < $margin || [output_slew $inst] > $::vt_recover_slew} {
            $inst swapMaster $master
            incr kept
            continue
        }
        lappend swaps $name [$twin getName]
    }
    set ::vt_recover_tried [llength $candidates]
    set ::vt_recover_kept $kept
    return $swaps
}
