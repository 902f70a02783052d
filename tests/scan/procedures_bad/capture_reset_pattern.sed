# expect: capture_hclk vector at line [0-9]+ holds rst_dsp_n pattern data, not 1
/"capture_hclk" {/,/^  }/s/"rst_dsp_n"=1;/"rst_dsp_n"=#;/
