Rule report
===========

The chip's automotive yield plan adds three rules to the kit, which the
rule set-up script applies to a run-time copy of its views (floorplan
description, Manufacturability rules). The rule report, ``make
rule-report`` (``scripts/rule_report.tcl``), reads the routed database and
counts what breaks them. Every count must be zero, and each is seen to fail
on the planted database of ``make rule-report-fault``.

The figures are those of ``make rule-report`` in the whole sign-off run of
``make signoff`` from a clean checkout of commit 06a016d, which carries the
routed database of release 1.3 (run record: sixth sign-off run).

.. list-table::
   :header-rows: 1

   * - Count
     - Rule it checks
     - Routed database of release 1.3
   * - shapes on reserved M6 and M7 tracks
     - every fifth M6 and M7 track, counted from the die origin, stays empty
       for the chip's routing over the block
     - 0
   * - trunk and grid shapes within spacing of reserved M6 and M7 tracks
     - the same rule, for the metal beside a reserved track: a trunk wire or
       via pad, or a supply shape, must keep the layer's spacing from a
       least-width wire on the track, so that the chip's router can use it
     - 0
   * - trunk shapes off M6 and M7 beyond pin via stacks
     - clock wiring from the root to the buffers driving leaf clusters uses
       only M6 and M7; a shape on a lower layer passes only as part of the
       via stack over a pin of its own net
     - 0
   * - sides of listed cells without a free site
     - cells with five or more signal pins, scan flops included, have one
       site of padding on each side
     - 0

The report walked 142,586 routed nets with 88,394 shapes of the 1,394
clock nets above the leaf buffers, 458,303 supply shapes and 63,541 listed
cells in 913 rows. It finds those clock nets from the two clock pins down,
as every clock net that drives a buffer, an inverter or a clock gate, the
same nets that the flow routes on M6 and M7. The 171 AO22x1 spares are
among the listed cells. The report read:

::

   shapes on reserved M6 and M7 tracks: 0
   trunk and grid shapes within spacing of reserved M6 and M7 tracks: 0
   trunk shapes off M6 and M7 beyond pin via stacks: 0
   sides of listed cells without a free site: 0

Those clock nets are held to M6 and M7 in detailed routing by the router's
own layer setting for nets, since its clock layer range binds only global
routing. The SLVT share, which ``make slvt-share`` counts over 139,923
logic cells without fill, tap and decap cells, is 3.2% (4,499 cells: the
trunk, the tap padding, and the branch and leaf buffers and clock gates
below the taps) against the specification's 35%.
