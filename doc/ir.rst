IR drop summary
===============

The static drop of the routed database of release 1.1 stays within the
specification's 3% on each rail. The figures come from the sign-off
command's power and drop checks in the whole sign-off run of ``make
signoff`` from a clean checkout of commit b57a262 (run record: fourth
sign-off run), whose row is in runs/signoff.csv. The power is the
testbench's workload run on the routed netlist at the typical corner, with
the macros' fixed power added (power description, Macro power), and the
supplies are ideal on the 18 M9 pin straps of each net.

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop
     - Share of the 3% limit
     - Worst point
   * - VDD
     - 2.95% (20.7 mV of 0.7 V)
     - 98%
     - ``u_cand_queues.g_queue[1].u_queue.u_macro`` at (172.164, 182.064) um
   * - VSS
     - 1.77% (12.4 mV)
     - 59%
     - ``u_cand_queues.g_queue[1].u_queue.u_macro`` at (172.164, 182.064) um

The command's lines:

::

   drop/VDD  2.953 % (at most 3), 20.7 mV at u_cand_queues.g_queue[1].u_queue.u_macro (172.164, 182.064)
   drop/VSS  1.7747 % (at most 3), 12.4 mV at u_cand_queues.g_queue[1].u_queue.u_macro (172.164, 182.064)
   total     266.2 mW on the run test=workload, mode func, corner TT

Of the 266.2 mW, 185.8 mW is the macros' fixed power and 37.3 mW the clock
tree, against 263.0 mW and 34.1 mW in release 1.0. The clock tree of
release 1.1 has 240 more clock gates and 218 more leaf buffers. The macro power rests on the specification's figures and the macros'
typical-only views, so the drop is an estimate in that part.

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
at 263.0 mW, and the larger clock tree of release 1.1 moved it to 2.95%,
still within the limit, so the grid was left as it was. More clock
or macro power would need more M5 straps over the queue banks, never a
looser limit. The chip's own grid adds its drop to the block's (integration
notes, Supplies).
