rtl/common/reset_sync.sv
rtl/common/sync_bit.sv
rtl/top/regfile.sv
tests/unit/top/regfile_tb.sv
