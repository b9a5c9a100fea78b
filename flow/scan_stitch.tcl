# Scan stitching: chains by clock tree and location, lockups between trees
source $::env(FLOW_DIR)/common.tcl

read_db $level_dir/3_1_global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(CHAIN_LENGTH)

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "port $name is missing or has no net"
    }
    return [$bterm getNet]
}

# The tree of a flop is the net behind the first cell on its clock path that
# is not a buffer, such as the output of a test mux.
proc clock_tree {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no clock"
    }
    set inverted 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set inputs {}
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1 || ![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName] -> kind]} {
            break
        }
        if {$kind eq "INV"} {
            set inverted [expr {!$inverted}]
        }
        set net [[lindex $inputs 0] getNet]
    }
    # A chain would shift twice in one cycle through a falling-edge flop.
    if {$inverted} {
        error "[$inst getName] is clocked by an inverted branch of [$net getName]"
    }
    return [$net getName]
}

proc first_stage {inst} {
    return [string match {*u_stage1} [$inst getName]]
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

# Old SE and SI nets are kept, so that ties left without loads can go.
proc move_input {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::released_nets $old
        $iterm disconnect
    }
    $iterm connect $net
}

proc ends_tree_run {chain position tree_of} {
    if {$position == [llength $chain] - 1} {
        return 1
    }
    return [expr {[dict get $tree_of [lindex $chain $position]] ne [dict get $tree_of [lindex $chain [expr {$position + 1}]]]}]
}

proc location {object} {
    if {[string match *dbBTerm* $object]} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [$object getLocation]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# scan flops and their trees
set flops {}
set tree_of [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFL* $master]} {
        error "$master [$inst getName]: falling-edge scan flops have no place in the chains"
    }
    if {[string match SDFH* $master]} {
        lappend flops $inst
        dict set tree_of $inst [clock_tree $inst]
    }
}
set flop_count [llength $flops]
if {$flop_count == 0} {
    error "no scan flops in $design"
}
if {$flop_count > $chain_count * $chain_limit} {
    error "$flop_count flops do not fit $chain_count chains of $chain_limit"
}

# Bands of a few rows walked east and west in turn. Bands of one and a half
# flop pitches gave the shortest chains on both levels; one row tall, the
# hops grow to a fifth of the core's width. The pitch counts the core
# without its macros and partitions.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set free_area [expr {double([$core dx]) * [$core dy]}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set free_area [expr {$free_area - double([$box getDX]) * [$box getDY]}]
    }
}
set pitch [expr {sqrt($free_area / $flop_count)}]
set band_rows [expr {max(1, round(1.5 * $pitch / $row_height))}]
set band_height [expr {$band_rows * $row_height}]

set by_tree [dict create]
foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {($y - [$core yMin]) / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    dict lappend by_tree [dict get $tree_of $inst] [list $band $key [$inst getName] $inst]
}

# Each tree's flops stay together, so that the chains change tree only where
# a tree's run ends. The setup arcs of SI do not depend on SE, so functional
# modes time each change as a path between two clocks. The order makes every
# change a crossing that the SDC bounds (rx_clk to tx_clk_mux, core_clk to
# ring_clk) or a synchronous pair (tx_clk_mux to core_clk); other trees
# follow, largest first.
set tree_rank [dict create rx_clock 0 tx_clock 1 core_clock 2 ring_clock 3]
set tree_sizes {}
dict for {tree members} $by_tree {
    set rank [expr {[dict exists $tree_rank $tree] ? [dict get $tree_rank $tree] : 4}]
    lappend tree_sizes [list $tree [llength $members] $rank]
}
set tree_sizes [lsort -integer -index 2 [lsort -integer -decreasing -index 1 [lsort -index 0 $tree_sizes]]]
set order {}
foreach entry $tree_sizes {
    set tree [lindex $entry 0]
    foreach member [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 [dict get $by_tree $tree]]]] {
        lappend order [lindex $member 3]
    }
}

# equal chains in walking order
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    lappend chains [lrange $order $first $last]
}

