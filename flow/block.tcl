# SRAM MACROS
# The kit's macros that the block instantiates, for the run-time views
# of the grade set-up script.
set block_srams {
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_32x256_8
    sky130_sram_1kbyte_1rw1r_8x1024_8
}
