Sign-off run 6: plain ``make signoff`` from a clean checkout, all six configurations
===================================================================================

Commit 1d62d41 was cloned fresh beside the locked limits on 2026-12-26, with an empty build folder and an empty HOME, and ``make signoff`` ran in it with no arguments, so that every whole sign-off run took the default ``-j 3`` of that commit. The run did not use ``--release`` or ``--record``: it is no release, and runs/signoff.csv was not written.

It built all ten databases in the three layout phases and started each whole sign-off run once its phase had ended and its measured peak memory fitted, each followed by its own checks. Every final DEF is byte-identical to the one that run signoff-5 signed off in the work checkout (sha1, first 12 digits, as listed in runs/m01_mended_layouts.rst and runs/signoff-5.rst): base ab11892d6ab1, final ae7cc3c83c19, spare-cell database 1c29c0c0a577, ECO 1 fc39c2b15c3a, low power 374a36d4eed7, speed grade 15caa1ab9ff9.

The schedule, from the make's own log::

   signoff schedule: 41077 MB of 48327 MB, runs at -j 3, layouts at 8 threads
   14:05:59 start phase base (5929 MB; 5929 of 41077 MB held)
   14:08:59 end   phase base after 3 min: ok
   14:08:59 start phase final (5929 MB; 5929 of 41077 MB held)
   14:08:59 start run base (15161 MB; 21090 of 41077 MB held)
   14:12:34 end   phase final after 4 min: ok
   14:12:34 start phase lp_fast (5929 MB; 21090 of 41077 MB held)
   14:12:34 start run final_eco1 (16400 MB; 37490 of 41077 MB held)
   14:26:04 end   phase lp_fast after 14 min: ok
   15:06:34 end   run base after 58 min: ok
   15:06:34 start run final_fast (14630 MB; 31030 of 41077 MB held)
   15:30:39 end   run final_eco1 after 78 min: ok
   15:30:39 start run final_lp (16688 MB; 31318 of 41077 MB held)
   17:20:50 end   run final_fast after 134 min: ok
   17:20:50 start run final_spares (16832 MB; 33520 of 41077 MB held)
   17:48:40 end   run final_lp after 138 min: ok
   17:48:40 start run final (14786 MB; 31618 of 41077 MB held)
   18:42:15 end   run final_spares after 81 min: ok
   18:57:15 end   run final after 69 min: ok
   signoff schedule: done, 9 of 9 jobs ended with status 0

Verdict lines (``make signoff``'s summary)::

   == base
   SIGNOFF PASS humpback_tr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff peak memory: 15041 MB
   own checks PASS
   == final
   SIGNOFF PASS humpback_tr_final: 31 passed; not applicable: rebuilt, levels, faults
   signoff peak memory: 14352 MB
   own checks PASS
   == final_spares
   SIGNOFF PASS humpback_tr_final_spares: 31 passed; not applicable: rebuilt, levels, faults
   signoff peak memory: 16131 MB
   own checks PASS
   == final_eco1
   SIGNOFF PASS humpback_tr_final_eco1: 31 passed; not applicable: rebuilt, levels, faults
   signoff peak memory: 16228 MB
   own checks PASS
   == final_lp
   SIGNOFF PASS humpback_tr_final_lp: 31 passed; not applicable: rebuilt, levels, faults
   signoff peak memory: 15314 MB
   own checks PASS
   == final_fast
   SIGNOFF PASS humpback_tr_final_fast: 31 passed; not applicable: rebuilt, levels, faults
   signoff peak memory: 14434 MB
   own checks PASS

``make signoff`` ran from 14:05:59 to 18:57:15 UTC (291 min) and exited 0. All six configurations gave SIGNOFF PASS and passed every own check; every report has ``"not_run": []``.

Each configuration's record check passed (every figure within its bar of runs/signoff.csv). Read beside the rows of runs/signoff.csv, every one of the 14 recorded figures of each configuration (block cycles, areas, cells, endpoints, exceptions, slacks, period, power, wire length) is equal in report.json, read with a throw-away script that was not committed. Main figures from report.json:

.. list-table::
   :header-rows: 1

   * - configuration
     - setup slack
     - hold slack
     - power
     - IR drop
     - DRC
     - peak memory
   * - base
     - +0.426 ns
     - +0.081 ns
     - 76.43 mW
     - 0.080%
     - 0
     - 15,041 MB
   * - final
     - +0.569 ns
     - +0.015 ns
     - 81.22 mW
     - 0.068%
     - 0
     - 14,352 MB
   * - final_spares
     - +0.569 ns
     - +0.015 ns
     - 82.05 mW
     - 0.150%
     - 0
     - 16,131 MB
   * - final_eco1
     - +0.402 ns
     - +0.015 ns
     - 82.05 mW
     - 0.150%
     - 0
     - 16,228 MB
   * - final_lp
     - +0.557 ns
     - +0.092 ns
     - 63.49 mW
     - 0.145%
     - 0
     - 15,314 MB
   * - final_fast
     - +0.108 ns
     - +0.095 ns
     - 73.11 mW
     - 0.151%
     - 0
     - 14,434 MB

The machine had 47 GB of memory; with the peaks of runs/signoff_memory.csv the schedule held at most two sign-off runs side by side, beside the third layout phase at first.
