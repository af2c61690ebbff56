# humpback-tr

Humpback-tr is one transrater engine of a headend rate-shaper ASIC. It requantizes the DCT levels of two interleaved SD MPEG-2 programs to new quantiser scales and compensates the drift that requantization causes in the coefficient domain: for every inter block, a tile of sixteen 16 x 16 multipliers predicts the error that the decoder will see from the up to four reference error blocks that the motion vector's window overlaps. It is a flat hard block in IHP SG13G2 at 118 MHz with nine SRAMs, delivered in two revisions, base and final, that share one outline, one pin placement and one SRAM placement. The final revision adds per-position offset tables and zeroes isolated levels of magnitude one. Release 1.1 adds spare cells to the final revision's layout and, in metal on those spares, ECO 1, which lets software keep the isolated levels of each program (register KEEP_ISOLATED). The base revision has no spare cells. Release 1.2 adds the low-power revision, final_lp: ECO 1 with register clock gating, laid out anew in the same slot with spare cells, which draws 63.33 mW while the engine streams against ECO 1's 88.32 mW. The speed grade final_fast, the candidate for release 1.3, is the low-power revision closed at 135 MHz (7.407 ns) in a new layout of the same slot, with no RTL change.

![The low-power revision: SRAMs in blue, requantizer region in orange, other cells in grey, spare cells in green](doc/floorplan_final_lp.png)

The specification, the interface, the integration notes and the design review are in doc/ (doc/floorplan_base.png, doc/floorplan_final.png, doc/floorplan_final_spares.png, doc/floorplan_final_eco1.png and doc/floorplan_final_fast.png show the other databases the same way, with the spares that ECO 1 uses in magenta). runs/ holds the table of runs (runs/runs.csv) and a record of each run that decided something.

## Targets and results

Figures come from run signoff-5 (runs/signoff-5.rst): the whole sign-off of each database of the mended RTL's layouts (run m01, and ECO 1's stage again at commit 4fd6c23) in the work checkout, with `--record`, followed by every own check. "spares" is the final revision's layout with spare cells, "ECO 1" the metal-only change made on it, "low power" the low-power revision and "135 MHz" the speed grade. The figures of releases 1.0 to 1.2, on the RTL before the port mends, are in their release runs (runs/release-1.rst to runs/release-4.rst).

