Second sign-off run
===================

The sign-off command judged the routed layout of commit ec81fcf, the second
clock tree, in both modes at SS, TT and FF. It ran from a clone of that
commit, with the synthesized netlist, the routed DEF and the GDS that the
flow had built from it, at six cores, with ``--record``. It took 59 minutes.

A first whole run of the command on this layout was stopped after 30
minutes, when the machine ran out of memory and the kernel ended the
command's own process (11.8 GB) while other runs shared the machine. It had
passed design, size, structure, placement, grid, bench and crossings. The
second run therefore took the layout, timing, power and equivalence checks
alone (``--only``), and the DRC check in a run of its own, which was stopped
unfinished after 42 of its windows when the time ran out. The bench,
coverage and mutant checks run in CI; the gate simulation and the rtl
check were not run on this layout.

::

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        48 of 48 items passed
   PASS  power        4 of 4 items passed
   PASS  macros       27 of 27 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   ERROR goals        1 of 2 items passed
           error bench_gpixels_per_s: this run measured no figure bench_gpixels_per_s
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row ephraim_tld:record: remove the row
   SIGNOFF FAIL ephraim_tld (not signed off): 19 passed; failed: goals, record

The goal on the pixel rate failed only because the bench was left out of
this run; the bench check of CI measures it (1.4514 Gpixel/s). The record
check failed on its pending row, which this run made needless by writing
runs/signoff.csv; the row is removed.

.. list-table:: Main figures, before and after the second clock tree
   :header-rows: 1

   * - Figure
     - Commit 1ae8294
     - Commit ec81fcf
   * - setup slack, SS, functional
     - +21.6 ps
     - +21.8 ps
   * - hold slack, worst of SS and FF
     - +7.0 ps
     - +5.0 ps
   * - static IR drop, VDD and VSS
     - 2.93%, 1.81%
     - 2.93%, 1.81%
   * - power of the workload, TT
     - 262.7 mW
     - 263.0 mW
   * - cell area
     - 21,938 um2
     - 21,356 um2
   * - placed cells
     - 140,514
     - 135,645
   * - clock insertion at SS (``make clock-skew``, the command's SS parasitics)
     - 474.8 ps
     - 398.7 ps
   * - clock skew at SS
     - 59.8 ps
     - 81.3 ps
   * - router violations
     - 0
     - 0

The project's own checks on the same database: ``make rule-report`` 0 on
all four counts, ``make slvt-share`` 0.2%, ``make scan-shift`` 16 chains
passed (longest 2017), ``make four-state`` and ``make check-floorplan``
passed, and ``make equiv`` EQUIVALENT.
