# Clock trees, then setup and hold repair at SS and FF
source $::env(FLOW_DIR)/common.tcl

# With REPAIR_MODE set, a second session repairs hold of that mode on the
# built tree. Shift paths from the scan ports need it, and one session
# reads only one mode.
set repair_mode [expr {[info exists ::env(REPAIR_MODE)] ? $::env(REPAIR_MODE) : ""}]

define_corners SS FF
read_db [expr {$repair_mode eq "" ? "$level_dir/3_place.odb" : "$level_dir/4_cts.odb"}]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach corner {SS FF} {
    foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner)] {
        read_liberty -corner $corner $lib
    }
}
set_placement_rc
set_dont_use $::env(PLACE_DONT_USE)
set block [ord::get_db_block]
set start [clock seconds]

hold_block_port_nets

if {$repair_mode ne ""} {
    set ::clock_tree_built 1
    read_mode_sdc $repair_mode
    set_propagated_clock [all_clocks]
    hold_seam_outputs
    estimate_parasitics -placement
    # The top's shift repair needs more buffers than repair_timing's default
    # of 20% of the instances (RSZ-0060 at 8,478 on fe3d643).
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
    set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
    detailed_placement
    check_placement -verbose
    global_connect
    write_db $level_dir/4_cts.odb
    set handle [open $level_dir/cts_summary.txt a]
    report_line $handle [format "%s hold repair: hold WNS %.1f ps after %d s (SS and FF together)" $repair_mode \
        [expr {[sta::worst_slack_cmd min] / 1e-12}] [expr {[clock seconds] - $start}]]
    close $handle
    exit
}
read_mode_sdc full

