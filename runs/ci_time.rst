CI time
=======

CI installs its packages in ``.ci/run`` and then runs ``make ci``, which
runs the fifteen steps of ``scripts/ci.sh``. The steps used to run one after
the other. From a clean clone of commit d806530, with an empty home folder
and without the package step, they took 78 min 58 s, against an aim of 30
minutes and a limit of 180.

Cause
-----

Three steps set the time: the routing and slack checks on the routed design
(2,120 s), the function checks with their mutants (1,117 s) and the unit
tests with the tracker's planted faults (734 s). None of them reads what
another writes, and the function checks and unit tests read no layout at
all.

The routed step lost more than ten minutes inside the sign-off command. Its
router checker runs ten strips one after the other, at four threads each.
The command admits OpenROAD runs on the routed database only while its
memory estimate fits the machine, which at this size is five at a time, and
the six timing runs of the slack check came first. The first strip ended at
22:42:01 and the second started at 22:52:47:

::

   routing/tile17.log       22:40:14 to 22:42:01
   timing/shift/FF/sta.log  22:40:32 to 22:50:28
   timing/func/FF/sta.log   22:40:32 to 22:51:06
   routing/tile17-1.log     22:52:47 to 22:55:25

Fix
---

The script now runs three lanes side by side, and a step starts as soon as
the steps that it reads have passed.

.. list-table:: Lanes
   :header-rows: 1

   * - Lane
     - Steps, in order
     - Threads
   * - function
     - function
     - 6 cores
   * - unit
     - unit-tests, then unit-faults (they share the tracker's build folder)
     - up to 4 in Verilator builds
   * - layout
     - synthesis, placement, clock-tree, routing, routed
     - 4 for synthesis, 8 for the flow, 4 and 3 for routed
   * - beside synthesis
     - four-state, then four-state-fault
     - 4 for the fault's own synthesis
   * - beside the clock tree
     - floorplan-targets, then early
     - 6 timing runs
   * - beside routed
     - scan-shift and scan-shift-fault, equivalence
     - 1 each

A check that reads a stage's database while the next stage runs gets
make's ``-o`` on that database, so it neither rebuilds the database nor
rewrites the input stamps that the running stage reads. Synthesis has its
own step ahead of the four-state run, which used to build the netlist
within its own time. Nothing else is built twice. The unit-faults step
repeats the tracker's three passing benches of unit-tests, but Verilator
finds their builds current, and the repeat takes a few seconds. The thread
counts are passed to make, so a value in the environment cannot change the
flow.

The routed step runs the routing and the slack check as two runs of the
sign-off command (``build/signoff/routed_routing`` and
``build/signoff/routed_slack``), so the router's strips no longer wait for
the timing runs. Three cores for slack run its six timing runs in two
rounds, as the five that memory allows would. Both runs convert the routed
DEF to a database of their own, which repeats about 45 s of work on one
core. The step passes only when both verdicts are accepted.

The slack run starts only when the early checks are done. Run alone on the
placed design, the early checks reach 8.0 GiB (sum of resident memory). In
a trial without this wait, on a machine busy with other sign-off runs, the
early checks overlapped the routed step for 13 minutes, and at 01:36, while
both ran, the machine ran out of memory and the kernel stopped an 11.3 GiB
process of another run. With the wait, the peak of the whole CI process
tree was 22.0 GiB in both runs below. On a quiet machine the wait costs about four
minutes (the routing strips ended at 03:31, slack at 03:35).

Each step writes its output to ``build/ci/NAME.log``, and the script prints
that log whole when the step ends, so lanes never interleave. At the end it
lists every step in the usual order with its time, then
``N passed, M failed``. A step whose input step failed fails as well, with
the line ``cannot run, because step X did not pass``. An interrupt or a
termination stops every lane.

Results
-------

Every run below started from a clean clone of main with an empty home
folder. Load is the one-minute load average of the machine, sampled every
10 s over the run, which includes the CI itself. CI cores is the CPU time of
the CI's processes divided by the time of the run. The machine has 15 cores
and is shared.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Started
     - Load (mean)
     - CI cores (mean)
     - Result
   * - before
     - d806530
     - 2026-12-21 21:56
     - 12.8
     - 3.6
     - 15 passed, 0 failed
   * - after, busy machine
     - 0b10d2d
     - 2026-12-22 02:05
     - 19.4
     - 5.7
     - 15 passed, 0 failed
   * - after, quiet machine
     - 58ca855
     - 2026-12-22 02:58
     - 8.5
     - 7.8
     - 15 passed, 0 failed

.. list-table:: Step times (s)
   :header-rows: 1

   * - Step
     - Before
     - After, busy
     - After, quiet
     - Started at, quiet
   * - unit-tests
     - 487
     - 996
     - 459
     - 0
   * - unit-faults
     - 247
     - 538
     - 233
     - 459
   * - function
     - 1,117
     - 2,085
     - 1,111
     - 0
   * - four-state
     - 42
     - 29
     - 14
     - 48
   * - four-state-fault
     - 42
     - 111
     - 55
     - 62
   * - synthesis
     - 0 (built by four-state)
     - 68
     - 48
     - 0
   * - placement
     - 54
     - 168
     - 80
     - 48
   * - floorplan-targets
     - 9
     - 17
     - 12
     - 128
   * - early
     - 363
     - 1,255
     - 503
     - 140
   * - clock-tree
     - 111
     - 210
     - 105
     - 128
   * - routing
     - 62
     - 292
     - 117
     - 233
   * - routed
     - 2,120
     - 2,330
     - 1,876
     - 350
   * - scan-shift
     - 13
     - 41
     - 14
     - 350
   * - scan-shift-fault
     - 14
     - 39
     - 15
     - 364
   * - equivalence
     - 58
     - 156
     - 65
     - 350
   * - whole run
     - 4,738 (79 min)
     - 3,068 (51 min)
     - 2,226 (37 min)
     -

The two runs after the change measured the same script. Main moved between
the runs, with changes to the clock tree scripts, the bench and the scan
script, so the commits differ. Note that other work kept about nine cores
busy on average during the run before, about fourteen during the busy run
and less than one during the quiet run, so neither pair is an exact
comparison.

The CI run of the landing at commit 445e6c2, on a clean checkout of main,
passed in 1,923 s (32 min); its per-step times were not kept, since the CI
system keeps output only for a failed run.

On that machine the 30-minute aim was not met. The routed step sets the
time: the flow reaches the routed design in about six minutes, and the
router's ten strips then take 25 to 27 minutes on a quiet machine (1,620 s
of the routed step in the quiet run) and over half an hour on a busy one.
No order of the other steps can shorten that.

