namespace eval grade3 {
    # MARGINS
    variable aging 1.08                 ;# late cell delay after fifteen years at 100 C
    variable ocv 0.05
    variable typical_only_ocv 0.10      ;# views that exist only at the typical corner
    variable data_transition 1.0
    variable clock_transition 0.5
    variable antenna_gate_area 0.06

    # CLOCK TREE
    variable cell_prefix sky130_fd_sc_hd__
    variable trunk_layers {met3 met4}
    variable clock_cells {clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16 clkinv_2 clkinv_4 clkinv_8 clkinv_16}
    variable x1_clock_cells {
        clkbuf_1 clkinv_1 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1
        dlclkp_1 sdlclkp_1 lpflow_clkbufkapwr_1 lpflow_clkinvkapwr_1
    }

    # CALLER SETTINGS
    # The SDCs source this file again inside a session, so a setting that
    # is already there is kept.
    variable srams                      ;# macros that get run-time views
    variable kit                        ;# folder of the run-time views
    variable sram_folder                ;# the PDK's macro folder
    if {![info exists srams]} {
        set srams {}
    }
    if {![info exists kit]} {
        set kit ""
    }
    if {![info exists sram_folder]} {
        set sram_folder ""
        if {[info exists ::env(PDK_ROOT)]} {
            set sram_folder $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
        }
    }
}

proc grade3::configure {args} {
    if {[llength $args] % 2} {
        error "grade3::configure: options come in pairs: $args"
    }
    foreach {option value} $args {
        set name [string range $option 1 end]
        if {$option ni {-srams -kit -sram_folder}} {
            error "grade3::configure: unknown option $option (-srams, -kit, -sram_folder)"
        }
        variable $name
        set $name $value
    }
}

# SDC

# The late factor holds at every corner, so the capture clock of a
# fast-corner hold check is aged too.
proc grade3::derate {typical_only} {
    variable aging
    variable ocv
    variable typical_only_ocv

    # 8% aging on top of the 5% OCV, on every cell at every corner
    set_timing_derate -late -cell_delay [expr {(1.0 + $ocv) * $aging}]
    set_timing_derate -early -cell_delay [expr {1.0 - $ocv}]
    set_timing_derate -late -net_delay [expr {1.0 + $ocv}]
    set_timing_derate -early -net_delay [expr {1.0 - $ocv}]

    # 8% aging on top of 10% OCV where only a typical view exists
    if {[llength $typical_only]} {
        set_timing_derate -late -cell_delay [expr {(1.0 + $typical_only_ocv) * $aging}] $typical_only
        set_timing_derate -early -cell_delay [expr {1.0 - $typical_only_ocv}] $typical_only
    }
}

# 1.0 ns maximum transition on data, 0.5 ns on clock paths
proc grade3::transitions {} {
    variable data_transition
    variable clock_transition
    set_max_transition $data_transition [current_design]
    set_max_transition -clock_path $clock_transition [all_clocks]
}

# RUN-TIME SRAM VIEWS

proc grade3::lib_path {kit sram} {
    return $kit/${sram}_TT_1p8V_25C.lib
}

proc grade3::lef_path {kit sram} {
    return $kit/$sram.lef
}

proc grade3::sram_libs {} {
    variable kit
    variable srams
    return [lmap sram $srams {lib_path $kit $sram}]
}

proc grade3::sram_lefs {} {
    variable kit
    variable srams
    return [lmap sram $srams {lef_path $kit $sram}]
}

# The address and mask pins carry a 0.04 ns transition limit that no
# driver meets and that stops slew repair. The copy drops it; the SDC's
# design-wide limit takes its place.
proc grade3::write_lib {source target} {
    set in [open $source]
    set out [open $target w]
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} continue
        puts $out $line
    }
    close $in
    close $out
}

# The macro LEFs state no gate area, so the antenna checker passes any
# wire into them. Each input pin gets one in the copy.
proc grade3::write_lef {source target} {
    variable antenna_gate_area
    set in [open $source]
    set out [open $target w]
    set input 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*PIN\s} $line]} {
            set input 0
        } elseif {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
            set input 1
        } elseif {$input && [regexp {^\s*PORT\s*$} $line]} {
            puts $out "      ANTENNAGATEAREA $antenna_gate_area ;"
            set input 0
        }
        puts $out $line
    }
    close $in
    close $out
}

# Run-time views: Liberty without the 0.04 ns pin limit, LEF with input
# gate areas
proc grade3::write_kit {{folder ""}} {
    variable kit
    variable sram_folder
    variable srams
    if {$folder eq ""} {
        set folder $kit
    }
    if {$folder eq "" || ![llength $srams]} {
        error "grade3::write_kit: no kit folder or no SRAMs configured"
    }
    file mkdir $folder
    foreach sram $srams {
        write_lib $sram_folder/lib/${sram}_TT_1p8V_25C.lib [lib_path $folder $sram]
        write_lef $sram_folder/lef/$sram.lef [lef_path $folder $sram]
    }
}

# CLOCK TREE (OpenROAD)

proc grade3::clock_buffers {} {
    variable cell_prefix
    variable clock_cells
    return [lmap cell $clock_cells {string cat $cell_prefix $cell}]
}

# No x1 cell in a clock tree: the tree builder takes these as dont_use
proc grade3::clock_dont_use {} {
    variable cell_prefix
    variable x1_clock_cells
    return [lmap cell $x1_clock_cells {string cat $cell_prefix $cell}]
}

# Clock trunks on met3-met4, for set_routing_layers -clock
proc grade3::trunk_layer_range {} {
    variable trunk_layers
    return [lindex $trunk_layers 0]-[lindex $trunk_layers end]
}

# Double-width, double-spacing rule on the trunk layers
proc grade3::trunk_rule {} {
    variable trunk_layers
    set tech [[ord::get_db] getTech]
    set widths {}
    set spacings {}
    foreach name $trunk_layers {
        set layer [$tech findLayer $name]
        set dbu [$tech getDbUnitsPerMicron]
        lappend widths $name [expr {2.0 * [$layer getWidth] / $dbu}]
        lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
    }
    create_ndr -name grade3_trunk -width $widths -spacing $spacings
}

# Trunk nets run from the root to the last buffer level, through the clock
# gates. Nets that reach a register, latch or macro clock pin are leaves
# and keep the default rule.
proc grade3::assign_trunks {} {
    set block [ord::get_db_block]
    set rule [$block findNonDefaultRule grade3_trunk]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match *dlclkp* [$master getName]]} continue
            if {[$master isBlock] || [$master isSequential]} {
                set leaf 1
                break
            }
        }
        if {!$leaf} {
            $net setNonDefaultRule $rule
            incr count
        }
    }
    return $count
}

# STAND-ALONE
# tclsh grade3.tcl KIT_FOLDER SRAM ... writes the run-time views.
if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
    if {![llength $::argv]} {
        puts stderr "usage: tclsh grade3.tcl KIT_FOLDER SRAM ..."
        exit 2
    }
    set ::grade3::kit [lindex $::argv 0]
    if {[llength $::argv] > 1} {
        set ::grade3::srams [lrange $::argv 1 end]
    }
    grade3::write_kit
}
