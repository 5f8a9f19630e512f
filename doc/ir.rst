IR drop summary
===============

The static drop of the routed database of release 1.3 stays within the
specification's 3% on each rail. The figures come from the sign-off
command's power and drop checks in ``make signoff`` from a clean checkout
of commit 06a016d (run record: sixth sign-off run). The power is the
testbench's workload run on the routed netlist at the typical corner. For
each macro the command takes the power that its Liberty view gives under
the workload and adds the specification's fixed figure (power description,
Macro power), and the supplies are ideal on the 18 M9 pin straps of each
net.

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop
     - Share of the 3% limit
     - Worst point
   * - VDD
     - 2.95% (20.6 mV of 0.7 V)
     - 98%
     - ``u_cand_queues.g_queue[1].u_queue.u_macro`` at (172.164, 182.064) um
   * - VSS
     - 1.77% (12.4 mV)
     - 59%
     - ``u_cand_queues.g_queue[1].u_queue.u_macro`` at (172.164, 182.064) um

The drop analysis of each rail in that run reported:

::

   VDD  Worstcase IR drop: 2.06e-02 V   Percentage drop  : 2.95 %
   VSS  Worstcase IR drop: 1.24e-02 V   Percentage drop  : 1.77 %

The workload power is 267.2 mW, against 266.2 mW in releases 1.1 and 1.2
and 263.0 mW in release 1.0. Of it, 185.8 mW is the macros': the fixed
57 mW of the 30 macros and 128.8 mW that their views give under the
workload. The clock takes 38.2 mW and leakage 4.09 mW. The more clock wire
on M6 and M7 and the frame count add about 1 mW, and the drop stayed at
2.95% and 1.77%. The macro power rests on the specification's figures and
the macros' typical-only views, so the drop is an estimate in that part.

The worst drop sits at the two candidate queue banks, which stand in the
south and the north macro row at x = 168 to 176 um, beside the cascade
banks. They are the narrowest macros (8.36 um), so the fewest M5 straps
cross them, and they draw their 1.5 mW each through those
few straps and the M4 pins below. The grid that holds the drop there is:

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
   * - M1, M2
     - rails of 18 nm along every row
   * - M5
     - 0.12 um straps, VDD and VSS 1.92 um apart, a pair every 3.84 um,
       between reserved M7 tracks, over the whole core and the macros
   * - M6, M7
     - via stacks from M5 to M8 only, off the reserved tracks
   * - M8
     - 1.6 um straps, a VDD and VSS pair every 10.24 um
   * - M9
     - 1.6 um straps, a VDD and VSS pair every 20.48 um, the block's pins

The drop on VDD uses 98% of the block's limit. It was 2.93% in release 1.0,
at 263.0 mW, and 2.95% in releases 1.1, 1.2 and 1.3, so the grid was left
as it was. More clock
or macro power would need more M5 straps over the queue banks, never a
looser limit. The chip's own grid adds its drop to the block's (integration
notes, Supplies).
