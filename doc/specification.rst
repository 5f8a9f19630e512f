Ephraim-TLD specification
=========================

Ephraim-TLD finds traffic lights in the pixel streams of the two front
cameras and reports the state of each lamp. It is one flat block with a
1.45 GHz core clock. The main and tele cameras (3840 x 2160, 60 fps)
share it line by line. Every per-stream state is held twice and selected by
the stream bit that travels with the data, so nothing is saved or restored
in the 16-cycle line gap. The ports and registers are in the interface
description. This page defines what the block computes, exactly enough
for the reference model to predict every lamp record.

Data flow
---------

Pixels enter on the east edge and are registered at the pins. The input
unit checks the marks and counts x and y per stream. The normalizer forms
luma and two chroma fractions and broadcasts them with the stream bit, x,
y and the marks to the threshold chains and the luma strip writer. Each
chain thresholds, erodes, labels and measures blobs, and hands closed blobs
that hold a strong pixel to the candidate queue of their stream. The
verifier takes one candidate at a time, reads the dark rectangle around it
from the luma strip and runs the stump cascade. The tracker joins verified
candidates to lamps and sends the lamp records at each frame end.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Memories
   * - input
     - input registers, mark checks, x and y per stream
     - none
   * - normalizer
     - luma and chroma, pipelined dividers
     - none
   * - chain k
     - strong and weak boxes, 3x3 erosion, runs, labels, blob features, closing
     - 1 erosion buffer, 2 run tables, 1 feature store
   * - strip writer
     - 4 x 4 luma means per stream, 32 rows of 960 columns
     - 4 strip banks per stream
   * - candidate queues
     - closed blobs and frame ends per stream, round-robin over chains
     - 1 queue per stream
   * - verifier
     - dark rectangle, cell sums, boosted stumps
     - 2 cascade banks
   * - tracker
     - association, frame mean, change threshold, flashing, lamp records
     - 1 track bank per stream
   * - register interface
     - handshake, crossings, registers, band and cascade loading
     - none

The number of chains is the parameter ``CHAINS`` (4 to 10). It scales the
chain memories and nothing else. The block is built with 4 chains. The
first synthesis gave about 30,000 cells per chain, which would have put
even 4 chains beyond the roughly 110,000 cells that the sign-off machine
checks in one level. With 64 labels per stream and clock gates on the
labeller's registers a chain came to about 18,200 cells, and 4 chains to
113,270 cells in all, the count in the range nearest the planned 80,000
(the run records give the figures).

Normalizer
----------

For a pixel with 10-bit R, G and B, and S = R + G + B:

- luma Y = floor((77 R + 150 G + 29 B) / 256), 10 bits
- chroma r = min(255, floor(256 R / S)) and g = min(255, floor(256 G / S)),
  both 0 where S = 0
- the 8-bit luma used by the chains is Y8 = floor(Y / 4)

Threshold chains
----------------

Each chain holds a working band for each stream, copied from its staged
band when a commit is pending (interface description, Bands). A disabled
chain finds nothing, but still ends its frames.

Masks
~~~~~

For each pixel:

- strong = 1 if r_low <= r <= r_high and g_low <= g <= g_high of the strong
  box, and Y8 >= luma floor
- weak = 1 if r and g lie in the weak box and Y8 >= luma floor, or if
  strong is 1

With erosion disabled, the labelled mask of line y is the weak mask of
line y, with its strong bits. With erosion enabled, the labelled mask of
line y - 1 is formed while line y arrives: a pixel (x, y - 1) is set when
all nine weak pixels from (x - 1, y - 2) to (x + 1, y) are set, and keeps
the strong bit of (x, y - 1). Pixels outside the frame count as 0, so the
labelled rows 0 and H - 1 and columns 0 and W - 1 are always 0 with
erosion. Because line y of a frame with erosion is labelled during line
y + 1, the last line of the frame is never labelled, which loses nothing,
since it is 0.

