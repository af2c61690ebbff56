Resets 1: the speed grade's gate-level resets run from the all-ones start
==========================================================================

Run t05's sign-off of the speed grade failed one gate-level run: ``test=resets`` from the all-ones start, on the synthesized and the final netlist alike, with ``[544.0 ns] MISMATCH read request at ffffffff is not 128-byte aligned``. The RTL run and the three random starts passed. This run asked whether the failure belongs to the netlist or to the bench's timing at the new period.

Made on 2026-12-24 in the work checkout at commit c4286da, with the bench executables that sign-off had compiled for the final netlists: the speed grade's in run t05, the low-power revision's in run memory-1. Each was started with the command line of sign-off's ``run.test=resets.ones.log.cmd`` (``+verilator+seed+1 +test=resets +verilator+rand+reset+1``), from the project's root, with only ``+period_ns`` changed:

.. list-table::
   :header-rows: 1

   * - final netlist
     - ``+period_ns``
     - result
   * - low-power revision (released at 8.474 ns)
     - 7.407
     - BENCH FAIL: ``[544.0 ns] MISMATCH read request at ffffffff is not 128-byte aligned``
   * - low-power revision
     - 8.474
     - BENCH PASS
   * - speed grade
     - 7.407
     - BENCH FAIL: the same line at 544.0 ns
   * - speed grade
     - 8.474
     - BENCH PASS

Both runs print ``test resets seed 1604469840 ... phase 10.316 ns``, so the random start is the same. The failure follows the bench's clock period and not the netlist: the released netlist fails in the same way at the same time when it is clocked at 7.407 ns.

Cause, from the bench's text and these runs: the resets test ends its random start by dropping ``random_inputs`` at a random time and asserting ``rst_n`` 1 ns later (the bench's drive delay). The DRAM read model takes a request at any clk edge where ``random_inputs`` is low and the request is valid and ready, and checks its address. From the all-ones start the request register holds valid with address ffffffff; at 7.407 ns a clk edge falls inside that 1 ns window in this random start, before reset has acted, and at 8.474 ns none does. Sign-off's own rule for gate-level runs is to judge no output before reset has acted. The bench is locked (ECO 1's bench byte for byte), so the item stays in ``signoff/pending`` with this evidence.

Not done: the bench was not traced to print the edge and the drop side by side, and no other seed was tried, since sign-off fixes the seeds of its runs.
