# Riverain-DFE, flat block, sky130hd, AEC-Q100 Grade 3
kind = "block"
kit = "sky130hd"
cells = 76000                      # twice the estimate of about 38,000

[limits]
ir_drop_pct = 2.0                  # per rail, each SRAM at 4 mW

[routing]
top_layer = "met4"                 # signals on met1 to met4
top_supply_layer = "met5"          # grid on met4 and met5

[timing]
max_slew_ns = 1.0                  # data nets; clock nets 0.5 ns in the SDC

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# CLOCKS
[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 12.82                  # 78 MHz
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 19.23                  # 52 MHz, asynchronous to clk_dsp
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.4]

# PORTS
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "sb_*"
modes = ["func"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 5.8]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.6]
output_ns = [0.0, 9.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 4.0

# THROUGHPUT
[[goal]]
figure = "bench_latency_cycles"    # last stored sample of a burst to its last LLR written
max = 45000

[[goal]]
figure = "bench_burst_cycles"      # interval between bursts offered back to back
max = 45000

# OUTLINE (from RTL freeze)
# 45% starting utilization of the frozen netlist's cells and the seven SRAMs,
# core 1.4 times as wide as tall: die 2631.20 x 1879.52 um
[[goal]]
figure = "die_area_um2"
max = 4950000
