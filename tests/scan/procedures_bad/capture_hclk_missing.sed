# expect: no capture procedure pulses hclk alone
/"capture_hclk" {/,/^  }/d
