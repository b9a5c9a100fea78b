# Pins of an abstract LEF by edge against the pin-order file
source $::env(FLOW_DIR)/pins.tcl

set lef_file $::env(CHECK_LEF)
set pin_file $::env(CHECK_PIN_FILE)
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL lef pins: $message"
}

# signal pins of the LEF's macro: side, layer and centre along the edge
proc read_lef_pins {path} {
    if {![file exists $path]} {
        error "LEF $path is missing"
    }
    set handle [open $path r]
    set width ""
    set height ""
    set origin {0 0}
    set pins [dict create]
    set pin ""
    while {[gets $handle line] >= 0} {
        set words [regsub -all {[;]} [string trim $line] ""]
        switch -- [lindex $words 0] {
            ORIGIN {
                set origin [lrange $words 1 2]
            }
            SIZE {
                set width [lindex $words 1]
                set height [lindex $words 3]
            }
            PIN {
                set pin [lindex $words 1]
                set use SIGNAL
                set layer ""
                set rect {}
            }
            USE {
                set use [lindex $words 1]
            }
            LAYER {
                set layer [lindex $words 1]
            }
            RECT {
                if {$pin ne "" && ![llength $rect]} {
                    set rect [lmap value [lrange $words 1 4] {expr {double($value)}}]
                    set rect_layer $layer
                }
            }
            END {
                if {$pin ne "" && [lindex $words 1] eq $pin} {
                    if {$use ni {POWER GROUND}} {
                        dict set pins $pin [list $rect_layer $rect]
                    }
                    set pin ""
                }
            }
        }
    }
    close $handle
    if {$width eq ""} {
        error "LEF $path has no SIZE"
    }
    lassign $origin origin_x origin_y
    set placed [dict create]
    dict for {name entry} $pins {
        lassign $entry layer rect
        lassign $rect x1 y1 x2 y2
        set x1 [expr {$x1 + $origin_x}]
        set x2 [expr {$x2 + $origin_x}]
        set y1 [expr {$y1 + $origin_y}]
        set y2 [expr {$y2 + $origin_y}]
        if {abs($y2 - $height) < 1e-6} {
            set side north
        } elseif {abs($y1) < 1e-6} {
            set side south
        } elseif {abs($x1) < 1e-6} {
            set side west
        } elseif {abs($x2 - $width) < 1e-6} {
            set side east
        } else {
            set side none
        }
        set along [expr {$side in {north south} ? ($x1 + $x2) / 2 : ($y1 + $y2) / 2}]
        dict set placed $name [list $side $layer $along]
    }
    return $placed
}

# The ports of one pin-file line must stand together on their edge, in the
# order written, west to east or south to north.
proc check_order {side ports lef_order label} {
    set indexes {}
    foreach port $ports {
        lappend indexes [lsearch -exact $lef_order $port]
    }
    for {set i 1} {$i < [llength $ports]} {incr i} {
        set previous [lindex $indexes [expr {$i - 1}]]
        if {[lindex $indexes $i] != $previous + 1} {
            fail "$side ($label): after [lindex $ports [expr {$i - 1}]] the pin file has [lindex $ports $i], the LEF has [lindex $lef_order [expr {$previous + 1}]]"
            return 0
        }
    }
    return 1
}

# Ports derived from a hardened block's pins, in the order of those pins. On
# the final database a top port can reach the block's pin through the seam
# buffer under it (every seam port but rx_clkN), so a port whose net has no
# pin of the block is followed through one buffer. Each port's place along
# the edge is its block pin's centre; the flow's derive_pins, which the
# floorplan used before the buffers went in, sees only direct nets.
proc derived_ports {master_name side} {
    set block [ord::get_db_block]
    set result {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set pins [block_pins $net $master_name $side]
        if {![llength $pins]} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![string match "BUF*" [[$inst getMaster] getName]]} {
                    continue
                }
                foreach other [$inst getITerms] {
                    if {$other ne $iterm && [[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
                        lappend pins {*}[block_pins [$other getNet] $master_name $side]
                    }
                }
            }
        }
        if {[llength $pins] > 1} {
            fail "[$bterm getName] reaches [llength $pins] pins of $master_name on the $side edge"
            continue
        }
        foreach iterm $pins {
            lassign [$iterm getAvgXY] found x y
            lappend result [$bterm getName] [microns [expr {$side in {north south} ? $x : $y}]]
        }
    }
    return $result
}

