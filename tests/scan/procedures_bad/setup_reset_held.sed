# expect: test_setup leaves hresetn low, not released at 1
/"test_setup" {/,/^  }/s/ "hresetn"=1;//
