# expect: load_unload vector at line [0-9]+ holds scan_en low, not 1
/"load_unload" {/,/^  }/s/"scan_en"=1;/"scan_en"=0;/
