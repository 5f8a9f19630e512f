Spares and hold margin
======================

The first change on release 1.1 adds spare cells and raises hold at the
fast corner. It changes no function, so it has no RTL patch. It starts
from the routed database of the flow (``build/flow``) as commit 67ee50b
builds it, and runs at that commit.

Spare islands
-------------

A later fix in metal alone needs cells that are already placed. The islands
stand over the logic rows at a pitch derived from the register density:
the rows' area per register times 256 gives the area of one grid square,
so a square holds the registers of one island on average. Each square with
at least four registers gets an island at the centre of its registers.
The registers of emptier squares are served by the next islands.

Each island holds the cells of a small next-state or compare change, with
three tie cells so that none drives more than twelve inputs:

=========  ====================  =====
Kind       Cell                  Count
=========  ====================  =====
inverter   INVx2_ASAP7_75t_L     2
nand       NAND2x1_ASAP7_75t_L   2
nor        NOR2x1_ASAP7_75t_L    1
xor        XOR2x1_ASAP7_75t_L    1
xnor       XNOR2x1_ASAP7_75t_L   1
andor      AO22x1_ASAP7_75t_L    1
orand      OA21x2_ASAP7_75t_L    1
buffer     BUFx2_ASAP7_75t_L     1
flop       DFFHQNx1_ASAP7_75t_L  2
tie        TIELOx1_ASAP7_75t_L   3
=========  ====================  =====

Every input, the flip-flops' clocks included, is tied low, and every output
is open. The flip-flops have no scan input, so they join no chain, and
their clocks see no tree. The AND-OR cell has five signal pins and gets the
padding rule's site on each side when it is legalized. Cells and tie nets
are marked dont_touch, so that no repair buffers the ties. Every name starts
with ``spare_ISLAND_``.

``make check-spares`` derives the islands from the registers again and
fails when an island lacks a cell, a cell stands more than 12 um from its
island's centre, or a spare input, output or tie net reaches anything
outside its island. It prints the distance from each register to the
nearest spare of each kind and the spares' share of the logic instances.
``make check-spares-fault`` removes island 0 and moves one spare input onto
a register's data net in a copy, and passes only when the check fails on
both.

Hold margin
-----------

Hold at FF was +5.4 ps in release 1.1, at ``reg_wdata[1]``. Flat chip
timing reads hold inside the block 4 to 6 ps worse than the block alone,
so every hold path at TT and FF, in both modes, is raised to at least
+10 ps with sign-off parasitics. The change extracts the wires as sign-off
does and repairs in two steps:

- The first register behind each data input port (``reg_*``, ``pix_*``,
  ``lamp_ready``, ``scan_in``) gets BUFx2 delay cells until its hold slack
  is 16 ps, because chip timing meets the ports first.
- Every other path is repaired to 13 ps. The 3 ps above the goal cover the
  difference between this extraction and sign-off's, which read the ports
  about half a picosecond kinder and the clock-gated paths up to 3 ps apart.

Base cells keep their places and sizes, so the repair adds buffers only.
The repair runs again on the routed result while hold at TT or FF is below
11 ps.