proc inst_named {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# clock path cells in SLVT
# The muxes, gates and divider ahead of the trees come from synthesis in RVT
# at 20 to 90 ps each, which put the transmit tree at half rate over its
# 420 ps from the pin. Their SLVT twins take about a third less.
if {$design eq "er_channel"} {
    set clock_cells {}
    foreach name {u_clk_core_mux.u_mux u_clk_rx_mux.u_mux u_clk_ring_mux.u_mux u_rate_gate_full.u_icg
                  u_rate_gate_half.u_icg u_rate_or.u_or u_tx_test_mux.u_mux} {
        lappend clock_cells [inst_named $name]
    }
    foreach inst [$block getInsts] {
        if {[string match "u_divider.*" [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            lappend clock_cells $inst
        }
    }
    set divided [[[inst_named u_rate_gate_half.u_icg] findITerm CLK] getNet]
    foreach iterm [$divided getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend clock_cells [$iterm getInst]
        }
    }
    foreach inst $clock_cells {
        set name [regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] {_ASAP7_75t_SL}]
        set faster [[ord::get_db] findMaster $name]
        if {$faster eq "NULL"} {
            error "no master $name for [$inst getName]"
        }
        $inst swapMaster $faster
    }
    puts "[llength $clock_cells] clock path cells in SLVT"
}

# seam leaf
if {$design eq "er_channel"} {
    # The 68 seam output flops and the forwarded clock's NOR share one leaf net,
    # driven by a buffer of our own at the flops' centre. The tree builder sees
    # that buffer as one sink and leaves its net alone.
    set seam_flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_tx\.so_.*_q} [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            lappend seam_flops $inst
        }
    }
    if {[llength $seam_flops] != 68} {
        error "found [llength $seam_flops] seam output flops, expected 68"
    }
    set forward_nor [inst_named u_tx_fwd.u_nor]
    set sum_x 0
    set top_y 0
    foreach inst $seam_flops {
        lassign [$inst getLocation] x y
        incr sum_x $x
        set top_y [expr {max($top_y, $y)}]
    }

    # Spread over the 25 um behind their pins, the flops' leaf wire gave
    # 12 ps of skew after routing, at double width too. We pack them into a
    # block of 7 by 10 around their centre, with the leaf buffer in the two
    # middle places, and let detailed placement legalize the rest.
    set row_height 0.27
    set place_width [expr {[microns [[[lindex $seam_flops 0] getMaster] getWidth]] + 0.054}]
    set columns 7
    set block_x [expr {[microns [expr {$sum_x / 68}]] - $columns * $place_width / 2}]
    set block_top [microns $top_y]
    set core [$block getCoreArea]
    set block_x [expr {max($block_x, [microns [$core xMin]])}]
    set block_x [expr {[microns [$core xMin]] + [snap [expr {$block_x - [microns [$core xMin]]}] 0.054]}]
    set sorted {}
    foreach inst $seam_flops {
        lassign [$inst getLocation] x y
        lappend sorted [list $x $inst]
    }
    set slot 0
    foreach pair [lsort -integer -index 0 $sorted] {
        while {$slot == 4 * $columns + 3 || $slot == 5 * $columns + 3} {
            incr slot
        }
        set inst [lindex $pair 1]
        set column [expr {$slot % $columns}]
        set row [expr {$slot / $columns}]
        $inst setLocation [dbu [expr {$block_x + $column * $place_width}]] [dbu [expr {$block_top - $row * $row_height}]]
        $inst setPlacementStatus PLACED
        incr slot
    }
    set leaf_x [expr {$block_x + 3 * $place_width}]
    set leaf_y [expr {$block_top - 5 * $row_height}]
    set transmit_root [[$forward_nor findITerm A] getNet]
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SEAM_LEAF_CELL)] tx_seam_leaf]
    set seam_net [odb::dbNet_create $block tx_seam_clock]
    $seam_net setSigType CLOCK
    [$leaf findITerm A] connect $transmit_root
    [$leaf findITerm Y] connect $seam_net
    foreach inst $seam_flops {
        move_pin $inst CLK $seam_net
    }
    $leaf setLocation [dbu $leaf_x] [dbu $leaf_y]
    $leaf setPlacementStatus PLACED

    # A delay cell from the leaf to the NOR lines the forwarded clock's falling
    # edge up with the middle of the data window at both rates. Its size was
    # found one corner at a time, since a generated clock's latency mixes corners.
    set forward_delay [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FORWARD_DELAY_CELL)] tx_fwd_delay]
    set forward_net [odb::dbNet_create $block tx_fwd_clock]
    $forward_net setSigType CLOCK
    [$forward_delay findITerm A] connect $seam_net
    [$forward_delay findITerm Y] connect $forward_net
    move_pin $forward_nor A $forward_net

    # The port gets a buffer of its own. Its 20 ps move the forwarded clock's
    # edge towards the middle of the window, where the data had 20 ps more
    # room after the edge than before it (run c04).
    set port_net [[$forward_nor findITerm Y] getNet]
    set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FORWARD_PORT_CELL)] tx_clk_out]
    set nor_net [odb::dbNet_create $block tx_fwd_out]
    $nor_net setSigType CLOCK
    move_pin $forward_nor Y $nor_net
    [$port_buffer findITerm A] connect $nor_net
    [$port_buffer findITerm Y] connect $port_net

    # The delay cell stands left of the NOR and the port buffer right of it,
    # in the NOR's row, with the two sites between cells that the placement
    # padding asks for, and the three stay FIRM, so that legalizing moves
    # their neighbours instead. Placed on the NOR, the delay cell was
    # legalized 9.3 um away; its HB1xp67 then drove 3.8 fF at 89.5 ps of slew,
    # and the forwarded clock's edge came 182.4 ps after the seam flops at SS
    # against 154.5 in c18 (run t28); abutting the NOR on c20's placed database, it came 36 ps sooner.
    lassign [$forward_nor getLocation] nor_x nor_y
    set gap [expr {2 * $::env(CELL_PAD) * [[[lindex [$block getRows] 0] getSite] getWidth]}]
    set delay_x [expr {$nor_x - [[$forward_delay getMaster] getWidth] - $gap}]
    set port_x [expr {$nor_x + [[$forward_nor getMaster] getWidth] + $gap}]
    set core [$block getCoreArea]
    if {$delay_x < [$core xMin] || $port_x + [[$port_buffer getMaster] getWidth] > [$core xMax]} {
        error "the forwarded clock's cells do not fit beside u_tx_fwd.u_nor at [microns $nor_x] um"
    }
    foreach {inst x} [list $forward_delay $delay_x $port_buffer $port_x] {
        # orientation first: setOrient flips the cell about its origin
        $inst setOrient [$forward_nor getOrient]
        $inst setLocation $x $nor_y
    }
    foreach inst [list $forward_delay $forward_nor $port_buffer] {
        $inst setPlacementStatus FIRM
    }
    global_connect
    puts "seam leaf [$seam_net getName] drives [expr {[llength [$seam_net getITerms]] - 1}] pins"
}

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers, so they leave the clock net here and join the
# register tree's nearest leaf once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getName] in {clk wclk rclk CLK}} {
            lappend sram_clock_pins [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}

