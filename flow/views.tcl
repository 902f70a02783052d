source flow/setup.tcl
source flow/names.tcl

# VIEW is lef, a corner (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95) or a
# mode (func, shift). Each runs in a session of its own, since a timing
# model written with several corners loaded takes the slow clock-to-output.
set view $::env(VIEW)
set views $build/views
file mkdir $views
read_db $build/final.odb
rename_clashing_nets
set block [ord::get_db_block]

proc read_srams {} {
    global kit
    foreach sram $grade3::srams {
        read_liberty [grade3::lib_path $kit $sram]
    }
}

switch -glob $view {
    lef {
        write_abstract_lef -bloat_occupied_layers $views/$top.lef
    }
    func - shift {
        read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
        read_srams
        set ::clock_tree_built 1
        read_sdc constraints/$view.sdc
        write_sdc -no_timestamp $views/${top}_$view.sdc
    }
    *_*_* {
        read_liberty $cell_libs/sky130_fd_sc_hd__$view.lib
        read_srams
        source $platform/setRC.tcl

        # PARASITICS
        set extreme [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $view]
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$extreme.calibre
        write_spef $views/${top}_$view.spef
        # The timer takes the wires only from a SPEF read back.
        read_spef $views/${top}_$view.spef

        # TIMING MODEL
        # The clock port's driving cell would count into every arc, so the
        # model is written from a copy of the SDC without set_driving_cell.
        set source [open constraints/func.sdc]
        set copy [open $views/func_model.sdc w]
        while {[gets $source line] >= 0} {
            if {[regexp {^\s*set_driving_cell\s} $line]} continue
            puts $copy $line
        }
        close $source
        close $copy
        set ::clock_tree_built 1
        read_sdc $views/func_model.sdc
        write_timing_model -library_name ${top}_$view -cell_name $top $views/${top}_$view.lib
    }
    default {
        error "unknown view $view"
    }
}
