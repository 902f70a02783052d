# expect: chain chain0 has ScanLength 642, the chain report gives 641 flops
s/ScanLength 641; ScanIn "scan_in\[0\]"/ScanLength 642; ScanIn "scan_in[0]"/
