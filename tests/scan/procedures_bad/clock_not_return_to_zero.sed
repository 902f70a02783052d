# expect: load_unload vector at line [0-9]+ shifts with clk_dsp other, not pulsed
s/ '38ns' D;//
