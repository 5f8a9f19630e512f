Design review
=============

Before design work started, the architecture was reviewed from the
requirements and the plan alone. Each fault in the table was shown with a
concrete failing case, and the plan was changed before any RTL was written.
Rows 1 to 17 come from that review. Rows a to f come from a second reading of
the fixed plan, row g from the first synthesis, rows h and i from the
first clock tree, rows j to m from the first whole sign-off run and the
runs that followed it, and rows n to p from the runs of release 1.0. The
last column names the test or run that must show the fault gone. Bench
runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A blob in the last lines of a frame has a rectangle that reaches past
       the frame. The verifier waits for rows that never come, both queues
       fill, no frame update runs, and a cascade write that waits for the
       verifier hangs the register port. A tall main blob also holds the
       verifier while the top rows of a tele head are overwritten.
     - serious
     - Rectangles are clipped to the frame. The verifier takes any head whose
       rectangle is fully held, the one that expires first, and reports an
       expired head as unverified.
     - bench run ``lastlines``
   * - 2
     - A 64-bit stump is written as two words about 70 core cycles apart. A
       candidate judged between the halves, or during a reload, meets a torn
       stump or a mix of old and new stages. The cascade memory has no write
       mask.
     - serious
     - A cascade-load bit stops new evaluations. A stump is staged from its
       low word and written whole with its high word.
     - bench run ``reload``
   * - 3
     - A line of 128 one-pixel runs is followed by one full-width run. The
       long run needs 128 lookups at the end of its line, and 16 cycles later
       the other stream's one-pixel runs arrive at full rate. A 16-entry run
       FIFO overflows by 56 to 120 runs, and the reads of one stream meet the
       late writes of the other.
     - serious
     - Previous-line runs are read in x order as the current line passes
       them, so the work is paced by the pixels. The pipeline drains within
       the line gap.
     - bench run ``runs``, against the model blob by blob
   * - 4
     - With erosion off, 150 runs in the first 300 pixels push a lamp's run
       out of the run table. The lamp closes with a cut box and its next line
       starts a new label, so two wrong candidates leave and only a counter
       shows it.
     - serious
     - The x of the first dropped run is kept, and every label with a run at
       or beyond it, in that line or the next, is flagged and never reported.
     - bench run ``overflow``
   * - 5
     - A core reset while ``reg_ack`` is high drops the acknowledge with
       ``reg_req`` still high, and the access runs again after the reset. A
       register reset during a long cascade write lets the late completion
       acknowledge the next request.
     - serious
     - ``reg_ack`` is a ``reg_clk`` flop, cleared only when ``reg_req``
       falls and never by a core reset. The crossing is replaced by the
       handshake of row a.
     - bench run ``resets``, each reset alone in mid-access and
       mid-traffic, with an access in the first cycle after the reset
   * - 6
     - With ``lamp_ready`` registered at its pin, the output flops are loaded
       before the tracker knows whether the record was taken. With
       ``lamp_ready`` high for two cycles, a record leaves twice.
     - serious
     - ``lamp_ready`` drives the enables of a two-entry output stage
       directly. It is the one input that is not registered first.
     - bench run ``ready``, with ``lamp_ready`` always high, toggling
       and low for a frame
   * - 7
     - Label 9 merges into label 5 through a U-shaped blob. The next run
       below 9 resolves to 5, so 9 looks not continued and closes with the
       arm's partial box.
     - minor
     - A merge folds the absorbed record into the root's. Only roots close,
       and closing frees every label that names the root.
     - bench run ``shapes``, with U and V shapes and lamps cut by a visor
   * - 8
     - The lamps' live flags lie in the track memory, which is not reset. At
       the first frame end after reset, records are built from undefined
       words and ``lamp_valid`` is unknown.
     - serious
     - Live bits and unseen counts of the lamps, and the free pool and valid
       bits of the labels, are flops with reset. A memory word is read only
       for a live entry.
     - four-state simulation after reset
   * - 9
     - A ``lamp_data`` flop in the east half of the band drives 92 um of
       wire over the north row to its pin, after the record has crossed
       200 um from the tracker. The 345 ps budget leaves about 200 ps for
       clock-to-output and wire.
     - serious
     - Lamp pins sit on the west half of the north edge, above the tracker.
       The north row stands 10 um below the edge, and that strip holds the
       port flops under their pins, clocked within 30 ps of the mean arrival.
     - placed timing of every ``lamp_`` and ``reg_`` port at SS and FF, from
       the first placement
   * - 10
     - A linear trunk with taps every 50 um puts the first tap about 80 ps
       and the last about 230 ps from the root. Registers that talk to each
       other see that 150 ps spread, against a 60 ps skew target.
     - serious
     - The trunk is balanced from the root to every tap, with at most 290 ps
       to the taps and 90 ps below them. A deliberate gradient was rejected
       because the skew target covers every register.
     - skew and insertion measured by the project's script after each clock
       tree, at SS
   * - 11
     - The flop tables alone cost about 6,400 instances per chain, against
       about 7,500 per chain for everything in the size estimate. Eight
       chains then come to about 98,000 instances, within 12% of what sign-off
       fits, and the outline grows to about 418 by 279 um.
     - serious
     - An estimate per unit is kept. The first synthesis replaces it,
       ``CHAINS`` is set in its range to come nearest 80,000 instances, and
       the outline is sized from that synthesis.
     - first synthesis, cell count per unit in the run records
   * - 12
     - The memory inputs need 50 ps of hold, 55 ps with the derate and 63 ps
       with the uncertainty, while a channel flop's clock-to-output at FF is
       37 to 53 ps. About 5,600 memory input pins would each need a hold
       buffer.
     - minor
     - The banks are clocked earlier than their channel registers, within the
       skew target, or delay cells are budgeted. The channels leave room for
       them.
     - hold at FF after the clock tree, counted per bank
   * - 13
     - Pixel input flops clocked late against the mean arrival fail hold at
       the 0 ps minimum input delay.
     - minor
     - Input flops are clocked within 30 ps of the mean, with delay cells
       where needed.
     - hold on ``pix_`` inputs at SS and FF after the clock tree
   * - 14
     - After a mark error the stream resumes at its next ``pix_sof``, but the
       labels open at the error never close. At about 40 labels a glitch,
       four glitches empty a chain's pool.
     - minor
     - ``pix_sof`` discards every label still open in its stream and empties
       its previous-line run table half.
     - bench run ``marks``, mark errors followed by normal frames
   * - 15
     - Background closing was allowed to run until the next line of the same
       stream. With short lines that line comes after a few tens of cycles,
       while closing 128 labels needs 128 feature reads.
     - minor
     - Closing runs behind the updates, and a label returns to the pool only
       after its record is read. Lines hold 64 to 3840 pixels, and the
       specification bounds the backlog.
     - bench run ``shortlines``, short lines after full lines
   * - 16
     - A one-bit frame parity in the candidates makes frames N and N + 2
       look alike when ``lamp_ready`` stays low for two frames.
     - minor
     - Candidates carry a frame count.
     - bench run ``ready``, ``lamp_ready`` low for two frames
   * - 17
     - The feature record held a luma sum, but the eroded row is the previous
       line, whose luma is gone, and no unit read the sum.
     - minor
     - The sum is dropped from the record.
     - none needed
   * - a
     - After a reset of the core alone, a one-bit tag that alternates with
       each request can match the value that the register side is waiting
       for, so an access that never happened is acknowledged. This holds
       whatever the tag's reset value.
     - serious
     - The register port uses a level request and done handshake across the
       domains. Each synchronizer is reset to 0 by its own domain's reset,
       and the port waits 4 ``reg_clk`` cycles after the register reset
       (interface description, Resets).
     - bench run ``resets``, a core reset alone before, during and after
       an access
   * - b
     - A double-width clock trunk on the track next to a reserved M6 or M7
       track leaves 0.016 um to a wire that the chip later places on that
       track, against 0.032 um minimum spacing. The rule report counts no
       shape on the reserved track, so it passes.
     - serious
     - Trunk wires and via pads keep full spacing from every reserved track,
       and the rule report checks that spacing.
     - rule report from the routed database, spacing count zero
   * - c
     - Restarting the strip rows at ``pix_sof`` overwrites rows that a queued
       candidate of the previous frame still needs, so its rectangle mixes two
       frames.
     - serious
     - Strip slots continue across frames, and held rows are judged by the
       running row count.
     - bench run ``lastlines``, lamps at the bottom of a 40-line frame
       held by a cascade load past the next ``pix_sof`` of their stream
   * - d
     - A large near lamp has a rectangle taller than the 32 strip rows, so
       its candidates are always unverified. Dropping them leaves the lamp
       unseen, and it is freed while lit.
     - serious
     - An unverified candidate counts as seen for a lamp that it overlaps,
       but never allocates a lamp.
     - bench run ``flash``, a tracked lamp that grows to 44 lines and such
       a lamp never tracked, over three frames
   * - e
     - The cascade can be rewritten while a candidate is still being judged,
       if the write that sets cascade load is acknowledged at once.
     - serious
     - The ``CONTROL`` write that sets ``cascade_load`` is acknowledged only
       after the current verdict.
     - bench run ``reload``, cascade load during a running evaluation
   * - f
     - A ``pix_sof`` that falls between two band writes applies a half-updated
       band to a whole frame.
     - serious
     - Band registers are staged and committed, and each stream takes a
       committed band at its next ``pix_sof``.
     - bench run ``reload``, a ``pix_sof`` between two band writes of a
       chain, and a band write while its commit is pending
   * - g
     - With 128 labels per stream the labeller synthesized to about 26,800
       cells, so a chain came to about 30,700 and even four chains would have
       exceeded the size that sign-off checks in one level.
     - serious
     - 64 labels per stream, and clock gates on the labeller's register
       groups. A line that starts more than 64 new blobs drops its later runs
       and flags the blobs they touch, as a full run table does. The chain
       is now about 18,200 cells and the block has four chains.
     - labeller unit test (145 cases against a model with 64 labels);
       bench runs ``runs`` and ``shortlines``
   * - h
     - The tree builder balances only the tree of one tap. A tap with clock
       gates has its free registers padded up to the gated branches, 100 to
       180 ps below the tap, and a tap without clock gates stays early, so
       registers of neighbouring taps that talk to each other were up to
       200 ps apart.
     - serious
     - Sinks are shared evenly among 64 taps, the gated trees are built
       first, and each early tap gets delay buffers at its output, matched
       by the mean arrival of its registers.
     - ``make clock-skew`` on the routed database (59.8 ps of skew); the
       insertion delay of 474.8 ps stays open
   * - i
     - Delay buffers that balance the taps, placed in the trunk ahead of
       each tap, stand side by side, and the router joins them on M2 and
       M3, which breaks the rule that the trunk uses only M6 and M7.
     - minor
     - The delay buffers stand at the tap outputs, as padding of the leaf
       cluster, and the last one is as strong as a tap.
     - ``make rule-report`` (0 trunk shapes off M6 and M7 since row k)
   * - j
     - A free register of a tap with clock gates was padded by the tree
       builder up to the gated branches, each a gate and two levels of its
       own tree, about 150 ps below the tap. Even the earliest register
       arrived at 458 ps, and insertion was 474.8 ps against 380 ps at SS.
     - serious
     - Every register is two cells below its tap: free registers through a
       branch buffer and a leaf buffer, gated ones through their gate and
       its own leaf buffers. Taps stand at the centres of equal groups of
       leaf cells, so the channels and the port strip get taps of their
       own, and early taps are padded at the tree stage and again after
       global routing. Copies of the clock gates met every clock target but
       left the equivalence proof of the routed netlist undecided, so the
       gates stay single.
     - ``make clock-skew`` on the routed database, which lists the cells
       from the tap down for the latest and earliest sinks (367.5 ps of
       insertion and 47.6 ps of skew with the sign-off run's parasitics, both
       met, in make signoff from a clean checkout of commit b57a262, release
       1.1, after row n; 398.7 ps and 81.3 ps in release 1.0)
   * - k
     - Trunk nets dropped to M4 and M5 where a neighbour blocked M6, in 22
       shapes, because the detailed router picks the layers of its first
       nets by slack and the clock layer range binds only global routing.
       No count showed trunk or grid metal within spacing of a reserved
       track, which the chip's router would then lose (row b).
     - serious
     - The router hook holds the trunk nets to M6 and M7. The rule report
       counts trunk and supply shapes within the layer's spacing of a
       least-width wire on a reserved track.
     - ``make rule-report`` on the routed database (0 on every count) and
       ``make rule-report-fault``, where all four counts fail
   * - l
     - The sign-off configuration listed the normalizer's stream pipeline
       as retimed, but synthesis moved no register. The command's reading
       of the RTL keeps that delay as one flat vector and numbers its bits
       from the other end, so eleven registers seemed to change.
     - minor
     - The entry is gone, and the rtl check stands in the pending list as
       a fault of the command. The equivalence proof of the routed netlist
       stands in for it.
     - ``make equiv`` on the routed netlist; run record of the rtl check
   * - m
     - A cascade load placed in traffic held the verifier while the tele
       stream started its second frame, so two waiting candidates expired
       and the block counted 2 unverified, where the model predicted 0.
       The model had judged every candidate that was ready before the
       load's acknowledgement at once.
     - minor
     - The block was right. The interface now says that a candidate can
       expire during a load and that whether a ready candidate is judged
       before the load begins is free, and the model accepts every allowed
       outcome.
     - bench run ``reload``, with the upper-bank load back in traffic, in
       both simulators
   * - n
     - Each labeller clock gate of more than one leaf group (64 members
       registers, 75 of the fold, 96 of the feature write, and 32 to 58
       elsewhere) drove stronger leaf buffers across up to 60 um, so its
       registers hung about 107 ps below their tap, where free registers
       hang about 55 ps. Insertion was 398.7 ps and skew 81.3 ps at SS.
       Copies made by the flow closed the clock but had no partner in the
       RTL, and the equivalence proof of the routed netlist did not end.
     - serious
     - The RTL copies every gate of more than twelve registers, one copy
       for each slice of at most twelve (``tld_gated_register``), with the
       same enable. Each copy drives one leaf buffer like the small gates,
       and every cell below the taps is SLVT.
     - ``make clock-skew`` in ``make signoff``; ``make equiv`` and the
       sign-off equiv and rtl checks on the routed netlist
   * - o
     - The sign-off rtl check read the normalizer's stream delay, an
       unpacked array whose stage 0 was a continuous copy of the input, as
       one flat vector numbered from the other end. Eleven registers seemed
       to change and ``u_pix_in.pixel_out[59]`` had no partner, so the
       check stood open as a fault of the command.
     - minor
     - The four delay arrays start at stage 1, loaded from the input in
       their own ``always_ff`` blocks, a form that the check reads stage by
       stage.
     - sign-off rtl check, in full with its random runs, in ``make
       signoff`` and the release run
   * - p
     - The testbench drove ``reg_req`` and read ``reg_ack`` on the
       ``reg_clk`` edge on which the port flops sample, and drove pixels on
       the ``clk`` edge. Verilator let the request in one edge early and the
       four-state simulator did not, so the two simulators disagreed by one
       ``reg_clk`` cycle on every access, and the port was never tested as
       a host drives it.
     - minor
     - The bench drives the port inputs and samples its outputs at the
       constraints' port delays (1.8 ns on the register port, 280 ps into
       the pixel port) and prints the acknowledgement latency of each run.
     - every bench run in both simulators: 6 to 7 ``reg_clk`` cycles to
       ``reg_ack`` in each, and the same outcome of ``reload``
   * - q
     - Release 1.1 had no spare cells, so once its base layers were fixed a
       logic fix could not be made in metal, and its flow had no ECO
       script.
     - serious
     - ``flow/eco.tcl`` applies a change script to the routed database,
       physical or metal-only, with every base cell locked and only the
       touched nets routed again. The first change adds 174 spare islands
       of 15 cells over the logic rows, inputs tied low and outputs open.
     - ``make check-spares`` and its planted fault; the command's frozen
       check on the ECO's configuration; the metal-only trial
   * - r
     - Hold at FF was +5.4 ps at ``reg_wdata[1]``, against flat chip timing
       that reads hold inside the block 4 to 6 ps worse, and the router's
       extraction read that port path kinder than sign-off.
     - serious
     - The ECO extracts as sign-off does, delays the port inputs to 16 ps
       and repairs every other path to 13 ps with new buffers only. The
       ECO's configuration holds ``hold_slack_ns`` at 10 ps or more as a
       goal.
     - the command's slack check and goals on the ECO's database
   * - s
     - The power description listed 46 macros and 81 mW with cell power to
       be measured, and the drop summary called the macros' 185.8 mW their
       fixed power. The command adds the fixed 57 mW of the 30 macros to
       the power that their views give under the workload.
     - minor
     - Both documents now state the 30 macros, the 57 mW and how the
       command adds them, with the measured cell power and drop.
     - the command's power and drop checks in ``make signoff``
   * - t
     - A surviving mutant held bit 21 of a blob's strong-pixel sum at 0.
       Reporting needs the blob's box within the band's 8-bit size limits,
       so at most 65,025 pixels, and elsewhere the sum is only tested
       against zero, so no output can show the bit. The tracker's
       ``step_mean`` survivor was only argued to change no port.
     - minor
     - None in the design. A bench of exactly 2^21 strong pixels in one
       blob passes on the RTL and on the mutant, as the argument expects.
       The equivalence checker left the tracker proof undecided after
       900 s, so both stay listed.
     - ``make bench-big-blob``; ``make mutant-proof`` (undecided) and
       ``make mutant-proof-fault``
   * - u
     - The bench raised each register request one ``reg_clk`` cycle later
       than the interface allows after ``reg_ack`` falls, and only seed 1
       was compared between the two simulators.
     - minor
     - The host raises the request in the first allowed cycle, and
       ``make sim-compare`` runs seeds 1 to 3 in both simulators. That
       moved a cascade load in ``reload`` with seed 3, and the model, which
       had ended the load's window of free outcomes 64 cycles before the
       acknowledgement of the clearing write, expected two expired
       candidates to be judged. The window now ends at that
       acknowledgement, since the core clears the bit somewhere before it.
     - every bench run; ``make sim-compare`` (36 of 36 runs equal) and its
       planted fault
   * - v
     - With ``lamp_ready`` low, every frame end of either stream waited in a
       64-entry order queue in each chain, which took a push whatever its
       fill. At 61 frames of each stream the 65th overwrote the oldest
       entry: the tele stream sent records for a frame 61 that never came,
       and main frames 58 to 60 were never reported.
     - serious
     - A stream holds at most 15 frames that wait for the tracker. A
       ``pix_sof`` beyond that starts no frame and is counted in
       ``FRAME_DROPS``, so the order queue holds at most 30 entries and
       no two frames of a stream in flight share a 4-bit frame number.
     - bench run ``held_frames``, which failed before the change
   * - w
     - Insertion was measured from a clock pin 40.7 um from the southwest
       corner where the chip's spine delivers the root, so the wire from
       the corner to the pin was outside the block's 380 ps.
     - serious
     - ``clk`` is on the south edge at the corner, and its net runs on M6
       and M7 to the first trunk buffer, so insertion counts from the
       root. The root's repeaters stand 150 um apart, the measured optimum,
       to win back the delay.
     - ``make clock-skew`` with the sign-off parasitics; the floorplan
       check holds the pin within 2 um of the corner
   * - x
     - The trunk layer rule stopped at the tap buffers. The padding below
       a tap, the tap and branch nets and the clock gates' nets were routed
       on M2 to M7, and the rule report did not count them.
     - serious
     - Every clock net that drives a buffer, an inverter or a clock gate,
       from the clock pins down to the inputs of the leaf buffers, carries
       the clock type and the trunk rule, and the rule report finds the
       same nets from the clock pins.
     - ``make rule-report`` and its planted fault

