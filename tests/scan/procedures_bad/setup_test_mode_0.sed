# expect: test_setup vector at line [0-9]+ holds test_mode low, not 1
/"test_setup" {/,/^  }/s/"test_mode"=1;/"test_mode"=0;/
