source grade3/grade3.tcl

# CLOCKS
create_clock -name clk_dsp -period 12.82 [get_ports clk_dsp]
create_clock -name hclk -period 19.23 [get_ports hclk]
set_clock_uncertainty -setup 0.4 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds scan and test off, and scan_en gates the scan
# outputs low. The flow reads this file with ::scan_free set, so that
# shift paths get hold repair too.
if {![info exists ::scan_free] || !$::scan_free} {
    set_case_analysis 0 [get_ports scan_en]      ;# scan shift is off in functional mode
    set_case_analysis 0 [get_ports test_mode]    ;# the reset synchronizer is not bypassed
    set_case_analysis 0 [get_ports {scan_in[*]}] ;# scan inputs are held low outside test
}

# DRIVERS AND LOADS
set functional_inputs [get_ports {clk_dsp hclk rst_dsp_n hresetn smp_data[*] smp_first smp_valid sb_ready ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*]}]
set functional_outputs [get_ports {smp_ready sb_data[*] sb_last sb_valid ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $functional_inputs
set_load 0.010 $functional_outputs

# GRADE 3 MARGINS
grade3::derate [get_lib_cells -quiet */sky130_sram_*]
grade3::transitions

# CLOCK ARRIVALS
source /opt/signoff/sdc.tcl
set dsp [at_mean_arrival clk_dsp]
set bus [at_mean_arrival hclk]

# SAMPLE PORT
set smp_inputs [get_ports {smp_data[*] smp_first smp_valid}]
set_input_delay {*}$dsp -max 5.1 $smp_inputs
set_input_delay {*}$dsp -min 0.0 $smp_inputs
set_output_delay {*}$dsp -max 5.1 [get_ports smp_ready]
set_output_delay {*}$dsp -min 0.0 [get_ports smp_ready]

# SOFT-BIT PORT
set sb_outputs [get_ports {sb_data[*] sb_last sb_valid}]
set_input_delay {*}$dsp -max 5.8 [get_ports sb_ready]
set_input_delay {*}$dsp -min 0.0 [get_ports sb_ready]
set_output_delay {*}$dsp -max 5.8 $sb_outputs
set_output_delay {*}$dsp -min 0.0 $sb_outputs

# AHB PORT
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay {*}$bus -max 9.6 $ahb_inputs
set_input_delay {*}$bus -min 0.0 $ahb_inputs
set_output_delay {*}$bus -max 9.6 $ahb_outputs
set_output_delay {*}$bus -min 0.0 $ahb_outputs

# SCAN PORTS IN THE FLOW
# With ::scan_free the flow also repairs the shift paths in this mode. The
# scan ports then take the shift procedures' hold budget (0 ns each way
# from the mean clock arrival) against clk_dsp and no setup budget, since
# shift runs at 40 ns. The routed run before this left scan_in[4] to
# u_buf_b1/capture1[27] 0.071 ns short of hold at ff in shift mode.
if {[info exists ::scan_free] && $::scan_free} {
    set_input_delay {*}$dsp -max 0.0 [get_ports {scan_in[*]}]
    set_input_delay {*}$dsp -min 0.0 [get_ports {scan_in[*]}]
    set_output_delay {*}$dsp -max 0.0 [get_ports {scan_out[*]}]
    set_output_delay {*}$dsp -min 0.0 [get_ports {scan_out[*]}]
}

# ASYNCHRONOUS RESET
# rst_dsp_n is asserted at any time and reaches only the reset
# synchronizer. Its wire is bounded by one clk_dsp period, and a hold
# check against an unrelated edge means nothing.
set_max_delay 12.82 -ignore_clock_latency -from [get_ports rst_dsp_n]
set_false_path -hold -from [get_ports rst_dsp_n]

# CROSSINGS
# clk_dsp and hclk are asynchronous. Every crossing goes through a
# four-phase handshake into a two-flop synchronizer, so each wire is
# bounded by one clk_dsp period and has no hold check.
set_max_delay 12.82 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks hclk]
set_max_delay 12.82 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_dsp]
