Mutant survivors after the RTL freeze
=====================================

The sign-off mutant check was run on the frozen RTL with the bench of the
freeze (``signoff run signoff/ephraim_tld.toml --only mutants -j 3 --out
build/h_mutants/m1``). It caught 27 of 30 mutants in all and 17 of 20 in
control, and six survived::

   survivor 1 (all): rtl/tld_tracker.sv:475: bit 0 of a constant inverted in 'index + 6'd1', in the logic of u_tracker.index
   survivor 30 (all): rtl/tld_reset_sync.sv:11: u_core_reset_sync.sync_rst_n is never reset
   survivor 32 (all): rtl/tld_tracker.sv:338: 'phase == UpdateStep2' stuck at 1, in the logic of u_tracker.step_mean
   survivor 95 (control): rtl/tld_labeller.sv:1071: 'alloc_late && (alloc_late_stream == 1'(s))' stuck at 1, in the logic of g_chain[2].u_chain.u_labeller.entry_alloc
   survivor 99 (control): rtl/tld_strip.sv:306: the case match for 'if (job_pop) begin' stuck at 0 in 'if (job_pop) begin', in the logic of u_strip.ended
   survivor 104 (control): rtl/tld_labeller.sv:1105: 'loop_stream == 1'(s)' stuck at 0, in the logic of g_chain[3].u_chain.u_labeller.label_dead

The mutated netlist of that check shows that mutants 95 and 104 each change
one entry only: entry 1 of the main stream in chain 2, and root label 11 of
the main stream in chain 3. Mutant 99 drops only the frame-end flag that a
discard sets. The RTL was not changed. Five survivors now fail a bench run,
and one cannot change anything at the ports.

Survivors and the tests that catch them
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes at the ports
     - Test now
   * - 30, core reset synchronizer without its asynchronous reset
     - The units see the core reset one ``clk`` edge later, so
       ``lamp_valid`` falls at the third edge after ``rst_n`` falls instead
       of the second. The interface allowed three cycles.
     - The interface (Resets) now gives the edge: ``lamp_valid`` is low from
       the second rising ``clk`` edge after ``rst_n`` falls, and ``reg_ack``
       from the first rising ``reg_clk`` edge after ``reg_rst_n`` falls. The
       lamp monitor checks the first rule in every core reset. Run
       ``resets`` asserts ``rst_n`` half a cycle after an edge while a record
       waits on a low ``lamp_ready``, and ``reg_rst_n`` while ``reg_ack`` is
       high and ``reg_req`` still held.
   * - 1, frame update index not advanced after a freed lamp
     - Each freed lamp costs one more cycle, so the records after it leave
       one cycle later.
     - The interface (Lamp records) now gives the pace of a frame update
       while ``lamp_ready`` stays high: 9 cycles from one record to the next,
       plus 1 for each lamp number between them that is not live and 8 for
       each lamp between them that is freed. The scoreboard checks every such
       gap (475 over the twelve runs in Verilator), and run ``flash`` frees a lamp
       between two that stay.
   * - 32, frame update mean loaded in every cycle
     - Nothing (below).
     - None. It stays a survivor.
   * - 95, main entry 1 of chain 2 restarted whenever the label found free
       is 1
     - While the other stream's lowest free label is 1, a merged main label
       1 becomes a root again and later closes on its own.
     - Run ``runs`` drives an amber U wider than the band allows, whose right
       arm (label 1) merges into the left one, while the tele stream holds
       label 0 with one bar. Only the whole U may close, and it is too wide,
       so no main candidate is expected.
   * - 99, discard leaves the strip's frame-end flag clear
     - The candidates of a frame that a mark error abandons wait for strip
       rows that never come, and so does the frame's update, until the
       stream's next ``pix_sof``.
     - The interface (Lamp records) now says that an abandoned frame also
       ends with its records, judged on the rows that were complete. Run
       ``marks`` abandons a frame at line 12 while two candidates wait for
       strip row 5, sends nothing more on that stream, and expects records
       within 2000 cycles.
   * - 104, main root 11 of chain 3 marked dead again while the closer
       reads it
     - If a line of the same stream ends while that root is being closed,
       the closer takes the root a second time, finds no member and stops,
       so no later candidate or frame end leaves the chain.
     - Run ``runs`` builds blob P of 47 labels and blob R of labels 5 to 11
       with root 11, read last. Both end before main lines of one-pixel runs
       one pixel apart that keep the feature port busy. Closing P spans two
       line ends, and closing R starts just before the next line's updates
       and spans its line end.