| target | limit | base | final | spares | ECO 1 | low power | 135 MHz |
| --- | --- | --- | --- | --- | --- | --- | --- |
| core clock, setup at slow 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | 8.474 ns (135 MHz: 7.407 ns) | +0.43 ns | +0.57 ns | +0.57 ns | +0.40 ns | +0.56 ns | +0.11 ns at 7.407 ns |
| hold, every mode, slow, typical and fast | 0 ns | +0.08 ns (fast) | +0.01 ns (shift, fast) | +0.01 ns (shift, fast) | +0.01 ns (shift, fast) | +0.09 ns (fast) | +0.09 ns (fast) |
| scan shift at 25 MHz, setup | 40 ns | +3.05 ns | +3.50 ns | +3.50 ns | +3.50 ns | +2.31 ns | +2.14 ns |
| port budgets, HCLK crossing and reset bounds | as specified | sdc, constrained and exceptions pass | sdc, constrained and exceptions pass | sdc, constrained and exceptions pass | sdc, constrained and exceptions pass | sdc, constrained and exceptions pass | sdc, constrained and exceptions pass, bounds 7.0 ns |
| clk insertion delay, latest of every sink with SRAM clock pins and spares, slow corner, 5% late derate (own check) | 2.7 ns | 1.783 ns (1.698 ns without derate) | 1.800 ns (1.715 ns without derate) | 1.878 ns (1.789 ns without derate) | 1.878 ns (1.789 ns without derate) | 1.867 ns (1.778 ns without derate) | 1.814 ns (1.727 ns without derate) |
| clk skew over the same sinks, slow corner, 5% derates, common-path pessimism removed (own check) | 0.6 ns | 0.323 ns (0.213 ns without derates) | 0.341 ns (0.240 ns without derates) | 0.418 ns (0.313 ns without derates) | 0.418 ns (0.313 ns without derates) | 0.578 ns (0.496 ns without derates) | 0.469 ns (0.364 ns without derates) |
| static IR drop per rail, fed at the TopMetal2 crossings, with sign-off's power | 2% | 0.080% (76.43 mW) | 0.068% (81.22 mW) | 0.150% (82.05 mW) | 0.150% (82.05 mW) | 0.145% (63.49 mW) | 0.151% (73.11 mW) |
| sustained rate, cycles per block (bench run workload) | 242.8 (135 MHz: 194.5) | 192.57 | 192.57 | 192.57 | 192.57 | 192.57 | 192.57 |
| last product to first requantized level (asserted in the bench) | 8 / 11 cycles | asserted | asserted | asserted | asserted | asserted | asserted |
| utilization of the free core on the final DEF (own floorplan check) | 45% to 60% | 53.75% | 57.99% | 58.79% | 58.79% | 55.72% | 56.32% |
| setup slack through the requantizer and the register block, slow (own check, make region-slack) | low power and 135 MHz: 0.6 ns | - | - | - | - | requant from 1.062 ns, requant to 1.062 ns, regs from 2.051 ns, regs to 1.001 ns | requant from 0.754 ns, requant to 0.728 ns, regs from 1.575 ns, regs to 1.006 ns |
| scan chains, flip-flops (own checks) | within 2% | 934 to 935 | 1026 to 1027 | 1030 to 1050 | 1030 to 1050 | 1032 to 1041 | 1032 to 1041 |
| DRC, LVS, antennas | clean | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 |
| coverage, lines and branches | 90% | 99.1%, 98.7% | 99.1%, 98.8% | 99.1%, 98.8% | 99.1%, 98.8% | 98.9%, 98.6% | 98.9%, 98.6% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| cells (synthesized; planned about 29,000, ceiling 58,000) | 58,000 | 53,927 | 57,899 | 57,899 | 57,742 | 45,657 | 45,910 |
| power in sign-off's window of the workload run (whole run for base, final, spares and ECO 1; 200 to 1,300 us for low power; 200 to 1,120 us at 7.407 ns for 135 MHz) | low power 66.2 mW, 135 MHz 78.0 mW | 76.43 mW | 81.22 mW | 82.05 mW | 82.05 mW | 63.49 mW | 73.11 mW |
| sign-off verdict, and own checks | SIGNOFF PASS, every own check | PASS, own checks PASS | PASS, own checks PASS | PASS, own checks PASS | PASS, own checks PASS | PASS, own checks PASS | PASS, own checks PASS |
| outline, die area | 3:2, 50% of the base netlist; 2,824,000 to 2,825,000 um2 | 2058.3 x 1372.2 um, 2,824,399 um2 | the same outline | the same outline | the same outline | the same outline | the same outline |
| frozen against the previous database (sign-off) | as listed | - | ports, pins, pin order, outline of the base | placement, ports, pins, pin order, outline of the final | base layers, ports, pins, pin order, outline, TopVia1 to TopMetal2 of the spares | ports, pins, pin order, outline of the base | ports, pins, pin order, outline of the base |
| spare cells (run m01) | - | none | none | 49 islands, 956 cells, 1.84 nF of decoupling cells | 26 spares used, 16 nets routed anew | 46 islands, 918 cells, 2.03 nF of decoupling cells | 46 islands, 899 cells, 1.99 nF of decoupling cells |
| masks changed against the previous database | - | - | all | all | Metal1 to Metal5, Via1 to Via4 | all | all |

The block is flat, so no flat timing across a hierarchy applies.

## Status

