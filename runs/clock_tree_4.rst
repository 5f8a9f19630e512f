Fourth clock tree: root at the corner, trunk rule to the leaf buffers
====================================================================

Releases 1.1 and 1.2 measured insertion from a clock pin on the south edge
at x = 40.656 um, at the mouth of the first south channel, 40.7 um from the
southwest corner where the chip's spine delivers the root. The floorplan
check accepted the pin anywhere within 62 um of the corner. The trunk rule,
M6 and M7 with double spacing, held only the 23 nets from the root to the
tap inputs. The padding chains, tap nets, branch nets and the nets from the
clock gates to their leaf buffers were signal nets on M2 to M7, and the rule
report, which found the trunk by its rule, did not count them.

Changes
-------

- ``clk`` stands on M7 on the south edge at x = 0.976 um. Its net runs on M6
  and M7 over the first strip bank to the entry buffer, which stays at the
  mouth of the first channel, the nearest rows to the corner.
- Every clock net that drives a buffer, an inverter or a clock gate, found
  by a walk from both clock pins, carries the clock type and the trunk rule.
  The rule report finds its nets by the same walk. The floorplan check holds
  ``clk`` within 2 um of the corner.
- The root's repeaters stand at most 150 um apart instead of 100 um, the
  span with the least delay per 100 um in the trunk measurement. The root
  has two repeaters instead of three.

Trials
------

All trials used the synthesized netlist of the RTL before the frame bound,
THREADS=8. Figures are from ``scripts/clock_skew.tcl`` on the routed
database with the router's extraction, which read release 1.1 about 8 ps
earlier than the sign-off parasitics did (359.3 against 367.5 ps).

.. list-table::
   :header-rows: 1

   * - Layout
     - Insertion (ps)
     - Skew (ps)
     - Tap inputs (ps)
     - Nets on M6 and M7
   * - pin at the channel mouth (release 1.1 flow)
     - 359.3
     - 47.6
     - 215.7 to 251.3
     - 23
   * - pin at the corner, every net above the leaf buffers on M6 and M7
     - 371.5
     - 47.6
     - 224.0 to 258.2
     - 1,272 at the tree, 1,333 after routing
   * - as above, root repeaters 150 um apart
     - 361.4
     - 51.2
     - 216.4 to 249.3
     - 1,325

The corner cost about 12 ps: the block's input driver (BUFx4 in the
constraints) now charges 14 fF of wire and the entry buffer's input, and
its output took 21.2 ps against 8.8 ps before. Moving the branch and gate
nets to M6 and M7 changed the delay below the taps by less than a
picosecond (+43.5 and +26.7 ps for the branch and leaf stages at the latest
sink, against +41.0 and +26.0 ps), because the cells dominate there. The
wider root spacing won back 10 ps on every tap.

The second trial also showed a hazard of the route stage. With its hold
margin raised from 10 to 16 ps, the repair padded scan enable pins, whose
setup against the core clock is far negative while ``scan_en`` is free, and
the setup repair that followed left -168 ps at SS. The margin went back to
10 ps, and a finishing stage on the routed database adds the rest (run
record of the hold finish below).

Hold finish
-----------

The finishing stage runs the engineering change script on the routed
database with a hold repair to 13 ps on extracted wires. Its first run
stopped because the repair had shifted 6, then 11, base cells aside while
placing buffers, although cell moves were off. The script now puts every
base cell back in its place before the new cells are legalized. On the
last trial it added 166 buffers, and FF hold went from 4.8 to 11.1 ps, with
setup +23.6 ps at SS and no router violations.

First layout of the new RTL
---------------------------

The first full build with the frame bound in the RTL (116,003 synthesized
cells) gave, with the finishing stage's parasitics:

::

   clk insertion 369.1 ps at g_chain[3].u_chain.u_labeller.u_members.g_slice[1].bits[0]$_DFF_P_/CLK, limit 380 ps
   clk skew 48.2 ps, earliest 320.9 ps at g_chain[2].u_chain.u_labeller.g_table[1].u_table.u_macro/clk, limit 60 ps
   clk trunk to 115 taps, tap inputs 216.3 to 250.5 ps, tap outputs 239.9 to 303.0 ps
   eco: final: setup 6.1 ps at SS, hold 24.5 ps at slow, hold 16.2 ps at typical, hold 10.2 ps at fast

The rule report gave 0 on all four counts over 1,394 clock nets above the
leaf buffers, the same 1,394 nets that carry the clock type. The sign-off
figures of the release are in the sign-off run records.
