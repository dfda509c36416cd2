rtl/cpnc_reset_sync.sv
tests/unit/reset_sync/cpnc_reset_sync_tb.sv
