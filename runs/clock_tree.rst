First clock tree
================

These runs built the core clock tree on the placed design of four chains,
from the trunk script in ``flow/trunk.tcl`` and the tree builder below the
taps. Each was judged at the tree stage on placement estimates at SS, with
the ``report_clock_skew`` and ``report_checks`` output of ``flow/cts.tcl``
and the register arrivals that ``scripts/clock_skew.tcl`` reads. The first
run was a straight build of the plan. Its paths showed where the delay went,
and each later run changed only what the one before it had shown.

Trunk too deep, gated trees too late
------------------------------------

The first trunk had nine stages of LVT BUFx16f to 32 taps, with a repeater
at every branch point. The path to the latest register of a labeller read:

::

   75.33  419.83 v clk_trunk_entry/Y (BUFx16f_ASAP7_75t_L)
   43.86  463.69 v clk_trunk_root_1/Y (BUFx16f_ASAP7_75t_L)
   ...
   28.69  736.52 v clk_trunk_tap_29_1/Y (BUFx16f_ASAP7_75t_L)
   ...
   24.53  899.59 v g_chain[2].u_chain.u_labeller.u_out_front_gate.u_icg/GCLK
   ...
    0.33 1002.47 v g_chain[2].u_chain.u_labeller.out_first[9]$_DFF_P_/CLK

The trunk alone took 392 ps, and each short stage cost about 30 ps whatever
its wire, because M6 and M7 add little delay over 100 um. The clock pin sat
under the corner strip bank, so the first stage also dragged 88 um of wire
from the port's driver. Registers behind the 576 clock gates came 130 ps
after their neighbours, since each gated tree was balanced only within
itself. Hold repair then needed 14,015 buffers.

The trunk now has seven stages: a buffer beside the clock pin, which moved
to the mouth of the first south channel, three SLVT BUFx12f repeaters at
most 100 um apart, a stage to the middle of each half, a column buffer for
each of 16 columns and 64 taps in four rows across the band. Every tap sees
the same buffers and nearly the same wire.

Leaf trees padded to the gated branches
---------------------------------------

With the gated trees built first, the tree builder sees their delay and
hangs the clock gates near the top of each tap's tree. It then pads the free
registers of that tap up to the gated ones, with chains of single-fanout
buffers, so a tap with clock gates ends 100 to 180 ps later than a tap
without. Taps over the merge tables also held up to three times the mean
number of sinks. Sinks are now shared evenly among the taps, nearest pairs
first, and each tap whose latest register is early gets delay buffers at
its output, one for each 15 ps that it lacks.

.. list-table:: Clock arrival at the registers of ``clk``, SS, placement estimates
   :header-rows: 1

   * - Tree
     - Taps
     - Earliest (ps)
     - Latest (ps)
     - Hold buffers at the tree stage
   * - nine-stage LVT trunk, one call of the tree builder
     - 32
     - 380
     - 628
     - 14,015
   * - seven stages, gated trees first
     - 32
     - 326
     - 466
     -
   * - 64 taps, sinks shared over the eight nearest taps
     - 64
     - 315
     - 725
     -
   * - 64 taps, sinks shared over every tap
     - 64
     - 314
     - 518
     -
   * - as above, with delay buffers at the early taps
     - 64
     - 458
     - 532
     - 781

In the third run 943 sinks found their eight nearest taps full and went to
the emptiest tap, often far away, which made the latest arrival worse. The
last run is the one in the flow. Its clock report (``make clock-skew`` on
the tree database of commit 1358c05) reads:

::

   clk insertion 532.1 ps at g_chain[0].u_chain.u_eroder.u_buffer.rdata[0]$_DFF_P_/CLK, limit 380 ps
   clk skew 73.7 ps, earliest 458.4 ps at g_chain[0].u_chain.u_labeller.fold_flagged$_DFF_P_/CLK, limit 60 ps
   249 port registers, 0 off their clock's mean by over 30 ps, worst +27.6 ps at u_lamp_out.lamp_data[122]$_DFFE_PP_ (lamp_data[122])
   30 banks, 17 with negative hold at FF

What stays open
---------------

Insertion is 532 ps against 380 ps, and skew 73.7 ps against 60 ps. The
trunk reaches the taps in about 250 ps, within the plan's 290 ps, but a
gated branch takes about 150 ps below its tap (clock gate, then two levels
of its own tree) and the free registers are padded to it. Shorter gated
trees, clock gates cloned nearer their registers, or the free registers
left unpadded and the gated ones hung higher, are the next things to try.
Hold into the banks at FF is left to the hold repair at routing, which
works at both corners.
