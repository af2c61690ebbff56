rtl/humpback_pkg.sv
rtl/vld_in.sv
rtl/vlc_out.sv
tests/unit/stream_tb.sv
