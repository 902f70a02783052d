# expect: Signal ahb_size\[2\] is not a port of riverain_dfe
s/"ahb_hsize\[2\]"/"ahb_size[2]"/g
