# expect: line [0-9]+: cannot read the vector data '}'
/Shift {/,/}$/s/"hclk"=P; }/"hclk"=P }/
