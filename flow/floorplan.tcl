# Floorplan: outline, rows, macros, pins and taps
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/pins.tcl

read_views
read_libs SS
read_verilog $level_dir/synth.v
link_design $design
read_mode_sdc full

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27
set margin 1.08

# cell area with every flop counted as its scan twin
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
        return "SDF${edge}x${drive}_ASAP7_75t_${vt}"
    }
    return ""
}

set cell_area 0.0
set macro_area 0.0
set flops 0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
        incr flops
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set report [open $level_dir/floorplan_report.txt w]
report_line $report "design $design"
report_line $report [format "cell area after scan swap %.1f um2 (%d flops counted as scan)" $cell_area $flops]
report_line $report [format "macro area %.1f um2" $macro_area]

# hardened partitions and SRAMs
set block_channel $::env(BLOCK_CHANNEL)
set halo $::env(MACRO_HALO)
set partitions {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[string match $::env(SRAM_MASTER) [$master getName]]} {
        lappend srams $inst
    } else {
        lappend partitions $inst
    }
}
set partitions [sort_by_name $partitions]

# outline
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
if {[info exists ::env(DIE_WIDTH)]} {
    # The top's die grows beyond DIE_WIDTH and DIE_HEIGHT only as far as the
    # partitions need. The band below them is a whole number of 2.16 um, so
    # that the partitions' pins meet our M4 tracks and their edge our rows.
    # Above the partitions SEAM_ROWS rows of the core hold the seam port
    # buffers, and the die's edge is one margin above the core's.
    set die_width $::env(DIE_WIDTH)
    set die_height $::env(DIE_HEIGHT)
    set seam_height [expr {$::env(SEAM_ROWS) * $row_height}]
    if {[llength $partitions] > 0} {
        set master [[lindex $partitions 0] getMaster]
        set count [llength $partitions]
        set row_width [expr {$count * [microns [$master getWidth]] + ($count - 1) * $block_channel}]
        set die_width [expr {max($die_width, $row_width + 4 * $margin)}]
        set band [snap [expr {$die_height - [microns [$master getHeight]] - $seam_height - $margin}] 2.16]
        set die_height [expr {$band + [microns [$master getHeight]] + $seam_height + $margin}]
    }
    set die_width [snap $die_width 0.864]
} else {
    # die at ASPECT (height over width) with the core inside a fixed margin
    set aspect $::env(ASPECT)
    set core_target [expr {($cell_area + $macro_area) / $utilization}]
    set a $aspect
    set b [expr {-2.0 * $margin * (1 + $aspect)}]
    set c [expr {4.0 * $margin * $margin - $core_target}]
    set die_width [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
    set die_width [snap $die_width [expr {2 * $site_width}]]
    # the outline goal caps the die, and utilization rises instead
    if {[info exists ::env(DIE_AREA_MAX)]} {
        set widest [snap_down [expr {sqrt($::env(DIE_AREA_MAX) / $aspect)}] [expr {2 * $site_width}]]
        set die_width [expr {min($die_width, $widest)}]
    }
    set die_height [expr {$aspect * $die_width}]
}
set core_top [expr {$margin + [snap_down [expr {$die_height - 2 * $margin}] $row_height]}]
set core_right [expr {$margin + [snap_down [expr {$die_width - 2 * $margin}] $site_width]}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin $core_right $core_top] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
report_line $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
    [microns [$core dx]] [microns [$core dy]]]

# partitions SEAM_ROWS rows below the core's north edge, west to east by name
if {[llength $partitions] > 0} {
    set width [microns [[[lindex $partitions 0] getMaster] getWidth]]
    set height [microns [[[lindex $partitions 0] getMaster] getHeight]]
    set count [llength $partitions]
    set row_width [expr {$count * $width + ($count - 1) * $block_channel}]
    if {$row_width > $die_width - 2 * $margin} {
        error [format "%d partitions of %.1f um and their channels need %.1f um" $count $width $row_width]
    }
    # 0.432 um keeps the block's pins on our M4 and M5 tracks and its rows on our sites
    set x [snap [expr {($die_width - $row_width) / 2}] 0.432]
    set y [expr {[microns [$core yMax]] - $seam_height - $height}]
    if {abs($y / 0.048 - round($y / 0.048)) > 1e-6} {
        error [format "partition bottom %.3f is off the M4 grid: pick another die height" $y]
    }
    if {abs([microns [$core yMax]] - ($die_height - $margin)) > 1e-6} {
        error [format "core top %.3f is not one margin below the die's top %.3f: pick another die height" \
            [microns [$core yMax]] $die_height]
    }
    foreach inst $partitions {
        $inst setOrient R0
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
        report_line $report [format "%s at %.3f %.3f, %.3f x %.3f um" [$inst getName] $x $y $width $height]
        dict set columns [$inst getName] [expr {$x + $width / 2}]
        set x [expr {$x + $width + $block_channel}]
    }
    set band_top $y
}