Lines of a frame may differ in length. A pixel beyond the end of its own
line counts as 0, so with erosion a labelled pixel (x, y - 1) can be set
only where x + 1 is below the lengths of lines y - 2, y - 1 and y. A
labelled pixel that is not set has no strong bit.

Runs and labels
~~~~~~~~~~~~~~~

A run is a maximal set of adjacent set pixels in one labelled line. Runs
are connected with 8-connectivity: runs [s1, e1] on line y and [s2, e2] on
line y + 1 are connected when s2 <= e1 + 1 and e2 >= s1 - 1. A blob is a
connected set of runs within one frame of one stream. Its features are the
bounding box (x_min, x_max, y_min, y_max), the pixel count and the strong
count.

A chain stores at most 128 runs per line and stream. The 129th run of a
line and every later run of that line are dropped, and counted in
``RUN_DROPS``. Let x_d be the first pixel of the first dropped run. Every
blob that holds a run of this line ending at or beyond x_d - 1, or a run of
the next line ending at or beyond x_d - 1, is flagged. A run that finds no
free label is dropped in the same way. Blobs that hold a flagged run are
never reported.

Each stream of a chain has 64 labels. A run that touches no stored run of
the line before takes a free label, which stays taken until the blob that
holds it has closed. The number of labels sets the size of the chain's
merge tables and per-label state, and 64 keeps them within the chain's
area, while a traffic scene seldom has more than a few tens of blobs open
in one stream. A denser mask loses runs by the rule above.

A blob closes at the end of the first line that holds none of its pixels,
and at the end of the frame (``pix_eof``) every open blob closes. A closed
blob becomes a candidate when:

- its strong count is at least 1, and
- its width x_max - x_min + 1 lies within [min width, max width] and its
  height within [min height, max height] of the stream's working band at
  the time the frame was thresholded, and
- it is not flagged, and no update of its record was lost.

A frame that ends by ``pix_sof`` without ``pix_eof``, or by a mark error,
discards its open blobs. Blobs that had closed before are still reported.

The stored runs of a line all end before x_d - 1, so the overflow rule is
also applied to the line before it: a blob is flagged when it holds a run
of line y - 1 that ends at or beyond x_d - 1 and starts at or before
x_l + 1, where line y is the line with the first dropped run and x_l its
last pixel. A blob cut by the drop on line y therefore never closes as a
candidate with a short box. With the rule of the paragraph above, the
runs of lines y - 1, y and y + 1 are covered. The x_d of a run that finds
no free label is the first pixel of that run.

The size limits of a frame are those of the stream's working band at the
frame's last line end, and every candidate of the frame is judged with
them, even when it closes after the next ``pix_sof``. A chain reports the
candidates of a frame, and then the frame's end, before any candidate of
the next frame of the stream. It reports the frame ends of both streams in
the order in which the frames ended, whatever its closing progress, so
every chain reports them in one order. Because the candidate queues hold a
chain that has given the end of a frame until every chain has given it,
chains that differed in this order could each wait for the other for good.
While the closing of two earlier frames of a stream is still
outstanding, no label of that stream is free, so the runs that need a new
label are dropped by the rule above.

The chain's port budget
~~~~~~~~~~~~~~~~~~~~~~~

The feature store of a chain has one port, shared by both streams. Each
stored run updates the record of its root once (a read and a write), and
closing a root reads the record of every label that names it. Updates come
first. At most 128 runs are stored per line, so a line of 3840 pixels needs
at most 256 port cycles for its updates, out of at least 3856, and the rest
is left for closing. With the shortest lines (64 pixels) a line can store
32 runs, which needs 64 port cycles out of the 80 of its line and gap;
closing then runs behind, during the other stream's line. An update that
finds the update queue full is lost, and the blob is flagged. A label returns to the free pool only after its record has been read, so a long
closing backlog shows first as runs with no free label.

Luma strip
----------

