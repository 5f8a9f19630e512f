CI time
=======

CI ran its fifteen steps one after the other and took 78 minutes from a
clean clone, against an aim of 30. Each step was timed in a clean clone of
main with an empty home folder, first as it was (commit d806530, started at
21:56 on a quiet machine, load 1.3) and then with the steps side by side
(commit 0b10d2d, started at 02:05 while a sign-off run of six cores and
other runs shared the machine, load 11 to 25).

Three steps set the time: the sign-off command's function checks (mutants
above all), its routing and slack checks on the routed design, and the unit
tests. None of them reads what another writes, and the function checks read
no layout at all. The script now runs them in three lanes side by side: the
function checks; the unit tests and then the planted faults of the tracker,
which share a build folder; and synthesis, the flow and the checks of each
stage. Within the flow, the floorplan and early checks of the placed design
run beside the clock tree, and the scan shift, equivalence and routed checks
run beside each other once routing is done. A check beside a running stage
reads its database without rebuilding it. The routed checks run the routing
and slack checks as two runs of the command, so that the router's checker
does not wait for the timing runs' memory. Thread counts stay pinned: eight
for the flow, six cores for the function checks, four and three for the
routed checks.

.. list-table:: Step times (s)
   :header-rows: 1

   * - Step
     - One after the other
     - Side by side
   * - unit-tests
     - 487
     - 996
   * - unit-faults
     - 247
     - 538
   * - function
     - 1,117
     - 2,085
   * - four-state
     - 42
     - 29
   * - four-state-fault
     - 42
     - 111
   * - synthesis
     - 0 (built by four-state)
     - 68
   * - placement
     - 54
     - 168
   * - floorplan-targets
     - 9
     - 17
   * - early
     - 363
     - 1,255
   * - clock-tree
     - 111
     - 210
   * - routing
     - 62
     - 292
   * - routed
     - 2,120
     - 2,330
   * - scan-shift
     - 13
     - 41
   * - scan-shift-fault
     - 14
     - 39
   * - equivalence
     - 58
     - 156
   * - whole run
     - 4,744 (79 min)
     - 3,068 (51 min)

Both runs passed all fifteen steps. Each step took longer side by side, on a
machine that was also running a sign-off run, but the whole run took two
thirds of the time. A second side-by-side run, from a clean clone of commit
58ca855 with the extended bench, started at 02:58 with less else on the
machine, passed all fifteen steps in 2,226 s (37 minutes); its routed checks
took 1,876 s and its function checks 1,111 s. The 30-minute aim is not met:
the routed checks alone set the time.
