Clocking
========

Ephraim-TLD has two clocks. ``clk`` runs everything but the register port
handshake, and ``reg_clk`` runs the register port's capture and acknowledge
flops beside its pins. The two are asynchronous, and the only paths between
them are the register port's crossings. The chip's clock spine delivers
``clk`` at the southwest corner, the corner farthest from most chains and
banks, so the core tree starts with a long balanced trunk.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - ``clk``
     - 0.689 ns (1.45 GHz)
     - 5.0 ns
     - core
   * - ``reg_clk``
     - ``reg_clk``
     - 4.0 ns (250 MHz)
     - 5.0 ns
     - register port handshake

Both modes use 20 ps of uncertainty for setup and 8 ps for hold. Timing uses
5% on-chip variation, and 10% on the SRAM macros, which
have a typical view only. Setup is signed off at SS (0.63 V, 100 C) and hold
at SS and FF.

Core tree
---------

Trunk
~~~~~

A placed trunk of strong buffers runs from the clock pin to the centre of
the band and branches from there as a balanced tree to the taps. The trunk
is balanced, so that every tap sees the same number of buffers and nearly
the same wire from the root. A gradient along the band is never left for
the leaves to absorb, because the skew target covers every register of the
core, and registers in neighbouring clusters talk to each other.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Place
   * - entry
     - BUFx12f SLVT
     - at the mouth of the first channel of the south row, the nearest rows
       to the clock pin at the southwest corner
   * - root, two repeaters
     - BUFx12f SLVT
     - at most 150 um apart, up the channel and along the band to its centre
   * - half
     - BUFx24 SLVT
     - middle of the west and the east half of the band
   * - column
     - BUFx16f SLVT, BUFx24 SLVT where a column has more than four taps
     - eight columns in each half, one sixteenth of the core width apart
   * - tap
     - BUFx24 SLVT, weaker where a tap is padded by less than one stage
     - at the centre of its group of leaf cells

The taps stand where the leaf cells are. The leaf cells of each column are
split, each time at the median of the wider side, into four groups of equal
count, and further where a group is more than 60 um across or holds more
than 50 leaf cells. Each group gets a tap at its centre. The channels
between the banks and the port strip under the north edge therefore get
taps of their own, and no tap reaches far.

A buffered stage of M6 and M7 costs about 35 ps per 100 um at SS, whatever
the span between 100 and 200 um, so the trunk is about as fast as its
length allows. The measurement (``make trunk-delay``, BUFx12f, BUFx16f and
BUFx24 in LVT and SLVT, spans of 50 to 250 um) gave the least delay per
100 um for SLVT BUFx12f at a 150 um span, 34.8 ps, against 35.8 ps at
100 um. Spans of 50 and 75 um cost 38 to 61 ps per 100 um, because a stage's
own delay dominates, and 250 um cost 39 to 47 ps, because the wire does.

Every clock net above the leaf buffers is routed on M6 and M7 only, with a
rule of double spacing at the least width: the clock pin's net, the trunk,
the padding at the taps, the tap nets, the branch nets and the nets from the
clock gates to their leaf buffers, for both clocks. The kit's M6 and M7 have
no 64 nm width, so the plan's double-width wire cannot be drawn. At the least
width a wire on the track next to a reserved track leaves a whole spacing
and more to a wire that the chip later places there. The flow finds these
nets from the clock pins down, as every clock net that drives a buffer, an
inverter or a clock gate, and only they carry the clock signal type, which
holds them to the two layers in routing. The leaf nets, from a leaf buffer
to its registers and from a bank's branch buffer to the bank's clock pin,
are routed as signal nets. The rule report counts shapes on reserved
tracks, wire of those clock nets off M6 and M7 beyond the pin via stacks,
and listed cells without padding. Every count must be zero.

Below the taps
~~~~~~~~~~~~~~

Below each tap every register is two cells deep:

.. list-table::
   :header-rows: 1

   * - Path
     - First cell below the tap
     - Second cell
   * - free register
     - branch buffer, BUFx16f SLVT, for at most 12 leaf buffers within 25 um
     - leaf buffer, BUFx6f SLVT, for at most 12 registers within 15 um
   * - gated register
     - its clock gate, ICGx3 SLVT, or ICGx5 SLVT where it drives two leaf
       buffers
     - leaf buffer of the gate, BUFx6f SLVT
   * - bank
     - branch buffer of its own, beside the clock pin
     - the bank's clock pin

