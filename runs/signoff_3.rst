Third sign-off run: make signoff from a clean checkout
======================================================

``make signoff`` ran once, as one command, from a fresh clone of commit
257c68f with an empty build folder, on the layout of the second clock tree
(the flow of commit ec81fcf, which the later commits leave unchanged). The
command ran at four jobs with ``--record``. The whole run took about 150
minutes: layout to GDS 253 s, hand-off views 120 s, the sign-off command
8,568 s (of which DRC 8,466 s on 198 windows), the project's checks 66 s.
The memory peak was 27.4 GB, in the bench and coverage phase.

Verdict of the command::

   SIGNOFF OPEN: 26 passed; open: rtl; N/A: lock, frozen, antenna, rebuilt,
   levels, faults, record (14 figures written)

``lock`` was N/A because a clone outside the project's working tree has no
locked copy to compare with; ``signoff lock`` in the working tree gave
LOCK PASS. ``record`` wrote its 14 figures to runs/signoff.csv, committed
as 2425e3d. Checks of note: drc PASS (0 violations beyond the kit's stock
markers on 198 windows), mutants PASS (96.67% caught, 100% in control
logic), coverage 98.46% of lines and 96.94% of branches, bench 16 of 16
runs at 1.4514 Gpixel/s, gate simulation 24 of 24, equiv, lvs, routing,
ir 2 of 2, macros 27 of 27 and slack 48 of 48 PASS.

Figures (the same as the layout checks of runs/signoff_2.rst): setup
+21.8 ps at SS in the functional mode, +310.6 ps in shift; hold +18.1 ps at
SS, +9.6 ps at TT, +5.0 ps at FF; workload power 263.0 mW; static IR drop
2.93% on VDD; cell area 21,355.9 um2; 135,645 cells placed; utilization
66.98%; die 93,629.3 um2 (373.68 x 250.56 um); wire 1,308,046 um; the
command's clock skew 59.4 ps and port skew 28.9 ps; clock latency 338.5 ps
at SS.

The project's checks in the same command: 7 passed, 2 failed.

- layout, views, check-floorplan, four-state, scan-shift (16 chains,
  longest 2017), rule-report (0 on all four counts) and slvt-share (0.2%)
  passed.
- command failed: the verdict was SIGNOFF OPEN, not PASS (rtl, a fault of
  the command, listed in signoff/pending).
- clock-skew failed: insertion 398.7 ps at
  ``g_chain[3].u_chain.u_labeller.members[20]$_DFF_P_/CLK`` against 380 ps,
  skew 81.3 ps against 60 ps, the earliest sink a labeller table macro's
  clock pin at 317.4 ps (listed in signoff/pending).

Rebuild on a replaced machine
-----------------------------

From a clean checkout of 2425e3d on a replaced machine with an empty build
folder, ``make gds`` and ``make views`` rebuilt the layout and the views,
and every view check passed. ``make port-table`` left the integration notes'
generated tables unchanged, ``make rule-report`` read 0 on all four counts,
and ``make slvt-share`` 0.2% of 135,645 logic cells.

Release run
-----------

The machine was replaced again before the release run, so the run began
from a clean checkout of 2425e3d (tag v1.0) with an empty build folder.
``make gds`` and ``make views`` rebuilt the layout and the views in 7
minutes, and every view check passed. ``signoff lock`` in that checkout
gave LOCK PASS. Then
``signoff run signoff/ephraim_tld.toml --release -j 6 --out build/signoff/release``
ran alone on the machine for 1 h 46 min. Its largest process held 17.7 GB,
and the machine's available memory was never below 13.3 GB.

Verdict of the command::

   SIGNOFF FAIL ephraim_tld (not signed off): 28 passed; failed: rtl;
   not applicable: frozen, antenna, rebuilt, levels, faults

A release run shows the row of signoff/pending beside a failed check but
still counts the check as failed, so the rtl check, whose fault in the
command is listed there, fails the release. It is
also the fresh attempt at that row with signoff 1.6d, and it gave the same
report as before::

   FAIL  rtl          5 of 6 items passed, 6348 s
           fail registers: 11 of 30926 registers' next states differ from
           the RTL: u_normalizer.pixel_out[55], u_normalizer.stream[10],
           u_normalizer.stream[2], u_normalizer.stream[3], ...
           note: 1 registers of the final netlist have no partner:
           u_pix_in.pixel_out[59]

Every other check passed, lock, goals and record included. The 14 figures
of the record row in runs/signoff.csv, compared one by one with the release
run's report, are the same to the digits that the row holds. The release
run gave setup +21.781 ps and hold +4.974 ps (FF), 262.99 mW, 2.93% IR
drop on VDD, bench 16 of 16 at 1.4514 Gpixel/s, gate simulation 24 of 24,
mutants 96.67% (100% in control logic), coverage 98.46% of lines and
96.94% of branches, as make signoff did, and DRC::

   PASS  drc          3 of 3 items passed, 6193 s
           note: the deck ran on 198 of the die's 988 windows; --seed draws others
           note: 111794 markers lie in 13 rules that stock blocks break too,
           and are not judged

The release run does not run the project's own checks. On the same rebuilt
database, ``make clock-skew`` with the release run's SS parasitics failed
again with the same figures (insertion 398.7 ps against 380 ps, skew
81.3 ps against 60 ps; port registers within 13.5 ps of the mean and no
bank with negative hold at FF), ``make rule-report`` gave 0 on all four
counts, and ``make slvt-share`` 0.2%. The four-state, scan-shift and
floorplan target checks were not rerun on this rebuild.

More DRC draws
--------------

The command samples 198 of the die's 988 windows for DRC. On the same
rebuilt database of 2425e3d, three more draws ran one after the other,
``signoff run signoff/ephraim_tld.toml --only drc --seed N -j 12 --out build/signoff/drc_seedN``
with N = 2, 3 and 4, and each passed:

.. list-table::
   :header-rows: 1

   * - Seed
     - Result
     - Stock markers (rules), not judged
     - Time (s)
   * - 2
     - PASS, 3 of 3 items
     - 114,193 (16)
     - 1,174
   * - 3
     - PASS, 3 of 3 items
     - 113,365 (14)
     - 1,261
   * - 4
     - PASS, 3 of 3 items
     - 113,855 (14)
     - 1,212

::

   PASS  drc          3 of 3 items passed, 1212 s
           note: the deck ran on 198 of the die's 988 windows; --seed draws others

The draws can overlap, so with the release run's own draw they cover at
most 792 windows. The other windows were not checked.

Release 1.0 is therefore not signed off: the rtl check fails on a fault of
the command, with the equivalence proof standing in, and the clock
insertion delay and skew miss their targets.
