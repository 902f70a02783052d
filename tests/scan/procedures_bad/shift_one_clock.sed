# expect: load_unload vector at line [0-9]+ shifts with hclk low, not pulsed
/Shift {/,/}$/s/"hclk"=P;/"hclk"=0;/
