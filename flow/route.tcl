source flow/setup.tcl
source flow/held_wires.tcl

# Routing alone runs on eight threads, pinned so that a rerun repeats.
set_thread_count 8

read_db $build/cts.odb
read_corners {slow typical fast}
read_wire_rc
set block [ord::get_db_block]
set start [clock seconds]
set_routing_layers -signal met1-met4 -clock met3-met4

set ::scan_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_dont_use {*__probe* *__lpflow* *__clkbuf* *__clkinv* *__clkdly* *__dlymetal* *__edf* *__sedf*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# GLOBAL ROUTE
# Lower layers are derated hardest, since pin access crowds them. The
# adjustments are set here and not before placement, where the placer would
# read them as cell inflation.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/route_congestion.rpt -verbose
puts [format "time: global route done at %d s" [expr {[clock seconds] - $start}]]
report_trunk_guides "after global route"

# REPAIR AT GLOBAL ROUTE
# Slew and load are repaired to 80% of their limits, because the diodes
# that antenna repair adds after detailed routing load the long nets
# further (272 diode pins over 1.0 ns in the first routed run).
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion_timing.rpt
puts [format "time: repair at global route done at %d s" [expr {[clock seconds] - $start}]]

report_trunk_guides "after repair"

# ANTENNAS
# The incremental route that follows each round of diodes gives the
# trunk nets it touches met1 and met2 (45 guide boxes on 489 trunk nets
# in the first run of this tree). The whole design is therefore routed
# again once the diodes stand, which gives every trunk net its layers.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -iterations 5
check_placement -verbose
report_trunk_guides "after antenna repair"
global_route -congestion_iterations 100 -congestion_report_file $build/route_congestion_final.rpt -verbose
puts [format "time: global route with diodes done at %d s" [expr {[clock seconds] - $start}]]
report_trunk_guides "after the second global route"

# GLOBAL ROUTE REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/grt_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/grt_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/grt_electrical.txt
write_guides $build/route.guide
write_db $build/grt.odb
