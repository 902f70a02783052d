# expect: chain chain0 has ScanLength 657, the chain report gives 656 flops
s/ScanLength 656; ScanIn "scan_in\[0\]"/ScanLength 657; ScanIn "scan_in[0]"/
