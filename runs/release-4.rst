Release run 4: the release candidate of release 1.3, all six configurations from a clean checkout
==================================================================================================

Commit b96cd05 was cloned fresh beside the locked limits on 2026-12-25, with an empty build folder and an empty HOME, and ``make signoff`` ran in it with the release bars at 3 threads a run. It built all ten databases in the three layout phases (base; final, spare cells and ECO 1; the low-power revision's three stages and the speed grade's three) and started each whole sign-off run once its phase had ended and its measured peak memory fitted (scripts/signoff_schedule.py), each followed by its own checks.

How it ran:

1. ``make signoff SIGNOFF_ARGS="--release --record -j 3"`` was tried first, at 04:30 UTC, so that the speed grade's figures would be recorded by the release itself. Sign-off refuses that pair ("CI and releases compare figures with the record; write it in a run of your own", exit 2) before it judges anything, so each run ended in seconds with SIGNOFF ERROR while the layout phases went on. That make was stopped at 04:47, during the third phase.
2. ``make signoff SIGNOFF_ARGS="--release -j 3"`` then ran in the same clone from 04:48:15 UTC. Its first two phases found their databases built by the first make; its third phase built the rest. Every DEF of the ten databases is byte-identical to the one in the work checkout (sha1 of base d99dc3d79a72, final 715eaf0e62ae, spares 43e247097297, ECO 1 a4fc5025b134, final_lp df3f03e93ccf, final_fast 9523e4608b2c, and the intermediate stages).

The schedule, from the make's own log::

   signoff schedule: 41080 MB of 48330 MB, runs at -j 3, layouts at 8 threads
   04:48:15 start phase base (5929 MB; 5929 of 41080 MB held)
   04:48:55 end   phase base after 1 min: ok
   04:48:55 start phase final (5929 MB; 5929 of 41080 MB held)
   04:48:55 start run base (11474 MB; 17403 of 41080 MB held)
   04:49:35 end   phase final after 1 min: ok
   04:49:35 start phase lp_fast (5929 MB; 17403 of 41080 MB held)
   04:49:35 start run final_eco1 (13783 MB; 31186 of 41080 MB held)
   05:06:05 end   phase lp_fast after 17 min: ok
   05:06:05 start run final_fast (14630 MB; 39887 of 41080 MB held)
   05:53:50 end   run base after 65 min: ok
   05:53:50 start run final_spares (11786 MB; 40199 of 41080 MB held)
   06:14:05 end   run final_eco1 after 85 min: ok
   06:14:05 start run final_lp (13722 MB; 40138 of 41080 MB held)
   07:14:51 end   run final_fast after 129 min: exit 2
   07:14:51 start run final (12064 MB; 37572 of 41080 MB held)
   07:31:31 end   run final_spares after 98 min: ok
   08:26:56 end   run final_lp after 133 min: ok
   08:35:06 end   run final after 80 min: ok

