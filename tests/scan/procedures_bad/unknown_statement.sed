# expect: line [0-9]+: the statement 'Loop' is outside the subset this check reads
/"capture_hclk" {/a\
    Loop 2 { V { "hclk"=P; } }