# trees
set clock_nets [list core_clock ring_clock]
if {$design eq "er_channel"} {
    lappend clock_nets rx_clock [$transmit_root getName]
}
clock_tree_synthesis -clk_nets $clock_nets -sink_clustering_enable -repair_clock_nets \
    -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -apply_ndr none \
    -dont_use_dummy_load

# The divider and the full-rate gate hang on the root of the core tree, so
# that the transmit tree starts early enough for its 420 ps at both rates.
if {$design eq "er_channel"} {
    set core_root [[[inst_named u_clk_core_mux.u_mux] findITerm Y] getNet]
    move_pin [inst_named u_rate_gate_full.u_icg] CLK $core_root
    foreach inst [$block getInsts] {
        if {[string match "u_divider.*" [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            move_pin $inst CLK $core_root
        }
    }
}

# SRAMs: one buffer each beside its clock pins, fed from the net ahead of
# the nearest leaf that clocks registers, so that the SRAM is clocked with
# the registers. Hung on a leaf itself, an SRAM 33 um from the leaf's flops
# drew the leaf out, and 68 clock pins of those flops came to 75.6 ps of
# slew at TT against 60 (run t03). With a buffer for each of the two pins,
# the pair by u_iq0 was the worst spot of VSS drop (1.05%, run t04).
set leaves {}
foreach inst [$block getInsts] {
    if {![string match "clkbuf*" [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves [list $inst $net]
            break
        }
    }
}
set by_sram [dict create]
foreach pin $sram_clock_pins {
    lassign $pin iterm root
    dict lappend by_sram [[$iterm getInst] getName] $pin
}
set sram_count 0
dict for {sram pins} $by_sram {
    set roots [lsort -unique [lmap pin $pins {lindex $pin 1}]]
    if {[llength $roots] != 1} {
        error "$sram has clock pins on [llength $roots] clock nets"
    }
    set root [lindex $roots 0]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [[lindex $pin 0] getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
        if {![string match "*_${root}_*" [[lindex $leaf 1] getName]]} {
            continue
        }
        lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [lindex $leaf 0]
        }
    }
    if {$best eq ""} {
        error "no register leaf of $root for $sram"
    }
    # The buffer stands on the first VSS strap of the core grid on M5 beyond
    # the SRAM's halo, on its pins' side. Placed at the pins, it was
    # legalized to the end of a row that the halo cuts, 3 um from that strap,
    # and its rails' static drop came to 1.03% of VDD on VSS against 1%
    # (commit 6340048, sram_clock_buffer_4 by u_iq0).
    set sram_box [[$block findInst $sram] getBBox]
    set halo [dbu $::env(MACRO_HALO)]
    set half_width [expr {[[$best getMaster] getWidth] / 2}]
    set east [expr {$x >= ([$sram_box xMin] + [$sram_box xMax]) / 2}]
    set strap_x ""
    foreach swire [[$block findNet VSS] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
                continue
            }
            if {[$wire yMin] > $y || [$wire yMax] < $y || [$wire getDX] > [$wire getDY]} {
                continue
            }
            set center [expr {([$wire xMin] + [$wire xMax]) / 2}]
            if {$east} {
                set ok [expr {$center - $half_width >= [$sram_box xMax] + $halo}]
            } else {
                set ok [expr {$center + $half_width <= [$sram_box xMin] - $halo}]
            }
            if {$ok && ($strap_x eq "" || abs($center - $x) < abs($strap_x - $x))} {
                set strap_x $center
            }
        }
    }
    if {$strap_x eq ""} {
        error "no VSS strap on M5 beside $sram at y [microns $y] um"
    }
    set x [expr {$strap_x - $half_width}]

    set feed [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$sram_count]
    set net [odb::dbNet_create $block sram_clock_net_$sram_count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        [lindex $pin 0] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "%s: %d clock pins on their own %s from %s, %.1f um from that leaf, at the VSS strap x %.3f um" $sram [llength $pins] \
        [[$best getMaster] getName] [$feed getName] [microns $best_distance] [microns $strap_x]]
    incr sram_count
}
global_connect

