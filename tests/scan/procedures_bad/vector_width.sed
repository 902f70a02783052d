# expect: line [0-9]+: _po has 54 signals and 53 characters
/"capture_hclk" {/,/^  }/s/"_po"=\\r54 #;/"_po"=\\r53 #;/
