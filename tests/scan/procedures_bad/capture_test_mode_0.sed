# expect: capture_clk_dsp vector at line [0-9]+ holds test_mode low, not 1
/"capture_clk_dsp" {/,/^  }/s/"test_mode"=1;/"test_mode"=0;/