**Release 1.3 is not made.** Two port faults were found in every revision and mended in the RTL (commit ae71202): `dram_rd_rsp_ready` was high while `rst_n` held the `clk` domain in reset, and STATUS idle never came when run was cleared inside a macroblock or the input paused between its blocks (Humpback-tr interface, Registers). The bench checks every ready and valid output in reset and has a stop test, each seen to fail on the unmended RTL and to pass on the mended one, and every revision runs its resets and stall runs at two `hclk` phases. Every database was laid out again from the mended RTL (run m01; ECO 1's stage again at commit 4fd6c23, which taps no net at the fanout limit), and each was signed off in the work checkout with `make REVISION=<configuration> signoff-revision SIGNOFF_ARGS="--record -j 3"` (run signoff-5): all six configurations gave SIGNOFF PASS and passed every own check. The own clock-tree check measures insertion and skew with sign-off's 5% derates and common-path pessimism removed. The views of the six databases were built and checked (run views-3): every check passed but one timing-model arc of the low-power revision, the setup arc of `ahb_wdata[30]` at the fast corner, 15.23 ps optimistic against a tolerance of 15 ps (see Readings, weaknesses and unmet items). From a fresh clone of commit 1d62d41 with an empty HOME and an empty build folder, `make signoff` with no arguments built all six databases, each DEF byte for byte the one that signoff-5 signed off, and gave SIGNOFF PASS for each with every own check passing, in 291 minutes (runs/signoff-6.rst). That run used neither `--release` nor `--record`, so no release carries the mends yet.

Releases 1.0 to 1.2 carry both port faults. A chip built as the integration notes say resets the memory controller's port with `rst_n`, so it offers no read data in reset; software that stops the engine inside a macroblock must set run again to finish it before it can rewrite the offset tables, the shift-matrix store or ERRBASE.

**Release 1.2** is commit 6919299, with the commit that records it (36da7e4). From a fresh clone of 6919299 with an empty HOME and an empty build folder, `make signoff SIGNOFF_ARGS="--release -j 3"` built all five configurations, each DEF byte for byte the work checkout's, and gave SIGNOFF PASS for each with the release bars, nothing open, and every own check of each passed, in 183 minutes (runs/release-3.rst). In the same clone `make views` and `make views-check` passed for all five databases: the low-power revision's abstract equals the final revision's, and its timing models agree with its layout within 15 ps on every setup and hold arc. The low-power revision (final_lp) draws 63.33 mW over the streaming window against the goal of 66.2 mW and meets every target of the block. Base, final, the spare-cell database and ECO 1 are release 1.1's, rebuilt byte for byte by the same make. The five sign-off runs side by side came within 575 MB of the machine's 47 GB, and an earlier attempt lost one sign-off process to the kernel's memory limit; on a smaller machine, sign off in batches with `SIGNOFF_REVISIONS`.

**Release 1.1** is commit 1aada7c, with the commit that records it (00b0ac3). From a fresh clone of 1aada7c with an empty HOME, `make signoff SIGNOFF_ARGS="--release -j 4"` built all four configurations and gave SIGNOFF PASS for each with the release bars, nothing open, and every own check of each passed, in 64 minutes (runs/release-2.rst). Base and final are release 1.0's layouts, rebuilt by the same make; the spare-cell database is the final revision's candidate for the base layers, and ECO 1 changes Metal1 to Metal5 and Via1 to Via4 on it.

**Release 1.0** is commit d336e86, with the commit that records it (e763938). From a fresh clone of d336e86 with an empty HOME, `make signoff SIGNOFF_ARGS="--release -j 7"` gave SIGNOFF PASS for both configurations with the release bars, nothing open, and every own check of each passed, in 23 minutes (runs/release-1.rst). Releases are named by commit: the repository has no tags.

The base revision was first signed off from a clean checkout of commit 7644acc (runs/signoff-2.rst). RTL freeze was declared at commit 4ba216d, and rtl/ has changed once since, for the two port mends (commit ae71202).

The final revision is built as an ECO on the frozen base (eco/final.patch, applied to a copy by `make final-src`) and laid out in the base's routed database. `make signoff` from a clean checkout of commit 45c93a2 gave SIGNOFF PASS for both revisions in one run, with every own check of each passing (runs/signoff-4.rst), so both revisions are signed off in one outline with identical pins and SRAM places. The release run of d336e86 confirmed both (release-1).

The low-power revision is ECO 1 with register clock gating in RTL (eco/final_lp.patch, applied after the two released patches by `make final_lp-src`), laid out anew in the base's routed database (final_lp_full), with spare islands (final_lp_spares) and a last hold repair timed with sign-off's parasitics (final_lp). Its bench and cases are ECO 1's, byte for byte (`make final_lp-bench-same`). The specification's Low-power revision part gives the gated registers, the gates' place in the clock tree and the power window; runs l01 and l02 record the clock trees and the sign-off.

The spare-cell database is made by a scripted stage on the final revision's routed database (flow/spares.tcl), with every cell of that database fixed, and ECO 1 by a scripted stage on it (flow/eco1.tcl) that maps the change onto spare cells and routes the changed nets (eco/final_eco1.patch holds the RTL, applied after eco/final.patch by `make final_eco1-src`). The specification's ECO 1 part derives the islands and gives the method; runs e02 and e03 record them.

## Readings, weaknesses and unmet items

- The isolated-level rule is read as the specification's Final revision section states: the position test uses the coefficient's zigzag position in both scans, and the three neighbours on each side are the levels before and after it in the block's transmission order (zigzag order only for zigzag-scanned blocks). This is the specification's reading of the requirement, chosen because the requirement budgets three cycles for a three-level look-ahead; it has not been confirmed by the requirement's owner.
- Mutant survivors that no test reaches: bit 0 of the error saturation compare (flipping it never crosses the 511/512 boundary, checked over all 16,384 values), fetch idle's write-queue term (redundant: a k-induction proof over fetch shows that queued write data implies a counted drain), the bottom-right written flag set early (base only: the flag is always set 29 cycles before its first read), and the clock gate's test enable inverted (only the tile's clock gating changes). Each got a port-visible test, which catches a nearby faulty copy but cannot catch the equivalent mutant.
- Equivalence of the final netlists with the RTL rests on proof for all but 460 of about 27,000 compare points; those 460, most of them in the dequantizer's step products, rest on 20,000 random cycles.
- The timing models are checked against the layout's own port timing at each corner within 15 ps (`make views-check`); arcs on the safe side beyond that are listed by the check and allowed up to 250 ps. Both views sessions time the inputs of a port's last gate apart, as sign-off does (tools/views_timer.tcl). The comparison leaves out clock-tree latency, minimum period and pulse width, pin capacitances and limits, and scan shift mode.
- The LEF abstract keeps the layout tool's full obstructions on Metal1 to Metal5, which overlap the edge pins. `make views-check` routes a port to each of the 454 signal pins of each revision's abstract with the layout tool's router, with the platform's tracks and with the block's own, and needs every net routed and no violation; every database passed on the views of run views-3. A router that does not enter a pin through the obstruction at the block's edge was not tried, and the abstract has no cut-outs around the pins.
- An AHB-Lite transfer in the first cycle after `rst_n` ends gets ERROR, as specified; from the 8th `hclk` cycle it completes, and between the two either outcome is allowed.
- ECO 1 changes nine masks. A net that only gains a pin keeps its wire, but in run e03 the router still moved the `dequant` program register's Metal5 wire, which has no buffered copy to tap, and one tie net's; neighbouring nets on Metal1 to Metal4 may move aside. Holding every other wire as special wiring was tried and failed (the design review's E8). Only TopVia1 to TopMetal2 and the base layers are held by the frozen check.
- The spare flip-flops are spread over the chains by proximity, so the chains grew unevenly (1,030 to 1,050, within the 2% balance).
- With the spare cells and decoupling cells the IR drop is about twice the final revision's (0.150% for the spare-cell database, 0.150% for ECO 1, 0.145% for the low-power revision and 0.151% for the speed grade, against 0.068% for the final revision, run signoff-5). In run l02 the worst VDD point was an `hclk` tree buffer beside the matrix store's halo, in a rail stretch fed from one end that the spare stage filled with decoupling cells, and with the 56,126 decoupling cells left out of ECO 1's DEF sign-off's drop was 0.074% at the same currents: the rise comes from the decoupling cells' pin shapes in the drop analysis's grid, not from current. A drop analysis that models the decoupling cells' own supply current and charge was not tried.
- The nets that ECO 1 taps for the address decode and the request were found by simulating the netlist (scripts/eco_nets.py) and are proved only by sign-off's equivalence check of the whole ECO netlist. Synthesis left the address term of bits 4 and 5 only as its complement, so ECO 1 inverts it on a spare inverter (26 spares, 16 nets routed anew, run m01).
- In ECO 1's bench, writes to KEEP_ISOLATED while running meet intra blocks only, and the check that both outcomes occur depends on where the crossing lands within a sweep of 4 to 28 cycles. None of sign-off's drawn mutants falls in the ECO 1 logic; eleven mutants made by hand (runs and specification) were caught by the new runs, and are not repeated by sign-off. `hresetn` in the middle of a KEEP_ISOLATED transfer is not tested on its own. The requantizer's port is `program_id`, since `program` is a reserved word.

- The low-power revision gives each clock gate at most four flip-flops where the design review's L2 allows eight, because eight, spread along the data path by placement, broke the clock-pin slew limit of 150 ps at the typical corner without a buffer under the gate. The 1,535 gates (1,463 from synthesis, 72 copies made by place) cost more clock power than eight a gate would; the goal is met with 2.9 mW to spare.
- Synthesis's own clock-gate inference was tried on ECO 1's RTL and gated 201 of 8,214 register bits; why it left the rest was not settled, and the gates are written in RTL instead.
- The gates also open while `rst_n` is low, which a pure enable would not do, so that a simulation that starts in reset sets the gated registers; the asynchronous reset holds them in hardware either way.
- The low-power layout's last hold repair reads sign-off's extraction of the spare-cell database (`make hold-eco-extract`), so `make layouts` runs that sign-off check as a build step. After detailed routing, up to ten paths into the intermediate store had missed hold at the fast corner by up to 0.11 ns although the flow repairs hold on global routes with 0.1 ns of margin; the cause is the global-route estimate, which charges Metal3 at 0.183 fF/um where the long data wires between the intermediate store's SRAMs extract at about 0.096 fF/um, so their data delay and hold looked up to 0.12 ns better before routing (the design review's R4).
- The low-power bench runs in sign-off's simulator take about 2.5 to 4 minutes (167 s in run l02) against a budget of 40 s, because of the gated clocks, which makes its gate-level and mutant runs slow.
- The low-power spare-cell database has 46 islands, 28 of them in the requantizer region, against 49 and 32 in ECO 1's, because the region is narrower for the smaller netlist.
- `make signoff` schedules the whole sign-off runs by memory: the peaks in runs/signoff_memory.csv, measured at the same `-j` (3 unless `SIGNOFF_ARGS` gives one; `SIGNOFF_THREADS` sets it), and the layouts' peak while they run add up to at most 85% of the machine's memory, and a configuration without a measured peak stops it before anything starts. The table keeps each configuration's highest measured peak at 3 threads (base 15,161 MB, final 14,786 MB, the spare-cell database 16,832 MB, ECO 1 16,400 MB, the low-power revision 16,688 MB and the speed grade 14,630 MB) and the layouts' at 8 threads (5,929 MB, run memory-2), so on a 47 GB machine two sign-off runs go side by side. A configuration's peak has varied from run to run by up to 5 GB (the spare-cell database's from 11,786 to 16,832 MB), and peaks are sampled every 2 s, so a shorter spike can be missed; the 15% left over also serves the page cache and other work. Four runs started side by side by hand lost one to the kernel's memory limit (run signoff-5). The layouts' peak was sampled by a watcher attached to a running `make layouts`, not by the wrapper that the schedule uses.
- The own clock-tree check takes the skew over every pair of `clk` sinks with sign-off's derates, less the late-minus-early difference on the path that the two share. Its tree walk was not exercised on inverters, `sg13g2_lgcp_1` gates or falling-edge sinks, which no database has, and it gives the port no source latency.
- The spare stage picks each island's clock source by placement estimates at slow (`SPARES_CLOCK_BALANCE`), which ran up to 0.37 ns from sign-off's extraction on these trees, so the speed grade's last stage, on sign-off's extraction, also puts a buffer in front of clock pins reached before 1.45 ns (with the late derate) and upsizes leaf buffers that reach one after 1.78 ns. The low-power revision has no such last step, and its skew of 0.578 ns at slow (run signoff-5) is set by spare islands.
- The router can take a net the long way round an SRAM that its global route crossed, which no estimate before routing shows. The base's detailed-route stage extracts its wires and repairs slew and load once more (flow/route_repair.tcl, with the platform's extraction rules, which gave 2.71 ns where sign-off's gave 3.02 ns); the other revisions' full layouts do not, and their last stage (low power and speed grade) or sign-off's electrical check is what finds such a net there.

- Global placement puts each input's port buffer beside its logic, up to about 1 mm from the pin, so the pin carries the wire, and the timing model, which lumps that wire into a pin capacitance, is optimistic on the input's setup arc. Only the speed grade moves each port buffer that stands more than 100 um from its pin to the pin, as a `buf_4` (90 of 200 inputs). On the views of the mended databases (run views-3) the worst such arc is 13.8 ps optimistic for final, the spare-cell database and ECO 1 (`ahb_wdata[16]`), and 15.23 ps for the low-power revision at the fast corner (`ahb_wdata[30]`, whose buffer stands 1,083 um from the pin), which fails the check's tolerance of 15 ps by 0.23 ps: `make views-check` fails on the low-power revision. The speed grade's setup arcs are within 6.9 ps. Moving the low-power revision's input buffers to their pins changes its layout and needs its sign-off again, and was not done.
- The stop test checks that a block whose level beats have not all been taken uses no DRAM only from the first idle read on, and through the count of outstanding reads then; a read issued for it between the stop and that read would go unseen. Three of its stops hold back one output beat and one acknowledge, so that an idle that comes early fails, and acknowledges are held only in I and P pictures, since in a B picture a held one would hold the picture fence. It uses the gop case alone, and its bound of 5,000 cycles for idle compares with 3,540 cycles, the longest seen over seeds 1 to 20.
- The reset check on the ready and valid outputs is judged 1 ps after every change, so a glitch of zero width is not seen, and at power-up nothing is judged before the first clk edge, where a reset held from time 0 first acts.
- The bench's runs take longer with the resets, stalls and stop entry at two phases: about 72 s for the low-power revision's list in sign-off's simulator at RTL.
- The speed grade's matrix store read is its worst setup path, +0.108 ns at slow (run signoff-5), without late capture clocks. The last layout stage's clock floor, which puts a buffer in front of clock pins reached before 1.45 ns so that the skew over every `clk` sink stays under 0.6 ns with derates, also delays the store's clock pin, to 1.460 ns against its capture registers' 1.450 ns, so the planned early clock of the store is gone on this database. The store's clock pin cannot come much earlier than the nearest tree buffers allow, and in run t05 routing took a planned offset back (an upper tree net extracted at 0.260 pF against 0.118 pF estimated).
- The speed grade's flow keeps repair margins in its own constraints (0.1 ns everywhere, 0.7 ns into the requantizer and register block, 0.6 ns into the tile's products and sums, the register crossing at 6.4 ns), which sign-off does not see. The region's margin sits on its own registers' clock pins and so covers only the paths into it; the last layout stage gives the registers that the region's paths end at the same margin and repairs setup there on sign-off's extraction, but the earlier stages repair those paths to the general margin only.

