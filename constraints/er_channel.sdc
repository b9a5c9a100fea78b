# Channel partition constraints for the mode in MODE: full, half or shift (times in ps, loads in fF)

if {![info exists ::env(MODE)] || $::env(MODE) ni {full half shift views}} {
    error "er_channel.sdc: set MODE to full, half, shift or views"
}
set channel_mode $::env(MODE)

# MODE views is full rate as the top's timing model needs it. The model only
# keeps arcs that start at a clock port, and OpenSTA passes no rising edge
# through a clock gate whose enable is held at 1. So in views the transmit
# flops stay on core_clk through a free rate mux, and the seam outputs and the
# forwarded clock are timed against core_clk at the pins.
set views [expr {$channel_mode eq "views"}]
if {$views} {
    set channel_mode full
}
source /opt/signoff/sdc.tcl

# Yosys flattens with '.' between levels and a hierarchical database keeps '/', so
# we look a leaf pin up in either form and stop if neither exists.
proc leaf_pin {path} {
    set pins [get_pins -quiet $path]
    if {![llength $pins]} {
        set dotted "[string map {/ .} [file dirname $path]]/[file tail $path]"
        set pins [get_pins -quiet $dotted]
    }
    if {![llength $pins]} {
        error "leaf_pin: no pin $path"
    }
    return $pins
}

# periods
set core_period 1000
set ring_period 10000
set scan_period 10000
if {$channel_mode eq "half"} {
    set rx_period 2000
    set tx_period 2000
} else {
    set rx_period 1000
    set tx_period 1000
}

# clocks at the pins; in shift every register runs on scan_clk
if {$channel_mode eq "shift"} {
    create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
} else {
    create_clock -name core_clk -period $core_period [get_ports core_clk]
    create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
    create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
}

# The divided clock is defined behind the half-rate gate, since the tree
# builder crashes on a generated clock at the divider flop's own output.
if {$channel_mode eq "half"} {
    create_generated_clock -name core_div2 -source [get_ports core_clk] -divide_by 2 \
        [leaf_pin u_rate_gate_half/u_icg/GCLK]
}

# Only one gate of the rate mux passes in each mode, so the mux output has one master.
if {$channel_mode eq "full" && !$views} {
    create_generated_clock -name tx_clk_mux -source [get_ports core_clk] -master_clock core_clk \
        -divide_by 1 [leaf_pin u_rate_or/u_or/Y]
}
if {$channel_mode eq "half"} {
    create_generated_clock -name tx_clk_mux -source [leaf_pin u_rate_gate_half/u_icg/GCLK] \
        -master_clock core_div2 -divide_by 1 [leaf_pin u_rate_or/u_or/Y]
}

# Forwarded clock: the transmit root inverted at the port, so that the seam
# outputs switch on its falling edge.
if {$channel_mode ne "shift" && !$views} {
    create_generated_clock -name tx_clk -source [leaf_pin u_tx_test_mux/u_mux/Y] \
        -master_clock tx_clk_mux -divide_by 1 -invert [get_ports tx_clk]
}

# mode selection
if {$channel_mode eq "shift"} {
    # Shift mode: the entry and transmit muxes select scan_clk and the scan flops shift.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Functional modes: the clock muxes pass the functional clocks and the chains capture.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}
if {$channel_mode eq "full" && !$views} {
    # The rate register holds full rate, so its enable register keeps the full-rate gate open.
    set_case_analysis 1 [leaf_pin u_rate_gate_full/u_icg/ENA]
    # The half-rate gate's enable register stays low at full rate.
    set_case_analysis 0 [leaf_pin u_rate_gate_half/u_icg/ENA]
}
if {$views} {
    # The views give the full-rate clock paths only, so the half-rate gate stays shut.
    set_case_analysis 0 [leaf_pin u_rate_gate_half/u_icg/ENA]
}
if {$channel_mode eq "half"} {
    # At half rate the switch sequence has closed the full-rate gate for good.
    set_case_analysis 0 [leaf_pin u_rate_gate_full/u_icg/ENA]
    # The half-rate gate's enable register stays high once the switch is done.
    set_case_analysis 1 [leaf_pin u_rate_gate_half/u_icg/ENA]
}

# uncertainty: 3% of the period for setup, 8 ps for hold
# (generated clocks report no period until the first timing update, so we keep our own)
set clock_periods [dict create scan_clk $scan_period core_clk $core_period rx_clk $rx_period \
    ring_clk $ring_period core_div2 [expr {2 * $core_period}] tx_clk_mux $tx_period tx_clk $tx_period]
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

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {so_* tx_clk}]

