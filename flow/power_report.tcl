source flow/block.tcl
source flow/names.tcl
set_thread_count 4

proc fail {message} {
    puts "FAIL power: $message"
    exit 1
}

proc capture {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    if {$status} {
        fail $result
    }
    return $text
}

proc mw {watts} {
    return [format %.3f [expr {$watts * 1e3}]]
}

proc entry {table args} {
    if {[dict exists $table {*}$args]} {
        return [mw [dict get $table {*}$args]]
    }
    return -
}

# INPUTS
# POWER_DB, POWER_NETLIST, POWER_SPEF and POWER_SAIF name the database, its
# netlist, its typical extraction and the bench run's activity; POWER_OUT
# is the folder for the reports. The SAIF comes from tests/power/activity.sh,
# which wraps the netlist in an instance named netlist.
foreach variable {POWER_DB POWER_NETLIST POWER_SPEF POWER_SAIF POWER_OUT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
set database $::env(POWER_DB)
set netlist $::env(POWER_NETLIST)
set spef $::env(POWER_SPEF)
set saif $::env(POWER_SAIF)
set out $::env(POWER_OUT)
set scope riverain_dfe_tb/dut/netlist
set sdc constraints/func.sdc
set limits signoff/riverain_dfe.limits.toml
set unannotated_limit 0.05

set kit_libs $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $kit_libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set sram_libs [lmap sram $block_srams {string cat $kit_libs/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib}]
foreach file [list $database $netlist $spef $saif $sdc $limits $cell_lib {*}$sram_libs] {
    if {![file isfile $file] || ![file readable $file]} {
        fail "cannot read $file"
    }
}
file mkdir $out

read_db $database
rename_clashing_nets
set block [ord::get_db_block]
read_liberty $cell_lib
foreach lib $sram_libs {
    read_liberty $lib
}

# NETLIST AGAINST DATABASE
# The netlist leaves out the fill cells, so the two must hold the same
# instances otherwise, or the SAIF was simulated on another layout.
set handle [open $netlist]
set netlist_text [read $handle]
close $handle
set netlist_count [regexp -all -line {^\s*sky130_\w+\s+\S+\s*\(} $netlist_text]
unset netlist_text
set database_count 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
        incr database_count
    }
}
if {$netlist_count != $database_count} {
    fail "$netlist has $netlist_count instances, $database has $database_count without fill"
}
puts "power: $database and $netlist, $database_count instances without fill"

# PARASITICS AND CONSTRAINTS
read_spef $spef
set annotation [capture {report_parasitic_annotation}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_drivers]} {
    fail "unparsed parasitic annotation report"
}
puts "power: $spef, $unannotated_drivers drivers without parasitics"
set ::clock_tree_built 1
read_sdc $sdc

# ACTIVITY
# OpenSTA's SAIF reader takes no "/" inside a name, so tests/power/activity.sh
# writes it as "$$". The instances take that spelling while the file is
# read and their own names back after it.
set marker {$$}
set renamed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first / $name] < 0} {
        continue
    }
    set saif_name [string map [list / $marker] $name]
    if {[string first $marker $name] >= 0 || [$block findInst $saif_name] ne "NULL"} {
        fail "instance $name cannot be renamed $saif_name for the SAIF"
    }
    $inst rename $saif_name
    lappend renamed $inst $name
}
set status [catch {read_saif -scope $scope $saif} message]
foreach {inst name} $renamed {
    $inst rename $name
}
if {$status} {
    fail "cannot read $saif: $message"
}

# Every leaf pin and top-level port counts. OpenSTA's own count of the
# unannotated pins is read too, and the larger share of the two is taken.
set activity [capture {report_activity_annotation -report_unannotated}]
set handle [open $out/unannotated.txt w]
puts $handle [string trimright $activity]
close $handle
if {![regexp -line {^unannotated\s+(\d+)$} $activity -> sta_unannotated]} {
    fail "unparsed activity annotation report"
}
if {![regexp -line {^saif\s+(\d+)$} $activity -> annotated]} {
    set annotated 0
}
set pin_count [llength [get_ports *]]
foreach inst [sta::network_leaf_instances] {
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
        if {[get_property [$pins next] direction] in {input output bidirect tristate}} {
            incr pin_count
        }
    }
    $pins finish
}
set unannotated [expr {max($sta_unannotated, $pin_count - $annotated)}]
set share [expr {double($unannotated) / max($pin_count, 1)}]
puts "power: $saif at scope $scope annotates $annotated of $pin_count pins, [format %.2f [expr {100.0 * $share}]]% unannotated"
puts "power: OpenSTA counts $annotated from the SAIF and $sta_unannotated unannotated"
if {$share > $unannotated_limit} {
    fail "$saif leaves [format %.1f [expr {100.0 * $share}]]% of pins unannotated at scope $scope, over [format %.0f [expr {100.0 * $unannotated_limit}]]%"
}

# TOTALS
set scene [sta::cmd_scene]
if {[catch {report_power -digits 4 > $out/report_power.txt} message]} {
    fail "report_power: $message"
}
set powers [sta::design_power $scene]
if {[llength $powers] != 24} {
    fail "design_power gave [llength $powers] figures"
}
set group_names {total sequential combinational clock macro pad}
set group_titles {total Total sequential Sequential combinational Combinational clock "Clock network" macro Macro pad Pad}
foreach group $group_names {
    dict set group_power $group [lrange $powers 0 3]
    set powers [lrange $powers 4 end]
}

