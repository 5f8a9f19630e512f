Power
=====

Ephraim-TLD has one supply, VDD, and one ground, VSS, both always on. The
block's power pins are its M8 and M9 straps, from which the grid steps down
to the cell rails and the macro pins. Signals use M1 to M7, so the grid takes
nothing from them except short via stacks through M6 and M7.

Grid
----

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - M1, M2
     - rails along every cell row
   * - M4
     - the macros' own supply pins, stripes across each macro
   * - M5
     - vertical straps over the whole core, macros included
   * - M6, M7
     - via stacks from M5 to M8 only, placed off the reserved tracks
   * - M8, M9
     - horizontal and vertical straps, which are the block's power pins

The M5 straps cross the macros and join their M4 supply stripes through
vias. Their pitch is chosen so that every macro, down to the 8.36 um wide
queue banks, is crossed by at least one VDD and one VSS strap. A via stack
lands its M6 and M7 pads on free tracks, with the same clearance from the
reserved tracks as the clock trunk (clocking description, Trunk), so the
chip can still route on every reserved track above the block.

IR budget
---------

The static drop must stay within 3% of the supply on each rail, VDD and VSS
separately, at the power of the testbench's workload run. It is measured from
the block's M9 pins to every cell and macro pin. At the typical corner, which
the sign-off uses unless its configuration names another, 3% of 0.7 V is
21 mV.

Drops along a supply path add, level by level. Ephraim-TLD is placed flat as
one level, so the whole 3% is spent inside the block, from its pins down to
the rails. The chip's own grid, from its bumps to these pins, drops further,
and a cell then sees the sum. The chip's levels must therefore budget their
drop to the block's pins out of their own limit, on top of the block's 3%.
The integration notes give the block's measured drop and pin current for
that purpose.

Macro power
-----------

The block has 30 macros at four chains. The drop analysis takes, for each
macro instance, the power that its Liberty view gives under the workload's
activity and adds the specification's fixed figure on top, so the drop is
conservative against the fixed figures alone.

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Count
     - Fixed power each (mW)
     - Fixed total (mW)
   * - fakeram7_256x256
     - luma strip
     - 8
     - 3.0
     - 24.0
   * - fakeram_256x128
     - erosion buffers and feature stores
     - 8
     - 1.5
     - 12.0
   * - fakeram7_256x34
     - run tables
     - 8
     - 1.5
     - 12.0
   * - fakeram_256x64
     - cascade
     - 2
     - 1.5
     - 3.0
   * - fakeram7_128x64
     - tracks
     - 2
     - 1.5
     - 3.0
   * - fakeregfile_64x64
     - candidate queues
     - 2
     - 1.5
     - 3.0
   * - total
     -
     - 30
     -
     - 57.0

The 57 mW draw 81 mA at 0.7 V. In the sign-off run of release 1.3 the
macros' total was 185.8 mW, the fixed 57 mW and 128.8 mW from their views
under the workload. The strip banks draw the most per area and stand at the
west end of both rows, but the drop peaks at the candidate queue banks,
which are the narrowest macros (IR drop summary).

What is estimated
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Source
     - Status
   * - macro power
     - the macros' typical-only views under the workload, plus the fixed
       figures above
     - estimate
   * - cell power
     - workload run on the routed netlist at the typical corner, with
       extracted parasitics
     - measured by the sign-off command (IR drop summary)
   * - static drop, VDD and VSS
     - drop analysis at that power, from the M9 pin straps
     - measured by the sign-off command (IR drop summary), an estimate in
       the macros' part

Figures that rest on the macros' typical-only views, power included, are
marked as estimates wherever they are reported.
