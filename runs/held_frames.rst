Frames held past the bound
==========================

The bench case ``held_frames`` holds ``lamp_ready`` low over 120 frame ends
and then checks that the block returns to current frames. Every chain is
enabled with erosion off and size limits of 1 to 255. Chain 0 has a red
band, chains 1 and 2 a green and an amber band that find nothing, and chain
3 a wide red band. ``TRACK_CONFIG`` is 0x0000FA02, so that no lamp is freed
during the case. Every line holds 64 pixels and is followed by 16 idle
cycles.

With ``lamp_ready`` high, one frame of each stream (3 lines, a strong red
block at x 5 to 8, y 0 to 1) gives each stream a lamp. ``lamp_ready`` then
goes low for 32 frame pairs and for 28 frames of each stream alone. Each of
these frames has 2 lines and a strong red run of 4 pixels on line 0, which
moves by one pixel per frame. ``lamp_ready`` then rises for 40,000 cycles,
and one more frame of each stream follows. With ``+mixed_lines`` the four
lines of each held pair come in a random order, seeded by ``+seed``.

The bench may hold no more than twelve runs, and it already has twelve, so
the ``ready`` run goes on with this case after a core reset.
``+test=held_frames`` runs the case alone.

What is checked
---------------

The interface bounds the frames that wait for the tracker to 15 per stream.
The model takes every ``pix_sof`` as taken while at most 14 frames of its
stream can be waiting. A frame stops waiting once a record of it or of a
later frame of the stream has arrived, or 20,000 cycles after it ended
with nothing holding the block. Beyond that the ``pix_sof`` may be refused,
so the frame is left open. The bench reads ``FRAME_DROPS`` before
``lamp_ready`` rises, which tells the model how many open frames each
stream took. The held verdicts leave the record contents loose.

The case then requires:

- the record groups of each stream carry frame numbers 0, 1, 2 and so on,
  each once and in order
- frames taken plus ``FRAME_DROPS`` equal the frames sent, 62 per stream
- each stream takes at least 15 held frames, and both together at most 34,
  which allows the tracker four updates while ``lamp_ready`` is low
- ``FRAME_DROPS`` and ``MARK_ERRORS`` at the end are as the model predicts
  (the ``pix_eof`` of a refused frame finds no open frame)
- the first record of the frame after the hold arrives no more than 100
  cycles later than that of frame 0, counted from ``pix_eof``

Before the bound
----------------

On the RTL of cf2f21e, the sign-off bench check failed the ``ready`` run at
the labeller's assertion, and the other eleven runs passed::

   FAIL  bench        15 of 16 items passed, 99 s
           fail run/test=ready: %Error: tld_labeller.sv:1676: Assertion failed in
           ephraim_tld_tb.dut.g_chain[0].u_chain.u_labeller: labeller: frame order overflow

With assertions not stopping the run (``+verilator+error+limit+100000``),
``+test=held_frames`` gave 4 frame order overflows and 324 closing backlog
assertions. The main stream lost three frames and the tele stream invented
three::

   bench: FRAME_DROPS reads 00000000, with 45 (main) and 45 (tele) frames left open by the bound
   ERROR: lamp records: record of stream 1 frame 61 before the model ended that frame
   bench: stream 0 sent records of 58 frames, the last numbered 57
   bench: stream 1 sent records of 64 frames, the last numbered 63
   ERROR: [48212431 ns, cycle 69974] no record of stream 1 frame 58 within 5000 cycles
   ERROR: [48805348 ns, cycle 70835] stream 0: 59 frames taken and 0 refused, but 62 sent
   ERROR: [48805348 ns, cycle 70835] stream 1: 65 frames taken and 0 refused, but 62 sent
   ERROR: [48805348 ns, cycle 70835] the streams took 120 held frames together, more than 34
   bench: 17 checks failed

After the bound
---------------

With the wait count in the input unit and ``FRAME_DROPS`` in the status
registers, each stream took 16 held frames and refused 44::

   bench: FRAME_DROPS reads 002c002c, with 45 (main) and 45 (tele) frames left open by the bound
   bench: stream 0 sent records of 17 frames, the last numbered 16
   bench: records of the frame after the hold after 237 (main) and 402 (tele) cycles
   bench: stream 0 took 16 and refused 44 of its 60 held frames
   bench: stream 1 took 16 and refused 44 of its 60 held frames

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the bound
     - After the bound
   * - frames with records, main and tele
     - 58 and 64
     - 17 and 17, then the frame after the hold
   * - ``FRAME_DROPS``, main and tele
     - 0 and 0
     - 44 and 44
   * - held frames taken, both streams
     - 120
     - 32
   * - first record after ``pix_eof``, frame 0 and the frame after the hold (main)
     - 232 and 67
     - 232 and 237
   * - same, tele
     - 384 and none
     - 384 and 402
   * - sign-off bench check
     - 15 of 16, ``ready`` fails
     - 16 of 16, 29 to 37 s of simulation for the twelve runs

The twelve runs also passed in the four-state simulator (``make bench-sim``
with ``SIM_DIR`` in a build folder), and ``+test=held_frames`` passed alone
with seeds 1 to 4 in Verilator, with and without ``+mixed_lines``, and
with ``+mixed_lines`` and seeds 1 and 2 in the four-state simulator. The
other eleven runs print the same lines as before the model change.

Open points
-----------

The bound made the ``ready`` run weaker at first. Behind its held tracker
the block refuses 3 of the 9 empty frames per stream that were meant to
free the busy lamps, so the last frame pair of that run stayed loose and 42
records were matched before the reset, against 48 before the bound.

The record contents during and after the hold are not checked, and the
case shows only how many frames were refused, not which. The allowance of
four tracker updates while ``lamp_ready`` is low is the bench's own. The
interface says only that ``FRAME_DROPS`` grows after about 15 frames. The
mark error at the ``pix_eof`` of a refused frame is stated in the interface
(Lamp records). The ``+mixed_lines`` variant has no entry in ``design.json``.

After the backlog has drained, the ``ready`` run now drives one quiet frame
pair more than the unseen limit (9 pairs with ``TRACK_CONFIG`` 0x00000842),
so every busy lamp is freed however many of the earlier quiet frames were
refused. The run fails if the model still has a loose stream after these
frames, or if the last frame pair does not match exactly its 6 records.
48 records are matched before the reset again, against 42 without the extra
frames. With the extra frames left out, the run failed as it should::

   ERROR: [60721226 ns, cycle 88129] stream 0 is still loose after the quiet frames
   ERROR: [60721226 ns, cycle 88129] stream 1 is still loose after the quiet frames
   bench: the last frame pair matched 0 of 6 predicted records
   ERROR: [62375515 ns, cycle 90530] the last frame pair did not match its 6 records

With them, the sign-off bench check passed 16 of 16 twice, with 33.6 s and
24.1 s of simulation for the twelve runs. The four-state simulator was not
run on this change.
