# Blansko-ER top constraints for the mode in MODE: full, half or shift (times in ps, loads in fF)

if {![info exists ::env(MODE)] || $::env(MODE) ni {full half shift}} {
    error "blansko_er.sdc: set MODE to full, half or shift"
}
set top_mode $::env(MODE)
source /opt/signoff/sdc.tcl

# Yosys flattens with '.' between levels and a hierarchical database keeps '/'.
# The top's netlist read with the partition's own keeps '/' at the partition
# and '.' inside it. We look a leaf pin up in each form and stop if none exists.
proc leaf_pin {path} {
    set levels [split [file dirname $path] /]
    set port [file tail $path]
    set pins [get_pins -quiet $path]
    if {![llength $pins]} {
        set pins [get_pins -quiet "[join $levels .]/$port"]
    }
    if {![llength $pins] && [llength $levels] > 2} {
        set pins [get_pins -quiet "[lindex $levels 0]/[join [lrange $levels 1 end] .]/$port"]
    }
    if {![llength $pins]} {
        error "leaf_pin: no pin $path"
    }
    return $pins
}

# The channels are either read flat, with their clock cells as leaf pins, or
# as the hardened er_channel, whose Liberty hides the rate mux. In the second
# case the channel clocks are defined on the block's pins.
set channels {0 1 2 3}
set flat [llength [concat [get_pins -quiet u_ch0/u_rate_or/u_or/Y] [get_pins -quiet u_ch0.u_rate_or.u_or/Y] \
    [get_pins -quiet u_ch0/u_rate_or.u_or/Y]]]

# periods
set core_period 1000
set ring_period 10000
set scan_period 10000
if {$top_mode eq "half"} {
    set rx_period 2000
    set tx_period 2000
} else {
    set rx_period 1000
    set tx_period 1000
}

# clocks at the pins; in shift every register runs on scan_clk
if {$top_mode eq "shift"} {
    create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
    # A partition's timing model cannot show that its entry mux takes scan_clk
    # in test mode, so its rx_clk pin still clocks registers there. We keep
    # each seam clock a clock of its own in shift, as the far die may run it.
    if {!$flat} {
        foreach n $channels {
            create_clock -name rx_clk$n -period $rx_period [get_ports rx_clk$n]
        }
    }
} else {
    create_clock -name core_clk -period $core_period [get_ports core_clk]
    create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
    foreach n $channels {
        create_clock -name rx_clk$n -period $rx_period [get_ports rx_clk$n]
    }
}

# Channel clocks, read flat. The divided clock is defined behind the half-rate
# gate, since the tree builder crashes on a generated clock at the divider
# flop's own output. Only one gate of each rate mux passes in a mode, so each
# mux output has one master.
if {$flat && $top_mode ne "shift"} {
    foreach n $channels {
        if {$top_mode eq "half"} {
            create_generated_clock -name core_div2_$n -source [get_ports core_clk] -divide_by 2 \
                [leaf_pin u_ch$n/u_rate_gate_half/u_icg/GCLK]
            create_generated_clock -name tx_clk${n}_mux -source [leaf_pin u_ch$n/u_rate_gate_half/u_icg/GCLK] \
                -master_clock core_div2_$n -divide_by 1 [leaf_pin u_ch$n/u_rate_or/u_or/Y]
        } else {
            create_generated_clock -name tx_clk${n}_mux -source [get_ports core_clk] -master_clock core_clk \
                -divide_by 1 [leaf_pin u_ch$n/u_rate_or/u_or/Y]
        }
        create_generated_clock -name tx_clk$n -source [leaf_pin u_ch$n/u_tx_test_mux/u_mux/Y] \
            -master_clock tx_clk${n}_mux -divide_by 1 -invert [get_ports tx_clk$n]
    }
}

# Channel clocks, hardened. At half rate the whole block is clocked on the
# divided clock at its core_clk pin. Its edges are every other core_clk edge,
# so every check against the core side stays as tight as at full rate, and
# the seam outputs launch at the transmit rate.
if {!$flat && $top_mode ne "shift"} {
    foreach n $channels {
        if {$top_mode eq "half"} {
            create_generated_clock -name core_div2_$n -source [get_ports core_clk] -divide_by 2 \
                [get_pins u_ch$n/core_clk]
            set master core_div2_$n
        } else {
            set master core_clk
        }
        create_generated_clock -name tx_clk$n -source [get_pins u_ch$n/core_clk] \
            -master_clock $master -divide_by 1 -invert [get_ports tx_clk$n]
    }
}

