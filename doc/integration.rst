Integration notes
=================

Ephraim-TLD is one flat block. This page tells you what the chip around it
must provide and what it can rely on. The ports and registers are in the
interface description, and the outline, pin sides and grid in the floorplan
and power pages.

Placement in the chip
---------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - What the chip provides
   * - ``clk``, ``rst_n``
     - southwest corner
     - the root of the core clock from the chip's spine, and the core reset
   * - ``pix_*``
     - east, centre
     - the ISP's output registers, abutting the block
   * - ``lamp_*``
     - north, west half
     - the fabric bridge, across the subsystem
   * - ``reg_*``
     - north, east half
     - the register host on ``reg_clk``
   * - ``scan_*``
     - west
     - the chip's scan controller

Every fifth M6 and M7 track over the block, counted from the block's
origin, is kept free of block shapes, so that the chip's router can use
those tracks over the block. M8 and M9 carry the block's supply pins.

Clocks and resets
-----------------

``clk`` and ``reg_clk`` are asynchronous to each other, and the block
crosses between them itself. Both resets are asserted asynchronously and
released inside the block, each in its own domain, so the chip needs no
reset synchronizer for them. Keep each clock running for at least four
cycles while its reset is asserted. A reset of one domain alone leaves the
other running (interface description, Resets).

In scan shift both clocks run at 5 ns, ``scan_en`` is high, and both resets
must be held released. Chain 0 of the 16 scan chains holds the ``reg_clk``
flops and chains 1 to 15 the core flops. The chains shift inverted data,
because the scan flops have only an inverted output.

Timing budgets
--------------

The block meets its port budgets (interface description, Port timing)
counted from the mean clock arrival at its own registers. The chip must
therefore deliver the pixel inputs within 280 ps of the core clock edge at
the block's pins, and take the lamp outputs with the rest of the period
after 345 ps. ``lamp_ready`` drives the enables of the block's output stage
directly, so it must arrive within its 345 ps budget in every cycle.

Power
-----

The block's static IR drop is held to 3% of the supply from its M9 pins.
The chip's own grid and bumps add their drop to this, so the chip's budget
for the path to the block's pins must leave the block its 3%.

Programming
-----------

After a core reset every chain is disabled, the cascade length is 0 (every
candidate passes the verifier), and the tracker settings take their reset
values. A typical start-up:

1. Write ``CONTROL`` with ``cascade_load`` set, then each stump's low and
   high word, then ``CASCADE_LENGTH``, and clear ``cascade_load``.
2. Write ``VERIFY_RECT``, ``TRACK_CONFIG`` and ``TRACK_THRESH``.
3. For each chain, write its four band registers, the last with the commit
   bit set. The bands take effect at each stream's next ``pix_sof``.

Read ``BAND_CONTROL`` bit 31 before you write a chain's band again: a write
while its commit is pending waits until both streams have taken the band.

Hand-off views
--------------

``make views`` builds the views of the routed block into ``build/views/``
from the final database. Each timing view and each SPEF comes from a session
that loads only its own corner, so that the fast view never carries the slow
corner's delays.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ephraim_tld.gds``
     - layout, merged with the kit's cell layouts; the SRAM macros are empty
       cells, because the kit ships no layout for them
   * - ``ephraim_tld.lef``
     - abstract, with the reserved M6 and M7 tracks left open over the block
   * - ``ephraim_tld_slow.lib``, ``ephraim_tld_fast.lib``
     - timing models at SS and FF, from constraints without driving cells,
       with ``scan_en`` free so that the shift arcs are in them
   * - ``ephraim_tld_slow.spef``, ``ephraim_tld_fast.spef``
     - extracted parasitics at each corner
   * - ``ephraim_tld.v``
     - netlist of the routed block, fill and tap cells included
   * - ``ephraim_tld.sdc``
     - the functional constraints as the router applied them, with the
       port budgets' reference pins resolved
   * - ``func.sdc``, ``shift.sdc``
     - the project's constraints by mode; they source a Tcl file of the
       sign-off command, so use ``ephraim_tld.sdc`` outside this project

The block is not signed off yet. The README's status table lists each
target with its measured figure and the run that made it.