The strip holds, for each stream, 32 rows of 960 strip pixels. Strip pixel
(c, q) of a frame is floor(sum of Y over pixels x = 4c to 4c + 3,
y = 4q to 4q + 3, / 64), where pixels beyond the line's end or the frame's
last line count as 0. A strip row is complete at the end of its fourth
line, or at ``pix_eof``. Rows are stored in 32 slots in the order in which
they complete, across frames, so that the slot of a row does not depend on
where its frame began. A row stays held until the row 32 places after it
starts to be written.

The strip pixels of a row are written into its slot when the row
completes, so the slot of a row is overwritten only while the row 32
places after it completes. The length of the frame's first line sets the
strip width: pixels of a later line beyond the 64-pixel group that holds
the first line's last pixel are not stored, and a shorter line counts as
0 beyond its end. A frame that ends by a mark error, or by ``pix_sof``
without ``pix_eof``, keeps the rows that had completed, and its
incomplete row is discarded without taking a slot. The frame number of
the strip counts the ``pix_sof`` of its stream since the core reset,
from 0, modulo 16.

Candidates and queues
---------------------

Each stream has a queue of 64 entries. A candidate holds its box, chain
number, strong count (saturated to 8 bits) and frame number. Chains reach
the queues through a round-robin arbiter. A candidate that finds fewer than
two free entries in its queue is dropped and counted in ``CAND_DROPS``.
After the last candidate of a frame from every chain, a frame-end entry
follows in the queue, which never meets a full queue.

A candidate is written when at least two entries are free, so 63
candidates can wait ahead of a frame-end entry. The frame number of an
entry is the number of frame-end entries written into its queue before
it, modulo 16. A chain that has given the end of a frame of a stream
waits, for that stream, until every chain has given it and the frame-end
entry is written. If the verifier holds for several frames, a frame-end
entry can find its queue full; it then waits for a free entry, and the
chains wait with it.

Verifier
--------

Rectangle
~~~~~~~~~

For a candidate with box (x_min, x_max, y_min, y_max), in strip pixels
bx0 = floor(x_min / 4), bx1 = floor(x_max / 4), by0 = floor(y_min / 4),
by1 = floor(y_max / 4), w = bx1 - bx0 + 1 and h = by1 - by0 + 1. The
rectangle runs from column max(0, bx0 - beside w) to
min(cmax, bx1 + beside w), and from row max(0, by0 - above h) to
min(rmax, by1 + below h), with above, below and beside from
``VERIFY_RECT``. Here cmax = floor((W - 1) / 4), W the length of the first
line of the candidate's frame, and rmax the frame's last complete strip row
once the frame has ended (no limit before).

A rectangle left empty by the clipping, which happens when the box lies
below the last complete row of an ended frame or beyond the first line's
width, is passed on as unverified and counted in ``UNVERIFIED``.

Order
~~~~~

The verifier looks at the heads of both queues. A frame-end entry at a head
is passed on at once. A candidate is ready when every row of its rectangle
is complete and held. A candidate whose top row is no longer held, or whose
frame is older than the previous frame of its stream, is passed on as
unverified and counted in ``UNVERIFIED``. Among ready heads, the verifier
takes the one whose top row will be overwritten first, and the main stream
on a tie. A head that is not ready waits while the other head is served.

A candidate's frame is its stream's current frame when the frame numbers
are equal, the previous frame when they differ by 1 modulo 16, and too
old otherwise. The top row is checked again after the last read of the
rectangle, and a candidate whose top row was lost meanwhile is passed on
as unverified. During a cascade load no candidate is judged, but
frame-end entries and unverified heads are still passed on. An
unverified candidate carries score 0.

Frame numbers in the queues count modulo 16. A candidate that waits for 16
frames or more behind a held tracker is taken for one of its stream's last
two frames and judged against whatever rows its slots then hold. The tracker
would have to be held for over a quarter of a second at 60 frames per
second for this to happen.

Cells and stumps
~~~~~~~~~~~~~~~~

