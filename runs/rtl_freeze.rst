RTL freeze
==========

The RTL is frozen at commit d36ca2e: the files of ``rtl/`` and ``models/``
as that commit holds them. Later changes to them need a reason from a
report, a review or a failing test, named in their commit message.

The last change before the freeze came from the sign-off command's mutant
check. Its build of the RTL kept only slot 0 of each strip word, because a
variable part-select write in the strip writer was written out by synthesis
as a shift with a negative offset, which Verilator reads wrongly. The write
now goes through constant selects; a Yosys equivalence proof of the old and
new module closed all 9,574 points, and the bench then passed with no
mutant on.

What the frozen RTL was checked against:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - bench, twelve runs in Verilator
     - 16 of 16 items
     - sign-off bench check on the bench of commit 0e7ea8c
   * - bench, twelve runs in the four-state simulator
     - 12 of 12 pass
     - ``make bench-sim``
   * - coverage
     - 98.46% of lines, 96.73% of branches
     - sign-off coverage check on the bench of commit 0e7ea8c
   * - mutants
     - 27 of 30 in all, 17 of 20 in control
     - sign-off mutant check on the bench of commit 0e7ea8c
   * - four-state run after reset, RTL and synthesized netlist
     - no unknown control output
     - ``make four-state``
   * - equivalence of the routed netlist with the RTL
     - EQUIVALENT
     - ``make equiv EQUIV_NETLIST=build/flow/final.v``, commit c3326e4

Three mutants of the last draw survive in all and three in control. The
reset synchronizer's output left without its asynchronous reset drops
``lamp_valid`` one cycle later than the design does, which the interface's
three-cycle allowance does not tell apart. Two tracker mutants change only
the cycle count of a frame update, which the specification leaves free, or
recompute a value from inputs that have not changed. A mutant of the strip's
frame-end flag, one of a merge-table entry of the other stream and one of
the closer's race with the free-label token were not reached by the runs.
