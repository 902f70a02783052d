source flow/setup.tcl
source flow/names.tcl

read_db $build/eco.odb
rename_clashing_nets
set block [ord::get_db_block]

# FILL
# Plain fill cells only: decap cells placed after routing can break spacing
# to the wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# DATABASE, DEF AND NETLIST
# The database and the DEF are written before any extraction, which would
# drop the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_*} $build/final.v

# GDS
# KLayout reads the DEF with every LEF given by its full path, since it
# takes relative ones from the DEF's folder and then loses the vias with
# only a warning.
set lefs [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef]
foreach sram $grade3::srams {
    lappend lefs [file normalize [grade3::lef_path $kit $sram]]
}
set gds [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds]
foreach sram $grade3::srams {
    lappend gds $grade3::sram_folder/gds/$sram.gds
}
set klayout_tech $::env(PDK_ROOT)/sky130A/libs.tech/klayout/tech
exec klayout -b -r flow/stream.py \
    -rd tech=$klayout_tech/sky130A.lyt -rd map=$klayout_tech/sky130A.map \
    -rd def=[file normalize $build/final.def] -rd lefs=[join $lefs " "] -rd gds=[join $gds " "] \
    -rd top=$top -rd out=[file normalize $build/final.gds] >@ stdout 2>@ stderr