The rectangle of width rw and height rh is cut into 4 x 4 cells. Column
cell j holds columns floor(j rw / 4) to floor((j + 1) rw / 4) - 1 of the
rectangle, and row cell i likewise. Each cell has a sum of its strip pixels
and a count of them.

The cascade runs stumps 0 to ``CASCADE_LENGTH`` - 1 in order. A stump adds
its first weight to the stage sum if the cell's sum is below its threshold
times the cell's count, and its second weight otherwise. At a stump with
stage end set, and at the last stump, the stage sum is compared with that
stump's stage threshold: a lower sum rejects the candidate, and otherwise
the sum starts again at 0. A candidate that passes every stage is verified,
with the last stage sum, clamped to 16 bits, as its score. With
``CASCADE_LENGTH`` = 0 every ready candidate is verified with score 0.
Rejected candidates are dropped.

A cell of no strip pixels has sum and count 0, so a stump on it always
adds its second weight. A ``CASCADE_LENGTH`` above 512 runs 512 stumps,
and the register reads back the value written.

Tracker
-------

The tracker keeps 64 lamps per stream. A lamp has a box, a presence mean
m, a state, a flashing count, an age, an unseen count, and, for the
current frame, a seen bit, chain bits and a best score.

Association
~~~~~~~~~~~

A candidate overlaps a lamp when the boxes share at least one pixel. Among
the live lamps of its stream that it overlaps, it joins the one with the
smallest distance ``abs((x_min + x_max) - (X_min + X_max)) +
abs((y_min + y_max) - (Y_min + Y_max))``, where capitals are the lamp's box,
and the lowest number on a tie.

- A verified candidate that joins a lamp replaces the lamp's box if the
  lamp is not yet seen in this frame, and extends it to the union of both
  boxes otherwise. The lamp is seen, its chain bit is set, and its score is
  the higher of the two.
- An unverified candidate that joins a lamp sets its seen bit and chain
  bit, and changes neither box nor score.
- A verified candidate that overlaps no lamp takes the free lamp with the
  lowest number, with its box, m = 255, state on, age 0, and is seen. With
  no free lamp it is dropped and counted in ``TRACK_DROPS``.
- An unverified candidate that overlaps no lamp is dropped.

Frame update
~~~~~~~~~~~~

At the frame-end entry of a stream, each live lamp of that stream, in
ascending number, is updated as below, with K, N, the unseen limit and the
thresholds from the tracker registers.

1. p = 255 if seen, else 0. m = m + floor((p - m) / 2^K).
2. The unseen count becomes 0 if seen, else one more (saturating at 255). A
   lamp whose unseen count exceeds the unseen limit is freed and sends no
   record.
3. The flashing count becomes one more (saturating at 15) if the flashing
   low bound <= m <= the flashing high bound, else 0.
4. The state becomes flashing if N is not 0 and the flashing count is at
   least N; else on if m >= the on threshold; else off if m <= the off
   threshold; else it stays.
5. The lamp sends its record (interface description), with the age before
   this update. The age then grows by one, saturating at 255, and the seen
   bit, chain bits and score are cleared.

The frame number in a record counts the frame ends of that stream since the
core reset, from 0.

Details
~~~~~~~

The settings are read once at the frame-end entry, so every lamp of one
frame update uses the same K, N, unseen limit and thresholds. A freshly
allocated lamp has a flashing count and an unseen count of 0. A candidate
whose chain number is 10 or more joins or allocates as usual but sets no
chain bit. An unverified candidate that joins a lamp not yet seen in this
frame makes it seen, so a later verified candidate of the same frame
extends the old box rather than replacing it. A freed lamp is free for
allocation from the next candidate on.

The tracker handles one entry at a time. A candidate takes 75 to 85
cycles, because every lamp number of its stream is visited once. A
frame update takes one cycle per lamp that is not live, 9 per lamp that
sends a record and 8 per lamp that it frees, plus any time that it waits
on ``lamp_ready`` (interface description, Lamp records).
