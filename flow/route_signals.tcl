source flow/setup.tcl
source flow/held_wires.tcl
source flow/diodes.tcl
source flow/trunk_guides.tcl

# Eight threads, pinned so that a rerun repeats.
set_thread_count 8

read_db $build/route_trunks.odb
set block [ord::get_db_block]
set start [clock seconds]
set_routing_layers -signal met1-met4 -clock met3-met4

# HELD TRUNK WIRES
# The router would rip up and reroute the trunk nets with the rest, so
# their wires are held as special metal, with keep-outs at the trunk
# rule's spacing.
set trunks [trunk_nets]
write_def $build/route_trunks.def
set patches [wire_patches $build/route_trunks.def [lmap net $trunks {$net getName}]]
set held [hold_wires $trunks $patches]
set keep [keep_out $held]
puts "signals: [dict size $held] trunk nets held, with [llength [concat {*}[dict values $patches]]] patches and [llength $keep] keep-out boxes"

# DETAILED ROUTE
detailed_route -output_drc $build/route_drc.rpt -output_maze $build/route_maze.log \
    -droute_end_iter 64 -verbose 1
puts [format "time: detailed route done at %d s" [expr {[clock seconds] - $start}]]

remove_keep_out $keep
set changed [release_wires $held]
if {[llength $changed]} {
    error "signals: [llength $changed] trunk nets changed while held: [lrange $changed 0 9]"
}
puts "signals: [router_violations $build/route_drc.rpt] router violations"
write_db $build/route_drt.odb
