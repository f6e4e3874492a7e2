# Channel estimator timing constraints

# Mode
# func and shift are timed at sign-off, which names the mode. flow, the default, is read by layout: it keeps the
# functional clocks and leaves scan_en and scan_mode free, so that the shift paths get hold repair.
if {![info exists ::constraint_mode]} {
    set ::constraint_mode flow
    if {[info exists ::env(constraint_mode)]} {
        set ::constraint_mode $::env(constraint_mode)
    }
}
if {$::constraint_mode ni {func shift flow}} {
    error "constraint_mode must be func, shift or flow, not $::constraint_mode"
}

# Clocks
if {$::constraint_mode eq "shift"} {
    set clk_period 40.0
    set pclk_period 40.0
} else {
    set clk_period 8.0
    set pclk_period 20.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
if {$::constraint_mode eq "func"} {
    # Hold scan_en low in functional mode and at-speed capture, which is launched and captured on functional paths.
    set_case_analysis 0 [get_ports scan_en]
    # Hold scan_mode low so that both resets go through their synchronizers.
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$::constraint_mode eq "shift"} {
    # Hold scan_en high while the chains shift.
    set_case_analysis 1 [get_ports scan_en]
    # Hold scan_mode high, which bypasses both reset synchronizers for the tester.
    set_case_analysis 1 [get_ports scan_mode]
}

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

proc set_port_budget {edge budget ports} {
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq "input"} {
            set_input_delay {*}$edge -max $budget $port
            set_input_delay {*}$edge -min 0.0 $port
        } else {
            set_output_delay {*}$edge -max $budget $port
            set_output_delay {*}$edge -min 0.0 $port
        }
    }
}

# Every port gets 40% of its clock's period in shift
if {$::constraint_mode eq "shift"} {
    set fft_budget [expr {0.4 * $clk_period}]
    set dec_budget $fft_budget
    set eq_budget $fft_budget
    set tm_budget $fft_budget
} else {
    set fft_budget 3.6
    set dec_budget 4.0
    set eq_budget 3.2
    set tm_budget 4.4
}

# FFT input, west edge
set_port_budget $clk_edge $fft_budget {fft_valid fft_ready fft_data[*] fft_type[*] fft_symbol[*] fft_first}

# Decoder decisions, west edge
set_port_budget $clk_edge $dec_budget {dec_valid dec_ready dec_bits[*] dec_last dec_symbol[*]}

# Equalizer, east edge
set_port_budget $clk_edge $eq_budget {eq_valid eq_ready eq_data[*] eq_first}

# Tone-map generator, south edge
set_port_budget $clk_edge $tm_budget {tm_valid tm_ready tm_snr[*] tm_first}

# APB, south edge
set_port_budget $pclk_edge [expr {0.4 * $pclk_period}] {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr}

# Scan chains 0 to 6 on clk, chain 7 on pclk
set_port_budget $clk_edge [expr {0.4 * $clk_period}] {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set_port_budget $clk_edge [expr {0.4 * $clk_period}] {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
set_port_budget $pclk_edge [expr {0.4 * $pclk_period}] {scan_in[7] scan_out[7]}

# Resets
# Bound rst_n and presetn to one core period. Both are asynchronous and released through synchronizers, so their
# hold against either clock means nothing.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Cut the reset hold checks for the same reason.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Scan controls in layout
if {$::constraint_mode eq "flow"} {
    set shift_period 40.0
    set_input_delay -clock clk [expr {0.4 * $shift_period}] [get_ports {scan_en scan_mode}]
    # Give scan_en and scan_mode a whole shift period. Capture is launch-on-capture, so neither changes between
    # two functional edges.
    set_max_delay $shift_period -from [get_ports {scan_en scan_mode}]
    # Cut their hold, since the tester changes them only while the clocks are stopped.
    set_false_path -hold -from [get_ports {scan_en scan_mode}]
}

# Configuration crossing
# Bound every path between clk and pclk to one core period. The clocks are asynchronous, and each such path starts
# or ends in config_crossing, at a synchronizer or at a word that the handshake holds.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Bound the other direction alike.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Cut hold between the clocks, which has no meaning for asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Cut hold in the other direction alike.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