# port groups
set seam_inputs [get_ports {si_data* si_valid si_head si_tail si_stop}]
set seam_outputs [get_ports {so_data* so_valid so_head so_tail so_stop}]
set resets [get_ports {core_rst_n rx_rst_n ring_rst_n}]

# scan shift: every port at half of the scan_clk period
if {$channel_mode eq "shift"} {
    set scan [at_mean_arrival scan_clk]
    set half_scan [expr {0.5 * $scan_period}]
    set shift_inputs [get_ports {si_* rxf_pop rxf_done txf_flit* txf_valid ring_in* scan_in* core_rst_n rx_rst_n ring_rst_n}]
    set shift_outputs [get_ports {so_* rxf_flit* rxf_valid rxf_reset esc_free* ring_out* scan_out* tx_clk}]
    set_input_delay {*}$scan -max $half_scan $shift_inputs
    set_input_delay {*}$scan -min 0 $shift_inputs
    set_output_delay {*}$scan -max $half_scan $shift_outputs
    set_output_delay {*}$scan -min 0 $shift_outputs
} else {
    # seam receive: valid from 350 ps (850 at half rate) before to as long after
    # each rx_clk edge at the pins
    set seam_hold [expr {$rx_period / 2 - 150}]
    set_input_delay -clock rx_clk -max [expr {$rx_period - $seam_hold}] $seam_inputs
    set_input_delay -clock rx_clk -min $seam_hold $seam_inputs

    # Seam transmit: every output switches within 100 ps of the forwarded clock's
    # falling edge at the pins. The zero-cycle setup and the matching hold
    # multicycle compare data and clock on that one edge. The far die captures
    # on the next rising edge, which the testbench's far receiver does on every
    # flit of every run (tb/er_far_link.sv) against the reference model.
    if {$views} {
        set_output_delay -clock core_clk 0 [get_ports {so_* tx_clk}]
    } else {
        set_output_delay -clock tx_clk -clock_fall -max -100 $seam_outputs
        set_output_delay -clock tx_clk -clock_fall -min 100 $seam_outputs
        set_multicycle_path 0 -setup -to $seam_outputs
        set_multicycle_path -1 -hold -to $seam_outputs
    }

    # core side, against the mean arrival of core_clk
    set core [at_mean_arrival core_clk]

    # rxf_pop is rxf_valid gated by the top's hold and completion registers,
    # so it follows rxf_valid across the band; 65% leaves room for that wire
    set_input_delay {*}$core -max [expr {0.65 * $core_period}] [get_ports rxf_pop]
    set_input_delay {*}$core -min 0 [get_ports rxf_pop]

    # rxf_done comes from a register of the top's receive input
    set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports rxf_done]
    set_input_delay {*}$core -min 0 [get_ports rxf_done]

    # txf_flit and txf_valid come straight from the top's crossbar output register
    set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports {txf_flit* txf_valid}]
    set_input_delay {*}$core -min 0 [get_ports {txf_flit* txf_valid}]

    # The receive FIFO's outputs feed route lookup, arbitration and the
    # queues' state at the top in one cycle, across the band. At 70% the top
    # missed setup by 54 ps on paths from rxf_flit (run t23), with about 235 ps used
    # here from the FIFO register to the pin at SS (c14); at 80% we keep 170 ps.
    set_output_delay {*}$core -max [expr {0.80 * $core_period}] [get_ports {rxf_flit* rxf_valid rxf_reset}]
    set_output_delay {*}$core -min 0 [get_ports {rxf_flit* rxf_valid rxf_reset}]

    # esc_free feeds the bubble test at the top
    set_output_delay {*}$core -max [expr {0.60 * $core_period}] [get_ports esc_free*]
    set_output_delay {*}$core -min 0 [get_ports esc_free*]

    # The chains shift only in shift mode. In the functional modes the tester
    # holds their pins, and we bound them like core-side pins.
    set_input_delay {*}$core -max [expr {0.5 * $core_period}] [get_ports scan_in*]
    set_input_delay {*}$core -min 0 [get_ports scan_in*]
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

    # Flits, pointers, returned places and the receive-path resets cross between rx_clk and
    # core_clk through the asynchronous FIFO and two-flop synchronizers.
    set_max_delay $rx_core -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
    set_max_delay $rx_core -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

    # si_stop and the skid's stop request enter the transmit domain through two-flop synchronizers.
    if {!$views} {
        set_max_delay $rx_tx -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks tx_clk_mux]
        set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks tx_clk_mux]
    }

    # The ring node's request and acknowledge are synchronized, and its address
    # and data are held while the request is high.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

    # The raw resets are asynchronous and reach only the first stage of each reset synchronizer.
    set_max_delay $core_period -ignore_clock_latency -from $resets
    set_false_path -hold -from $resets
}
