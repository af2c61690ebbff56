rtl/sync_bits.sv
rtl/reset_sync.sv
rtl/ahb_slave.sv
rtl/regs.sv
tests/unit/crossing_tb.sv
