source flow/setup.tcl
source flow/trunk_guides.tcl

# Every diode is taken off the trunk net that carries the most, so that
# the antenna stage's repair takes that net again. The diodes stay placed
# and are only disconnected, since the net's wire still names their pins
# and the repair crashed (signal 11) on a net whose diodes were destroyed.
read_db $build/route_drt.odb
set most ""
foreach net [trunk_nets] {
    set diodes [lmap iterm [$net getITerms] {expr {[is_diode [$iterm getInst]] ? [$iterm getInst] : [continue]}}]
    if {$most eq "" || [llength $diodes] > [llength [lindex $most 1]]} {
        set most [list $net $diodes]
    }
}
lassign $most net diodes
if {![llength $diodes]} {
    error "fault: no trunk net carries a diode"
}
puts "fault: [llength $diodes] diodes taken out of [$net getName]"
foreach diode $diodes {
    [$diode findITerm DIODE] disconnect
}
write_db $build/route_drt_fault.odb
