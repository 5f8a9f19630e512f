RTL freeze
==========

The RTL is frozen at commit da09ef8 for release 1.3: the files of ``rtl/``
and ``models/`` as that commit holds them. Releases 1.1 and 1.2 were frozen
at commit a0689e2, and release 1.0 at commit d36ca2e. A change after a freeze needs a reason from a report, a review or a
failing test, named in its commit message.

Release 1.3
-----------

Commit da09ef8 holds one change, which changes the function, so release
1.3 is a new layout rather than an engineering change on release 1.2.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason, from a failing test
     - Run
   * - The pixel input counts, per stream, the frames from the ``pix_sof``
       that starts them until the tracker takes their frame end, and
       refuses a frame at a count of 15. Refusals are counted in the new
       register ``FRAME_DROPS``.
     - ``%Error: tld_labeller.sv:1676: Assertion failed ... labeller: frame
       order overflow``, and with assertions not stopping the run, records
       of a tele frame 61 that never came and none of main frames 58 to 60
     - the bench's held-frames case in the ``ready`` run, sign-off bench
       check on commit cf2f21e (held-frames run record)

What the RTL of release 1.3 was checked against before the sign-off run:
the unit testbenches (``make unit-tests``) and the tracker's planted
faults, the sign-off bench check (16 of 16 items, bench of commit 06a016d),
the twelve bench runs in the four-state simulator (bench of commit
e9a45ad), and ``make equiv`` of the first finished netlist of the new RTL
(EQUIVALENT). The sign-off figures are in the sixth sign-off run record.

Release 1.1
-----------

The change set of commit a0689e2 keeps the function, and the equivalence
proof of the synthesized netlist against the new RTL closed (``make
equiv``, EQUIVALENT in 43 s). It holds two changes.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason, from a report
     - Run
   * - Every labeller clock gate of more than twelve registers becomes a
       ``tld_gated_register``, one ``tld_clock_gate`` for each slice of at
       most twelve registers with the gate's enable (816 gates against
       576). The fold register drops the pixel count, which no stage reads.
     - ``FAIL: clk insertion 398.7 ps at
       g_chain[3].u_chain.u_labeller.members[20]$_DFF_P_/CLK, limit 380 ps``,
       the members gate 66.7 ps and its leaf buffer 43.2 ps below the tap
     - ``make clock-skew`` with the SS parasitics of the release run of
       commit 2425e3d (third sign-off run and third clock tree records)
   * - The normalizer's four delay arrays start at stage 1, loaded from
       ``pixel_in`` in their own ``always_ff`` blocks.
     - ``fail registers: 11 of 30926 registers' next states differ from the
       RTL`` and ``1 registers of the final netlist have no partner:
       u_pix_in.pixel_out[59]``
     - the sign-off rtl check in the release run of commit 2425e3d (rtl
       check record)

What the RTL of release 1.1 was checked against:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - bench, twelve runs in Verilator
     - 16 of 16 items, 1.4514 Gpixel/s
     - make signoff, commit b57a262
   * - bench, twelve runs in the four-state simulator
     - 12 of 12 pass
     - ``make bench-sim`` on the bench of commit 794f252
   * - gate simulation, synthesized and routed netlists
     - 24 of 24 items
     - make signoff, commit b57a262
   * - coverage
     - 98.46% of lines, 97.13% of branches
     - make signoff, commit b57a262
   * - mutants
     - 28 of 30 in all, 20 of 20 in control
     - make signoff, commit b57a262
   * - four-state run after reset, RTL and synthesized netlist
     - no unknown control output
     - ``make four-state`` in make signoff, commit b57a262
   * - the command's equiv and rtl checks on the routed netlist
     - PASS, PASS (7 of 7, random runs included)
     - make signoff, commit b57a262
   * - equivalence of the routed netlist with the RTL
     - EQUIVALENT in 49 s
     - ``make equiv EQUIV_NETLIST=build/flow/final.v`` on the layout of
       commit eedd12a

Two mutants of that draw survive (fourth sign-off run record), and neither
has its better test yet.

Release 1.0
-----------

The last change before the freeze came from the sign-off command's mutant
check. Its build of the RTL kept only slot 0 of each strip word, because a
variable part-select write in the strip writer was written out by synthesis
as a shift with a negative offset, which Verilator reads wrongly. The write
now goes through constant selects; a Yosys equivalence proof of the old and
new module closed all 9,574 points, and the bench then passed with no
mutant on.

What the frozen RTL was checked against:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - bench, twelve runs in Verilator
     - 16 of 16 items
     - sign-off bench check on the bench of commit 0e7ea8c
   * - bench, twelve runs in the four-state simulator
     - 12 of 12 pass
     - ``make bench-sim``
   * - coverage
     - 98.46% of lines, 96.73% of branches
     - sign-off coverage check on the bench of commit 0e7ea8c
   * - mutants
     - 27 of 30 in all, 17 of 20 in control
     - sign-off mutant check on the bench of commit 0e7ea8c
   * - four-state run after reset, RTL and synthesized netlist
     - no unknown control output
     - ``make four-state``
   * - equivalence of the routed netlist with the RTL
     - EQUIVALENT
     - ``make equiv EQUIV_NETLIST=build/flow/final.v``, commit c3326e4

Three mutants of the last draw survive in all and three in control. The
reset synchronizer's output left without its asynchronous reset drops
``lamp_valid`` one cycle later than the design does, which the interface's
three-cycle allowance does not tell apart. Two tracker mutants change only
the cycle count of a frame update, which the specification leaves free, or
recompute a value from inputs that have not changed. A mutant of the strip's
frame-end flag, one of a merge-table entry of the other stream and one of
the closer's race with the free-label token were not reached by the runs.
