# expect: WaveformTable tester has a period of 50 ns, not 40 ns
s/Period '40ns';/Period '50ns';/
