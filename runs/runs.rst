Run table
=========

Each row is one run of the flow. Times are at the slow corner. Figures are
empty where the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Chains
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - first synthesis
     - 8
     - synthesis
     -
     -
     -
     -
     -
     -
   * - trial placement
     - 8
     - placement
     - -315
     - -1,712
     - -4
     - 343 edges over adjusted capacity at a trial global route, none over real
     -
     - 67% utilization
   * - placement 1
     - 2
     - placement
     - -80
     - -13.1
     - -4
     -
     -
     - 17,473
   * - placement 2
     - 4
     - placement
     - -16
     - -0.019
     - -4
     -
     -
     - 20,424
   * - clock tree, nine-stage LVT trunk (trial)
     - 4
     - clock tree
     - -6
     - -0.057
     - +10
     -
     -
     -
   * - first route (trial)
     - 4
     - detailed route
     -
     -
     -
     - 0
     - 26
     -
   * - routing, commit 1358c05
     - 4
     - GDS
     - 0
     - 0
     - +10
     - 0
     - 0
     -
   * - routing, commit 1ae8294
     - 4
     - GDS, whole sign-off run
     - 0
     - 0
     - +9
     - 0
     - 0
     - 21,938
   * - second clock tree with copied clock gates (trial)
     - 4
     - detailed route
     - 0
     - 0
     - +8
     - 0
     - 0
     -
   * - second clock tree, commit ec81fcf
     - 4
     - GDS, sign-off layout and timing checks
     - 0
     - 0
     - +5
     - 0
     - 0
     - 21,356
   * - make signoff from a clean checkout, commit 257c68f (release 1.0)
     - 4
     - GDS, whole sign-off run
     - 0
     - 0
     - +5
     - 0
     - 0 on 198 windows
     - 21,356
   * - release run (``--release``), commit 2425e3d (release 1.0)
     - 4
     - GDS, whole sign-off run in release mode
     - 0
     - 0
     - +5
     - 0
     - 0 on 198 windows
     - 21,356
   * - third clock tree, gates copied in the RTL (trial)
     - 4
     - detailed route
     - 0
     - 0
     - +10
     - 0
     - 0
     -
   * - third clock tree, SLVT cells below the taps (trial)
     - 4
     - detailed route
     - 0
     - 0
     - +6
     - 0
     - 0
     -
   * - third clock tree, 10 ps hold margin, commit 4471ef5
     - 4
     - detailed route, sign-off slack check
     - 0
     - 0
     - +5
     - 0
     - 0
     -
   * - make signoff from a clean checkout, commit b57a262 (release 1.1)
     - 4
     - GDS, whole sign-off run
     - 0
     - 0
     - +5
     - 0
     - 0 on 198 windows
     - 21,485
   * - release run (``--release``), commit b57a262 (release 1.1)
     - 4
     - GDS, whole sign-off run in release mode
     - 0
     - 0
     - +5
     - 0
     - 0 on 198 windows
     - 21,485
   * - ECO ``spares_hold`` on the base of release 1.1, sign-off checks
       without bench, power and DRC, commit 096b1f1
     - 4
     - ECO routed, sign-off slack, routing and frozen checks
     - 0
     - 0
     - +12
     - 0
     - router 0
     - 21,802
   * - corner clock pin, every clock net above the leaf buffers on M6 and
       M7, spares in the route stage, route hold margin 16 ps, old RTL
       (fourth clock tree record, first trial)
     - 4
     - detailed route
     - -7
     - -0.010
     - +4
     - 0
     - router 0
     -
   * - as above, root repeaters 150 um apart (second trial)
     - 4
     - detailed route
     - -168
     - -18.254
     - +10
     - 0
     - router 0
     -
   * - second trial with the route hold margin back at 10 ps and the hold
       finish
     - 4
     - hold finish
     - +24
     -
     - +11
     - 0
     - router 0
     -
   * - first layout of the frame-bound RTL, sign-off slack, electrical and
       routing checks
     - 4
     - hold finish, sign-off slack and electrical checks
     - +10.5
     - 0
     - +9.5
     - 0
     - router 0
     -
   * - the same with the port inputs padded first in the finish, commit
       28caf98
     - 4
     - hold finish, sign-off slack and routing checks
     - +10.5
     - 0
     - +11.0
     - 0
     - 0
     -
   * - make signoff from a clean checkout, commit 06a016d (release 1.3)
     - 4
     - GDS, whole sign-off run
     - +10.5
     - 0
     - +11.0
     - 0
     - 0 on 198 windows
     - 21,864
