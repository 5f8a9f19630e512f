First routing
=============

These runs took the four-chain design from its clock tree through global
and detailed routing, fill and the GDS merge (``make route``, ``make gds``),
with setup and hold repaired at global route on both corners. Each was run
at eight threads. The figures are the flow's own, on extracted parasitics at
SS and FF.

Macro spacing
-------------

The first detailed route ended with 26 violations after eleven rounds, all
of them metal spacing at macro obstructions:

::

   violation type: Metal Spacing
       srcs: inst:u_strip.g_bank\\[1\\].u_bank.u_macro inst:u_strip.g_bank\\[2\\].u_bank.u_macro
       bbox = (80.6620, 2.1600) - (80.6760, 86.1600) on Layer M1
   violation type: Metal Spacing
       srcs: net:_031457_ inst:g_chain\\[1\\].u_chain.u_labeller.g_table\\[0\\].u_table.u_macro
       bbox = (213.5660, 44.1600) - (213.5900, 44.2080) on Layer M4

Back-to-back macros stood 14 nm apart, the rest of a column width rounded up
to whole sites, which is less than the spacing of their M1 to M4
obstructions. Stacked run tables abutted, so the wire into ``rd_out[0]``,
48 nm above the upper table's lower edge, came too near the lower table.
The macro script now keeps back-to-back columns at least 0.1 um apart and
stacked macros 0.5 um apart. The next route had no violation. Filling then
stopped on rows of RVT cells (``No fillers found for RVTN``), so fill now
takes the fill cells of every threshold voltage.

Trunk layers and tap delays
---------------------------

The first complete run (commit 1358c05) routed clean and met timing, but the
rule report found 188 trunk shapes off M6 and M7. 164 of them joined the
delay buffers that then sat in the trunk ahead of the early taps: they
stood side by side, and the router joined them on M2 and M3. The delay
buffers moved to the tap outputs, ahead of the leaf trees, and the router
now routes the trunk nets first. A trial with a weak BUFx2 as the last delay
buffer left 99 ps of slew on the leaf tree, hold repair could not finish
(``Unable to repair all hold checks within margin``), and setup fell to
-229 ps. The last delay buffer is now as strong as a tap.

.. list-table:: Routed runs, at SS for setup and both corners for hold
   :header-rows: 1

   * - Run
     - Router violations
     - Setup WNS (ps)
     - Hold (ps)
     - Trunk shapes off M6 and M7
   * - first route
     - 26
     -
     -
     -
   * - commit 1358c05
     - 0
     - 0 (worst +12)
     - +10
     - 188
   * - weak last delay buffer (trial)
     - 0
     - -229
     - +6
     - 24
   * - strong last delay buffer, trunk routed first (trial)
     - 0
     - 0
     - +10
     - 8
   * - as above, taps balanced by their mean arrival, commit 1ae8294
     - 0
     - 0
     - +9
     - 22
   * - trunk buffers in the lanes between supply straps (trial)
     - 0
     - 0
     - +7
     - 23

The shapes that remain are M4 and M5 jogs of up to 1.75 um beside trunk
buffer pins, where the via stack from the pin to M6 steps aside; their
count moves between 8 and 23 from one placement to the next. A trial that
placed every trunk buffer with its input pin in the lane between two M5
straps, and the trunk's horizontal run between two M8 straps, where no
supply via stack stands, left 23, so the straps are not the cause, and that
trial was not kept. Shapes on reserved tracks and listed cells without padding
were zero in every run. Hold repair at global route added about 9,900
buffers, most of them for the fast corner, where the on-chip variation on
the long clock paths to the taps takes most of the hold margin.