# SRAMs: per column the injection queue mirrored west of the centre and the
# ejection queue upright east of it, both with pins towards the centre
if {[llength $srams] > 0} {
    set gap $::env(SRAM_GAP)
    foreach inst $srams {
        set name [$inst getName]
        if {[regexp $::env(INJECTION_PATTERN) $name -> column]} {
            set west 1
        } elseif {[regexp $::env(EJECTION_PATTERN) $name -> column]} {
            set west 0
        } else {
            error "SRAM $name belongs to no queue pattern"
        }
        set partition [lindex $partitions $column]
        set centre [dict get $columns [$partition getName]]
        set master [$inst getMaster]
        set width [microns [$master getWidth]]
        set height [microns [$master getHeight]]
        set y [snap [expr {$margin + ($band_top - $margin - $height) / 2}] 2.16]
        # the fakeregfile's pins are on its west edge in R0
        if {$west} {
            set x [snap_down [expr {$centre - $gap / 2 - $width}] $site_width]
            set orient MY
        } else {
            set x [snap [expr {$centre + $gap / 2 + $site_width / 2}] $site_width]
            set orient R0
        }
        place_macro -macro_name $name -location [list $x $y] -orientation $orient
        [$block findInst $name] setPlacementStatus FIRM
        report_line $report [format "%s %s at %.3f %.3f" $name $orient $x $y]
    }
}

# keep-outs around every macro, but over a partition's seam rows, where the
# seam cells' gaps are blocked once they stand
foreach inst [concat $partitions $srams] {
    set box [$inst getBBox]
    set h [dbu $halo]
    set north [expr {[lsearch -exact $partitions $inst] >= 0 && $::env(SEAM_ROWS) > 1 ? 0 : $h}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $h}] [expr {[$box yMin] - $h}] \
        [expr {[$box xMax] + $h}] [expr {[$box yMax] + $north}]
}

# taps
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo

# pins
set pin_count [place_pin_groups $::env(PIN_FILE)]
report_line $report "pins placed $pin_count"