Verdict lines (``make signoff``'s summary)::

   == base
   SIGNOFF PASS humpback_tr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff peak memory: 10446 MB
   own checks PASS
   == final
   SIGNOFF PASS humpback_tr_final: 31 passed; not applicable: rebuilt, levels, faults
   signoff peak memory: 11741 MB
   own checks PASS
   == final_spares
   SIGNOFF PASS humpback_tr_final_spares: 31 passed; not applicable: rebuilt, levels, faults
   signoff peak memory: 13965 MB
   own checks PASS
   == final_eco1
   SIGNOFF PASS humpback_tr_final_eco1: 31 passed; not applicable: rebuilt, levels, faults
   signoff peak memory: 10857 MB
   own checks PASS
   == final_lp
   SIGNOFF PASS humpback_tr_final_lp: 31 passed; not applicable: rebuilt, levels, faults
   signoff peak memory: 11721 MB
   own checks PASS
   == final_fast
   FAIL  gatesim      22 of 24 items passed, 6583 s
   SIGNOFF FAIL humpback_tr_final_fast (not signed off): 30 passed; failed: gatesim; not applicable: rebuilt, levels, faults
   signoff peak memory: 12181 MB
   own checks FAIL: region-slack
   make: *** [Makefile:262: signoff] Error 1

``make signoff`` ran from 04:48:13 to 08:35:06 UTC (13,613 s, 3 h 47 min) and exited 2. Every report says ``"release": true`` and ``"not_run": []``. Base, final, the spare-cell database, ECO 1 and the low-power revision gave SIGNOFF PASS with the release bars and passed every own check, and their figures equal release 1.2's (runs/release-3.rst): setup +0.704, +0.587, +0.584, +0.584 and +0.728 ns; hold +0.041, +0.029, +0.019, +0.019 and +0.093 ns; power 76.46, 81.37, 82.20, 82.20 and 63.33 mW; IR drop 0.074%, 0.074%, 0.125%, 0.125% and 0.149%; DRC 0, LVS clean; the low-power revision's region slack 1.067 ns and clock skew 0.529 ns at slow. Their record checks passed against runs/signoff.csv. The speed grade failed, as below, so release 1.3 is not made from this commit.

The speed grade
---------------

Its sign-off run passed 30 checks; gatesim failed on the one item that signoff/pending holds open (the resets bench run from the all-ones start, on the synthesized and the final netlist), which the release bars count as a failure. The record check passed: every main figure lies within 2% of runs/signoff.csv as committed at b96cd05, which held run t06's figures. The figures equal those of the partial record run on the same database in the work checkout (runs/t07_spare_clocks.rst): setup +0.167 ns at slow, hold +0.087 ns at fast in both modes, shift setup +2.812 ns, power 73.57 mW over 200 to 1,120 us against 78.0 mW, IR drop 0.138%, DRC 0, LVS and antennas clean, coverage 98.86% and 98.64%, mutants 28 of 30 and 20 of 20, 45,879 cells at synthesis.

Own checks: scan shift (8 chains, 1,297 shift cycles), clock tree (insertion 1.847 ns and skew 0.541 ns at slow, 0.364 ns typical, 0.267 ns fast, on sign-off's parasitics), xcheck, floorplan (utilization 56.05%, chains 1,032 to 1,041), power sources, the SRAM comparison with the base and the bench comparison with ECO 1 passed. **Region slack failed**::

   unit           side    setup_ns  < margin  worst path
   u_requant      from       0.552         2  u_requant.level_read_ptr[0]$_DFFE_PP0P_/Q -> u_vlc_out.vlc_data[36]$_DFFE_PP0P_/D
   u_requant      to         0.749         0  vlc_ready -> u_requant.reserved[4]$_DFF_PP0_/D
   u_regs         from       1.125         0  u_regs.run$_DFFE_PP0P_/Q -> vld_ready
   u_regs         to         0.728         0  u_ahb_slave.req_addr[5]$_DFFE_PP_/Q -> u_regs.ack_rdata[18]$_DFFE_PP_/D
   margin: 0.6 ns
   region slack: FAIL

Run t06 had the same path at 0.623 ns. Run t07 changed only the spare stage and the last hold repair, and its own clock-tree check was run on sign-off's extraction, but region slack was not, so the loss was first seen here. Read on the two sign-off extractions (t06's sign-off run and the record run of t07), the cells of the path kept their places, while two of its data nets came out heavier after the spare stage's routing: ``net59909`` (a ``buf_1`` fan-out buffer) 53.2 fF against 58.8 fF, ``_37618_`` (a ``nand2b_1``) 49.1 fF against 55.7 fF. The path runs through weak cells with slews near 0.5 ns and a ``nand4_1`` at 1.68 ns, so a few femtofarads move it by tens of picoseconds. A probe that took the inputs of the two spare clock copies on the launch clock's nets (``spare_9_clock`` on ``clknet_leaf_167_clk`` and ``spare_16_clock`` on ``clknet_6_37__f_clk``) off those nets left the slack at 0.552 ns, so their pin load is not the cause. The underlying cause is in the flow's constraints: the region's setup margin of 0.7 ns is a clock uncertainty on the requantizer's and the register block's own registers, so it covers paths into the region and not paths out of it, and the paths out kept only the general 0.1 ns, which routing took most of. Every other path of the check keeps at least 0.728 ns.

Views
-----

In the same clone each database's views were built once its sign-off run had ended (``make views-REVISION``, by a watcher on the schedule's log, from 05:53 to 08:37 UTC, each in 72 to 111 s); after ``make signoff`` had ended, ``make views`` (which found all six built), ``make views-check`` and ``make views-check-selftest`` ran from 08:37:56 to 08:47:02 UTC, and each exited 0.

- Timing models against the layout's own port timing, at each corner (tolerance 15 ps; arcs on the safe side are listed and allowed up to 250 ps): the speed grade's worst arc is 11.0 ps (setup of ``dram_rd_rsp_data[14]``, slow) and none lies beyond 15 ps; the low-power revision's worst is 13.4 ps (``ahb_wdata[31]`` setup, fast); final, spares and ECO 1 12.5 ps (``ahb_wdata[18]``, slow). Beyond 15 ps on the safe side: base one early clock-to-output arc (19.6 ps, ``dram_wr_data_data[5]``), the spare-cell database and ECO 1 four each (up to 32.0 ps, ``dram_wr_data_data[2]``), as in run views-2. No arc is optimistic beyond the tolerance.
- Access: each abstract's 454 signal pins were routed with an empty violation report, with the platform's tracks and with the block's own, for all six databases.
- The final revision's abstract equals the base's; those of the spare-cell database, ECO 1, the low-power revision and the speed grade equal the final revision's; the SRAM places equal the base's.
- The self-tests failed every faulty copy they are meant to fail, among them an unread line in the access result and the abstract with ``vld_valid`` moved 5.04 um inside, for which the router wrote no result.

Memory and time
---------------

The schedule held at most 40,199 MB of its 41,080 MB by the measured peaks. The machine's available memory, sampled every 20 s, was lowest at 05:52 UTC, 16.8 GB, while a partial sign-off run of the speed grade (8.4 GB, 05:46 to 06:24 UTC, marked to be the first process that the kernel ends when memory runs out) ran beside the release in the work checkout. The spare-cell database's sign-off peaked at 13,965 MB against the 11,786 MB of run memory-1, so runs/signoff_memory.csv now keeps the higher figure; the other five peaked below their table entries.

The longest runs were the low-power revision's (133 min) and the speed grade's (129 min), against 12,339 s for the speed grade alone at 3 threads in run t06; the estimate of about four and a half hours in run memory-2 came out at 3 h 47 min.
