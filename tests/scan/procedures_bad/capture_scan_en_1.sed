# expect: capture_hclk vector at line [0-9]+ captures with scan_en high, not 0
/"capture_hclk" {/,/^  }/s/"scan_en"=0;/"scan_en"=1;/
