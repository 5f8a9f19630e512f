Engineering changes
===================

A change after a release is made on the release's routed database, not by
running the flow again. The frozen design's RTL, constraints and flow
scripts stay as they are, so ``make`` still rebuilds the base, and each
change is a script that ``flow/eco.tcl`` applies to a copy of it.

Each change has a folder here:

``eco.mk``
    The change's kind (``physical`` or ``metal``) and the folder of the
    database it starts from, such as ``build/flow`` for the routed
    database of the flow.

``change.tcl``
    The edits, as OpenROAD commands and the procedures of
    ``flow/eco.tcl`` and ``flow/spares.tcl``.

``README.rst``
    The reason for each edit.

A functional change will also carry its RTL change here as a patch, to be
applied to a copy of the checkout. The first change has no RTL patch, and
the make rule that applies one is not written yet.

Running a change
----------------

``make eco ECO=NAME`` builds the base if needed and then the change into
``build/eco/NAME/``, and ``make eco-gds ECO=NAME`` adds its GDS. A change
whose base is another change's result needs that result built first, with
its own ``make eco``. The release is built by the flow alone, so no change
is part of ``make signoff`` or CI.

The same script serves as the flow's last stage (``make finish``), which
repairs the last hold misses on the routed database with
``flow/finish.tcl`` as its change.

``spares_hold`` is the change of release 1.2 on the routed database of
release 1.1. The flow of release 1.3 places spare islands and reaches the
same hold margin itself, so the change no longer applies to the base that
``make`` builds. It runs at commit 67ee50b, with its configuration
``signoff/ephraim_tld_spares_hold.toml``.

The script reads the base with the slow, typical and fast corners and
extracts its wires with the cut resistances that sign-off uses. It then
runs the change between the start and end of an incremental global route:

- A physical change may add and resize cells. The fill is taken out first.
  Base cells are locked while the new ones are legalized in free sites, so
  no placed cell moves, and a base cell that a repair resized gets its own
  size back. The rows are filled again after routing.
- A metal-only change may only move pins between nets (``rewire_pin``). It
  adds, moves and removes no cell, and the fill stays.

In both kinds the nets whose pins changed lose their wires and are routed
again in detail, the other wires staying where the router can keep them.
The wires are then extracted again. If the change script sets
``eco_hold_aim`` and defines ``eco_repair``, the repair runs again on the
routed result while hold at TT or FF is below the aim, for at most three
rounds.

The run stops with an error if a base cell was moved or removed, or if a
metal-only change added or resized a cell. ``eco_changes.txt`` in the
build folder lists the cells added by master, the cells resized, moved and
removed, the nets whose pins changed and the nets whose wires changed.

Sign-off
--------

Each change has its own sign-off configuration in ``signoff/``, which
includes the locked limits unchanged and adds a ``[frozen]`` table that
starts from the base's routed DEF. A physical change keeps the ports, pins,
pin order, outline, clock tree, placement and logic, and a metal-only change
keeps ``base_layers`` in place of the logic.

The trial of a metal-only change in ``tests/cases/eco_metal_trial`` moves
two pins of spare island 0 onto a new net, which leaves the function as it
is. Run it on the finished database with ``make eco ECO=metal_trial
ECO_DIR=tests/cases/eco_metal_trial``.
