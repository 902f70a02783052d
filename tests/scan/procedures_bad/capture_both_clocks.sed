# expect: capture_hclk vector at line [0-9]+ pulses 2 clock ports \(clk_dsp and hclk\), not one
/"capture_hclk" {/,/^  }/s/"clk_dsp"=0;/"clk_dsp"=P;/
