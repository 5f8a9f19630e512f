Cascade load against waiting candidates
=======================================

The bench run ``reload`` places a cascade load in traffic. It now writes the
upper stump bank (stumps 300 and 44) inside that load again, as an earlier
bench did, instead of in a load of its own after the traffic. The upper bank
adds seven accesses, so the load holds the verifier for longer. In the
four-state simulator the block then read ``UNVERIFIED`` as 2 where the model
expected 0, and the tele stream's amber lamp first appeared one frame late::

   ERROR: lamp records: missing record of stream 1 frame 0: stream 1 lamp 1 frame 0 box x 10..15 y 3..8 chains 004 ...
   ERROR: lamp records: first record of a lamp that is not new: stream 1 lamp 1 frame 1 box x 10..15 y 3..8 ...
   ERROR: [15715548 ns, cycle 22809] register UNVERIFIED (0006) reads 00000002, expected 00000000
   bench: 12 checks failed

The run stays in the bench under its old name. The sign-off design check
allows at most twelve runs and the bench already has twelve, so the case has
no entry of its own in ``design.json``.

Cycle sequence
--------------

The cycles below are ``clk`` cycles of the four-state run with bench seed 1,
taken from a monitor on a copy of the bench. Every rectangle of the two
64 x 10 frames is clipped to the frame's last row, so each candidate is ready
at its frame's ``pix_eof``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 4289, 4375
     - ``pix_eof`` of main frame 0 and tele frame 0, with 4 and 3 candidates
   * - 4348 to 4623
     - the verifier judges the 4 main candidates first and passes the main
       frame end, and the tracker's frame update then holds its output
   * - 4704
     - the verifier starts tele candidate x 40..45 (chain 0)
   * - 4749
     - the bench requests ``CONTROL`` with ``cascade_load`` set
   * - 4771
     - the write reaches the core while no candidate is being judged, and
       starts are blocked. Tele candidates x 10..15 (chain 2) and x 41..44
       (chain 1) and the tele frame end wait in their queue
   * - 6312
     - ``pix_sof`` of tele frame 2, so tele frame 0 is now older than the
       previous frame
   * - 6343, 6355
     - the two waiting tele candidates are passed on unverified
   * - 6419
     - the tele frame end is passed, and frame 0 sends only the red lamp
   * - 6612, 6647
     - the core clears ``cascade_load``, and the bench sees the acknowledgement

Diagnosis
---------

The block follows the documents. The interface's cascade load section stops
new candidates once the ``CONTROL`` write is performed and keeps them in
their queues, and the specification's verifier order passes an expired head
on as unverified during a load. The model was wrong. It moved a candidate's
judgement to the end of a load only if the candidate became ready after the
load's acknowledgement, and took every candidate that was ready earlier as
judged at once. Here the verifier still had two tele candidates in hand when
the load began, about 400 cycles after their frame ended, and they expired
during the load.

Which candidates are still waiting when a load begins depends on the
verifier's backlog, which no document bounds. The interface now says so in
its cascade load section and in the table of requests that meet: a candidate
that expires while it waits for a load is unverified, and for a candidate
whose rectangle was complete before the ``CONTROL`` write was acknowledged,
whether it is judged before the load is free.

Fix
---

The model follows that rule. A candidate that was ready before a load's
acknowledgement, and would be lost after the host requested the load but
before the load's end, is free. The load's end is taken as 64 cycles before
the acknowledgement of the write that clears it, as the model already did. For a frame with free candidates the model
forms every outcome, with each subset of them passed on unverified and in
both candidate orders, merges outcomes that give the same records and lamps,
and keeps the range of ``UNVERIFIED`` that they allow. The scoreboard holds
the records of that frame, takes the first outcome that they match, and
checks the records against it. ``UNVERIFIED`` is checked against the range.
Where two outcomes give the same records but different lamps, or there are
more than six free candidates, the frame is loose as before. The bench now
passes the request cycle of each register write to the model, and prints
when the load is requested and cleared.

In this run tele frame 0 has 3 free candidates and 11 outcomes. The records
match outcome 6 (only the red lamp), which allows 1 or 2 unverified, and the
block reads 2.

Why only one simulator showed it
--------------------------------

In Verilator every register access is acknowledged about one ``reg_clk``
cycle sooner, 23 to 30 ``clk`` cycles after ``reg_req`` rises against 29 to
35 in the four-state simulator, with the same RTL. The bench drives
``reg_req`` and samples ``reg_ack`` on the same rising edge of ``reg_clk``
on which the port flops sample, and the two simulators most likely resolve
that race differently. The set-up and the load are therefore shorter in
Verilator, and the load of 42 accesses ends earlier against the traffic.
There the load held the verifier from cycle 4267 to 5764 and ended 91 cycles
before tele frame 2 began, and the two waiting tele candidates were judged
at cycles 5764 and 5812. The bench's random line gaps and the phase of
``reg_clk`` are not the cause: bench seeds 1 to 8 all failed in the
four-state simulator and all passed in Verilator.

Results
-------

Verilator was built as the sign-off bench check builds it (``--timing``,
``--x-initial unique``, ``--x-assign unique``, ``-O1``) from a copy of
``tb/`` and run with ``+verilator+seed+1``. The four-state runs used the
command of ``make bench-sim`` with one thread per run. Logs are in
``build/h_reload``.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulator
     - Model before
     - Model after
   * - ``reload``
     - four-state
     - FAIL, 12 checks, ``UNVERIFIED`` 2 against 0
     - PASS, outcome 6 of 11, ``UNVERIFIED`` 2 within 1 to 2
   * - ``reload``
     - Verilator
     - PASS
     - PASS, no candidate free
   * - ``reload``, bench seeds 2 to 8
     - four-state
     - FAIL, ``UNVERIFIED`` 2 against 0 in each
     - PASS in each
   * - the other eleven runs
     - both
     - not run with this bench
     - PASS

The sign-off command's design and bench checks then passed on the changed
bench (``signoff run signoff/ephraim_tld.toml --only design,bench -j 3 --out
build/h_reload/signoff_bench``: design 14 of 14 items, bench 16 of 16, all
twelve runs 30.5 s together). A later edit changed only a comment in the
bench.

Open points
-----------

Outcomes that the documents leave free are accepted, so this run can no
longer tell whether the two tele candidates expired for the right reason. It
does check that the records and ``UNVERIFIED`` agree with one allowed
outcome. The model still takes a held candidate as judged as soon as the
load ends, and a verifier that is not held as serving a ready head at once.
A backlog behind the end of a load, or a candidate that expires within a few
hundred cycles of becoming ready, can break either assumption, and no bench
run places one. The register port race between the bench and the port flops
is not changed.

Later change
------------

Once the bench raised register requests in the first cycle that the
interface allows, ``reload`` with seed 3 lost two candidates after the
model's window had closed, 64 cycles before the host saw the clearing write
acknowledged. The window now ends at that acknowledgement (run record of
the bench seeds, Cause of the reload miss). The bench cannot see the cycle
in which the core clears ``cascade_load``, so a candidate lost between that
clear and the acknowledgement may have either verdict.
