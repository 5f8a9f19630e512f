Second clock tree
=================

The first routed layout (commit 1ae8294) met the skew target but not the
insertion delay: 474.8 ps against 380 ps at SS, with the sign-off run's
extracted parasitics. Its clock report traced the delay to the levels below
the taps. The trunk reached the taps in about 250 ps, but each of the 576
clock gates had a tree of its own about 150 ps below its tap, and the tree
builder padded every free register of a tap up to those gated branches.
These runs rebuilt the levels below the trunk on the same placed database.
Each was judged at the tree stage first, and the promising ones were routed
and measured with parasitics extracted from the routed database by the
extraction rules of the kit (``make clock-skew`` with that SPEF). All runs
used eight threads.

Levels below the tap
--------------------

The first change made every register exactly two cells below its tap. Free
registers were grouped, at most 12 within 15 um, and each group got a leaf
buffer. Each clock gate was copied once for every compact group of at most
eight of its registers, so that a copy drove its registers directly, like a
leaf buffer. The tree builder then worked only from each tap to its leaf
cells. Two faults showed at once. Taps had been placed in four fixed rows
across the band, so the registers in the channels between the banks and in
the port strip under the north edge hung on taps up to 216 um away, and the
tree builder's first level took up to 70 ps there. The tap means also
spread from 316 to 418 ps, so the delay buffers that balance them added up
to six stages.

The taps now stand where their sinks are. The leaf cells of each column
are split at the median of the wider side into four groups of equal count,
and further where a group is over 60 um across or holds over 50 leaf cells.
Each group gets a tap at its centre. Splitting by count across the whole
core, or giving the sinks' halves and columns equal counts, loaded some
column buffers with up to 16 taps and made those taps the latest (tap means
up to 441 ps), so the columns keep their equal widths.

The tree builder hung some leaf cells straight on the tap and others one
buffer down, which put 30 ps of skew inside a tap even with a 15 ps bound.
Each tap therefore drives its own branch buffers, at most 12 leaf cells
within 25 um each, and the tree builder has no work on the core clock.

Padding the taps
----------------

The taps still differ in load and wire, so the early ones are padded at
their outputs towards the latest tap's mean. At the tree stage the padding
overshot once routed: the placement estimate overstates the wires by about
a tenth but not the buffers, so the padded taps ended 20 to 30 ps after the
unpadded ones::

   chain 0 taps 26 mean of means 335.1 min 323.3 max 344.3
   chain 2 taps 40 mean of means 357.3 min 346.3 max 366.8
   chain 3 taps  7 mean of means 363.0 min 360.0 max 366.2

The tree stage now pads 70% of what a tap lacks, and the routing stage adds
the rest with the parasitics of the global routes, stages only added and
rounded down. A tap that lacks less than one stage gets a weaker tap buffer.

The copied clock gates
----------------------

With the copies, the routed database met every clock target (run 9 below),
but the equivalence check of the routed netlist did not end. Its search was
still at work after 1,800 s of its 3,600 s budget, with the registers behind
copied gates open, where the netlist of the first clock tree closed in one
minute. Registers paired one to one were refused at once, because a copied
clock gate is a register without a partner, and neither the clock gates
read as cells nor the settled mode closed within 900 s. A netlist without
copies closed in about a minute. The copies were therefore taken out again.
Each clock gate now stands one level above its own leaf buffers, where a
branch buffer stands above those of free registers. A gate with more
registers than one leaf buffer takes gets leaf buffers of twice the group,
so that it drives few of them.

Runs
----

Figures at SS, routed, with parasitics extracted from each routed database,
setup and hold from the routing step's report at both corners. Each row
keeps the changes of the rows above it. From the tenth row on the clock
gates are single again, and the last two rows are each a variant of the
eleventh, which is the flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion (ps)
     - Skew (ps)
     - Port flops from the mean (ps)
     - Setup (ps)
     - Hold (ps)
   * - first routed layout, commit 1ae8294 (sign-off run's parasitics)
     - 474.8
     - 59.8
     - 27.7
     - +21.6
     - +7.0 (FF)
   * - copied gates, four taps a column at the sinks, tree builder below the taps
     - 389.4
     - 55.3
     - 13.3
     - +13.3
     - +9.8
   * - padding in rounds towards a fixed target
     - 376.8
     - 59.5
     - 21.9
     - +4.8
     - +9.4
   * - at most 50 leaf cells a tap, padding to 90% of the estimate
     - 370.7
     - 63.4
     - 31.3
     - +15.3
     - +10.0
   * - tree builder bound to 15 ps below the taps
     - 371.9
     - 55.9
     - 30.3
     - +16.3
     - +7.8
   * - branch buffers of the flow in place of the tree builder
     - 385.5
     - 68.7
     - 18.2
     - +5.5
     - +7.8
   * - bank clock pins on branch buffers of their own
     - 374.4
     - 65.5
     - 17.8
     - +18.2
     - +7.5
   * - padding finished after global routing
     - 377.4
     - 57.6
     - 15.3
     - +8.3
     - +8.9
   * - padding stages rounded down, 20 ps a stage (copied gates: every clock target met, equivalence undecided)
     - 352.4
     - 49.6
     - 18.3
     - +20.0
     - +8.1
   * - single gates on the taps, above leaf buffers of 12 registers
     - 402.2
     - 91.4
     - 20.7
     - not measured
     - not measured
   * - wide gates with leaf buffers of 24 registers (the flow, commit ec81fcf)
     - 384.4
     - 77.9
     - 15.2
     - +23.3
     - +8.8
   * - wide gates with BUFx16f leaf buffers, banks on leaf buffers
     - 402.0
     - 76.1
     - 13.3
     - +4.4
     - +8.4
   * - wide gates driven from the column buffers, in place of a tap
     - 417.4
     - 115.7
     - not measured
     - -1.0
     - +2.4

What stays open
---------------

Insertion is 384.4 ps against 380 ps, and skew 77.9 ps against 60 ps, on
the layout of the flow. The latest registers are those of the four
labeller clock gates of 64 registers each, whose gate hangs 65 ps below its
tap and whose leaf buffers take 42 ps more; free registers are about 55 ps
below their taps. Three changes for those gates were tried after the copies
had to go: stronger leaf buffers for them (402.0 ps), a tap of their own
beside each such gate (tap means up to 415 ps after global routing, not
routed on), and each such gate driven straight from its column buffer in
place of a tap (417.4 ps). None beat the flow's 384.4 ps. The copies of the
gates met every clock target, and they stay the way to close the tree once
the equivalence proof can be made with them.

The run with the first tree's lone clock gates and the same balancing was
not made. The skew figure includes the banks' clock pins, which stand one
leaf cell early on purpose.
