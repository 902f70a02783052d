source flow/setup.tcl
source flow/names.tcl

# HOLD_DB names a placed database with its clock tree and MODE the SDC, one
# mode a session. Parasitics are estimated as the tree stage estimates them.
read_db $::env(HOLD_DB)
rename_clashing_nets
read_corners {slow typical fast}
read_wire_rc
set_wire_rc -clock -resistance 3.0e-4 -capacitance 1.55e-4
set ::clock_tree_built 1

# SRAM INPUT PINS
# Worst hold slack over every data, address and control pin of the seven
# macros, in each mode at each corner, with the path that sets it.
set out [open $::env(HOLD_REPORT) w]
set failed 0
set mode $::env(MODE)
read_sdc constraints/$mode.sdc
estimate_parasitics -placement
set pins [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"]
set pins [lsearch -all -inline -not -regexp [lmap pin $pins {get_full_name $pin}] {/clk[01]$}]
foreach corner {slow typical fast} {
    set paths [find_timing_paths -path_delay min -to [get_pins $pins] -corner $corner -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        puts $out "$mode $corner no hold path to the SRAM inputs"
        set failed 1
        continue
    }
    set path [lindex [lsort -real -index 1 [lmap found $paths {list $found [get_property $found slack]}]] 0 0]
    set line [format "%-5s %-7s hold %7.3f ns at %s from %s" $mode $corner [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    puts $line
    puts $out $line
}
close $out
exit $failed