# the block's pins on a net that stand on the given edge, within a micron of it
proc block_pins {net master_name side} {
    set near [[ord::get_db_tech] getDbUnitsPerMicron]
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] has no shape"
            continue
        }
        set box [$inst getBBox]
        set on_side [switch $side {
            north {expr {[$box yMax] - $y <= $near}}
            south {expr {$y - [$box yMin] <= $near}}
            west {expr {$x - [$box xMin] <= $near}}
            east {expr {[$box xMax] - $x <= $near}}
        }]
        if {$on_side} {
            lappend pins $iterm
        }
    }
    return $pins
}

set lef_pins [read_lef_pins $lef_file]
set groups [read_pin_file $pin_file]

# each edge's pins in the LEF, west to east or south to north
foreach side {north south west east} {
    set pairs {}
    dict for {name entry} $lef_pins {
        if {[lindex $entry 0] eq $side} {
            lappend pairs [list $name [lindex $entry 2]]
        }
    }
    set lef_order($side) [lmap pair [lsort -real -index 1 $pairs] {lindex $pair 0}]
}
dict for {name entry} $lef_pins {
    if {[lindex $entry 0] eq "none"} {
        fail "$name is on no edge of the LEF's outline"
    }
}

# Derived ports stand across a hardened block's pins, so their order is the
# order of those pins in the level's database.
set listed [dict create]
set checked 0
foreach group $groups {
    set side [dict get $group side]
    set layer [dict get $group layer]
    if {[dict exists $group derive]} {
        if {![info exists ::env(CHECK_ODB)]} {
            fail "$side derives its ports from [dict get $group derive], which needs the level's database (CHECK_ODB)"
            continue
        }
        if {![info exists derived_read]} {
            source $::env(FLOW_DIR)/common.tcl
            read_db $::env(CHECK_ODB)
            set derived_read 1
        }
        set pairs {}
        foreach {name along} [derived_ports [dict get $group derive] $side] {
            lappend pairs [list $name $along]
        }
        set ports [lmap pair [lsort -real -index 1 $pairs] {lindex $pair 0}]
        set label "derived from [dict get $group derive]"
    } else {
        set ports [dict get $group ports]
        set label "[lindex $ports 0] to [lindex $ports end]"
    }
    if {![llength $ports]} {
        fail "$side ($label): no ports"
        continue
    }
    set present 1
    foreach port $ports {
        dict set listed $port 1
        if {![dict exists $lef_pins $port]} {
            fail "$port is in the pin file but not in the LEF"
            set present 0
            continue
        }
        lassign [dict get $lef_pins $port] lef_side lef_layer
        if {$lef_side ne $side} {
            fail "$port is on the $lef_side edge of the LEF, the pin file puts it $side"
            set present 0
        } elseif {$lef_layer ne $layer} {
            fail "$port is on $lef_layer in the LEF, the pin file puts it on $layer"
        }
    }
    if {$present && [check_order $side $ports $lef_order($side) $label]} {
        incr checked [llength $ports]
    }
}
dict for {name entry} $lef_pins {
    if {![dict exists $listed $name]} {
        fail "$name is in the LEF but not in the pin file"
    }
}

set counts [lmap side {north south west east} {format "%s %d" $side [llength $lef_order($side)]}]
if {[llength $failures]} {
    puts "FAIL lef pins: [llength $failures] faults in [file tail $lef_file] against [file tail $pin_file]"
    exit 1
}
puts "PASS lef pins: [dict size $lef_pins] pins of [file tail $lef_file] in the order of [file tail $pin_file] ([join $counts {, }])"
