source flow/setup.tcl
source flow/held_wires.tcl
source flow/trunk_guides.tcl

# The trunk nets are routed alone on the clock-tree database, with the
# route stage's layers, guide cut and keep-out, so that the clock report
# can count their runs below met3 in minutes. Four threads, pinned so that
# a rerun repeats.
set_thread_count 4

read_db $build/cts.odb
read_corners
read_wire_rc
set block [ord::get_db_block]
set start [clock seconds]
set_routing_layers -signal met1-met4 -clock met3-met4

# The global router finds the clock nets through the SDC.
set ::scan_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# TRUNK NETS ALONE
set trunks [trunk_nets]
set others [leave_out_others $trunks]
puts "trial: [llength $trunks] trunk nets routed alone, [dict size $others] nets left out"

# GLOBAL ROUTE
# No pin_access ahead of it: the detailed router reads obstructions only
# when it first loads the design, which must come after the keep-out.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -congestion_iterations 100
report_trunk_guides "after global route"

set cut [trunk_guide_cut $trunks]
puts "trial: [cut_trunk_guides $trunks $cut] trunk guides below met3 cut to pin windows"
set keep [low_keep_out $trunks $cut]
puts "trial: [llength $keep] obstructions on met1 and met2 outside the pin windows"

# DETAILED ROUTE
# Twenty iterations, against 64 in the route stage, keep the trial short.
detailed_route -output_drc $build/trunk_trial_drc.rpt -droute_end_iter 20 -verbose 1
puts [format "time: trunk nets routed at %d s" [expr {[clock seconds] - $start}]]

foreach obstruction $keep {
    odb::dbObstruction_destroy $obstruction
}
bring_back_others $others
write_db $build/trunk_trial.odb