# INSTANCES
# Each instance goes to the class OpenSTA's report gives it: macro for a
# memory cell, clock network when every output is a clock pin (cells
# without outputs too), then sequential or combinational. Clock tree cells
# are named after their clock at the top level.
set clock_names [lmap clock [all_clocks] {get_name $clock}]
set classes {sequential combinational clock macro pad}
set units {}
set unit_count {}
set class_power {}
set class_count {}
set cell_class {}
set no_liberty {}
set instances [open $out/instances.tsv.part w]
puts $instances "instance\tcell\tunit\tclass\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} {
        dict incr no_liberty [[$inst cell] name]
        continue
    }
    set cell_name [$cell name]
    if {![dict exists $cell_class $cell_name]} {
        set sequential 0
        set ports [$cell liberty_port_iterator]
        while {[$ports has_next]} {
            if {[get_property [$ports next] is_register_clock]} {
                set sequential 1
            }
        }
        $ports finish
        dict set cell_class $cell_name [expr {[get_property $inst is_memory] ? "macro" : ($sequential ? "sequential" : "combinational")}]
    }
    set class [dict get $cell_class $cell_name]
    if {$class ne "macro"} {
        set clock 1
        set pins [$inst pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {[get_property $pin direction] in {output bidirect tristate} && ![sta::is_clock $pin]} {
                set clock 0
                break
            }
        }
        $pins finish
        if {$clock} {
            set class clock
        }
    }
    if {[string first / $name] > 0} {
        set unit [lindex [split $name /] 0]
    } else {
        set unit "top level"
        foreach clock $clock_names {
            if {[string match ${clock}_* $name]} {
                set unit "clock tree"
            }
        }
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    puts $instances [format "%s\t%s\t%s\t%s\t%.6f\t%.6f\t%.6f\t%.6f" $name $cell_name $unit $class \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
    dict incr unit_count $unit
    dict set units $unit $class [expr {[dict exists $units $unit $class] ? [dict get $units $unit $class] + $total : $total}]
    dict set class_power $class [expr {[dict exists $class_power $class] ? [dict get $class_power $class] + $total : $total}]
    dict incr class_count $class
}
close $instances
file rename -force $out/instances.tsv.part $out/instances.tsv

# SIGN-OFF MACRO ALLOWANCE
# The limits add a fixed power for each SRAM that no Liberty states.
set handle [open $limits]
set allowance 0.0
set macro_count 0
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> macro milliwatts]} {
        set count [llength [get_cells -quiet -filter "ref_name == $macro" *]]
        set allowance [expr {$allowance + $count * $milliwatts}]
        incr macro_count $count
    }
}
close $handle

# GROUP TABLE
set report [open $out/groups.txt w]
puts $report [format "%-14s %10s %10s %10s %10s %10s %10s" group internal switching leakage total share instances]
puts $report [format "%-14s %10s %10s %10s %10s %10s %10s" "" mW mW mW mW "" ""]
set design_total [lindex [dict get $group_power total] 3]
foreach group {sequential combinational clock macro pad total} {
    lassign [dict get $group_power $group] internal switching leakage total
    if {$group eq "total"} {
        set count [tcl::mathop::+ {*}[dict values $class_count]]
    } elseif {[dict exists $class_count $group]} {
        set count [dict get $class_count $group]
    } else {
        set count 0
    }
    puts $report [format "%-14s %10s %10s %10s %10s %9.1f%% %10d" [dict get $group_titles $group] [mw $internal] [mw $switching] [mw $leakage] [mw $total] \
        [expr {100.0 * $total / $design_total}] $count]
}
puts $report ""
puts $report "Instance sums by class: [join [lmap class $classes {string cat $class " " [entry $class_power $class]}] {, }] mW"
puts $report "SRAM power is what the kit's Liberty states (clock-pin energy, pin switching, leakage)."
puts $report "The limits add [format %.1f $allowance] mW for $macro_count SRAMs, which no Liberty states and the table leaves out."
puts $report "With it the total is [format %.3f [expr {$design_total * 1e3 + $allowance}]] mW and the macros [format %.3f [expr {[lindex [dict get $group_power macro] 3] * 1e3 + $allowance}]] mW."
close $report

# UNIT TABLE
set report [open $out/units.txt w]
set columns {sequential combinational clock macro}
puts $report [format "%-14s %9s %12s %14s %14s %10s %10s" unit instances sequential combinational "clock network" macro total]
set order [lsort -real -decreasing -index 1 [lmap unit [dict keys $units] {
    list $unit [tcl::mathop::+ 0.0 {*}[dict values [dict get $units $unit]]]
}]]
foreach pair $order {
    lassign $pair unit unit_total
    set row [lmap class $columns {entry $units $unit $class}]
    puts $report [format "%-14s %9d %12s %14s %14s %10s %10s" $unit [dict get $unit_count $unit] {*}$row [mw $unit_total]]
}
set row [lmap class $columns {entry $class_power $class}]
puts $report [format "%-14s %9d %12s %14s %14s %10s %10s" total [tcl::mathop::+ {*}[dict values $unit_count]] {*}$row [mw $design_total]]
puts $report ""
puts $report "Power in mW at tt 25 C 1.80 V in mode func, SRAMs without the limits' allowance."
dict for {cell count} $no_liberty {
    puts $report "$count instances of $cell have no Liberty cell and no power."
}
close $report

puts [string trimright [exec cat $out/groups.txt]]
puts ""
puts [string trimright [exec cat $out/units.txt]]
puts "PASS power: [mw $design_total] mW from $saif, [format %.2f [expr {100.0 * $share}]]% of pins unannotated"
