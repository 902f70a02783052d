set kit_lefs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $kit_lefs/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit_lefs/lef/sky130_fd_sc_hd.lef
read_def $::env(CASE_DEF)
write_db $::env(CASE_DB)
