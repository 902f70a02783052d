# expect: capture_clk_dsp pulses hclk
s/"capture_clk_dsp" {/"capture_swap" {/
s/"capture_hclk" {/"capture_clk_dsp" {/
s/"capture_swap" {/"capture_hclk" {/