No clock gate of the RTL drives more than twelve registers, the size of one
leaf group. A register wider than that stands behind a copied gate for each
slice of at most twelve bits (``tld_gated_register``), all with the same
enable, so every copy has its partner in the RTL and the equivalence proof
pairs them. Each gate stands at the centre of its leaf buffers, where a
branch buffer would stand for free registers, and it hangs on its tap
directly. A gated register is then as deep as a free one, and the tree
builder has nothing to pad. Its only work on the core clock is gone, and it
builds the small tree of ``reg_clk``.

Every cell below the taps is SLVT, like the trunk, because the two cells
below a tap took up to 120 ps in LVT against the 90 ps of the budget. They
are about 3,400 cells, and the SLVT share stays far below its limit.

A bank's clock pin is one leaf cell ahead of its registers, which helps the
hold of its inputs.

Taps still differ in load and wire. Each early tap is therefore padded with
delay buffers at its output, ahead of its branch buffers, towards the mean
arrival of the latest tap. The last of them is as strong as a tap, since it
drives the tap's net. A tap that lacks less than such a stage gets a weaker
tap buffer instead. Routing shortens the wires below their placement
estimate but not the delay buffers, so the tree stage pads only 70% of what
a tap lacks there, and the routing stage adds the rest with the wires of
the global routes. Stages are only added, and each count is rounded down.

Budget
~~~~~~

The budget at SS keeps 20 ps of the 380 ps target in hand.

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget at SS
     - Measured, routed (release 1.3)
   * - clock pin to tap outputs, trunk only
     - at most 270 ps
     - 221.9 to 257.8 ps at the tap inputs, 245.5 to 311.8 ps at the tap
       outputs, the latest where delay stages pad a tap
   * - tap output to the registers, two cells and their wires
     - at most 90 ps
     - 83.0 ps at the latest sink, a register behind a clock gate
   * - insertion, total, from the pin at the southwest corner
     - at most 360 ps
     - 379.6 ps, within the 380 ps target by 0.4 ps, not within the
       budget
   * - skew over every core register and macro clock pin
     - at most 60 ps
     - 50.2 ps
   * - trunk delay per 100 um, buffered M6 and M7
     - at most 42 ps (290 ps over 685 um)
     - 34.8 ps for SLVT BUFx12f at a 150 um span

The measured figures come from ``make clock-skew`` in the whole sign-off
run of ``make signoff`` from a clean checkout of commit 06a016d, with the
parasitics that the sign-off command extracted from the routed database
(run record: sixth sign-off run). The latest sink is a register behind a
labeller members gate of chain 3, 57.7 ps below its tap for the gate and
24.8 ps for its leaf buffer. The earliest is a labeller table macro's clock
pin, one cell below a tap that the balancing weakened, as banks are on
purpose. The clock pin at the corner cost about 12 ps against a pin at the
channel mouth, and the root's 150 um spacing won back about 10 ps (run
record: fourth clock tree).

The project's own script, ``make clock-skew``, measures insertion and skew,
since the sign-off command does not. For the latest and the earliest sink it
prints every cell from the tap down with its arrival, so each run shows
where the delay went. The run records of the clock tree (runs/) give the
runs that led here.

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers. The flops
at the ``pix_``, ``lamp_`` and ``reg_`` ports must therefore be clocked within
30 ps of the mean arrival of their clock. The pixel input flops need this for
hold as well, because the minimum input delay is 0 ps, and delay cells are
added on a pixel input only where the 30 ps is not enough.

``reg_clk`` has a small tree of its own beside the register pins. It serves
only the register side of the register interface.

Memories
~~~~~~~~

The clock pins of the SRAM macros join the register tree, not a separate
macro tree, so that a bank and its channel registers share their tap. Every
macro input needs more hold than a channel flop gives at FF:

.. list-table::
   :header-rows: 1

   * - Term
     - Value
   * - hold of a macro input, from its Liberty view
     - 50 ps
   * - with the 10% derate of the macros
     - 55 ps
   * - with the 8 ps hold uncertainty
     - 63 ps
   * - clock-to-output of a channel flop at FF
     - 37 to 53 ps
   * - shortfall with both clocked together
     - 10 to 26 ps

