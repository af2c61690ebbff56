tests/unit/models/sync_bits_random.sv
rtl/reset_sync.sv
rtl/ahb_slave.sv
rtl/regs.sv
tests/unit/crossing_tb.sv