Replaced machine
----------------

The machine was replaced before the release run. The CI run of the landing
at commit c98d1ae passed in 756 s (13 min), again without per-step times.
A clean clone of the same commit, run with an empty home folder and without
the package step after the release run had ended, passed all 15 steps in
1,522 s (25 min). Its first ten minutes shared the machine with three short
layout checks of the release database. The largest process held 9.5 GB.

.. list-table:: Step times on the replaced machine, commit c98d1ae (s)
   :header-rows: 1

   * - Step
     - Time
   * - unit-tests
     - 387
   * - unit-faults
     - 182
   * - function
     - 963
   * - synthesis
     - 36
   * - four-state
     - 13
   * - four-state-fault
     - 49
   * - placement
     - 73
   * - floorplan-targets
     - 11
   * - early
     - 434
   * - clock-tree
     - 85
   * - routing
     - 109
   * - routed
     - 1,219
   * - scan-shift
     - 10
   * - scan-shift-fault
     - 13
   * - equivalence
     - 51
   * - whole run
     - 1,522 (25 min)

A clean clone of commit c81ae7b, whose script runs each planted fault only
after its clean run has passed, then passed all 15 steps in 1,609 s
(27 min) with nothing else running; its routed step took 1,361 s and its
function step 921 s.

Every run on this machine met the aim. The routed step still sets the
time, and the difference from the earlier machine is the machine's, since
the script and the flow did not change between commits 445e6c2 and
c98d1ae. The 756 s of the landing's run were not reproduced here, and
their cause is not known.

Release 1.1
-----------

A clean clone of commit 8b7f086 (the RTL, flow and bench of release 1.1)
ran ``.ci/run`` with an empty home while no other run was active: 15 of 15
steps passed in 1,502 s, the routed step the longest at 1,259 s and the
function step 1,039 s.

Release 1.2
-----------

CI now also runs the ECO after routing, the spare check and its planted
fault, and the frozen check beside the routing check, all on the ECO's
database. The whole CI script was not run on a clean clone for this change.
Its new steps were run alone in the working checkout: the ECO in about
three minutes at eight threads, the spare check and its fault about a minute
each, scan shift 12 s, and equivalence of the ECO's netlist 53 s
(runs/eco_1.rst). The ECO lies on the path to the routed checks, so the
whole run is expected to take about three minutes longer than before.

Release 1.3
-----------

CI now runs the hold finish after routing in place of the ECO, and the
routing and slack checks with the main configuration on the finished
database. A clean clone of commit 06a016d ran ``.ci/run`` with an empty
home and failed: the spare check, the scan shift and the equivalence proof
started together after the finish, and their makes rewrote the synthesis
and kit input stamps at once (``rm: cannot remove
'build/synth/inputs.sum.new'``, ``cp: target 'build/flow/kit/slow/': No
such file or directory``), so scan-shift, spares and their faults failed.
With make's ``-o`` on the finished database for those steps (commit
5166356), a clean clone of 5166356 passed 18 of 18 steps in 954 s, the
function step the longest at 951 s and the routed step 727 s. No other run
was active.

What failed or went unchecked
-----------------------------

- The lock check reported N/A in every run, because the clones had no
  locked limits beside them. CI's own checkout has them.
- The package step of ``.ci/run`` was not timed.
- In a trial run of commit ec81fcf, scan-shift failed on the routed
  netlist (``SCAN FAIL: chain 10 after 2016 flops: _003013_ reaches
  nothing``). The scan script of commit 0b10d2d, which also follows CKINV
  cells, passed on the later layouts.
- In a trial run of commit 4e0554d, the equivalence step was stopped from
  outside after 1,495 s (``make: *** [tools/tools.mk:88: equiv]
  Terminated``), at the same minute as an equivalence run of other work, so
  its time on that commit is unknown.
- The memory figures sum the resident memory of every process, which
  counts shared pages more than once.
