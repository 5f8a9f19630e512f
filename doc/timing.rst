Timing summary
==============

The routed database of release 1.3 meets setup and hold in both modes at
every corner, and hold by at least 10 ps, the margin kept for flat chip
timing. The figures below come from the sign-off command's timing checks on
that database, each mode and corner timed alone, with parasitics that the
command extracts itself, 5% on-chip variation on the cells and 10% on the
macros, 20 ps of setup and 8 ps of hold uncertainty. They are the figures
of the whole sign-off run of ``make signoff`` from a clean checkout of
commit 06a016d (run record: sixth sign-off run).

Release 1.2 had +20.0 ps of setup at SS and +12.1 ps of hold at FF (run
record: fifth sign-off run), release 1.1 +20.0 ps and +5.4 ps, and release
1.0 +21.8 ps and +5.0 ps.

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
     - +10.5
     - +32.1
   * - func
     - TT
     - +125.2
     - +20.1
   * - func
     - FF
     - +167.6
     - +11.0
   * - shift
     - SS
     - +423.7
     - +32.1
   * - shift
     - TT
     - +517.5
     - +20.1
   * - shift
     - FF
     - +567.9
     - +11.0

The slack check passed 48 of 48 items. Paths that touch a macro rest on
its typical-only view, so their figures are estimates.

Ten worst setup paths, func at SS
---------------------------------

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
   * - +10.5
     - ``g_chain[3].u_chain.u_labeller.u_write.g_slice[6].bits[1]``
     - ``g_chain[3].u_chain.u_labeller.u_write.g_slice[7].bits[9]``
   * - +10.7
     - ``g_chain[3].u_chain.u_labeller.u_write.g_slice[6].bits[1]``
     - ``g_chain[3].u_chain.u_labeller.u_write.g_slice[7].bits[1]``
   * - +11.3
     - ``u_normalizer.dividend[1][0]``
     - ``u_normalizer.u_divider.stage_remainder[0][1][0]``
   * - +13.2
     - ``g_chain[3].u_chain.u_labeller.u_write.g_slice[6].bits[1]``
     - ``g_chain[3].u_chain.u_labeller.u_write.g_slice[7].bits[0]``
   * - +14.8
     - ``g_chain[3].u_chain.u_labeller.u_write.g_slice[6].bits[1]``
     - ``g_chain[3].u_chain.u_labeller.u_write.g_slice[7].bits[8]``
   * - +17.7
     - ``g_chain[3].u_chain.u_labeller.u_write.g_slice[6].bits[1]``
     - ``g_chain[3].u_chain.u_labeller.u_write.g_slice[7].bits[3]``
   * - +19.0
     - ``g_chain[3].u_chain.u_labeller.u_write.g_slice[6].bits[1]``
     - ``g_chain[3].u_chain.u_labeller.u_write.g_slice[7].bits[10]``
   * - +19.0
     - ``g_chain[3].u_chain.u_labeller.u_write.g_slice[6].bits[1]``
     - ``g_chain[3].u_chain.u_labeller.u_write.g_slice[7].bits[4]``
   * - +22.0
     - ``g_chain[3].u_chain.u_labeller.u_write.g_slice[6].bits[1]``
     - ``g_chain[3].u_chain.u_labeller.u_write.g_slice[7].bits[2]``
   * - +22.1
     - ``u_pix_in.pixel_out[21]``
     - ``u_normalizer.red_product[15]``

The labeller's feature write register of chain 3 sets the clock: eight of
the ten worst paths run from bit 1 of its slice 6 into slice 7. The
normalizer's divider and its red product are the only other units among
the ten. The setup margin is half that of release 1.2 (+20.0 ps), because
the new layout placed and repaired these paths afresh.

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
     - +157.9 (``pix_data[24]``)
     - +55.8 (``pix_sof``)
     - +256.4 (``pix_data[23]``)
     - +14.6 (``pix_sof``)
   * - ``lamp_ready``
     - +44.1
     - +70.9
     - +167.6
     - +21.9
   * - ``lamp_`` outputs
     - +101.1 (``lamp_data[43]``)
     - +96.0 (``lamp_data[103]``)
     - +207.6 (``lamp_data[43]``)
     - +53.2 (``lamp_data[103]``)
   * - ``reg_`` inputs
     - +1,885.2 (``reg_we``)
     - +32.1 (``reg_wdata[22]``)
     - +2,025.6 (``reg_we``)
     - +15.3 (``reg_wdata[17]``)
   * - ``reg_`` outputs
     - +1,800.0 (``reg_ack``)
     - +187.3 (``reg_rdata[4]``)
     - +1,993.0 (``reg_ack``)
     - +90.1 (``reg_rdata[5]``)

The hold finish delays the first register of every data input to at least
16 ps of hold at its own extraction, which sign-off reads as +14.6 ps at
worst (``pix_sof``); ``pix_valid`` has +20.5 ps.

Clock
-----

``make clock-skew`` in the same run, with the sign-off command's SS
parasitics, read:

::

   pass: clk insertion 379.6 ps at g_chain[3].u_chain.u_labeller.u_members.g_slice[1].bits[0]$_DFF_P_/CLK, limit 380 ps
   pass: clk skew 50.2 ps, earliest 329.4 ps at g_chain[2].u_chain.u_labeller.g_table[1].u_table.u_macro/clk, limit 60 ps
   pass: 249 port registers, 0 off their clock's mean by over 30 ps, worst +12.4 ps at u_lamp_out.lamp_data[13]$_DFFE_PP_ (lamp_data[13])
   pass: 30 banks, 0 with negative hold at FF

Insertion counts from the clock pin at the southwest corner, and meets its
limit by 0.4 ps (clocking description, Budget).
