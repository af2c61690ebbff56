rtl/humpback_pkg.sv
rtl/fetch.sv
tests/unit/fetch_tb.sv
