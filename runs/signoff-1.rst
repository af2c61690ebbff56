Sign-off run 1: the first whole run on the routed base layout
============================================================

The first whole ``signoff run signoff/humpback_tr.toml`` read the layout of flow run g03 (commit c60b1e4, the bench of commit 8ea1c44). It took 25 minutes, most of it in DRC (1,501 s). Every check of the layout, timing and decks passed: setup +0.70 ns (func, slow), hold +0.04 ns (shift, fast), clock latency 1.60 ns and skew 0.27 ns over the registers, IR drop 0.073% with the whole TopMetal1 pins fed, no DRC marker, LVS clean with the SRAMs as black boxes, and equivalence of the final netlist with the synthesized one proved.

::

   FAIL  structure    3 of 6 items passed
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_latch
           fail constant_output: 10 constant outputs ...: dram_rd_req_beats[0], ...
           fail unread_input: 1 unread inputs ...: ahb_trans[0]
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  coverage     3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL humpback_tr (not signed off): 27 passed; failed: mutants, structure, record

The structure items are the lockup latch of chain 7, the fixed beat counts of the two DRAM request links and HTRANS bit 0. Each is what the design means to have, and each is now listed under ``[[allow]]`` with its reason. The record check failed because runs/signoff.csv did not exist yet.

The mutant survivors in the draw over all modules were: the reset synchronizer's test-mode bypass (no run drove ``test_mode``), the clock gate's test enable inverted, one bit of the error saturation compare (510 and 511, 512 and 513 fall on the same side of 511), the picture-start bit of the fetch queue's second entry, and a written flag set on another sub-tile's last write. In the control draw, a drain flag without reset and the idle flag ignoring outstanding reads survived, but that draw passed at 90%. The bench was extended for them before the next run (sign-off run 2).

A second run of power and IR drop alone, with the block fed only at the crossings with the chip's TopMetal2 straps at a 100 um pitch (280 points a net), gave 76.5 mW on the workload and an IR drop of 0.074% (0.888 mV).
