source flow/setup.tcl
source flow/trunk_guides.tcl

# A DEF of the final database with the trunk nets' wires only, for a close
# picture of the tree cells and their trunk wires.
read_db $build/final.odb
set block [ord::get_db_block]
set keep {}
foreach net [trunk_nets] {
    dict set keep [$net getName] 1
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $keep [$net getName]]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
write_def $build/final_trunks.def
