source flow/setup.tcl
source flow/names.tcl

read_db $build/route.odb
rename_clashing_nets
read_corners
read_wire_rc
set block [ord::get_db_block]
set start [clock seconds]
set_routing_layers -signal met1-met4 -clock met3-met4

set ::scan_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_dont_use {*__probe* *__lpflow* *__clkbuf* *__clkinv* *__clkdly* *__dlymetal* *__edf* *__sedf*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# PARASITICS
# The routed database's extraction comes from a session of its own.
foreach corner {slow fast} {
    read_spef -corner $corner $build/route_$corner.spef
}

proc report_state {label file} {
    puts "eco: $label"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
}

report_state before $build/eco_electrical_before.txt

# REPAIR
# Cells that stay are locked around legalization, so that only new and
# resized cells move.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 2

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins were added, resized or moved lose their wires and are
# routed again.
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "eco: $touched nets unrouted for the patch"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 64 -verbose 1

# Rerouted nets can break antenna rules again.
for {set round 0} {$round < 3 && [check_antennas -report_file $build/eco_antennas.txt]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -iterations 5
    detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
global_connect

puts [format "time: eco done at %d s" [expr {[clock seconds] - $start}]]
write_db $build/eco.odb