# top register tree delay
# The partitions' pins hang near the root and their registers come about
# 170 ps behind the pin at SS. Buffers ahead of our register tree's root put
# our registers beside theirs; with three, ours still came 40 ps early and
# the paths out of the partitions missed by 44 ps (run t02).
if {$design eq "blansko_er"} {
    set core_root [[[inst_named u_clk_core_mux.u_mux] findITerm Y] getNet]
    set register_root {}
    foreach iterm [$core_root getITerms] {
        if {[$iterm isInputSignal] && [string match "clkbuf_regs_*" [[$iterm getInst] getName]]} {
            lappend register_root [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    if {[llength $register_root] != 1} {
        error "expected one register tree root on [$core_root getName], found [llength $register_root]"
    }
    for {set k 1} {$k <= $::env(REGISTER_TREE_DELAY)} {incr k} {
        insert_buffer -buffer_cell $::env(REGISTER_DELAY_CELL) -load_pins [get_pins $register_root] \
            -buffer_name register_delay_buffer_$k -net_name register_delay_net_$k
    }
    foreach inst [$block getInsts] {
        if {[string match "register_delay_buffer_*" [$inst getName]]} {
            $inst setLocation {*}[[inst_named u_clk_core_mux.u_mux] getLocation]
            $inst setPlacementStatus PLACED
        }
    }
}

# partition clock pins
# The tree builder gave the four partitions' clock pins two shared buffers,
# one 90 um from its far pin, with 167 ps of slew there and the pins 50 ps
# apart at this stage (run t05). Each pin now gets a driver of its own under
# it, the far ones through a repeater halfway, all fed from the net that fed
# those two buffers. The early pins then take delay buffers below.
if {$design eq "blansko_er"} {
    set partitions {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && ![string match $::env(SRAM_MASTER) [$master getName]]} {
            lappend partitions $inst
        }
    }
    set feeds {}
    set shared {}
    foreach inst $partitions {
        set net [[$inst findITerm core_clk] getNet]
        set driver [net_driver $net]
        lappend shared $driver
        lappend feeds [[$driver findITerm A] getNet]
    }
    set feeds [sort_by_name $feeds]
    if {[llength $feeds] != 1} {
        error "the partitions' clock buffers hang on [llength $feeds] nets, expected one"
    }
    set feed [lindex $feeds 0]
    lassign [[net_driver $feed] getLocation] root_x root_y
    set driver_master [[ord::get_db] findMaster $::env(PARTITION_CLOCK_CELL)]
    set count 0
    foreach inst $partitions {
        set pin [$inst findITerm core_clk]
        lassign [$pin getAvgXY] found pin_x pin_y
        set y [expr {[[$inst getBBox] yMin] - [dbu $::env(MACRO_HALO)] - [dbu 0.27]}]
        set source $feed
        if {abs($pin_x - $root_x) > [dbu $::env(PARTITION_CLOCK_REPEAT)]} {
            set repeater [odb::dbInst_create $block $driver_master partition_clock_repeater_$count]
            set net [odb::dbNet_create $block partition_clock_feed_$count]
            $net setSigType CLOCK
            [$repeater findITerm A] connect $source
            [$repeater findITerm Y] connect $net
            $repeater setLocation [expr {($pin_x + $root_x) / 2}] $y
            $repeater setPlacementStatus PLACED
            set source $net
        }
        set driver [odb::dbInst_create $block $driver_master partition_clock_driver_$count]
        set net [odb::dbNet_create $block partition_clock_net_$count]
        $net setSigType CLOCK
        [$driver findITerm A] connect $source
        [$driver findITerm Y] connect $net
        $pin disconnect
        $pin connect $net
        $driver setLocation [expr {$pin_x - [$driver_master getWidth] / 2}] $y
        $driver setPlacementStatus PLACED
        incr count
    }
    foreach driver [sort_by_name $shared] {
        set net [[$driver findITerm Y] getNet]
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
    }
    global_connect
}

set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement

# constraints against the built tree
set ::clock_tree_built 1
read_mode_sdc full
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The partitions' clock pins to one arrival at SS: delay buffers at the pins
# that come early, one at a time, the coarse cell while the gap allows it.
if {$design eq "blansko_er"} {
    for {set round 0} {$round < 12} {incr round} {
        set arrivals {}
        foreach inst $partitions {
            lappend arrivals [list [get_property [get_pins [$inst getName]/core_clk] arrival_max_rise] $inst]
        }
        set arrivals [lsort -real -index 0 $arrivals]
        lassign [lindex $arrivals 0] earliest early_inst
        set latest [lindex $arrivals end 0]
        puts [format "partition clock pins: %s" [join [lmap pair $arrivals {format "%s %.1f" [[lindex $pair 1] getName] [lindex $pair 0]}] ", "]]
        set gap [expr {$latest - $earliest}]
        if {$gap < $::env(PARTITION_CLOCK_TOLERANCE)} {
            break
        }
        set cell [expr {$gap > 2 * $::env(PARTITION_CLOCK_TOLERANCE) ? $::env(REGISTER_DELAY_CELL) : $::env(PARTITION_CLOCK_FINE_CELL)}]
        insert_buffer -buffer_cell $cell -load_pins [get_pins [$early_inst getName]/core_clk] \
            -buffer_name partition_clock_delay_$round -net_name partition_clock_delay_net_$round
        set delay [net_driver [[$early_inst findITerm core_clk] getNet]]
        lassign [[$early_inst findITerm core_clk] getAvgXY] found pin_x pin_y
        $delay setLocation $pin_x [expr {[[$early_inst getBBox] yMin] - [dbu $::env(MACRO_HALO)] - [dbu 0.54]}]
        $delay setPlacementStatus PLACED
        detailed_placement
        estimate_parasitics -placement
    }
}
hold_seam_outputs

repair_design_with_test_pins
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $level_dir/4_cts.odb

set handle [open $level_dir/cts_summary.txt w]
report_line $handle "clock trees and repair [expr {[clock seconds] - $start}] s"
report_vt_mix $handle
report_line $handle [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps (full, SS and FF together)" \
    [expr {[sta::worst_slack_cmd max] / 1e-12}] [expr {[sta::total_negative_slack_cmd max] / 1e-12}] \
    [expr {[sta::worst_slack_cmd min] / 1e-12}]]
close $handle
