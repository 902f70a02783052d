source flow/setup.tcl
source flow/trunk_guides.tcl

# The diode that the trunk pass placed last is taken out of the routed
# database, so that the antenna stage's repair takes its trunk net again.
read_db $build/route_drt.odb
set last ""
foreach net [trunk_nets] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![is_diode $inst] || ![regexp {^ANTENNA_(\d+)$} [$inst getName] -> index]} continue
        if {$last eq "" || $index > [lindex $last 0]} {
            set last [list $index $inst $net]
        }
    }
}
if {$last eq ""} {
    error "fault: no trunk net carries a diode"
}
lassign $last - inst net
puts "fault: [$inst getName] taken out of [$net getName]"
odb::dbInst_destroy $inst
write_db $build/route_drt_fault.odb
