Third clock tree
================

Release 1.0 missed the clock targets at SS: 398.7 ps of insertion against
380 ps and 81.3 ps of skew against 60 ps, with the sign-off run's
parasitics. Its clock report put the latest sink behind a labeller members
gate of 64 registers::

   clock: clk latest sink g_chain[3].u_chain.u_labeller.members[20]$_DFF_P_/CLK, from its tap down:
       285.3 ps           BUFx24_ASAP7_75t_SL      clk_trunk_tap_8_7
       351.9 ps (+66.7)   ICGx5_ASAP7_75t_L        g_chain\[3\].u_chain.u_labeller.u_members_gate.u_icg
       395.1 ps (+43.2)   BUFx12f_ASAP7_75t_L      g_chain\[3\].u_chain.u_labeller.u_members_gate.u_icg_leaf2
       398.7 ps (+3.6)    sink

Each gate of more than one leaf group drove stronger leaf buffers across up
to 60 um, so its registers hung about 107 ps below the tap, where a free
register hangs about 55 ps below. Copies of those gates made by the flow had
met every clock target but left the equivalence proof undecided (second
clock tree record), because a copy had no partner in the RTL.

Gates copied in the RTL
-----------------------

The RTL now copies every clock gate of more than twelve registers, the size
of one leaf group. ``tld_gated_register`` takes a register of any width and
gives each slice of at most twelve bits a ``tld_clock_gate`` of its own,
with the gate's one enable. The labeller's members, fold, feature write,
update and run queue entries, output items, frame limits and run-table data
use it. Synthesis kept every copy apart:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Clock gates
     - Registers per gate
     - Registers
     - Cells
   * - release 1.0 (commit 2425e3d)
     - 576
     - 512 of 6, 20 of 32, 8 of 56, 24 of 58, and four each of 64, 75 and 96
     - 30,390
     - 115,265
   * - copied gates (commit a0689e2)
     - 816
     - 512 of 6, 36 of 10, 156 of 11, 112 of 12
     - 30,390
     - 115,489

Each copy then gets the structure of the small gates: the gate hangs on its
tap and drives one leaf buffer, or two where its registers lie more than
15 um apart (948 leaf buffers below the 816 gates). The equivalence proof of
the synthesized netlist took 43 s and that of the routed netlist 49 s, both
EQUIVALENT, because every copy has its partner in the RTL.

The enables now drive up to eight gate inputs. Synthesis met the clock
within 3 ps by its estimate (2 ps for release 1.0). On the last layout below,
timed with the SS parasitics of the sign-off command, the worst gating check
of a copied gate has +38.3 ps of setup, at a run queue entry whose enable
drives six pins, and that of the single merge-table gates +43.8 ps. A query
of the routed database found the test enable of all 816 gates driven from
``scan_en`` through buffers only, and the scan shift check passed through
all 16 chains, copies' registers included. These two readings were made
once with short scripts that are not kept in the project.

Faster cells below the taps
---------------------------

With the copies alone, insertion was 387.4 ps and skew 58.1 ps. The latest
register was then a free one, under a tap that the balancing had weakened
to BUFx8::

   clock: clk latest sink g_chain[2].u_chain.u_labeller.label_dead[1][8]$_DFFE_PP_/CLK, from its tap down:
       305.0 ps           BUFx8_ASAP7_75t_SL       clk_trunk_tap_15_6
       354.6 ps (+49.7)   BUFx16f_ASAP7_75t_L      clk_branch_15_6_0
       386.5 ps (+31.9)   BUFx6f_ASAP7_75t_L       clk_leaf_2064
       387.4 ps (+0.9)    sink

The trunk reached the tap inputs in 225 to 249 ps, within its budget, and
the two cells below each tap took 80 to 120 ps, against 90 ps in the
budget. The branch and leaf buffers and the clock gates are now SLVT, like
the trunk. That moves every register about 20 ps earlier and the banks,
which hang one cell below the tap, about half as much, so insertion and
skew both fall. The cells below the taps are about 3,400 of 136,000 logic
cells, and the SLVT share rose from 0.2% to 3.3% against 35%.

Runs
----

Clock figures are from ``make clock-skew`` on the routed database with the
SS parasitics that the sign-off command extracted from it (``--only slack``
for the first and third, ``--only parasitics`` for the second). Setup and
hold are the routing step's, with the router's extraction, and the rows name
the change that each added to the one above.

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion (ps)
     - Skew (ps)
     - Port flops from the mean (ps)
     - Setup (ps)
     - Hold (ps)
   * - release 1.0, commit 2425e3d
     - 398.7
     - 81.3
     - 13.5
     - +23.3
     - +8.8
   * - gates copied in the RTL (commit a0689e2)
     - 387.4
     - 58.1
     - 22.8
     - +7.6
     - +10.3
   * - and SLVT cells below the taps (commit eedd12a)
     - 366.9
     - 47.2
     - 17.4
     - +8.9
     - +5.8
   * - and a hold margin of 10 ps (flow of commit 4471ef5)
     - 367.5
     - 47.6
     - 17.4
     - +8.6
     - +10.0

On the second layout the sign-off slack check (``--only
slack,electrical,clocks``) passed, but with +0.6 ps of hold at FF, on
``reg_addr[6]`` into its port flop, whose ``reg_clk`` leaf is 11 ps later than
the mean arrival that the input delay counts from. The routing step had
repaired hold with a 5 ps margin on the router's estimate, which read that
path 5 ps better than the sign-off extraction. With a 10 ps margin the
repair added 314 hold buffers, and the sign-off slack check gave:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, func SS (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
   * - release 1.0
     - +21.8
     - +18.1
     - +9.6
     - +5.0
   * - SLVT cells below the taps, 5 ps hold margin
     - +19.3
     - +7.9
     - +3.5
     - +0.6
   * - 10 ps hold margin
     - +20.0
     - +17.0
     - +9.5
     - +5.4

On the last layout the trunk reaches the tap inputs in 222.4 to 258.4 ps
and the tap outputs in 246.5 to 299.8 ps. The latest tap outputs are those
of the 43 taps that the balancing weakened to BUFx8 instead of padding them,
so the trunk's own budget of 270 ps holds only for the unweakened taps. Bank
hold at FF is met on all 30 banks, and ``make rule-report`` gives 0 on every
count.

A power and IR run (``--only power,ir``) started on the layout with the
copies alone, and the flow wrote the next layout over it while it ran. It
gave 2.95% on VDD and 263.0 mW, against 2.93% for release 1.0, but it is not
a figure of either layout. The whole sign-off run of the release gives the
figure of the final layout.
