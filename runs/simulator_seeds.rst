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
miss. The last section of this record gives the cause and the fix.

Not compared
------------

Seeds above 3, gate-level netlists and the big blob bench were not run
through ``make sim-compare``. In the runs with random timing the two
simulators do not drive the same stimulus, so they are compared only for
their verdicts and counts that do not depend on timing.

Cause of the ``reload`` miss
----------------------------

The block was right and the model's window of free outcomes closed too early.
A probe on a copy of the bench gave these ``clk`` cycles of the failing run
(Verilator, seed 3).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 4158
     - ``pix_eof`` of tele frame 0, whose three candidates are then ready
   * - 4469
     - the verifier starts tele candidate x 40..45 (chain 0)
   * - 4532, 4544
     - the host requests ``CONTROL`` with ``cascade_load`` set, and the core
       performs it. Tele candidates x 10..15 (chain 2) and x 41..44 (chain 1)
       wait in their queue
   * - 6172
     - ``pix_sof`` of tele frame 2, so tele frame 0 is too old
   * - 6193
     - the host requests the write that clears ``cascade_load``
   * - 6203
     - x 10..15 is passed on unverified while starts are still blocked
   * - 6205, 6207
     - the core clears ``cascade_load``, and the verifier starts main
       candidate x 24..31 before its check of the next tele head is done
   * - 6225
     - ``reg_ack`` rises, and the host sees it about three cycles later
   * - 6279
     - x 41..44 is passed on unverified

Both tele candidates were lost at cycle 6172, before the core cleared the
bit. The interface description (Cascade load) states the outcome: "If its top
row is overwritten, or its stream has started two frames since its own,
before ``cascade_load`` is cleared, it is passed on as unverified and counted
in ``UNVERIFIED``." The host cannot see the cycle of that clear. By the
interface description (Register port) the block performs an access and then
raises ``reg_ack``, so the clear lies between the request and the
acknowledgement of the clearing write. The model ended the free window 64
cycles before that acknowledgement, at about cycle 6164, and so expected both
candidates judged. With the old host every access took one ``reg_clk`` cycle
more and the load began at cycle 4732, so it ended later against the traffic
and the run passed.

Fix
~~~

The model now takes a candidate as free when its loss falls after the load's
request and no later than the acknowledgement of the write that clears it.
This holds both for a candidate that was ready before the load and for one
that became ready during it. The outcomes are formed as before, every subset
of the free candidates passed on unverified, and the records must match one
of them with ``UNVERIFIED`` in its range. A candidate that became ready
during a load and is lost 64 cycles or more before that acknowledgement is
still expected unverified, as before, and a loss after the acknowledgement is
still expected judged. The change is in ``rows_state`` of
``tb/tld_model_pkg.sv``.

Results
~~~~~~~

Verilator was built as ``make sim-compare`` builds it, at ``-O0``, into
``build/h_reload``. The four-state runs used ``make bench-sim`` with
``SIM_SEED`` 1, 2 and 3. The RTL was unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulator
     - Model before
     - Model after
   * - ``reload``, seed 1
     - Verilator
     - PASS, outcome 6 of 11
     - PASS, outcome 6 of 11
   * - ``reload``, seed 2
     - Verilator
     - PASS, outcome 6 of 11
     - PASS, outcome 6 of 11
   * - ``reload``, seed 3
     - Verilator
     - FAIL, 12 checks, ``UNVERIFIED`` 2 against 0
     - PASS, outcome 6 of 11, ``UNVERIFIED`` 2 within 1 to 2
   * - ``reload``, seeds 1 to 3
     - four-state
     - PASS (table above)
     - PASS, outcome 6 of 11, ``UNVERIFIED`` 2 within 1 to 2 in each
   * - all twelve runs, seeds 1 to 3
     - four-state
     - 36 of 36 pass (table above)
     - 36 of 36 pass
   * - ``make sim-compare``, seeds 1 to 3
     - both
     - ``COMPARE FAIL: 1 of 36 runs failed or differ``
     - ``COMPARE PASS: 36 runs pass in both simulators with equal figures``
   * - sign-off design and bench checks, seed 1
     - Verilator
     - not run
     - design 14 of 14, bench 16 of 16, all twelve runs pass

The comparison ran with ``COMPARE_DIR=build/h_reload/cmp``. Its Verilator
runs took 318, 307 and 346 s for seeds 1 to 3, summed over the twelve runs. The sign-off checks ran as
``signoff run signoff/ephraim_tld.toml --only design,bench --out
build/h_reload/so -j 4``, and the bench check printed
``bench_gpixels_per_s=1.4514``. Outside ``reload`` no run of the bench drew a
frame with free candidates, in either simulator.

Not checked
~~~~~~~~~~~

A candidate lost between the core's clear and the acknowledgement should be
judged, but the bench cannot see that clear at the ports, so it now accepts
either verdict there. The model still takes a candidate that is not held as
judged at once, so a backlog behind the end of a load that lets a later loss
expire a candidate would still be reported as a failure. No bench run places
one. Seeds above 3 were not run.
