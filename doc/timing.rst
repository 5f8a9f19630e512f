Timing summary
==============

The routed database of commit ec81fcf meets setup and hold in both modes at
every corner. The figures below come from the sign-off command's timing
checks on that database, each mode and corner timed alone, with parasitics
that the command extracts itself, 5% on-chip variation on the cells and 10%
on the macros, 20 ps of setup and 8 ps of hold uncertainty. The command ran
its layout and timing checks in one run (``--only`` with the slack, clocks,
electrical, constraint, power, drop, routing, LVS and equivalence checks),
whose row is in runs/signoff.csv.

Release 1.0 (commit 2425e3d, tag v1.0) carries this layout. The same
figures came from the whole sign-off run of ``make signoff`` from a clean
checkout of commit 257c68f (run record: third sign-off run), which rebuilt
this layout from the repository.
The command's release run on a clean checkout of 2425e3d gave the same
slack at every mode and corner (run record: third sign-off run, Release run).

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
     - +21.8
     - +18.1
   * - func
     - TT
     - +126.1
     - +9.6
   * - func
     - FF
     - +167.8
     - +5.0
   * - shift
     - SS
     - +310.6
     - +18.1
   * - shift
     - TT
     - +436.1
     - +9.6
   * - shift
     - FF
     - +506.9
     - +5.0

The slack check passed 48 of 48 items. Paths that touch a macro rest on
its typical-only view, so their figures are estimates.

Ten worst setup paths, func at SS
---------------------------------

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
   * - +21.8
     - ``g_chain[3].u_chain.u_labeller.stage[6][4]``
     - ``g_chain[3].u_chain.u_labeller.free_next[0]``
   * - +21.8
     - ``u_verifier.strip_read_slot[1]``
     - ``u_strip.g_bank[7].u_bank.u_macro/ce_in``
   * - +25.1
     - ``u_verifier.u_cells.pair_sum[2][3][1]``
     - ``u_verifier.u_cells.group_sum[2][9]``
   * - +25.3
     - ``g_chain[2].u_chain.u_labeller.next_member[1]``
     - ``g_chain[2].u_chain.u_labeller.label_dead[0][46]``
   * - +26.2
     - ``u_verifier.first_column[1]``
     - ``u_verifier.boundary[2][10]``
   * - +26.2
     - ``u_verifier.strip_read_slot[1]``
     - ``u_strip.g_bank[4].u_bank.u_macro/ce_in``
   * - +26.4
     - ``g_chain[3].u_chain.u_labeller.stage[6][4]``
     - ``g_chain[3].u_chain.u_labeller.free_next[1]``
   * - +26.8
     - ``g_chain[2].u_chain.u_labeller.pixel_count[0]``
     - ``g_chain[2].u_chain.u_labeller.g_run_entry[1].entry[6]``
   * - +29.2
     - ``g_chain[2].u_chain.u_labeller.next_member[1]``
     - ``g_chain[2].u_chain.u_labeller.label_dead[1][14]``
   * - +29.3
     - ``g_chain[2].u_chain.u_labeller.frame_open[0]``
     - ``g_chain[2].u_chain.u_labeller.free_next[1]``

The labeller's free-label and member paths and the verifier's strip reads
set the clock, as they did at placement.

Ports
-----

Port slacks count from the mean clock arrival at the block's registers, as
the budgets do (interface description, Port timing). Each row is the worst
port of its group in the functional mode.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Setup at FF (ps)
     - Hold at FF (ps)
   * - ``pix_`` inputs
     - +185.3 (``pix_data[3]``)
     - +36.3 (``pix_valid``)
     - +274.9
     - +6.5 (``pix_valid``)
   * - ``lamp_ready``
     - +47.2
     - +67.3
     - +167.8
     - +22.9
   * - ``lamp_`` outputs
     - +114.3 (``lamp_data[43]``)
     - +99.9 (``lamp_data[8]``)
     - +214.6
     - +54.0
   * - ``reg_`` inputs
     - +1,859.7 (``reg_wdata[30]``)
     - +18.1 (``reg_wdata[17]``)
     - +2,014.7
     - +5.0 (``reg_wdata[17]``)
   * - ``reg_`` outputs
     - +1,777.3 (``reg_ack``)
     - +198.3 (``reg_rdata[5]``)
     - +1,983.6
     - +96.8 (``reg_rdata[4]``)

Clock
-----

``make clock-skew`` on the same database, with the sign-off command's SS
parasitics, reads:

::

   FAIL: clk insertion 398.7 ps at g_chain[3].u_chain.u_labeller.members[20]$_DFF_P_/CLK, limit 380 ps
   FAIL: clk skew 81.3 ps, earliest 317.4 ps at g_chain[2].u_chain.u_labeller.g_table[1].u_table.u_macro/clk, limit 60 ps
   pass: 249 port registers, 0 off their clock's mean by over 30 ps, worst +13.5 ps at u_lamp_out.lamp_data[48]$_DFFE_PP_ (lamp_data[48])
   pass: 30 banks, 0 with negative hold at FF

Insertion and skew are open (clocking description, Budget). Timing itself
is met with the tree as built, since every check above times the real
clock arrivals.
