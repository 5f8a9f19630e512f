Timing summary
==============

The routed database of release 1.2, the first ECO (spares and hold margin)
on the routed database of release 1.1, meets setup and hold in both modes at
every corner, and hold by at least 10 ps, the ECO's goal. The figures below come
from the sign-off command's timing checks on that database, each mode and
corner timed alone, with parasitics that the command extracts itself, 5%
on-chip variation on the cells and 10% on the macros, 20 ps of setup and
8 ps of hold uncertainty. They are the figures of the whole sign-off run of
``make signoff`` from a clean checkout of commit 67ee50b (run record: fifth
sign-off run).

Release 1.1 had +20.0 ps of setup at SS and +5.4 ps of hold at FF (run
record: fourth sign-off run), and release 1.0 +21.8 ps and +5.0 ps (run
record: third sign-off run).

Worst slack
-----------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +20.0
     - +31.7
   * - func
     - TT
     - +113.1
     - +19.8
   * - func
     - FF
     - +154.7
     - +12.1
   * - shift
     - SS
     - +376.6
     - +31.7
   * - shift
     - TT
     - +482.9
     - +19.8
   * - shift
     - FF
     - +538.5
     - +12.1

The slack check passed 48 of 48 items. Paths that touch a macro rest on
its typical-only view, so their figures are estimates.

Ten worst setup paths, func at SS
---------------------------------

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
   * - +20.0
     - ``g_chain[0].u_chain.u_labeller.back_addr[0][6]``
     - ``g_chain[0].u_chain.u_labeller.u_write.g_slice[5].bits[10]``
   * - +20.5
     - ``u_verifier.u_cells.cell_sum[180]``
     - ``u_verifier.u_cells.cell_sum[192]``
   * - +20.8
     - ``g_chain[3].u_chain.u_labeller.update_pipe[2][54]``
     - ``g_chain[3].u_chain.u_labeller.u_write.g_slice[7].bits[4]``
   * - +20.9
     - ``g_chain[2].u_chain.u_labeller.back_addr[1][1]``
     - ``g_chain[2].u_chain.u_labeller.u_write.g_slice[7].bits[11]``
   * - +22.3
     - ``g_chain[0].u_chain.u_labeller.back_addr[0][6]``
     - ``g_chain[0].u_chain.u_labeller.u_write.g_slice[5].bits[9]``
   * - +23.2
     - ``g_chain[2].u_chain.u_labeller.back_addr[1][1]``
     - ``g_chain[2].u_chain.u_labeller.u_write.g_slice[7].bits[9]``
   * - +24.1
     - ``g_chain[0].u_chain.u_labeller.back_addr[0][6]``
     - ``g_chain[0].u_chain.u_labeller.u_write.g_slice[4].bits[11]``
   * - +24.4
     - ``g_chain[1].u_chain.u_labeller.back_addr[1][0]``
     - ``g_chain[1].u_chain.u_labeller.u_write.g_slice[5].bits[3]``
   * - +24.5
     - ``g_chain[2].u_chain.u_labeller.line_open``
     - ``g_chain[2].u_chain.u_labeller.free_next[2]``
   * - +24.5
     - ``g_chain[3].u_chain.u_labeller.update_pipe[2][54]``
     - ``g_chain[3].u_chain.u_labeller.u_write.g_slice[7].bits[5]``

The labeller's feature update now sets the clock, in every chain. Its paths
run from the address compare of the write-back forwarding, or from the last
update stage, through the box compares and sums of the record into the
feature write register. The verifier's cell sums and the labeller's
free-label search are the only other units among the ten. The ECO's hold
buffers left these paths as they were, within 0.2 ps.

Ports
-----

Port slacks count from the mean clock arrival at the block's registers, as
the budgets do (interface description, Port timing). Each row is the worst
port of its group in the functional mode. The figures are the worst slack of each group among
the command's own timing facts of each corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Setup at FF (ps)
     - Hold at FF (ps)
   * - ``pix_`` inputs
     - +159.7 (``pix_data[27]``)
     - +48.7 (``pix_data[5]``)
     - +260.5 (``pix_data[27]``)
     - +17.1 (``pix_eof``)
   * - ``lamp_ready``
     - +37.7
     - +94.3
     - +154.7
     - +40.0
   * - ``lamp_`` outputs
     - +121.5 (``lamp_data[22]``)
     - +85.1 (``lamp_data[103]``)
     - +223.8 (``lamp_data[22]``)
     - +44.6 (``lamp_data[103]``)
   * - ``reg_`` inputs
     - +1,954.6 (``reg_wdata[30]``)
     - +31.7 (``reg_wdata[22]``)
     - +2,063.5 (``reg_wdata[30]``)
     - +15.2 (``reg_wdata[1]``)
   * - ``reg_`` outputs
     - +1,823.8 (``reg_rdata[19]``)
     - +166.0 (``reg_rdata[4]``)
     - +2,006.7 (``reg_rdata[19]``)
     - +77.9 (``reg_ack``)

The ECO delayed the first register of every data input to at least 16 ps of
hold at its own extraction, which sign-off reads as +15.2 ps at worst.
``pix_valid``, +13.2 ps in release 1.1, is now +21.9 ps.

Clock
-----

``make clock-skew`` on the routed database of release 1.1 (commit b57a262),
with the sign-off command's SS parasitics, read the lines below. The ECO
added no clock cell and moved none, and the run of release 1.2 was stopped
before this check, so it was not read again:

::

   pass: clk insertion 367.5 ps at g_chain[3].u_chain.u_labeller.u_fold.g_slice[6].bits[0]$_DFF_P_/CLK, limit 380 ps
   pass: clk skew 47.6 ps, earliest 319.9 ps at g_chain[0].u_chain.u_labeller.g_table[0].u_table.u_macro/clk, limit 60 ps
   pass: 249 port registers, 0 off their clock's mean by over 30 ps, worst -17.4 ps at u_lamp_out.lamp_data[122]$_DFFE_PP_ (lamp_data[122])
   pass: 30 banks, 0 with negative hold at FF

Insertion and skew are met (clocking description, Budget).
