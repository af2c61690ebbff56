Own checks of the final layout
==============================

``make own-checks`` covers the targets that sign-off does not measure. It ran on the base layout in ``build/layout`` with the parasitics of a full sign-off run (``make own-checks SIGNOFF_OUT=...``), and took 35 s. ``make own-checks-selftest`` ran every check on faulty inputs, and each of them failed as it should. ``make signoff`` now calls ``own-checks`` after the sign-off run, whatever that run's verdict. A whole ``make signoff`` was not run for this record.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - result
   * - ``scan-shift``
     - a pattern through all eight chains of the routed netlist in shift mode
     - pass
   * - ``clock-tree``
     - ``clk`` insertion delay and skew at three corners
     - pass
   * - ``xcheck``
     - no unknown control output from the third cycle of reset on, RTL and routed netlist
     - pass
   * - ``floorplan-final``
     - the floorplan rules on the final DEF
     - pass

Scan shift
----------

The testbench drives ``clk`` and ``hclk`` from one 40 ns clock with ``test_mode`` and ``scan_en`` at 1 and both resets released. Each chain gets eight ones, eight zeros, its own number in three bits and then 237 bits of an LFSR seeded by the chain number. The lengths come from the stitching report as plusargs, and every bit must leave ``scan_out`` exactly that many shifts after it entered. The lockup latch of chain 7 must follow its input while ``hclk`` is low and hold while it is high.

::

   chain 0: 935 flip-flops, pattern of 256 bits came out intact
   ...
   chain 7: 934 flip-flops, pattern of 256 bits came out intact
   SCAN PASS 8 chains, 1191 shift cycles

.. list-table::
   :header-rows: 1

   * - fault in a copy
     - first failure reported
   * - scan input of chain 3, position 400, tied low
     - chain 3: 141 of 256 bits wrong after 935 shifts, and the pattern is seen at no other length
   * - chain 3 bypassing one flip-flop
     - chain 3: the pattern came out after 934 shifts, not 935
   * - ``scan_out[2]`` and ``scan_out[3]`` exchanged
     - chain 2: 124 of 256 bits wrong after 935 shifts
   * - lockup latch held open
     - lockup latch changed while hclk is high
   * - chain 4 given as 936 long
     - chain 4: the pattern came out after 935 shifts, not 936

The simulation has no delays, so it proves the connections and their order but not shift timing, which sign-off times in the shift mode. The lockup latch is only seen to be open and closed in the right phases.

Clock tree
----------

``scripts/clock_tree.tcl`` reads the final DEF and the sign-off SPEF of one corner in each session. It takes the clock pins of every register on ``clk`` (the gated tile clock included) and the eleven SRAM clock pins, and stops if any SRAM pin is missing or if the ``clk`` and ``hclk`` sinks do not add up to all register clock pins. Arrivals are taken at the rising edge without derates.

.. list-table::
   :header-rows: 1

   * - corner
     - flip-flops
     - SRAM pins
     - earliest (ns)
     - insertion (ns)
     - skew (ns)
   * - slow
     - 7388
     - 11
     - 1.469
     - 1.777
     - 0.309
   * - typical
     - 7388
     - 11
     - 0.935
     - 1.165
     - 0.229
   * - fast
     - 7388
     - 11
     - 0.633
     - 0.807
     - 0.174

The limits are 2.7 ns and 0.6 ns. The latest sink at every corner is ``u_requant.s5_remainder[13]`` and the earliest ``u_ref_banks.capture[2][0]``. With one register moved onto the clock port net (``make clock-tree-selftest``), the typical corner read 0.028 to 1.170 ns, a skew of 1.142 ns, and failed.

Without a sign-off SPEF the script extracts the DEF itself with the kit's rules. At the typical corner that read 0.553 to 0.715 ns, about 0.45 ns below the sign-off parasitics, so a result from the fallback is optimistic and the table marks it as ``extracted``.

Four-state check
----------------

The existing four-state testbench passed on the RTL and on the routed netlist. In copies where ``vlc_valid`` has no reset (the reset line removed from the RTL, and in the netlist the register's reset pin tied high and its data input fed from its own output), both runs failed at 34 ns, the first check in reset.

Floorplan
---------

``scripts/check_floorplan.py`` already checked the 3:2 outline within 0.2%. On the final DEF it read a die of 2058.300 x 1372.200 um, 53.81% utilization (977,054 of 1,815,597 um2), pins west 153, east 66, north 213 and south 22, and chains of 935 and 934 flip-flops. Its self-test gained a die 10% taller than 3:2, which failed with ``die 2058.300 x 1509.420 um is not 3:2``. All 13 cases were judged correctly.
