# expect: capture_clk_dsp vector at line [0-9]+ pulses 0 clock ports \(none\), not one
/"capture_clk_dsp" {/,/^  }/s/"clk_dsp"=P;/"clk_dsp"=#;/
