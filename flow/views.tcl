source flow/setup.tcl
source flow/names.tcl

# VIEW is lef, a mode (func, shift), a corner (ss_100C_1v60, tt_025C_1v80,
# ff_n40C_1v95) for its functional model, or a corner with _shift for its
# shift model. Each runs in a session of its own, since a timing model
# written with several corners loaded takes the slow clock-to-output.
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
        lassign [split $view _] process temperature voltage mode
        set corner ${process}_${temperature}_$voltage
        if {$mode eq ""} {
            set mode func
        }
        set name [expr {$mode eq "func" ? "${top}_$corner" : "${top}_${corner}_$mode"}]
        read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
        read_srams
        source $platform/setRC.tcl

        # PARASITICS
        # The functional session extracts the corner, the shift session
        # reads its SPEF.
        if {$mode eq "func"} {
            set extreme [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$extreme.calibre
            write_spef $views/${top}_$corner.spef
        }
        # The timer takes the wires only from a SPEF read back.
        read_spef $views/${top}_$corner.spef

        # TIMING MODEL
        # The model is written from a copy of the mode's SDC without its
        # driving cells, loads and port budgets, which the model writer
        # would count into every arc or sets aside. The driving cells come
        # back from the SDC view with their delay taken out.
        set models $build/models
        file mkdir $models
        set source [open constraints/$mode.sdc]
        set copy [open $models/$name.sdc w]
        while {[gets $source line] >= 0} {
            if {[regexp {^\s*(set_driving_cell|set_load|set_input_delay|set_output_delay)\s} $line]} continue
            puts $copy $line
        }
        close $source
        close $copy
        set ::clock_tree_built 1
        read_sdc $models/$name.sdc
        source flow/view_budgets.tcl
        source flow/timing_model.tcl
        lassign [timing_model::drive_inputs $views/${top}_$mode.sdc] driven wires
        puts "model $name: $driven inputs driven as in the SDC view, $wires wires held at their ideal delay"
        write_timing_model -library_name $name -cell_name $top $models/${name}_underated.lib

        # DERATED ARCS
        # write_timing_model sets every set_timing_derate aside while it
        # writes, so each arc is found again with the timer, without the
        # derates to hold the written model and with them for the files. The
        # late file holds the late clock-to-output arcs, the early file the
        # early ones, and both the same setup, hold and clock tree paths.
        set inputs [timing_model::launch_inputs]
        set derated [timing_model::figures $inputs]
        unset_timing_derate
        set nominal [timing_model::figures $inputs]
        if {$derated eq $nominal} {
            error "the figures with and without derates are the same: no derate in force"
        }
        foreach {side suffix} {late "" early _early} {
            lassign [timing_model::write $models/${name}_underated.lib $views/$name$suffix.lib $name$suffix \
                $nominal $derated $side] count worst
            puts [format "model %s: %d tables derated, written model within %.4f ns of the timer without derates" \
                $name$suffix $count $worst]
        }
    }
    default {
        error "unknown view $view"
    }
}
