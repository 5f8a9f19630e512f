Floorplan
=========

The floorplan follows the data flow. Pixels enter on the east edge and are
broadcast west along a central band of logic. The memories of the threshold
chains and the luma strip stand in two rows, one on each side of the band,
so that every chain's logic lies next to its own banks. The verifier and the
tracker sit at the west end of the band, beside the strip, and the lamp
records leave through the west half of the north edge, above the tracker.

Outline
-------

The core is a rectangle 1.5 times as wide as it is tall. It is sized so that
cells and macros fill 62% of it, from the architecture's estimate of about
80,000 instances at eight chains.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Arithmetic
     - Value
   * - macro area
     - from the LEF sizes (table below)
     - 53,412 um2
   * - cell area
     - 80,000 instances at about 0.2 um2 each
     - 16,000 um2
   * - area to place
     - 53,412 + 16,000
     - 69,412 um2
   * - core area at 62%
     - 69,412 / 0.62
     - 111,954 um2
   * - height
     - sqrt(111,954 / 1.5)
     - 273.2 um, taken as 275 um
   * - width
     - 1.5 x 273.2
     - 409.8 um, taken as 410 um
   * - starting utilization
     - 69,412 / (410 x 275)
     - 61.6%

The first synthesis replaces the cell estimate. The outline is then sized
again by the same arithmetic, and the row budget below is checked against
the new width. The estimate per unit, which already points above 80,000
instances, is in the estimates page.

.. list-table:: Macros at eight chains
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Area (um2)
     - Count
     - Total (um2)
   * - erosion buffers and feature stores
     - fakeram_256x128
     - 16.72 x 84.0
     - 1,404.48
     - 16
     - 22,471.68
   * - run tables
     - fakeram7_256x34
     - 8.93 x 42.0
     - 375.06
     - 16
     - 6,000.96
   * - luma strip
     - fakeram7_256x256
     - 33.25 x 84.0
     - 2,793.00
     - 8
     - 22,344.00
   * - cascade
     - fakeram_256x64
     - 16.72 x 42.0
     - 702.24
     - 2
     - 1,404.48
   * - tracks
     - fakeram7_128x64
     - 16.72 x 21.6
     - 361.15
     - 2
     - 722.30
   * - candidate queues
     - fakeregfile_64x64
     - 8.36 x 28.0
     - 234.08
     - 2
     - 468.16
   * - total
     -
     -
     -
     - 46
     - 53,411.58

Rows and band
-------------

Every macro has all of its signal pins on its west edge, on M4, in the R0
orientation. A bank in R0 faces its pins west, and a bank mirrored about the
y axis (MY) faces them east. Banks are paired back to back, pinless edge
against pinless edge, so that each pin side faces a channel of at least
8 um. A channel holds the read registers of the banks that face it, the hold
delay cells of their inputs (clocking description, Memories) and the M3 and
M5 wiring that turns their M4 pins.

.. list-table::
   :header-rows: 1

   * - Region
     - y (um)
     - Contents
   * - north strip
     - 265 to 275
     - lamp and register port flops, under their pins
   * - north row
     - 181 to 265
     - tele strip banks, chains 7, 6, 5 and 4 from west to east
   * - band
     - 84 to 181
     - all other logic, and the small macros at its west end
   * - south row
     - 0 to 84
     - main strip banks, chains 3, 2, 1 and 0 from west to east

Within a row, the four strip banks come first from the west, as two
back-to-back pairs, and the chain groups follow. A chain group is its erosion
buffer (R0) and feature store (MY) back to back, a channel, and its two run
tables stacked to 84 um (R0), whose pins face the feature store across that
channel. The erosion buffer's pins face the channel on the group's west
side. Chain k and chain k + 4 take the pixel bus after the same number of
broadcast stages, 1 + (k mod 4), so each pair faces the other across the
band, and the chains with the fewest stages lie nearest the normalizer.

Cascade banks, track banks and candidate queues are placed at the west end
of the band, in two columns of 16.72 um with an 8 um channel between them,
pins facing east toward the verifier and tracker. The cascade banks are
stacked in the first column (84 um). The track banks (43.2 um) and the two
queues side by side (28 um) fill the second.

Row budget
~~~~~~~~~~

Both rows have the same widths. The table walks the south row from the west
edge, with channels at their minimum, and shared channels (two pin sides
facing each other) at 12 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - East edge at (um)
   * - channel, west of the first strip bank
     - 8.00
     - 8.00
   * - strip banks 0 (R0) and 1 (MY)
     - 2 x 33.25
     - 74.50
   * - channel shared by strip banks 1 and 2
     - 12.00
     - 86.50
   * - strip banks 2 (R0) and 3 (MY)
     - 2 x 33.25
     - 153.00
   * - channel shared by strip bank 3 and chain 3's erosion buffer
     - 12.00
     - 165.00
   * - chain 3: 16.72 + 16.72 + 8 + 8.93
     - 50.37
     - 215.37
   * - chain 2: 8 + 50.37
     - 58.37
     - 273.74
   * - chain 1
     - 58.37
     - 332.11
   * - chain 0
     - 58.37
     - 390.48
   * - east end, cells only
     - 19.52
     - 410.00

