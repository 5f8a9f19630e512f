Ephraim-TLD interface
=====================

Ephraim-TLD takes the pixel streams of the main and tele cameras from the
ISP, one pixel per clock, and sends one 128-bit record per tracked lamp at
the end of every frame. A register port on its own clock loads the colour
bands, the stump cascade and the tracker settings. This page gives every
port and register, and the outcome wherever two requests can meet on one
address or resource. The function behind it is in the specification.

Ports
-----

Every input except ``lamp_ready`` is registered at a flop beside its pin.
The lamp and register outputs come straight from flops.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.45 GHz (689 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pix_valid``
     - in
     - 1
     - clk
     - a pixel is present
   * - ``pix_data``
     - in
     - 30
     - clk
     - R in 29:20, G in 19:10, B in 9:0
   * - ``pix_stream``
     - in
     - 1
     - clk
     - 0 main camera, 1 tele camera
   * - ``pix_sol``
     - in
     - 1
     - clk
     - with the first pixel of a line
   * - ``pix_eol``
     - in
     - 1
     - clk
     - with the last pixel of a line
   * - ``pix_sof``
     - in
     - 1
     - clk
     - with the first pixel of a frame (``pix_sol`` is also high)
   * - ``pix_eof``
     - in
     - 1
     - clk
     - with the last pixel of a frame (``pix_eol`` is also high)
   * - ``lamp_valid``
     - out
     - 1
     - clk
     - ``lamp_data`` holds a record
   * - ``lamp_data``
     - out
     - 128
     - clk
     - lamp record
   * - ``lamp_ready``
     - in
     - 1
     - clk
     - the receiver takes the record in this cycle
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 250 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - access request, four-phase
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 16
     - reg_clk
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
   * - ``pix_*``
     - input 280 ps of the 689 ps period (the ISP abuts the block)
   * - ``lamp_*``
     - 345 ps each way
   * - ``reg_*``
     - 1.8 ns each way, on ``reg_clk``
   * - ``scan_*``
     - 20% of the 5 ns shift period

Budgets count from the mean clock arrival at the block's registers.

Pixel stream
------------

A pixel is taken in every cycle in which ``pix_valid`` is high. There is no
backpressure. The marks are read only with ``pix_valid``. A line runs from
the pixel with ``pix_sol`` to the pixel with ``pix_eol`` and holds 64 to
3840 pixels, with x counting from 0. A frame runs from the line whose first
pixel has ``pix_sof`` to the line whose last pixel has ``pix_eof``, and
holds at most 2160 lines, with y counting from 0. ``pix_valid`` can be low
inside a line.

Lines of the two streams alternate in any pattern. The source must leave at
least 16 cycles, in which ``pix_valid`` is low, between the last pixel of a
line and the first pixel of the next line of either stream. Pixels of one
stream must not arrive while a line of the other stream is open.

The block checks the marks of each stream. The following are mark errors:

- ``pix_sol`` while a line of the stream is open (``pix_sof`` included)
- a pixel at x = 3840, that is, a line longer than 3840 pixels
- ``pix_eol`` on a line shorter than 64 pixels
- a line whose first pixel follows fewer than 16 idle cycles after the last
  pixel of the line before
- ``pix_eof`` while the stream has no open frame
- a line at y = 2160, that is, a frame longer than 2160 lines

The checks read ``pix_sof`` as a ``pix_sol`` and ``pix_eof`` as a
``pix_eol``. The idle cycles count from the last pixel with ``pix_eol`` of
either stream, taken or not, or from the last abandoned line, and a pixel
outside a line without ``pix_eol`` counts as idle. A line that starts while
the other stream's line is open therefore counts as an error of the
starting stream. The gap and height checks apply only to a line that the
stream would take (a line with ``pix_sof``, or any line while its frame is
open), and other lines are dropped without a count. A ``pix_eof`` with no
open frame counts every time, inside a line or outside one. A frame that
fails and still ends with ``pix_eof`` therefore counts two errors. A pixel
counts at most one error.

A mark error adds one to the stream's count in ``MARK_ERRORS``. The pixel
that shows it is dropped, the stream's open frame is abandoned, and the
stream takes nothing until its next ``pix_sof``. Pixels outside a line
(no ``pix_sol`` since the last ``pix_eol``) are dropped, and of these only a
``pix_eof`` with no open frame counts.
After a core reset, each stream takes nothing until its next ``pix_sof``.

Lamp records
------------

A record is transferred in a cycle in which ``lamp_valid`` and
``lamp_ready`` are both high. ``lamp_valid`` and ``lamp_data`` come from
flops. ``lamp_data`` is stable while ``lamp_valid`` is high and
``lamp_ready`` low. ``lamp_ready`` can change in any cycle, and every
record is delivered exactly once. During a core reset ``lamp_valid`` is low
from the edge that Resets gives until the reset has ended.

At the end of each frame of a stream, every live lamp of that stream sends
one record, in ascending lamp number. Records of the two streams do not
interleave. While ``lamp_ready`` is low, records wait in a two-entry output
stage, and the tracker waits when a record finds it full. Candidates then
wait in their queues until those are full. A frame that a mark error
abandons also ends with these records. Its candidates are judged with the
strip rows that were complete when it was abandoned, so its records do not
wait for the stream's next ``pix_sof``.

A stream holds at most 15 frames that wait for the tracker. A frame waits
from the ``pix_sof`` that starts it until the tracker begins the update of
its frame end. A ``pix_sof`` that finds 15 frames of its stream waiting
starts no frame and adds one to the stream's count in ``FRAME_DROPS``. It
still ends the stream's open frame, as any ``pix_sof`` does, and the lines
that follow it are dropped until the stream's next ``pix_sof`` that starts
a frame. The refused frame's ``pix_eof`` finds no open frame, so it also
counts in ``MARK_ERRORS``. A refused frame sends no records and takes no
frame number. The records of every frame that was taken therefore come
once and in frame order, and the stream takes frames again as soon as the
tracker begins the next update. A receiver that holds ``lamp_ready`` low for more than about
15 frames of a stream sees ``FRAME_DROPS`` grow.

While ``lamp_ready`` stays high, the records of one frame end leave at a
fixed pace. A record is transferred 9 ``clk`` cycles after the record before
it, plus 1 cycle for each lamp number between the two that is not live and 8
cycles for each lamp between them that this frame end frees.

.. list-table:: Lamp record
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127
     - stream
     - 0 main, 1 tele
   * - 126:121
     - lamp
     - lamp number, 0 to 63
   * - 120:105
     - frame
     - frame number of the stream, counted from 0 after reset, wrapping
   * - 104:93
     - x_min
     - lamp box, in pixels
   * - 92:81
     - x_max
     -
   * - 80:69
     - y_min
     -
   * - 68:57
     - y_max
     -
   * - 56:47
     - chains
     - bit k set if chain k contributed a candidate in this frame
   * - 46:45
     - state
     - 0 off, 1 on, 2 flashing
   * - 44:37
     - mean
     - recursive frame mean of presence, 0 to 255
   * - 36:29
     - age
     - frame ends since the lamp was allocated, saturating at 255
   * - 28:13
     - score
     - highest verifier score in this frame, signed; -32768 if none
   * - 12
     - seen
     - a candidate joined the lamp in this frame
   * - 11:0
     - reserved
     - 0

Lamp numbers are given in the order in which candidates reach the tracker.
That order depends on timing inside the block, so a receiver, and a
testbench, should match lamps by stream and box, not by number.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``:

1. The host sets ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four stable until ``reg_ack`` is high.
2. The block performs the access once and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid from the cycle in which ``reg_ack`` rises until
   ``reg_req`` falls.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may raise ``reg_req`` again in
   the cycle after it sees ``reg_ack`` low.

An access takes about 12 ``reg_clk`` cycles. Some accesses wait inside the
core before they are performed, as the register table says. Addresses
that the table does not list read 0 and ignore writes.

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain.
Each is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Only control state is reset: flops that
hold data, and the memories, keep their contents. The clock of a domain
must run during its reset for at least four cycles.

``lamp_valid`` is low from the second rising edge of ``clk`` after ``rst_n``
falls, or the third when the fall comes just before an edge. ``reg_ack`` is
low from the first or second rising edge of ``reg_clk`` after ``reg_rst_n``
falls.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - core reset alone
     - Pixels are dropped and ``lamp_valid`` is low. The bands, the
       tracker settings, ``VERIFY_RECT``, ``CONTROL``, the cascade length,
       the counters and every lamp take their reset values, and the
       cascade words stay. A register access that is waiting is
       performed once after the reset ends. An access that the core had
       completed before the reset is acknowledged if the register side had
       seen its completion, and otherwise performed again after the reset,
       so that its effect lands in the reset state. The core takes no
       request in the 32 ``clk`` cycles after its reset ends. ``reg_ack``
       is never cleared by a core reset.
   * - register reset alone
     - ``reg_ack`` falls and an access in progress is abandoned. The core
       completes what it had started but sends no completion for it, and
       a later request waits behind it, so a late completion never
       acknowledges a later request. A ``reg_req`` held high through the
       reset is taken as a new request. The core keeps running.
   * - both
     - as both of the above
   * - first cycle after a reset
     - A request raised in the first cycle after ``reg_rst_n`` is
       released waits until the port is ready and is then performed. A
       pixel with ``pix_sof`` in the first cycle after ``rst_n`` rises
       starts a frame when ``rst_n`` rises at least the synchronizer's
       recovery time before the first rising edge of ``clk``, and from the
       second cycle on it always does.

Register map
------------

Addresses are word addresses. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - R
     - 31:8 0x7E1D00, 7:0 number of chains
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0 ``cascade_load``
   * - 0x0002
     - ``STATUS``
     - R
     - 0 cascade load in effect, 2:1 a frame is open (bit 1 main, bit 2 tele)
   * - 0x0003
     - ``MARK_ERRORS``
     - R
     - 15:0 main, 31:16 tele, saturating
   * - 0x0004
     - ``CAND_DROPS``
     - R
     - 15:0 main, 31:16 tele: candidates lost to a full queue, saturating
   * - 0x0005
     - ``RUN_DROPS``
     - R
     - 15:0 runs dropped by all chains (full run table or no free label), saturating
   * - 0x0006
     - ``UNVERIFIED``
     - R
     - 15:0 candidates passed on as unverified (rectangle empty or no longer held, or frame too old), saturating
   * - 0x0007
     - ``TRACK_DROPS``
     - R
     - 15:0 verified candidates with no free lamp, saturating
   * - 0x0008
     - ``FRAME_DROPS``
     - R
     - 15:0 main, 31:16 tele: frames refused at ``pix_sof`` because 15 frames of the stream waited for the tracker, saturating
   * - 0x0010
     - ``TRACK_CONFIG``
     - RW
     - 2:0 mean shift K, 7:4 flashing frames N, 15:8 unseen limit
   * - 0x0011
     - ``TRACK_THRESH``
     - RW
     - 7:0 on threshold, 15:8 off threshold, 23:16 flashing low bound, 31:24 flashing high bound
   * - 0x0012
     - ``VERIFY_RECT``
     - RW
     - 1:0 above, 3:2 below, 5:4 beside, each in box heights or widths
   * - 0x0013
     - ``CASCADE_LENGTH``
     - RW
     - 9:0 number of stumps, 0 to 512; written only under cascade load
   * - 0x0100 + 16k
     - ``BAND_STRONG`` of chain k
     - RW
     - 7:0 r low, 15:8 r high, 23:16 g low, 31:24 g high (staged)
   * - 0x0101 + 16k
     - ``BAND_WEAK`` of chain k
     - RW
     - as ``BAND_STRONG`` (staged)
   * - 0x0102 + 16k
     - ``BAND_LIMITS`` of chain k
     - RW
     - 7:0 min width, 15:8 max width, 23:16 min height, 31:24 max height (staged)
   * - 0x0103 + 16k
     - ``BAND_CONTROL`` of chain k
     - RW
     - 7:0 luma floor, 8 enable, 9 erosion enable (staged); 31 commit
   * - 0x1000 + 2i
     - stump i, low word
     - RW
     - bits 31:0 of stump i, under cascade load
   * - 0x1001 + 2i
     - stump i, high word
     - RW
     - bits 63:32 of stump i, under cascade load

Reset values are 0 for every register, except ``TRACK_CONFIG``
(0x0000_0802: K = 2, unseen limit 8) and ``TRACK_THRESH``
(0xC040_4080: on 128, off 64, flashing 64 to 192). Chains whose number is
not below ``ID[7:0]`` are not present and their addresses read 0.

Bands
~~~~~

The four band registers of a chain are staging registers. Writing
``BAND_CONTROL`` with bit 31 set commits the staged band. At its next
``pix_sof`` that starts a frame, each stream copies a committed band into
its own working copy, and the commit bit reads 1 until both streams have
taken it. A frame is therefore always thresholded with one whole band. A
write to any band register of a chain whose commit is pending waits inside
the core until both streams have taken the band; with a stream stopped, it
waits until that stream's next ``pix_sof`` that starts a frame, or a core
reset. Reads return the staged values.

Cascade load
~~~~~~~~~~~~

The cascade holds 512 stumps of 64 bits in two memories, stump i at word
i. To load it, write ``CONTROL`` with ``cascade_load`` set. That write is
acknowledged only once the verifier has finished the candidate that it is
judging, and from then on the verifier starts no candidate. Write each
stump as its low word and then its high word: the low word is held in a
staging register and the stump is written whole when the high word
arrives. Write ``CASCADE_LENGTH``, then clear ``cascade_load``. Candidates
wait in their queues during the load. A candidate is therefore always
judged by one whole cascade.

A candidate can expire while it waits, as it can outside a load. If its top
row is overwritten, or its stream has started two frames since its own,
before ``cascade_load`` is cleared, it is passed on as unverified and counted
in ``UNVERIFIED``. The verifier judges one candidate at a time, so a candidate
whose rectangle was complete before the ``CONTROL`` write was acknowledged
may have been judged before the load or may still be waiting when the load
begins. Either outcome is correct.

Outside a cascade load, writes to stump words and to ``CASCADE_LENGTH``
are ignored and stump words read 0. A high-word write with no low word
since the last stump write writes the staging register's old value.

.. list-table:: Stump
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - cell, row cell times 4 plus column cell
   * - 11:4
     - luma threshold
   * - 23:12
     - weight added when the cell is darker than the threshold, signed
   * - 35:24
     - weight added otherwise, signed
   * - 36
     - stage end
   * - 52:37
     - stage threshold, signed
   * - 63:53
     - reserved, stored and read back, not used

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - cascade load against a candidate being judged
     - the load's ``CONTROL`` write waits for the verdict
   * - cascade load against waiting candidates
     - they wait, and one that expires before the load ends is unverified.
       Whether one whose rectangle was complete before the ``CONTROL`` write
       was acknowledged is judged first is free
   * - stump write outside a load
     - ignored
   * - band write against traffic
     - takes effect at the next ``pix_sof`` that starts a frame in each
       stream after its commit
   * - band write while a commit is pending
     - waits until both streams have taken the band
   * - register access against a core reset
     - performed once after the reset, or acknowledged if already done
   * - register access against a register reset
     - abandoned; the next one waits until the core is idle
   * - ``lamp_ready`` against the tracker
     - records wait in the output stage, and the tracker holds while it is
       full; every record is delivered once
   * - run table and feature store port of a chain
     - shared by line processing, updates and closing as the specification
       states; losses are counted and the blobs concerned are never reported
   * - full candidate queue
     - the candidate is dropped and counted in ``CAND_DROPS``
   * - no free lamp
     - the candidate is dropped and counted in ``TRACK_DROPS``
   * - tracker settings written during traffic
     - take effect from the next candidate or frame update; order is free