# seam port buffers
# Every seam port but rx_clkN gets one buffer of SEAM_BUFFER_CELL in the rows
# above its partition, under its pin. The row on the partition's edge stays
# empty, since its lower rail would lie on the partition's boundary. The
# halo cut those rows over the partitions, so we lay them again with taps,
# and block what the seam cells leave free. Cells keep CELL_PAD sites apart.
if {[llength $partitions] > 0 && $::env(SEAM_ROWS) > 1} {
    set pad [expr {2 * $::env(CELL_PAD)}]
    set site [[lindex [$block getRows] 0] getSite]
    set site_dbu [$site getWidth]
    set core_x [$core xMin]
    set sites_across [expr {([$core xMax] - $core_x) / $site_dbu}]
    set tap_master [$db findMaster $::env(TAP_CELL)]
    set tap_sites [expr {[$tap_master getWidth] / $site_dbu}]
    set buffer_master [$db findMaster $::env(SEAM_BUFFER_CELL)]
    if {$buffer_master eq "NULL"} {
        error "no master $::env(SEAM_BUFFER_CELL)"
    }
    set buffer_sites [expr {[$buffer_master getWidth] / $site_dbu}]
    set seam_bottom [expr {[$core yMax] - [dbu $seam_height]}]
    set seam_rows {}
    for {set k 1} {$k < $::env(SEAM_ROWS)} {incr k} {
        set y [expr {$seam_bottom + $k * [dbu $row_height]}]
        set index [expr {($y - [$core yMin]) / [dbu $row_height]}]
        set orient [expr {$index % 2 == 0 ? "R0" : "MX"}]

        # fill the row's gaps between the segments that tapcell left
        set taken {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] == $y} {
                lappend taken [list [expr {([$box xMin] - $core_x) / $site_dbu}] [expr {([$box xMax] - $core_x) / $site_dbu}]]
            }
        }
        set from 0
        set used {}
        set segments {}
        foreach segment [concat [lsort -integer -index 0 $taken] [list [list $sites_across $sites_across]]] {
            lassign $segment start end
            if {$start > $from} {
                set x [expr {$core_x + $from * $site_dbu}]
                odb::dbRow_create $block seam_row_${k}_$from $site $x $y $orient HORIZONTAL [expr {$start - $from}] $site_dbu
                lappend segments [list $from $start]
                # taps near both ends and every TAP_DISTANCE
                set step [expr {int($::env(TAP_DISTANCE) / [microns $site_dbu])}]
                set last [expr {$start - $tap_sites - $pad}]
                # staggered from row to row, so that no pin finds a tap under it in every row
                for {set tap [expr {$from + $pad + ($k - 1) * 16}]} {$tap <= $last} {incr tap $step} {
                    lappend used [list $tap [expr {$tap + $tap_sites}]]
                }
                if {[lindex $used end 0] != $last} {
                    lappend used [list $last [expr {$last + $tap_sites}]]
                }
            }
            set from [expr {max($from, $end)}]
        }
        foreach interval $used {
            set tap [odb::dbInst_create $block $tap_master seam_tap_${k}_[lindex $interval 0]]
            $tap setOrient $orient
            $tap setLocation [expr {$core_x + [lindex $interval 0] * $site_dbu}] $y
            $tap setPlacementStatus FIRM
        }
        lappend seam_rows [dict create y $y orient $orient used $used segments $segments]
    }

    # the ports, west to east
    set die_top [[$block getDieArea] yMax]
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^rx_clk[0-9]+$} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        if {[$box yMax] != $die_top} {
            continue
        }
        lappend ports [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm]
    }

    # Each buffer goes under its pin, in the first of the rows, taken in turn,
    # where its sites are free.
    set count 0
    foreach pair [lsort -integer -index 0 $ports] {
        lassign $pair centre bterm
        set net [$bterm getNet]
        set pins [$net getITerms]
        if {[llength $pins] != 1 || [lsearch -exact $partitions [[lindex $pins 0] getInst]] < 0} {
            error "seam port [$bterm getName] does not reach exactly one partition pin"
        }
        set pin [lindex $pins 0]
        set want [expr {int(round(double($centre - $core_x) / $site_dbu - $buffer_sites / 2.0))}]
        set spot ""
        foreach shift {0 -1 1 -2 2 -3 3 -4 4 -5 5} {
            set first [expr {$want + $shift}]
            for {set r 0} {$r < [llength $seam_rows]} {incr r} {
                set row_number [expr {($count + $r) % [llength $seam_rows]}]
                set free 1
                foreach interval [dict get [lindex $seam_rows $row_number] used] {
                    if {$first < [lindex $interval 1] + $pad && $first + $buffer_sites + $pad > [lindex $interval 0]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set spot [list $row_number $first]
                    break
                }
            }
            if {$spot ne ""} {
                break
            }
        }
        if {$spot eq ""} {
            error "no room for the seam buffer of [$bterm getName]"
        }
        lassign $spot row_number first
        set row [lindex $seam_rows $row_number]
        dict lappend row used [list $first [expr {$first + $buffer_sites}]]
        lset seam_rows $row_number $row

        set name [regsub -all {[][]} [$bterm getName] _]
        set name [string trimright $name _]
        set buffer [odb::dbInst_create $block $buffer_master seam_buffer_$name]
        set inner [odb::dbNet_create $block seam_net_$name]
        $pin disconnect
        $pin connect $inner
        if {[$bterm getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $net
        }
        $buffer setOrient [dict get $row orient]
        $buffer setLocation [expr {$core_x + $first * $site_dbu}] [dict get $row y]
        $buffer setPlacementStatus FIRM
        $buffer setDoNotTouch 1
        incr count
    }
    report_line $report "seam buffers $count ($::env(SEAM_BUFFER_CELL)) in [llength $seam_rows] rows above the partitions"

    set blocked 0
    foreach row $seam_rows {
        set y [dict get $row y]
        set cells [lsort -integer -index 0 [dict get $row used]]
        foreach segment [dict get $row segments] {
            lassign $segment from end
            foreach interval [concat $cells [list [list $end $end]]] {
                lassign $interval start stop
                if {$start < $from || $start > $end} {
                    continue
                }
                if {$start > $from} {
                    odb::dbBlockage_create $block [expr {$core_x + $from * $site_dbu}] $y \
                        [expr {$core_x + $start * $site_dbu}] [expr {$y + [dbu $row_height]}]
                    incr blocked
                }
                set from [expr {max($from, $stop)}]
            }
        }
    }
    report_line $report "seam rows: $blocked gaps blocked"
}

set instances_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set instances_area [expr {$instances_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
report_line $report [format "utilization %.1f %% (cells, taps and macros over the core, flops as scan)" \
    [expr {100.0 * $instances_area / $core_area}]]
close $report

write_db $level_dir/1_floorplan.odb
