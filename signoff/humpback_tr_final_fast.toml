include = [
  "signoff/humpback_tr_final_fast.limits.toml",
  "signoff/humpback_tr.power.toml",
]
design = "design_final_fast.json"

# the tester drives both clocks from one source in scan shift, while in func the SDC bounds the
# paths between them and leaves them unrelated
related_clocks = [["clk", "hclk"]]

# the signed-off database is final_fast, and the spare-cell database before its hold repair is
# read with -D layout=final_fast_spares
[vars]
layout = "final_fast"

[files]
synth = "build/final_fast/synth/humpback_tr.v"
def = "build/layout/$layout/humpback_tr.def"
gds = "build/layout/$layout/humpback_tr.gds"

# a new layout in the base revision's routed database, stripped of its cells, as the final revision's
[frozen]
start = "build/layout/humpback_tr.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 135 MHz speed grade is a drop-in for the same slot: the base revision's outline, ports and pin shapes, places and order"

[[mode]]
name = "func"
sdc = ["constraints/humpback_tr_final_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/humpback_tr_final_fast.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the lockup latch are added after the floorplan and stitched after placement"

# functional ports keep their functional budgets in scan shift
[[timing.port]]
name = ["vld_*"]
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["vlc_*"]
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["dram_*"]
modes = ["shift"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["shift"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req_toggle", "u_regs.ack_toggle"]
stages = 3
reason = "request and acknowledge toggles of the register crossing, three flip-flops each"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.hclk_alive", "u_regs.clk_alive"]
reason = "each half's reset state, as a level through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.req_addr", "u_ahb_slave.req_write", "u_ahb_slave.req_wdata"]
reason = "address, direction and write data are held from the request toggle's change until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_error"]
reason = "read data and error flag are held from the acknowledge toggle's change until the next request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode takes rst_n past reset_sync straight to every reset pin of the clk domain"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch between the hclk and clk flops of scan chain 7, added by scan stitching"

[[allow]]
what = "constant_output"
names = ["dram_rd_req_beats", "dram_wr_req_beats"]
reason = "every DRAM request is one error block of 16 beats; the count is part of the memory controller's link"

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "HTRANS bit 0 tells SEQ from NONSEQ, and the slave serves both alike as single transfers"