Mutant 94 (``rtl/tld_labeller.sv:834``, the abort's frame tag never taken in
chain 3) was caught in ``m1`` and escaped the first run after these changes
(``build/h_mutants/final_1``). The new case for mutant 99 had moved the frame
tags of the later ``marks`` frames, and the mutant only shows when an
abandoned frame's tag differs from the stale one. Run ``marks`` now abandons
two frames in a row with a green lamp open, before any loose frame of the
stream, so one of the two discards carries the wrong tag whatever the stale
value, and the leaked label later joins the red lamp as chain 3.

The asynchronous assertion cannot be seen before a clock edge. Behind each
synchronizer every unit uses a synchronous reset, and the core reset passes
through one register per unit (Clocking, Resets), so no port changes until
the clock runs, and the interface requires the clock to run during a reset.
What the assertion fixes at the ports is the edge count above.

Mutant 32 cannot change an output. The mutant loads ``step_mean`` in every
cycle instead of only in ``UpdateStep2``. ``step_mean`` is read only in
``UpdateStep3`` (flashing count and thresholds) and ``UpdateStep4`` (the
record and the track-bank word). Its inputs are ``word1_hold``, loaded only
in ``JoinMerge`` and ``UpdateStep1``, ``presence_step``, loaded only in
``UpdateStep1``, and ``update_shift``, loaded only in ``UpdateStart``. The
sequence goes from ``UpdateStep2`` to ``UpdateStep3`` and ``UpdateStep4``
without a wait, so in both cycles that read it the mutant holds the value of
the same inputs that ``UpdateStep2`` loaded. This was argued from the RTL and
not proved by a tool. The check's own proof of it was undecided.

Checks seen to fail
-------------------

Each mutant was also written by hand into a copy of the RTL, switched on by a
plusarg (``build/h_mutants/mut``, written by a short script kept there),
and run in the four-state simulator with the command of ``make bench-sim``.
The copy also holds mutant 30 on the register domain's synchronizer, which
this draw did not contain, and mutant 94 with its stale tag at 0 and at 1.
Every unmutated run passed, and each mutant failed its run (logs in
``build/h_mutants/sim_mut``)::

   resets, 30:  ERROR: [14059390 ns, cycle 20406] lamp_valid is high after clk edge 2 of a core reset
   resets, 30 on the register side:  ERROR: [15895648 ns, cycle 23071] reg_ack is high after the first reg_clk edge of a register reset
   flash, 1:    ERROR: lamp records: stream 0 frame 13: lamp 4 followed lamp 2 after 18 cycles, expected 17 (1 freed between)
   runs, 95:    ERROR: lamp records: record of stream 0 frame 2 before the model ended that frame
   marks, 99:   ERROR: [11208997 ns, cycle 16268] no record of the abandoned main frame arrived within 2000 cycles
   runs, 104:   ERROR: [59840684 ns, cycle 86851] 3 predicted records did not arrive
   marks, 94:   ERROR: lamp records: unexpected record: stream 0 lamp 0 frame 3 box x 4..13 y 1..10 chains 00b ...

Mutant 32 passed all twelve runs in the same copy.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - mutants, all
     - 27 of 30 (90%), ``m1``
     - 29 of 30 (96.7%), ``final``
   * - mutants, control
     - 17 of 20 (85%), ``m1``
     - 20 of 20 (100%), ``final``
   * - line coverage
     - 98.46%, freeze record
     - 98.46%, ``final``
   * - branch coverage
     - 96.73%, freeze record
     - 96.94%, ``final``
   * - bench runs in Verilator, all twelve
     - 30.5 s, cascade reload record
     - 31.3 s (``rtl_simulation_s``), ``final``

``final`` is ``signoff run signoff/ephraim_tld.toml --only
design,bench,coverage,mutants -j 3 --out build/h_mutants/final``: design 14
of 14 items, bench 16 of 16, coverage 3 of 3, mutants 2 of 2, with survivor
32 alone. All twelve runs also passed in the four-state simulator. Both
bench times were taken on a shared machine under load, against the 40 s that
the sign-off command allows for all runs together.

Open points
-----------

The cases for mutants 95 and 104 depend on label numbers and on the closer's
timing. A change there can let them pass without reaching the state that
they aim at, and the bench does not check that they reached it. Gate-level
runs were not repeated with this bench. The specification still gives a
frame update as "about 10" cycles per live lamp, and the integration notes
still give three cycles for ``lamp_valid``. Both agree with the interface but
are looser.
