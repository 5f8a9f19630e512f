Fifth sign-off run: release 1.2, not finished
=============================================

``make signoff`` ran from a fresh clone of commit 67ee50b with an empty
build folder, beside the command's release run on a second clean clone of
the same commit. The base and the ECO rebuilt byte for byte: the routed DEF
of the flow and the ECO's DEF had the checksums of the trials (27db75dc and
2b35f111). The session ended before either run finished, so release 1.2 is
not signed off.

Checks that ``make signoff`` had passed when it was stopped, after about
155 minutes, with DRC at 126 of its 198 windows and the mutant check still
running::

   PASS  lock, size, design 14/14, structure 6/6, placement 4/4, crossings 8/8
   PASS  equiv 6/6, frozen 8/8, grid 7/7, lvs 7/7, coverage 3/3, bench 16/16
   PASS  electrical 13/13, parasitics 3/3, corners 11/11, slack 48/48, rtl
   PASS  macros, exceptions, constrained, clocks, sdc 23/23, power 4/4
   PASS  ir 2/2, routing 6/6, gatesim 24/24
   N/A   rebuilt, antenna

The frozen check passed with the ECO's figures: 2,786 cells added, none
resized, moved or removed. Slack in this run, from the command's timing of
each mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup TT
     - Hold TT
     - Setup FF
     - Hold FF
   * - func
     - +20.0 ps
     - +31.7 ps
     - +113.1 ps
     - +19.8 ps
     - +154.7 ps
     - +12.1 ps
   * - shift
     - +376.6 ps
     - +31.7 ps
     - +482.9 ps
     - +19.8 ps
     - +538.5 ps
     - +12.1 ps

The drop analysis gave 2.95% on VDD and 1.77% on VSS. The workload power,
266.2 mW, is that of the command's run that recorded the ECO's row in
runs/signoff.csv on the same database, since this run's report was not
written.

The release run was stopped twice by its own memory guard, at 12:56 and
13:23, when the memory left beside ``make signoff`` fell under 1.2 GB. It
had passed lock, size, design, structure, placement, grid, crossings,
frozen and equiv.

Not run
-------

The mutant check, DRC, the goals and the record check of ``make signoff``,
the project's checks after the command (floorplan targets, four-state, scan
shift, rule report, SLVT share, spares, clock skew), and the whole release
run. On the ECO's database built in the working checkout, which has the
same DEF, the rule report, SLVT share, spare check, scan shift and
equivalence passed (runs/eco_1.rst). A DRC draw with seed 2 was stopped at
149 of its windows to free memory.
