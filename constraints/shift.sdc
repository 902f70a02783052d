source grade3/grade3.tcl

# CLOCKS
# One tester source drives both clock ports during shift. Both trees form
# one clock here, and lockup latches carry each chain from one to the other.
create_clock -name scan_clk -period 40.0 [get_ports {clk_dsp hclk}]
set_clock_uncertainty -setup 0.4 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
set_case_analysis 1 [get_ports scan_en]   ;# scan flops take SCD and clock gates stay open
set_case_analysis 1 [get_ports test_mode] ;# the reset synchronizer is bypassed
set_case_analysis 1 [get_ports rst_dsp_n] ;# the test procedures hold both resets inactive while shifting
set_case_analysis 1 [get_ports hresetn]   ;# the test procedures hold both resets inactive while shifting

# DRIVERS AND LOADS
set driven_inputs [get_ports {clk_dsp hclk rst_dsp_n hresetn scan_in[*] smp_data[*] smp_first smp_valid sb_ready ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $driven_inputs
set_load 0.010 [all_outputs]

# GRADE 3 MARGINS
grade3::derate [get_lib_cells -quiet */sky130_sram_*]
grade3::transitions

# CLOCK ARRIVALS
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]

# SCAN PORTS
set_input_delay {*}$tester -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$tester -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$tester -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$tester -min 0.0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The tester drives and strobes the other pins in the same window as the
# scan ports, resets included.
set tester_inputs [get_ports {rst_dsp_n hresetn smp_data[*] smp_first smp_valid sb_ready ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*]}]
set tester_outputs [get_ports {smp_ready sb_data[*] sb_last sb_valid ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay {*}$tester -max 10.0 $tester_inputs
set_input_delay {*}$tester -min 0.0 $tester_inputs
set_output_delay {*}$tester -max 10.0 $tester_outputs
set_output_delay {*}$tester -min 0.0 $tester_outputs

# FUNCTIONAL CAPTURE
# With scan_en high every scan flop loads SCD, so its D input captures
# nothing in this mode. The kit's setup and hold arcs on D carry no
# condition on SCE, so they are cut here; capture is timed in func.
set functional_data [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdf*"] -filter "lib_pin_name == D"]
if {[llength $functional_data]} {
    set_false_path -to $functional_data
}
