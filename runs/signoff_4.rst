Fourth sign-off run: release 1.1
================================

``make signoff`` ran once, as one command, from a fresh clone of commit
b57a262 with an empty build folder. It rebuilt the layout of the third
clock tree (runs/, third clock tree) byte for byte: the routed DEF had the
same checksum as the one that the trials had judged. The command ran at four
jobs with ``--record``. The whole run took 141 minutes: layout to GDS 263 s,
hand-off views 139 s, the sign-off command 8,043 s, the project's checks
about 60 s.

Verdict of the command::

   SIGNOFF PASS ephraim_tld: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Checks of note: rtl PASS in full, 7 of 7 items, with its random runs (one
compare point of 95,447 rests on 20,000 random cycles, as before); equiv,
lvs, routing, macros 27 of 27, slack 48 of 48 and ir 2 of 2 PASS; bench 16
of 16 runs at 1.4514 Gpixel/s; gate simulation 24 of 24; coverage 98.46% of lines and 97.13% of branches; mutants 93.33% caught
(28 of 30) and 100% in control logic (20 of 20); DRC PASS with no marker
beyond the 118,022 stock markers in 16 rules on its 198 windows of 988.
``record`` wrote its 14 figures to runs/signoff.csv, committed as
4f40415; each lies within 2% of the row of release 1.0 that b57a262
still held, the slack figures within 2% of the period.

The two surviving mutants::

   survivor 12 (all): rtl/tld_gated_register.sv:32: g_chain[0].u_chain.u_labeller.u_write.g_slice[7].bits[9] stuck at 0
   survivor 33 (all): rtl/tld_tracker.sv:338: 'phase == UpdateStep2' stuck at 1, in the logic of u_tracker.step_mean

The first holds bit 21 of a blob's strong-pixel sum in the feature write
register at 0, which only a blob of over two million strong pixels sets, and
no bench run draws one. The second is the survivor of the earlier draw that
runs/mutants_2.rst argues cannot change the ports. Neither has its better
test yet.

Figures: setup +20.0 ps at SS in the functional mode, +376.6 ps in shift;
hold +17.0 ps at SS, +9.5 ps at TT, +5.4 ps at FF; static IR drop 2.95% on
VDD and 1.77% on VSS; workload power 266.2 mW (37.3 mW of it the clock tree); cell area
21,484.5 um2; 136,510 cells placed; die 93,797.9 um2 (373.95 x 250.83 um);
wire 1,321,090 um; 115,459 synthesized cells; the command's clock skew
41.9 ps and port skew 17.4 ps; clock latency 321.1 ps at SS.

The project's checks in the same run:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - layout to GDS, views
     - passed; every view check passed
   * - command
     - SIGNOFF PASS
   * - floorplan targets
     - passed (utilization 61.97%, 16 chains)
   * - four-state
     - FOUR-STATE PASS on the RTL and the synthesized netlist
   * - scan shift
     - 16 chains, longest 2017, every chain passed
   * - rule report
     - 0 on all four counts
   * - SLVT share
     - 3.3% of 136,510 logic cells
   * - clock skew
     - insertion 367.5 ps, skew 47.6 ps, port registers within 17.4 ps of
       the mean, no bank with negative hold at FF

::

   pass: clk insertion 367.5 ps at g_chain[3].u_chain.u_labeller.u_fold.g_slice[6].bits[0]$_DFF_P_/CLK, limit 380 ps
   pass: clk skew 47.6 ps, earliest 319.9 ps at g_chain[0].u_chain.u_labeller.g_table[0].u_table.u_macro/clk, limit 60 ps
   pass: 249 port registers, 0 off their clock's mean by over 30 ps, worst -17.4 ps at u_lamp_out.lamp_data[122]$_DFFE_PP_ (lamp_data[122])
   pass: 30 banks, 0 with negative hold at FF
   signoff: failed steps: none
   9 passed, 0 failed

After the run, ``make port-table`` and ``make picture`` in the same checkout
wrote the generated tables of the integration notes and the layout picture.

Release run
-----------

The command's release run ran on a second fresh clone of commit b57a262,
in which ``make gds`` and ``make views`` rebuilt the same layout (the same
DEF checksum) and every view check passed. ``signoff lock`` there gave LOCK
PASS. ``signoff run signoff/ephraim_tld.toml --release -j 4 --out
build/signoff/release`` then ran, from 03:11 to 05:23 UTC, beside the
last 110 minutes of ``make signoff``, with the kernel told to end its
processes first if memory ran out. The machine's available memory fell to
3.9 GB once, in its first twenty minutes, and no process was stopped. Its
largest process held 14.7 GB.

Verdict of the command::

   SIGNOFF PASS ephraim_tld: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The release run passed the same checks as the command's part of ``make
signoff`` with the same figures and the same two surviving mutants, and its
record check compared the 14 figures with the row that commit b57a262 holds,
that of release 1.0, and found all within 2% (16 of 16 items)::

   PASS  drc          3 of 3 items passed, 7878 s
           note: the deck ran on 198 of the die's 988 windows; --seed draws others
           note: 118022 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ephraim_tld: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 is signed off: ``make signoff`` from a clean checkout of commit
b57a262 passed with every project check met, and the release run on the
same commit passed.

What was not checked
--------------------

DRC ran on the command's 198 windows of the die's 988, the same draw in
both runs, and the other windows were not checked on this layout. Macro
power, timing and IR drop rest on typical-only views and the
specification's figures. ``make clock-skew-fault`` planted its fault on a
``reg_clk`` register at commit b57a262 and failed to find its name; commit
3739075, after the release, moved the fault to a core register, where the
check fails as planned. The two surviving mutants have no better test yet.
