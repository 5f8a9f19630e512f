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

``signoff run signoff/ephraim_tld.toml --release -j 6`` was started on that
rebuilt checkout of 2425e3d. Lock, size, structure and crossings had passed
when the run was stopped unfinished, to land the release; its outcome is not
recorded. With rtl and clock-skew open, the release bars cannot pass.
