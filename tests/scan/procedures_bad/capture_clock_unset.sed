# expect: capture_clk_dsp vector at line [0-9]+ holds hclk unset, not 0
/"capture_clk_dsp" {/,/^  }/s/ "hclk"=0;//