# mode selection
if {$top_mode eq "shift"} {
    # Shift mode: every entry and transmit mux selects scan_clk and the scan flops shift.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Functional modes: the clock muxes pass the functional clocks and the chains capture.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}
if {$flat && $top_mode ne "shift"} {
    set full_open [expr {$top_mode eq "full"}]
    foreach n $channels {
        # The rate register selects one gate of the rate mux, and the switch
        # sequence leaves the enable register of the other one low.
        set_case_analysis $full_open [leaf_pin u_ch$n/u_rate_gate_full/u_icg/ENA]
        # The half-rate gate's enable register is high only at half rate.
        set_case_analysis [expr {!$full_open}] [leaf_pin u_ch$n/u_rate_gate_half/u_icg/ENA]
    }
}

# uncertainty: 3% of the period for setup, 8 ps for hold
# (generated clocks report no period until the first timing update, so we keep our own)
set clock_periods [dict create scan_clk $scan_period core_clk $core_period ring_clk $ring_period]
foreach n $channels {
    dict set clock_periods rx_clk$n $rx_period
    dict set clock_periods tx_clk$n $tx_period
    dict set clock_periods tx_clk${n}_mux $tx_period
    dict set clock_periods core_div2_$n [expr {2 * $core_period}]
}
foreach clock [all_clocks] {
    set period [dict get $clock_periods [get_name $clock]]
    set_clock_uncertainty -setup [expr {0.03 * $period}] $clock
    set_clock_uncertainty -hold 8 $clock
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The queue SRAMs have only a typical view, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {so* tx_clk*}]

# scan shift: every port at half of the scan_clk period
if {$top_mode eq "shift"} {
    set scan [at_mean_arrival scan_clk]
    set half_scan [expr {0.5 * $scan_period}]
    set shift_inputs [get_ports {si* mi*_flit* mi*_valid mo*_ready ring_in* pt_in* scan_in* core_rst_n ring_rst_n rx_rst_n*}]
    if {$flat} {
        set shift_inputs [concat $shift_inputs [get_ports rx_clk*]]
    }
    set shift_outputs [get_ports {so* mi*_ready mo*_flit* mo*_valid ring_out* pt_out* scan_out* tx_clk*}]
    set_input_delay {*}$scan -max $half_scan $shift_inputs
    set_input_delay {*}$scan -min 0 $shift_inputs
    set_output_delay {*}$scan -max $half_scan $shift_outputs
    set_output_delay {*}$scan -min 0 $shift_outputs
    if {!$flat} {
        # In shift a partition's entry mux clocks its receive registers from
        # scan_clk, but its full-rate timing model gives them on rx_clk. The
        # crossings the model shows between scan_clk and rx_clkN are no real
        # paths, so we bound them by the scan period alone; the partition's own
        # shift sign-off times them against scan_clk, and our flat timing reads
        # the partition's netlist.
        foreach n $channels {
            set_max_delay $scan_period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks rx_clk$n]
            set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks rx_clk$n]
            set_max_delay $scan_period -ignore_clock_latency -from [get_clocks rx_clk$n] -to [get_clocks scan_clk]
            set_false_path -hold -from [get_clocks rx_clk$n] -to [get_clocks scan_clk]
        }
        # A partition holds its forwarded clock low in test mode (er_clk_fwd),
        # which its timing model cannot show, so the model's clock-to-port arc
        # from scan_clk is not a real path. The testbench checks every tx_clkN
        # low throughout test mode (run test=regs).
        set_false_path -to [get_ports tx_clk*]

        # A partition's registers take scan_clk at its own pin in shift, while
        # its timing model times rxf_* from the core_clk pin. Flat timing
        # found rxf_flit launched up to 29 ps earlier against our registers at
        # FF than the model gives (run t27), so our registers behind rxf_*
        # hold with 20 ps more in shift. With 12 ps more, flat timing still
        # missed shift hold at FF by 1.2 ps on three of them (run t28).
        set rxf_paths [find_timing_paths -path_delay min -through [get_pins u_ch*/rxf_*] \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        set rxf_clock_pins {}
        foreach path $rxf_paths {
            set register [get_cells -quiet -of_objects [get_property $path endpoint]]
            if {![llength $register] || ![string match "*DF*" [get_property $register ref_name]]} {
                continue
            }
            foreach pin [get_pins -of_objects $register] {
                if {[get_property $pin is_register_clock]} {
                    lappend rxf_clock_pins $pin
                }
            }
        }
        if {![llength $rxf_clock_pins]} {
            error "blansko_er.sdc: no register behind the partitions' rxf_* outputs"
        }
        # A pin's own uncertainty replaces its clock's for both checks, so the
        # pins keep scan_clk's setup uncertainty beside the larger hold one.
        set_clock_uncertainty -setup [expr {0.03 * $scan_period}] $rxf_clock_pins
        set_clock_uncertainty -hold 28 $rxf_clock_pins
    }
} else {
    # seam receive: valid from 350 ps (850 at half rate) before to as long after
    # each rx_clkN edge at the pins
    set seam_hold [expr {$rx_period / 2 - 150}]
    foreach n $channels {
        set seam_inputs [get_ports "si${n}_*"]
        set_input_delay -clock rx_clk$n -max [expr {$rx_period - $seam_hold}] $seam_inputs
        set_input_delay -clock rx_clk$n -min $seam_hold $seam_inputs
    }

    # Seam transmit: every output switches within 100 ps of the forwarded clock's
    # falling edge at the pins. The zero-cycle setup and the matching hold
    # multicycle compare data and clock on that one edge. The far die captures
    # on the next rising edge, which the testbench's far receiver does on every
    # flit of every run (tb/er_far_link.sv) against the reference model.
    foreach n $channels {
        set seam_outputs [get_ports "so${n}_*"]
        set_output_delay -clock tx_clk$n -clock_fall -max -100 $seam_outputs
        set_output_delay -clock tx_clk$n -clock_fall -min 100 $seam_outputs
        set_multicycle_path 0 -setup -to $seam_outputs
        set_multicycle_path -1 -hold -to $seam_outputs
    }

    # mesh ports, 40% of the core_clk period each way
    set core [at_mean_arrival core_clk]
    set mesh_inputs [get_ports {mi*_flit* mi*_valid mo*_ready}]
    set mesh_outputs [get_ports {mi*_ready mo*_flit* mo*_valid}]
    set_input_delay {*}$core -max [expr {0.40 * $core_period}] $mesh_inputs
    set_input_delay {*}$core -min 0 $mesh_inputs
    set_output_delay {*}$core -max [expr {0.40 * $core_period}] $mesh_outputs
    set_output_delay {*}$core -min 0 $mesh_outputs

    # pass-through bus, half of the core_clk period each way
    set_input_delay {*}$core -max [expr {0.5 * $core_period}] [get_ports pt_in*]
    set_input_delay {*}$core -min 0 [get_ports pt_in*]
    set_output_delay {*}$core -max [expr {0.5 * $core_period}] [get_ports pt_out*]
    set_output_delay {*}$core -min 0 [get_ports pt_out*]

    # The chains shift only in shift mode. In the functional modes the tester
    # holds scan_in: an asynchronous, static input, bounded by the core period
    # without clock latency, with no hold check. Timed against core_clk at our
    # registers' mean latency, scan_in into the partitions' receive-side chain
    # heads on rx_clkN counted 424 ps of latency at the port and none at the
    # partition's pin, and missed by 38.6 ps at half rate (run t04). scan_out
    # keeps a core-side budget.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
    set_false_path -hold -from [get_ports scan_in*]
    set_output_delay {*}$core -max [expr {0.5 * $core_period}] [get_ports scan_out*]
    set_output_delay {*}$core -min 0 [get_ports scan_out*]

    # register ring, half of the ring_clk period each way
    set ring [at_mean_arrival ring_clk]
    set_input_delay {*}$ring -max [expr {0.5 * $ring_period}] [get_ports ring_in*]
    set_input_delay {*}$ring -min 0 [get_ports ring_in*]
    set_output_delay {*}$ring -max [expr {0.5 * $ring_period}] [get_ports ring_out*]
    set_output_delay {*}$ring -min 0 [get_ports ring_out*]

    # crossings, bounded by the faster clock's period
    set rx_core [expr {min($rx_period, $core_period)}]
    set rx_tx [expr {min($rx_period, $tx_period)}]

    # The ring nodes' request and acknowledge are synchronized, and their address
    # and data are held while the request is high.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

    if {$flat} {
        foreach n $channels {
            # Flits, pointers and the receive-path resets cross between rx_clkN and
            # core_clk through the asynchronous FIFO and two-flop synchronizers.
            set_max_delay $rx_core -ignore_clock_latency -from [get_clocks rx_clk$n] -to [get_clocks core_clk]
            set_false_path -hold -from [get_clocks rx_clk$n] -to [get_clocks core_clk]
            set_max_delay $rx_core -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$n]
            set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$n]
            # si_stop and the skid's stop request enter the transmit domain through two-flop synchronizers.
            set_max_delay $rx_tx -ignore_clock_latency -from [get_clocks rx_clk$n] -to [get_clocks tx_clk${n}_mux]
            set_false_path -hold -from [get_clocks rx_clk$n] -to [get_clocks tx_clk${n}_mux]
        }
    }

    # The raw resets are asynchronous and reach only the first stage of each reset synchronizer.
    set resets [get_ports {core_rst_n ring_rst_n rx_rst_n*}]
    set_max_delay $core_period -ignore_clock_latency -from $resets
    set_false_path -hold -from $resets
}