At eight chains this concerns 5,490 macro inputs, every address, data,
enable and write-enable pin of the 46 macros. The write masks of the queue
banks are tied to constants and need nothing.

.. list-table::
   :header-rows: 1

   * - Macro
     - Inputs each
     - Count
     - Inputs
   * - fakeram_256x128
     - 128 + 8 + 2 = 138
     - 16
     - 2,208
   * - fakeram7_256x34
     - 34 + 8 + 2 = 44
     - 16
     - 704
   * - fakeram7_256x256
     - 256 + 8 + 2 = 266
     - 8
     - 2,128
   * - fakeram_256x64
     - 64 + 8 + 2 = 74
     - 2
     - 148
   * - fakeram7_128x64
     - 64 + 7 + 2 = 73
     - 2
     - 146
   * - fakeregfile_64x64
     - 64 + 6 + 6 + 2 = 78
     - 2
     - 156
   * - total
     -
     - 46
     - 5,490

Two fixes fit within the targets. Clocking each bank at least 26 ps before
its channel registers covers every pin with no added cell. That offset is
set at FF, however, and a delay difference set at FF grows at SS, where the
60 ps skew target is judged, so it would take most of that target. Delay
cells cost at most 5,490 instances and 5,490 x 0.058 = 320 um2 of hold
buffers (HB1xp67), which the channels hold easily, and leave the skew target
whole.
The project uses both, within the skew target. A bank's clock pin is one
leaf cell, about 20 ps at SS, ahead of its registers, and hold repair adds
delay cells on the macro inputs for the rest.
Setup into the banks has room for them, since every input comes from a
register in the facing channel. Hold at FF after the clock tree is counted
per bank.

Crossings
---------

The register port crosses between ``reg_clk`` and ``clk`` with a level
request and done handshake.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Crossing
   * - request
     - ``reg_clk`` flop
     - core
     - two-flop synchronizer, reset to 0 by the core reset
   * - address, write enable, write data
     - ``reg_clk`` flops
     - core
     - qualified: stable from before request rises until done is seen
   * - done
     - core flop
     - register side
     - two-flop synchronizer, reset to 0 by the register reset
   * - read data
     - core flop
     - ``reg_rdata`` flops
     - qualified: stable from before done rises until request falls

The register side raises request, the core performs the access once and
raises done, the register side loads ``reg_rdata``, sets ``reg_ack`` and
lowers request, and the core then lowers done. After the register reset
ends, the port waits 4 ``reg_clk`` cycles before it takes a request, so that
the synchronized done shows the core's real level. A done still high from an
abandoned access must fall before the next request is taken. The resulting
behaviour at the ports is given in the interface description, Resets.

The constraints bound every crossing path. A qualified data path must
settle within one period of its capturing clock, because the synchronized
control signal takes at least that long to arrive. The synchronizers are
behind their own wrapper, and the crossing check is told which signals
qualify which data.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register side. Each is
asserted asynchronously and released through a two-flop synchronizer in its
own domain. Behind the synchronizer every unit uses a synchronous reset.
The core reset passes through one register per unit, placed near the unit,
so every unit leaves reset in the same cycle and the reset net has a whole
period to reach each unit. Only control state is reset. The clock of a
domain must run for at least four cycles during its reset.

Scan
----

Scan uses mux-D flops (SDFH), swapped in after the floorplan and stitched by
location after the first global placement.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - chains
     - 16
   * - chain 0
     - every scan flop of the ``reg_clk`` domain
   * - chains 1 to 15
     - the core flops, balanced in length at stitching
   * - left out
     - first stages of the synchronizers, and the reset synchronizers
   * - flop
     - SDFH, which has only QN, so every chain inverts at each flop
   * - clock gates
     - ICG cells behind a wrapper, test enable tied to ``scan_en``
   * - ``scan_en``
     - its own buffer tree
   * - port budget
     - 20% of the 5 ns shift period

No chain mixes the two clocks. Because every clock gate is enabled by
``scan_en``, every flop shifts in the ``shift`` mode. The scan shift
simulation loads and unloads every chain and allows for the inversion at
each flop.
