# times in ps; read after cpnc_bank.sdc for release 1.3.3's partition

# bank reset release, bank_clk to core_clk
# The bank copy of the bank reset releases the core copy through the core copy's first two
# flops. It is a level that stays high for two bank cycles or more before any reset falls
# again, so the path needs only the bound of the other bank_clk crossings.
set_max_delay 600 -ignore_clock_latency -from [get_pins u_bank_reset_sync.stage2*/CLK] -to [get_pins u_bank_core_reset_sync.stage1*/D]
# no hold check between unrelated clocks
set_false_path -hold -from [get_pins u_bank_reset_sync.stage2*/CLK] -to [get_pins u_bank_core_reset_sync.stage1*/D]
