# expect: chain chain0 has ScanLength 640, the chain report gives 639 flops
s/ScanLength 639; ScanIn "scan_in\[0\]"/ScanLength 640; ScanIn "scan_in[0]"/
