source grade3/grade3.tcl
source flow/block.tcl

grade3::configure -srams $block_srams -kit [lindex $argv 0]
grade3::write_kit
