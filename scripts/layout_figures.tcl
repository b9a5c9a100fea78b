# Outline, utilization, cell counts and Vt share of one level's final database, or the table of all levels

proc fail {message} {
    puts stderr "LAYOUT FIGURES ERROR: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

set slvt_limit 25.0

# table of all levels
if {[info exists ::env(LAYOUT_COLLECT)]} {
    set report [setting LAYOUT_REPORT]
    set lines {}
    set failed 0
    foreach level [setting LAYOUT_LEVELS] {
        set fragment [setting LAYOUT_OUT]/$level.tsv
        if {![file isfile $fragment]} {
            fail "no figures for $level ($fragment): that session did not finish"
        }
        set handle [open $fragment]
        set rows [split [string trim [read $handle]] "\n"]
        close $handle
        lappend lines "" "$level"
        foreach row $rows {
            lassign [split $row "\t"] item value target status
            lappend lines [format "  %-44s %14s %8s  %s" $item $value $target $status]
            if {$status eq "FAIL"} {
                incr failed
            }
        }
    }
    file mkdir [file dirname $report]
    set handle [open $report w]
    puts $handle "Layout figures of the final databases (lengths in um, areas in um2)"
    puts $handle [join $lines "\n"]
    puts $handle ""
    puts $handle "$failed rows FAIL"
    close $handle
    puts "wrote $report ($failed rows FAIL)"
    exit 0
}

set level [setting LEVEL_NAME]
set odb [setting LAYOUT_ODB]
if {![file isfile $odb]} {
    fail "database $odb is missing"
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$odb holds no design"
}
if {[$block getName] ne $level} {
    fail "$odb holds [$block getName], not $level"
}
set unit [expr {double([$block getDbUnitsPerMicron])}]

# outlines
set rows {}
proc add_row {item value {target ""} {status ""}} {
    lappend ::rows [join [list $item $value $target $status] "\t"]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area 0.0
foreach {name box} [list die $die core $core] {
    set width [expr {[$box dx] / $unit}]
    set height [expr {[$box dy] / $unit}]
    set area [expr {$width * $height}]
    if {$area <= 0} {
        fail "$level has no $name area"
    }
    if {$name eq "core"} {
        set core_area $area
    }
    add_row "$name width" [format %.2f $width]
    add_row "$name height" [format %.2f $height]
    add_row "$name area" [format %.1f $area]
}

# cells by kind; taps count towards utilization as in the flow, fillers not at all
set counts [dict create standard 0 slvt 0 taps 0 fillers 0 macros 0]
set areas [dict create standard 0.0 slvt 0.0 taps 0.0 macros 0.0]
set macro_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
    set type [$master getType]
    if {[$master isBlock]} {
        set kind macros
        dict incr macro_masters [$master getName]
    } elseif {$type eq "CORE_SPACER"} {
        dict incr counts fillers
        continue
    } elseif {$type eq "CORE_WELLTAP"} {
        set kind taps
    } elseif {[string match CORE* $type]} {
        set kind standard
        if {[string match *_SL [$master getName]]} {
            dict incr counts slvt
            dict set areas slvt [expr {[dict get $areas slvt] + $area}]
        }
    } else {
        fail "[$inst getName] has master [$master getName] of type $type, which we don't count"
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set standard [dict get $counts standard]
if {$standard == 0} {
    fail "$level has no standard cells"
}

# utilization
set cell_area [expr {[dict get $areas standard] + [dict get $areas taps]}]
set macro_area [dict get $areas macros]
set free_area [expr {$core_area - $macro_area}]
add_row "standard cell area (taps included)" [format %.1f $cell_area]
add_row "macro area" [format %.1f $macro_area]
add_row "utilization, cells and macros over core" [format "%.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
add_row "utilization, cells over core less macros" [format "%.1f %%" [expr {100.0 * $cell_area / $free_area}]]

# counts
add_row "standard cells" $standard
add_row "tap cells" [dict get $counts taps]
add_row "filler cells" [dict get $counts fillers]
dict for {name count} $macro_masters {
    add_row "macros $name" $count
}

# Vt share
set share [expr {100.0 * [dict get $counts slvt] / $standard}]
add_row "SLVT cells" [dict get $counts slvt]
add_row "SLVT share of standard cells" [format "%.1f %%" $share] "<= [format %.0f $slvt_limit] %" \
    [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}]
add_row "SLVT share of standard cell area" [format "%.1f %%" [expr {100.0 * [dict get $areas slvt] / [dict get $areas standard]}]]

set fragments [setting LAYOUT_OUT]
file mkdir $fragments
set handle [open $fragments/$level.tsv w]
puts $handle [join $rows "\n"]
close $handle
puts [join $rows "\n"]
