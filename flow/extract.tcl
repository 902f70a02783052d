source flow/setup.tcl
source flow/names.tcl

# STAGE names the routed database (route, eco or final). Extraction runs
# in a session of its own and writes nothing back, since extract_parasitics
# drops the router's patch shapes from the database it works on.
set stage $::env(STAGE)
read_db $build/$stage.odb
rename_clashing_nets
read_corners {slow typical fast}
source $platform/setRC.tcl

# PARASITICS
# Each corner takes the kit's extraction rules for its extreme.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {corner extreme} {slow max typical nom fast min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules.$extreme.calibre
    write_spef $build/${stage}_$corner.spef
}
foreach corner {slow typical fast} {
    read_spef -corner $corner $build/${stage}_$corner.spef
}

# REPORTS
# The functional mode only; sign-off times both modes.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
puts "$stage:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/${stage}_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/${stage}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${stage}_electrical.txt
