source grade3/grade3.tcl
source flow/block.tcl
set_thread_count 4

set top riverain_dfe
set build $::env(BUILD)
set kit $::env(KIT)
grade3::configure -srams $block_srams -kit $kit
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# The SRAMs have a typical view only, which serves every corner under the
# Grade 3 derates. The routed stages add the typical corner.
proc read_corners {{corners {slow fast}}} {
    global cell_libs kit
    set libraries {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $cell_libs/sky130_fd_sc_hd__[dict get $libraries $corner].lib
        foreach sram $grade3::srams {
            read_liberty -corner $corner [grade3::lib_path $kit $sram]
        }
    }
}

proc read_wire_rc {} {
    global platform
    source $platform/setRC.tcl
    set_wire_rc -signal -layer met2
    set_wire_rc -clock -layer met4
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}
