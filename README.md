# humpback-tr

Humpback-tr is one transrater engine of a headend rate-shaper ASIC. It requantizes the DCT levels of two interleaved SD MPEG-2 programs to new quantiser scales and compensates the drift that requantization causes in the coefficient domain: for every inter block, a tile of sixteen 16 x 16 multipliers predicts the error that the decoder will see from the up to four reference error blocks that the motion vector's window overlaps. It is a flat hard block in IHP SG13G2 at 118 MHz with nine SRAMs, delivered in a base and a final revision that share one outline.

![routed base layout](doc/layout.png)

The specification, the interface, the integration notes and the design review are in doc/. runs/ holds the table of runs (runs/runs.csv) and a record of each run that decided something.

## Targets and results

Figures come from the whole sign-off run recorded in runs/signoff-2.rst (commit 7644acc) unless the row names another run.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, setup at slow 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | 8.474 ns | +0.70 ns slack | signoff-2 |
| hold, every mode, slow, typical and fast | 0 ns | +0.04 ns (shift, fast); +0.06 ns in func | signoff-2 |
| scan shift at 25 MHz, setup | 40 ns | +3.81 ns slack | signoff-2 |
| port budgets, HCLK crossing and reset bounds | as specified | sdc, constrained and exceptions pass | signoff-2 |
| clk insertion delay, all sinks with SRAM clock pins, slow corner | 2.7 ns | 1.777 ns (1.165 typical, 0.807 fast) | own checks, signoff-2 |
| clk skew, same sinks, worst corner | 0.6 ns | 0.309 ns (slow) | own checks, signoff-2 |
| static IR drop per rail, fed at the TopMetal2 crossings | 2% | 0.074% (0.888 mV), 76.5 mW on the workload | signoff-2 |
| sustained rate, cycles per block | 242.8 | 192.54 | bench run workload |
| last product to first requantized level | 8 cycles | 6 cycles by the pipeline, asserted on every inter block that the requantizer is waiting for | bench, all runs |
| outline | 3:2, 50% utilization of the base netlist | 2058.3 x 1372.2 um, 49.86% at synthesis with scan | flow/outline.py |
| pins, macro orientation, routing layers, scan chains | as specified | pass | own checks, signoff-2 |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS clean with the SRAMs as black boxes, 0 antenna violations | signoff-2 |
| cells (synthesized, planned about 29,000, ceiling 58,000) | 58,000 | 54,032 | runs/synthesis-1.rst |

The block is flat, so no flat timing across a hierarchy applies.

## Status

The base revision is signed off. `make signoff` from a clean checkout of commit 7644acc gave SIGNOFF PASS with every check passed or not applicable, and the own checks passed (scan shift through all eight chains, clock tree with the SRAM clock pins at three corners, four-state reset check, floorplan rules). The lock check was not applicable in that clone, which had no locked limits beside it, and passed in this checkout and in CI. signoff/pending has no open item.

RTL freeze is declared at commit 4ba216d: the RTL has not changed since, and a change now needs a reason from a report, a review or a failing test. The outline is 2058.3 x 1372.2 um (3:2), at 49.86% utilization of the base netlist with scan as the specification counts it.

The final revision (per-position offset tables and the isolated-level rule) is specified but not built yet.

## Building and testing

The project needs the installed tools named in tools/README.rst, which also says which tool runs each step, the IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts in `$FLOW_HOME`, and the machine's `signoff` command, which is the project's sign-off.

| command | what it does |
| --- | --- |
| `make ci` | the test command: the model's tests and the unit benches, lock, design, bench, coverage and mutants in sign-off, synthesis, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off of the placed DEF and the floorplan check |
| `make model` | the reference model's tests |
| `make sim`, `make unit` | every bench run in the four-state simulator; the unit benches |
| `make synth`, `make place`, `make layout` | synthesis, the flow to placement, the flow to GDS |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run and the project's own checks |

Open items, when there are any, stand in signoff/pending with their figures.
