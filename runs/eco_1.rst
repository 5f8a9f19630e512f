First ECO: spares and hold margin
=================================

Release 1.1 met hold at FF by 5.4 ps, at ``reg_wdata[1]``, and had no spare
cells. The first engineering change works on its routed database as
``make`` rebuilds it (``build/flow/final.odb`` of commit b57a262's flow)
and adds spare islands and hold buffers, placing every new cell in free
sites with the base cells locked. The change is ``eco/spares_hold``, the
script ``flow/eco.tcl``.

Trials
------

The first trial let the timing repair resize cells and buffer the spare
ties. It resized 1,028 base cells, which then overlapped their locked
neighbours (1,354 M1 shorts and spacing faults left by the router), and put
2,355 buffers behind the tie cells. The script now gives every resized base
cell its own size back, and the spare cells and tie nets are dont_touch.
With the default hold repair it also added 4,735 buffers for 131 endpoints,
because it kept margin at endpoints that already met the aim. The repair now
pads only the endpoints below the aim.

The second trial placed 157 islands, with one in each grid square of 32
registers or more. The largest distance from a register to a spare was
65 um, in the sparse squares of the port strip and the channels. From four
registers on, 174 islands bring it to 21 um.

Result
------

``make eco`` on the base, commit 6b2089a's flow: one round of about three
minutes at eight threads.

::

   eco: base: setup 12.4 ps at SS, hold 20.3 ps at slow, hold 11.9 ps at typical, hold 6.9 ps at fast
   spares: 30390 registers on 48766 um2 of rows, pitch 20.27 um, 174 islands
   eco: 40 delay cells on port inputs, aim 16.0 ps
   eco: round 1: setup 12.5 ps at SS, hold 33.9 ps at slow, hold 19.9 ps at typical, hold 13.1 ps at fast
   eco: 2786 cells added, 0 resized, 0 moved, 0 removed, in 1 rounds

The 2,786 cells are 2,610 spares (15 in each island, three of them tie
cells) and 176 delay cells (136 from the repair, 40 on port inputs). The
ECO's own timing reads setup about 7.5 ps worse than sign-off, and hold about
0.5 ps kinder at the ports. The setup difference is most likely the clock
gates: sign-off times them from a copy of the kit's sequential library
without the ``when`` conditions of the clock-gate arcs, and the router's
timer read one gated path 3.3 ps worse than sign-off even with sign-off's
own parasitics. This was not traced further.

The sign-off command on that database
(``--only slack,electrical,frozen,placement,routing,equiv,goals``, the
goals check failing only for want of the bench's figure):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO
   * - setup at SS, functional mode
     - +20.0 ps
     - +20.0 ps
   * - hold at FF, both modes
     - +5.4 ps (``reg_wdata[1]``)
     - +12.1 ps (a scan input in chain logic)
   * - hold at TT
     - +9.5 ps
     - +19.8 ps
   * - hold at SS
     - +17.0 ps
     - +31.7 ps
   * - worst port input hold at FF
     - +5.4 ps
     - +15.2 ps (``reg_wdata[1]``), ``pix_valid`` +21.9 ps
   * - hold paths under 10 ps at FF
     - 19 in each mode
     - 0
   * - cell area
     - 21,484.5 um2
     - 21,801.9 um2
   * - placed cells
     - 136,510
     - 139,296
   * - frozen
     -
     - 8 of 8 items, 2,786 added, 0 resized, moved or removed
   * - router violations, equivalence, electrical
     - 0, pass, pass
     - 0, pass, pass

The frozen check counted 1,085 rerouted nets, against the 874 whose pins
changed: the router moved some neighbours' wires to make way. The ECO's log
counted 1,065 nets with changed wires by their shape count and extent. On
the same database the rule report was zero on all four counts, the SLVT
share 3.2%, ``make equiv`` EQUIVALENT (53 s), and ``make check-spares``
passed with the distances of the spare description.

Metal-only trial
----------------

The trial in ``tests/cases/eco_metal_trial`` moved two pins of island 0 onto
a new net on this database: two nets rerouted, no cell added or moved, and
the command's frozen check with ``base_layers`` passed 7 of 7 items.

What was not checked
--------------------

These runs left out the bench, power, drop and DRC, which the whole sign-off
run of the release covers. The hold goal rests on the command's parasitics
of the layout, not on flat chip timing.
