# Scan chains
# Chain 15 starts with the register side's flops and passes into clk_core
# flops through a lockup latch, so its input shifts on clk_cfg and its
# output on clk_core; every other chain stays on clk_core.
set core_scan_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set mixed_scan_chain 15