signoff/pending is empty. The speed grade's gate-level resets run from the all-ones start passes on its present database (run signoff-5). The one own check that fails, the low-power revision's timing-model arc, is not a sign-off item and is listed above.

## Building and testing

The project needs the installed tools named in tools/README.rst, which also says which tool runs each step, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, and the machine's `signoff` command, which is the project's sign-off. `REVISION=final` selects the final revision for any target below.

| command | what it does |
| --- | --- |
| `make ci` | the test command, up to four steps side by side with their logs in build/ci: the model's tests and the unit benches, lock, design, bench, coverage and mutants of the base and lock, design and bench of the final revision, of ECO 1, of the low-power revision and of the speed grade (final_fast) in sign-off, the bench comparisons of the last two with ECO 1's, synthesis, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off of the placed DEF and the floorplan check |
| `make model` | the reference model's tests, both revisions |
| `make sim`, `make final-sim`, `make final_eco1-sim`, `make unit` | every bench run of a revision in the four-state simulator; the unit benches |
| `make synth`, `make place`, `make layout` | synthesis, the flow to placement, the flow to GDS |
| `make layouts`, `make signoff` | all six configurations' databases from a clean checkout to GDS, each later one from the database before it, in three phases (the base; the final revision, its spare cells and ECO 1; the low-power revision and the speed grade); `make signoff` starts each whole sign-off run, at `-j 3` unless `SIGNOFF_ARGS` gives `-j`, as soon as its layout's phase has ended and its measured peak memory fits beside what is running, longest runs first, and every own check of each (scripts/signoff_schedule.py) |
| `make REVISION=final_spares layout`, `make REVISION=final_eco1 synth layout` | the spare-cell database, and ECO 1 on it |
| `make REVISION=final_eco1 eco-slack` | slack of the paths that ECO 1 changes, at the slow and fast corners |
| `make REVISION=final_lp_full layout`, `make REVISION=final_lp_spares layout`, `make REVISION=final_lp synth layout` | the low-power revision's full layout, its spare cells, and its last hold repair |
| `make REVISION=final_lp region-slack`, `path-report`, `final_lp-activity` | setup slack through the requantizer and the register block, the worst DRAM input paths, and each gated register's enable activity in the power window |
| `make REVISION=final_lp_full layout-gating LAYOUT_STAGE=4_cts LAYOUT_STAGE_SDC=4_cts CORNERS=slow` | the gated clock tree before routing, one corner a session |
| `make REVISION=final_fast_full layout`, `make REVISION=final_fast_spares layout`, `make REVISION=final_fast layout` | the speed grade's full layout, its spare cells, and its last hold repair with late capture clocks |
| `make REVISION=final_fast_full layout-classes LAYOUT_STAGE=4_1_cts LAYOUT_STAGE_SDC=4_cts PATH_CLASSES_PROPAGATED=1` | the worst setup path of each class of path at a saved stage |
| `make views`, `make views-check` | the hand-off views of each signed-off layout in build/views, and their checks |
| `make floorplan-picture` | the picture of a revision's SRAMs, region and cells in doc/ |

Open items, when there are any, stand in signoff/pending with their figures.