Status at release 1.3
---------------------

In the whole sign-off run of ``make signoff`` from a clean checkout of
commit 06a016d (run record: sixth sign-off run), which carries the layout
of release 1.3, the command gave SIGNOFF PASS and every project check
passed: the bench check 16 of 16 items, the held-frames case of row v in
the ``ready`` run included, ``make four-state`` (row 8), ``make
rule-report`` over the 1,394 clock nets above the leaf buffers (rows b, i,
k, x: 0 on every count), the slack check (rows 9, 12, 13, r: 48 of 48, hold
+11.0 ps at FF), ``make clock-skew`` from the pin at the corner (rows 10,
h, j, n, w: insertion 379.6 ps, skew 50.2 ps, bank hold at FF met), ``make
check-spares`` (row q) and the rtl check in full (row o). Rows r and q,
which the ECO of release 1.2 met, are now met by the flow's hold finish
and its spare islands. The four-state simulator's bench runs are those of
``make bench-sim`` on the bench of commit e9a45ad, not a run of the
release.

Status at release 1.1
---------------------

In the whole sign-off run of ``make signoff`` from a clean checkout of
commit b57a262 (run record: fourth sign-off run), which carries the layout
of release 1.1, the command gave SIGNOFF PASS and every project check
passed: the bench check 16 of 16 runs in Verilator, every bench run named
above included (row p), ``make four-state`` (row 8), ``make rule-report``
(rows b, i, k: 0 on every count), the slack check (rows 9, 12, 13: 48 of 48),
``make clock-skew`` (rows 10, h, j, n: insertion 367.5 ps, skew 47.6 ps,
bank hold at FF met), and the rtl check in full (row o). The four-state
simulator's bench runs (row p) are those of ``make bench-sim`` in the run
record of the testbench's port timing, not a run of the release.

Status at release 1.0
---------------------

In the whole sign-off run of ``make signoff`` from a clean checkout of
commit 257c68f (run record: third sign-off run), which carries the layout
of release 1.0: the bench check passed 16 of 16 runs, which include every
bench run named above; ``make four-state`` (row 8), ``make rule-report``
(rows b, i, k: 0 on every count) and the slack check (rows 9, 12, 13: 48
of 48) passed; ``make clock-skew`` (rows 10, h, j) failed on insertion
398.7 ps and skew 81.3 ps, with bank hold at FF met; the rtl check (row l)
stands open as a fault of the command and the equivalence check passed.
The labeller unit test (row g) and ``make rule-report-fault`` run in CI.
Row 11 names the first synthesis, a run of its own, and row 17 needs none.
The four-state simulator's run of ``reload`` (row m) is the one in the run
record of that case, not a run of the release.
The command's release run on a clean checkout of commit 2425e3d (release
1.0) passed every check but rtl, with the same bench and slack figures,
and the rtl check (row l) failed on the same fault of the command, since a
release run counts a listed fault as a failure. On the database rebuilt for
that run, ``make rule-report`` gave 0 on every count and ``make clock-skew``
failed with the same figures.