The macros of a row take 4 x 33.25 + 8 x 16.72 + 4 x 8.93 = 302.48 um, and
the ten channels at 8 um would bring that to 382.48 um, so both rows fit the
410 um width with 27.5 um to spare. The two shared channels take 8 um of it.

.. list-table:: Area budget
   :header-rows: 1

   * - Region
     - Arithmetic
     - Area (um2)
   * - one row
     - 410 x 84
     - 34,440
   * - macros in one row
     - 4 x 2,793.00 + 8 x 1,404.48 + 8 x 375.06
     - 25,408
   * - cell area in one row (channels and east end)
     - 34,440 - 25,408
     - 9,032
   * - band
     - 410 x 97
     - 39,770
   * - macros in the band
     - 1,404.48 + 722.30 + 468.16
     - 2,595
   * - north strip
     - 410 x 10
     - 4,100
   * - area open to cells
     - 2 x 9,031.7 + 39,770 - 2,594.9 + 4,100
     - 59,338
   * - density of the cell area
     - 16,000 / 59,338
     - 27%

The two rows need 84 + 84 + 10 = 178 um of the 275 um height, which leaves
97 um for the band.

Note that at ten chains a row holds five chain groups and needs
165 + 50.37 + 4 x 58.37 = 448.85 um with shared channels of 12 um
(440.85 um with every channel at 8 um), more than the 438.6 um that the 62%
rule gives at that size. At ten chains the row width, not the utilization,
sets the outline.

Logic placement
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Place
   * - input registers and normalizer
     - east end of the band, behind the pixel pins
   * - broadcast stages
     - along the middle of the band, one stage at each chain pair and the
       last at the east end of the strip writer
   * - chain k
     - the half of the band next to its own group, with the front end
       beside the erosion buffer's channel and the labeller between the
       feature store and the run tables
   * - strip writer
     - west end of the band, between the two sets of strip banks
   * - verifier and candidate queues
     - west end of the band, east of the cascade and queue columns
   * - tracker
     - west end of the band, under the west half of the north row
   * - lamp output stage
     - north strip, west half, under the lamp pins
   * - register interface, register side
     - north strip, east half, under the register pins
   * - register interface, core side and counters
     - band, east half, near the middle of the chains

The pixel broadcast is 57 bits wide. It runs west along the band with a
register stage about every 58 um, one at each chain pair, and no stage drives
more than about 100 um of wire, so the broadcast never limits the period.
Each stage feeds one chain above it and one below it, about 48 um each way.

The lamp record and the register bus cross the north row on M5 and M7, over
the banks, which block only M1 to M4.

Macros are placed by a script that finds them by name and by ``CHAINS``, on
the manufacturing grid. Halos keep cells off the pinless edges, and partial
placement blockages at the mouths of the channels keep the band's logic from
filling them.

Pins
----

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Reason
   * - ``clk``
     - 1
     - south, at the southwest corner
     - The chip's clock spine delivers the root there. The pin's net runs
       on M6 and M7 over the first strip bank to the first trunk buffer at
       the mouth of the first south channel, and its delay counts in the
       block's insertion delay.
   * - ``rst_n``
     - 1
     - south, at the mouth of the first south channel
     - beside the first trunk buffer, near the core reset synchronizer
   * - ``pix_*``
     - 36
     - east, across the band
     - The ISP abuts the east edge. The input registers and the normalizer
       sit behind the pins in the band, not behind a row of banks.
   * - ``lamp_*``
     - 130
     - north, west half
     - The record leaves the tracker at the west end of the band. Port flops
       in the north strip are under their pins, so the 345 ps output budget
       covers only clock-to-output and a few microns of wire.
   * - ``reg_*``
     - 85
     - north, east half
     - The 1.8 ns budget of a 4 ns period leaves room for the longer route,
       and the lamp pins take the west half.
   * - ``scan_*``
     - 33
     - west
     - The west edge carries no other interface, and scan shift at 5 ns has
       room for the wire.

An output flop in the east half of the band would drive about 92 um of wire
over the north row to a lamp pin, after the record had crossed some 200 um
from the tracker. That is why the lamp pins are over the tracker and the
north row stands 10 um below the edge. The port flops are clocked within
30 ps of the mean clock arrival (clocking description, Ports). Pins on the
north edge use M5 and pins on the east and west edges use M4, so that no pin
lies on M6 or M7.

Reserved tracks and padding
---------------------------

The manufacturability rules are applied by script to a run-time copy of the
kit's views.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch (um)
     - Reserved
   * - M6
     - horizontal
     - 0.064
     - every fifth track from the die origin, one per 0.320 um
   * - M7
     - vertical
     - 0.064
     - every fifth track from the die origin, one per 0.320 um

The reserved tracks take 20% of the M6 and M7 capacity. Nothing of the block
is drawn on them, and wider shapes keep their full spacing from them
(clocking description, Trunk).

Cells with five or more signal pins, scan flops included, get one site
(0.054 um) of padding on each side. A padded cell reserves
0.108 x 0.27 = 0.029 um2 more than its own area, which makes a scan flop
(SDFHx1, 1.350 um wide) 8% wider. The padding is not part of the
utilization figure. Its effect is largest in the channels beside the
256x128 banks, where 128 padded read registers stand in each channel, and
that is one reason why no channel is narrower than 8 um.
