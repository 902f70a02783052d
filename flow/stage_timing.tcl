source flow/setup.tcl
source flow/names.tcl

# STAGE names a routed database whose extraction exists, MODE the SDC.
# The worst setup and hold slack at each corner go to a summary that the
# ECO's comparison reads.
set stage $::env(STAGE)
set mode $::env(MODE)
read_db $build/$stage.odb
rename_clashing_nets
read_corners {slow typical fast}
foreach corner {slow typical fast} {
    read_spef -corner $corner $build/${stage}_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

set summary [open $build/timing_${stage}_$mode.txt w]
foreach corner {slow typical fast} {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    puts $summary "$corner $setup $hold"
    puts [format "%s %s %-7s setup %7.3f ns  hold %7.3f ns" $stage $mode $corner $setup $hold]
}
close $summary
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/${stage}_${mode}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${stage}_${mode}_electrical.txt
