Bench seeds in both simulators
==============================

The bench had been compared between Verilator and the four-state simulator
with seed 1 only. ``make sim-compare`` now runs each of the twelve bench runs
with seeds 1, 2 and 3 in both, passing the seed to the bench (``+seed=N``,
which sets the ``reg_clk`` phase and the bench's random numbers) and to the
simulator. Verilator is built as the sign-off bench check builds it
(``--binary --timing``, ``--x-initial unique``, ``--x-assign unique``), except
that its fast code is compiled at ``-O0``: the test sequence's initial block
becomes one C++ file of about 15 MB, which had not finished after 15 minutes at
``-O1``. The four-state runs are those of ``make bench-sim`` with
``SIM_SEED=N``.

The bench host now raises a request in the first ``reg_clk`` cycle that the
interface allows, the cycle after it sees ``reg_ack`` low (interface
description, Register port). Every run prints how many requests were raised
so, and fails if none was. The port delays are unchanged.

What is compared
----------------

A run passes when its log holds ``BENCH PASS`` and no ``BENCH FAIL`` or error
line, and its simulator exits with 0. Each run now prints whether it drew
pixel gaps or a ``lamp_ready`` pattern at random. The two simulators draw
different random numbers from the same seed, so only runs with fixed timing
must agree cycle for cycle.

.. list-table::
   :header-rows: 1

   * - Runs
     - Compared between the simulators
   * - fixed timing (``workload``, ``runs``, ``overflow``, ``resets``,
       ``shortlines``, ``lamps64``)
     - every line that the bench prints: records received, matched and
       predicted, candidates and verdicts, frame update gaps, register reads,
       accesses, lines and cycles, the ``reg_ack`` latency range and
       histogram, the whole handshake, the first-cycle requests and the
       throughput figure
   * - random timing (``lastlines``, ``ready``, ``shapes``, ``marks``,
       ``reload``, ``flash``)
     - the run header, accesses and lines, and the first-cycle requests

In the runs with random timing the cycle counts, the cycle stamps of events
and the latency histograms differ by design and are not compared.
``scripts/compare_sim_logs.py`` does the comparison. ``make
sim-compare-fault`` gives it a copy of a seed 1 log with one figure changed
and a copy with its verdict cut, and passes only when both are reported
(``COMPARE FAIL: 2 of 2 runs``).

Results
-------

``make sim-compare``, with the bench of this record and the present RTL. Times are wall-clock seconds on a shared machine with four runs side by
side, Verilator at ``-O0``.

.. list-table::
   :header-rows: 1

   * - Seed
     - Verilator
     - Four-state
     - Figures
     - Verilator time
     - Four-state time
   * - 1
     - 12 of 12 pass
     - 12 of 12 pass
     - equal in all 12
     - 292 s
     - 40 s
   * - 2
     - 12 of 12 pass
     - 12 of 12 pass
     - equal in all 12
     - 311 s
     - 38 s
   * - 3
     - 11 of 12 pass
     - 12 of 12 pass
     - equal in the 11 that pass in both
     - 338 s
     - 43 s

The make target ended with ``COMPARE FAIL: 1 of 36 runs failed or differ``.
With fixed timing the two simulators printed the same lines, every cycle
count included, for all three seeds. With the new host every access that does
not wait in the core took 6 or 7 ``reg_clk`` cycles to ``reg_ack`` and 9 or
10 from ``reg_req`` rising to ``reg_ack`` seen low, in both simulators.

Miss: ``reload``, seed 3, Verilator
-----------------------------------

The run fails in Verilator with seed 3 and passes in the four-state simulator
with the same seed::

   ERROR: lamp records: missing record of stream 1 frame 0: stream 1 lamp 1 frame 0 box x 10..15 y 3..8 chains 004 ...
   ERROR: lamp records: first record of a lamp that is not new: stream 1 lamp 1 frame 1 box x 10..15 y 3..8 ...
   ERROR: [15645970 ns, cycle 22708] register UNVERIFIED (0006) reads 00000002, expected 00000000

The block expired two tele candidates of frame 0 during the cascade load, as
in the run record "Cascade load against waiting candidates", but the model did not count that
outcome among the free ones for this load (no "matches outcome" line), and
expected them judged. The cascade load was requested at ``clk`` cycle 4523,
about 200 cycles earlier than with the old host, which raised each request a
cycle later (cycle 4732 with seed 3). The bench of before passes this run with
seeds 1, 2 and 3 in Verilator. Whether the model's window of free outcomes or
the block is wrong was not found. The run stays as it is and is listed as a
miss.

Not compared
------------

Seeds above 3, gate-level netlists and the big blob bench were not run
through ``make sim-compare``. In the runs with random timing the two
simulators do not drive the same stimulus, so they are compared only for
their verdicts and counts that do not depend on timing.
