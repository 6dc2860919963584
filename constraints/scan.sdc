# Scan chains by clock domain, so that no chain changes clock
set core_scan_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set cfg_scan_chains {15}
