include = "signoff/riverain_dfe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/riverain_dfe/synth.v"
odb = "build/riverain_dfe/final.odb"
gds = "build/riverain_dfe/final.gds"

# MACROS
# The LEF copies carry antenna gate areas on the SRAM inputs, which the
# kit's views lack, so that the flow protects the nets into them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/grade3/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/grade3/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/grade3/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the kit's SRAM Liberty sets 0.04 ns on these pins, which no cell meets; they are held to the 1.0 ns data limit of the SDC"

# PORTS THE LIMITS LEAVE OUT
# hresetn is released on hclk and takes the AHB budget. The clock ports
# and rst_dsp_n have the same driver as every other input.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 9.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "clk_dsp"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "hclk"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "rst_dsp_n"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# In shift the tester drives and strobes every other pin in the window of
# the scan ports.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted at placement"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches carry the scan chains from one clock domain to the other"

# POWER
[power]
mode = "func"

[[allow]]
what = "unread_input"
names = [
  "ahb_hsize", "ahb_htrans[0]",
  "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]",
  "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
  "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
  "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"
]
reason = "the registers take word transfers only, so the transfer size and the sequential flag are not read, and no register stores write data above bit 8"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_config.config_needed", "u_cdc_config.u_handshake.acknowledge", "u_cdc_config.u_handshake.request", "u_cdc_reset.dsp_acknowledge", "u_cdc_reset.dsp_flag", "u_cdc_reset.hclk_acknowledge", "u_cdc_reset.hclk_flag", "u_cdc_status.u_handshake.acknowledge", "u_cdc_status.u_handshake.request", "u_cdc_window.u_handshake.acknowledge", "u_cdc_window.u_handshake.request"]
reason = "four-phase request and acknowledge, reset flags and the configuration request, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n"]
modes = ["func"]
reason = "asserted at any time, released through the two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_config.u_handshake.destination_data", "u_cdc_status.u_handshake.destination_data", "u_cdc_window.u_handshake.destination_data"]
reason = "forward data is held from the request until the acknowledge, and taken only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_window.u_handshake.source_reply_data"]
reason = "reply data is held from the acknowledge until the next request, and read only once the synchronized acknowledge is seen"
