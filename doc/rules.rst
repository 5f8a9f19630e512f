Rule report
===========

The chip's automotive yield plan adds three rules to the kit, which the
rule set-up script applies to a run-time copy of its views (floorplan
description, Manufacturability rules). The rule report, ``make
rule-report`` (``scripts/rule_report.tcl``), reads the routed database and
counts what breaks them. Every count must be zero, and each is seen to fail
on the planted database of ``make rule-report-fault``.

Release 1.0 (commit 2425e3d, tag v1.0) carries this layout. The same
figures came from the whole sign-off run of ``make signoff`` from a clean
checkout of commit 257c68f (run record: third sign-off run), which rebuilt
this layout from the repository.
On the database that a clean checkout of 2425e3d rebuilt for the command's
release run, ``make rule-report`` gave the same four zeros (run record:
third sign-off run, Release run).

.. list-table::
   :header-rows: 1

   * - Count
     - Rule it checks
     - Routed database of commit ec81fcf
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
     - clock wiring from the root to the tap buffers uses only M6 and M7; a
       shape on a lower layer passes only as part of the via stack over a
       pin of its own net
     - 0
   * - sides of listed cells without a free site
     - cells with five or more signal pins, scan flops included, have one
       site of padding on each side
     - 0

The report walked 23 trunk nets, 456,071 supply shapes and 63,251 listed
cells in 912 rows:

::

   shapes on reserved M6 and M7 tracks: 0
   trunk and grid shapes within spacing of reserved M6 and M7 tracks: 0
   trunk shapes off M6 and M7 beyond pin via stacks: 0
   sides of listed cells without a free site: 0

The trunk is held to M6 and M7 in detailed routing by the router's own
layer setting for nets, since its clock layer range binds only global
routing (runs/, trunk pin access and reserved-track spacing). The SLVT share,
which ``make slvt-share`` counts over 135,645 logic cells without fill, tap
and decap cells, is 0.2% (292 trunk and tap padding buffers) against the
specification's 35%.