# A flop that feeds scan_out or a lockup latch must not be a synchronizer's
# first stage: the crossings check requires that stage to feed only the
# second. We swap in the nearest earlier flop of the same tree.
set swaps 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    for {set position 0} {$position < [llength $members]} {incr position} {
        set inst [lindex $members $position]
        if {![ends_tree_run $members $position $tree_of] || ![first_stage $inst]} {
            continue
        }
        set tree [dict get $tree_of $inst]
        set other -1
        for {set earlier [expr {$position - 1}]} {$earlier >= 0} {incr earlier -1} {
            set candidate [lindex $members $earlier]
            if {[dict get $tree_of $candidate] ne $tree} {
                break
            }
            if {![first_stage $candidate]} {
                set other $earlier
                break
            }
        }
        if {$other < 0} {
            error "chain $chain: no flop to take the place of [$inst getName] at a chain or tree end"
        }
        lset members $position [lindex $members $other]
        lset members $other $inst
        incr swaps
    }
    lset chains $chain $members
}

# stitching
set scan_enable [port_net scan_en]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set released_nets {}
set removed_ties 0
set lockups 0
set hops {}
set chain_file [open $level_dir/scan_chains.txt w]
puts $chain_file "# chain N: flops, lockup latches, ports; then position, kind, instance, clock tree"

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set previous_net [port_net "scan_in\[$chain\]"]
    set previous_place [location $in_port]
    set previous_tree ""
    set previous_clock ""
    set lines {}
    set chain_lockups 0
    set position 0

    foreach inst $members {
        set tree [dict get $tree_of $inst]
        if {$previous_tree ne "" && $tree ne $previous_tree} {
            # Negative-level latch on the launching tree: it holds the bit
            # through the high phase, so skew between the trees cannot
            # make the capturing flop take the new value.
            incr lockups
            incr chain_lockups
            set name "scan_lockup_${chain}_${chain_lockups}"
            set latch [odb::dbInst_create $block $latch_master $name]
            set latch_net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect $previous_clock
            [$latch findITerm Q] connect $latch_net
            $latch setLocation {*}$previous_place
            $latch setPlacementStatus PLACED
            lappend lines "$chain $position lockup $name $previous_tree"
            incr position
            set previous_net $latch_net
        }
        move_input [$inst findITerm SI] $previous_net
        move_input [$inst findITerm SE] $scan_enable
        set place [location $inst]
        lappend hops [distance $place $previous_place]
        lappend lines "$chain $position flop [$inst getName] $tree"
        incr position
        set previous_net [output_net $inst]
        set previous_place $place
        set previous_tree $tree
        set previous_clock [[$inst findITerm CLK] getNet]
    }

    # The RTL ties scan_out low through a buffer; that buffer now drives
    # the port from the chain's last flop.
    set out_name "scan_out\[$chain\]"
    set out_net [port_net $out_name]
    set driver [net_driver $out_net]
    set driver_master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {[regexp {^BUF} $driver_master]} {
        set buffer [$driver getInst]
    } else {
        if {[regexp {^TIE(HI|LO)} $driver_master]} {
            odb::dbInst_destroy [$driver getInst]
            incr removed_ties
        } elseif {$driver ne "NULL"} {
            error "$out_name is driven by [[$driver getInst] getName], not by a tie"
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm Y] connect $out_net
        $buffer setLocation {*}$previous_place
        $buffer setPlacementStatus PLACED
    }
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            move_input $iterm $previous_net
        }
    }
    set out_place [location [$block findBTerm $out_name]]
    lappend hops [distance $out_place $previous_place]

    puts $chain_file "chain $chain flops [llength $members] lockups $chain_lockups scan_in\[$chain\] $out_name"
    foreach line $lines {
        puts $chain_file $line
    }
    dict set chain_lockup_count $chain $chain_lockups
}
close $chain_file

# ties without loads
foreach net [sort_by_name $released_nets] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
    } elseif {[regexp {^TIE(HI|LO)} [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        incr removed_ties
    }
}

global_connect
write_db $level_dir/3_2_scan_stitch.odb

# report
set report [open $level_dir/scan_stitch_report.txt w]
report_line $report "scan chains $chain_count, flops $flop_count, bands of $band_rows rows"
foreach entry $tree_sizes {
    report_line $report "  tree [lindex $entry 0] [lindex $entry 1] flops"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    report_line $report "  chain $chain: [llength [lindex $chains $chain]] flops, [dict get $chain_lockup_count $chain] lockup latches"
}
set total [tcl::mathop::+ {*}$hops]
report_line $report "lockup latches $lockups"
report_line $report "first stages moved off a chain or tree end $swaps"
report_line $report "tie cells removed $removed_ties"
report_line $report [format "chain wire %.0f um, mean hop %.2f um, longest hop %.1f um (Manhattan, from placement)" \
    [microns $total] [microns [expr {double($total) / [llength $hops]}]] [microns [tcl::mathfunc::max {*}$hops]]]
close $report
