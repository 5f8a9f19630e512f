First whole sign-off run
========================

The first whole run of the sign-off command judged the routed layout of
commit 1ae8294, in both modes at SS, TT and FF, with the bench of that
commit. It took 129 minutes at six cores. Its summary:

::

   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        48 of 48 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  macros       27 of 27 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   FAIL  rtl          5 of 6 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      0 of 2 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL ephraim_tld (not signed off): 26 passed; failed: rtl, record; open: mutants

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS, functional and shift
     - +21.6 ps, +319.7 ps
   * - hold slack, SS and FF, both modes
     - +20.6 ps, +7.0 ps
   * - clock skew and port skew, as the command measures them
     - 54.9 ps, 27.8 ps
   * - mean clock arrival at the registers of ``clk``, SS
     - 421.6 ps
   * - power, workload run (estimate, the macros' by their views)
     - 262.7 mW, of which 185.8 mW in the macros
   * - static IR drop
     - 2.93% (20.5 mV) on VDD, 1.81% on VSS
   * - placed cells, cell area, utilization with macros and taps
     - 140,514, 21,938 um2, 67.6%
   * - router violations, DRC markers beyond stock blocks'
     - 0, 0 (120,976 stock markers, 198 of 988 windows)

An earlier run on the layout of commit 1358c05, stopped before its end,
had failed the electrical check: 15 register port inputs reached logic with
no buffer between. The flow now buffers every port before repair, and that check
passed here.

What failed, and what followed
------------------------------

``rtl`` compared the routed netlist with the RTL register by register:

::

   fail registers: 11 of 30926 registers' next states differ from the RTL:
       u_normalizer.pixel_out[55], u_normalizer.stream[10], u_normalizer.stream[2], ...
   note: 1 registers of the final netlist have no partner: u_pix_in.pixel_out[59]

The RTL as the check reads it has no register for the stream bit that the
input stage hands to the normalizer, so the normalizer's stream pipeline
behind it found no partner one to one. The netlist keeps that register,
and the equivalence check proves the routed netlist equal to the RTL
(``make equiv EQUIV_NETLIST=build/flow/final.v``: EQUIVALENT). The stream
pipeline was then listed under ``[[retimed]]``, and the rtl check alone on
the same layout passed, with one compare point of 95,447 resting on 20,000
random cycles. That entry was later removed, because synthesis had moved no
register (run record of the rtl check).

``mutants`` ran with the bench of commit 1ae8294 and caught 21 of 30 in
all and 13 of 20 in control. The bench of commit 0e7ea8c catches 27 of 30
and 17 of 20, and that check passed in the CI run of commit f763157.

``record`` found no row in runs/signoff.csv, because this run was made
without ``--record``. ``make signoff`` now records its whole run.

Not judged here: the project's own targets (insertion delay, skew, rule
report, SLVT share), which the command does not measure. Their figures are
in the README's status table.
