Sixth sign-off run: release 1.3
================================

``make signoff`` ran once, as one command, from a fresh clone of commit
06a016d with an empty build folder. The command ran at four jobs with ``--record``. The whole run took about
100 minutes: layout to GDS 170 s, hand-off views 72 s, the sign-off command
5,570 s, the project's checks about 45 s. The rebuilt finished DEF had the
same checksum as the one in the working build that the trial checks, the
picture and the integration tables were taken from.

A first start of the run from a clone outside the project's folder was
stopped after a few minutes, because its lock check found no locked limits
to compare (``N/A lock``). The run above compared them (``PASS lock``).

Verdict of the command::

   SIGNOFF PASS ephraim_tld: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Checks of note: rtl PASS, 7 of 7 items, one compare point of 95,591 resting
on 20,000 random cycles (``u_verifier.boundary[0][10]``), 0 differences in
64 random runs; equiv, lvs, routing, macros 27 of 27, slack 48 of 48 and
ir 2 of 2 PASS; bench 16 of 16 runs at 1.4514 Gpixel/s; gate simulation 24
of 24; coverage 98.48% of lines and 97.16% of branches; mutants 96.67%
caught (29 of 30) and 100% in control logic (20 of 20); DRC PASS with no
marker beyond the 123,428 stock markers in 16 rules on its 198 windows of
988. ``record`` wrote its 14 figures to runs/signoff.csv.

The surviving mutant::

   survivor 12 (all): rtl/tld_gated_register.sv:32: g_chain[0].u_chain.u_labeller.u_write.g_slice[7].bits[9] stuck at 0

It holds bit 21 of a blob's strong-pixel sum at 0, which no reported blob
can show (fourth sign-off run and mutant proof records).

Figures: setup +10.5 ps at SS in the functional mode, +423.7 ps in shift;
hold +32.1 ps at SS, +20.1 ps at TT, +11.0 ps at FF; static IR drop 2.95%
on VDD and 1.77% on VSS; workload power 267.2 mW (38.2 mW of it the clock
tree); cell area 21,863.7 um2; 139,923 cells placed; die 93,825.0 um2
(374.058 x 250.83 um); wire 1,323,270 um; 115,973 synthesized cells; the
command's clock skew 43.2 ps and port skew 19.4 ps; clock latency 333.9 ps
at SS.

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
     - passed (utilization 61.99%, 30 macros, 16 chains, clock pin at the
       corner)
   * - four-state
     - FOUR-STATE PASS on the RTL and the synthesized netlist
   * - scan shift
     - SCAN PASS, 16 chains, longest 2,020
   * - rule report
     - 0, 0, 0, 0 over 1,394 clock nets above the leaf buffers
   * - SLVT share
     - 3.2% (4,499 of 139,923 logic cells)
   * - spare islands
     - SPARES PASS, 171 islands, 2,565 cells, none connected
   * - clock skew
     - passed, see below

::

   pass: clk insertion 379.6 ps at g_chain[3].u_chain.u_labeller.u_members.g_slice[1].bits[0]$_DFF_P_/CLK, limit 380 ps
   pass: clk skew 50.2 ps, earliest 329.4 ps at g_chain[2].u_chain.u_labeller.g_table[1].u_table.u_macro/clk, limit 60 ps
   clock: clk trunk to 115 taps, tap inputs 221.9 to 257.8 ps, tap outputs 245.5 to 311.8 ps
   pass: 249 port registers, 0 off their clock's mean by over 30 ps, worst +12.4 ps at u_lamp_out.lamp_data[13]$_DFFE_PP_ (lamp_data[13])
   pass: 30 banks, 0 with negative hold at FF

The latest sink hangs below a members clock gate of the chain 3 labeller:

::

   296.6 ps           BUFx24_ASAP7_75t_SL      clk_trunk_tap_8_7
   354.4 ps (+57.7)   ICGx5_ASAP7_75t_SL       g_chain\[3\].u_chain.u_labeller.u_members.g_slice\[1\].u_gate.u_icg
   379.2 ps (+24.8)   BUFx6f_ASAP7_75t_SL      g_chain\[3\].u_chain.u_labeller.u_members.g_slice\[1\].u_gate.u_icg_leaf0
   379.6 ps (+0.4)    sink

Insertion meets its limit by 0.4 ps only. The finishing stage's own
extraction had read 369.1 ps on the same database, so the sign-off
parasitics read the clock about 10 ps later than it, where release 1.1 saw
8 ps. The budget's 20 ps in hand is not kept.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (b57a262)
     - Release 1.3 (06a016d)
   * - clock pin
     - south edge, x = 40.656 um
     - south edge, x = 0.976 um
   * - clock nets on M6 and M7 with the trunk rule
     - 23
     - 1,394
   * - insertion, skew (ps)
     - 367.5, 47.6
     - 379.6, 50.2
   * - setup at SS, hold at FF (ps)
     - +20.0, +5.4
     - +10.5, +11.0
   * - IR drop VDD, power
     - 2.95%, 266.2 mW
     - 2.95%, 267.2 mW
   * - cells placed, die
     - 136,510, 93,797.9 um2
     - 139,923, 93,825.0 um2

Not run: the command's release run (``--release``) on release 1.3, and DRC
draws with other seeds.
