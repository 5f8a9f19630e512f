Trunk pin access and reserved-track spacing
===========================================

These runs took the placed four-chain design of the first routing
(``build/flow/placed.odb``) through the clock tree and routing again, with
the clock and routing scripts of that routing, at four threads. A rerun
without changes gave the same rule report line for line, so every
difference below comes from the change named in its row.

Jogs beside the trunk
---------------------

The rule report of the first routing counted 22 trunk shapes off M6 and M7
at three places:

::

   trunk shapes off M6 and M7 beyond pin via stacks: 22
     clk_trunk_root_2_out wire M4 (175.488 120.432) (175.848 120.456)
     clk_trunk_half_0_1_out wire M4 (13.569 120.336) (14.952 120.360)
     clk_trunk_half_1_1_out wire M4 (220.821 119.760) (222.312 119.784)
     clk_trunk_half_1_1_out wire M5 (220.560 119.760) (220.584 120.860)

The routed shapes around them show no supply strap, grid via stack or
reserved track within spacing of the pins. The run of ``clk_trunk_root_2_out``
on M6 at y = 120.400 um breaks for 0.27 um and crosses the gap on M4, 11 um
from the nearest trunk pin, with nothing left on M6 in the gap. The input of
``clk_trunk_column_0`` arrives from the east, across the buffer's output,
which is also a trunk net and leaves westward on the neighbouring M6 track.
The trunk rule's double spacing keeps the two off neighbouring tracks, so
the input ran 1.38 um on M4 under the output. Over the input of
``clk_trunk_column_9``, a signal net on M6 at y = 119.760 um closes every M6
track of the pin to the trunk under the same spacing.

A trial placement pass for the clock script planned a straight via stack from each trunk
pin to M6, clear of the M5 straps and their vias, the grid's M6 and M7 via
stacks, the reserved tracks and the stacks of the other trunk buffers, with
room for the via to M7. It moves a buffer to the nearest site where that
holds, and mirrors it so that its input faces its driver. On this placement
it moved two taps by one site off an M5 strap and mirrored 15 buffers, and
the count rose to 39, with a 19 um M4 run in the middle of
``clk_trunk_root_3_out``:

::

   clk_trunk_root_3_out wire M4 (108.240 120.288) (127.128 120.312)

Drawing the pin stacks into the trunk nets did worse. Drawn at the clock
tree stage, they made global routing leave the 23 trunk nets out, and the
trunk then ran up to 90 um on M4. Drawn after global routing, they gave the
router M4 metal to join, and one net ran 80 um on M4.

The cause is the detailed router. When it routes with timing, it chooses the
layers of the nets that it routes first by their slack, and the clock layer
range binds only the global router. A trunk wire that meets a neighbour can
then drop to M4 or M5 wherever that is cheaper, which fits a count that
moved between 8 and 23 from one placement to the next. Holding the 23 trunk nets
to M6 and M7 with the router's own layer setting for nets, which still lets
the ways into their pins use the lower layers, removed every such shape on
both placements.

Fix
---

The router hook in ``tools/`` holds the nets of signal type CLOCK with the
trunk rule to the trunk layers before detailed routing. The placement pass
is not kept: it moved the count the wrong way on its own and took 8.6 ps of
setup margin, and with the layer setting the count is 0 without it.

Spacing to the reserved tracks
------------------------------

The rule report has a fourth count, of trunk wires and vias and of VDD and
VSS special wires on M6 and M7 that do not touch a reserved track but come
nearer than the spacing to a wire of least width on it. The spacing is the
layer's, from the spacing table entry for the shape's width, so a shape
wider than 32 nm must keep 72 nm. Each offender is listed with its gap:

::

   trunk and grid shapes within spacing of reserved M6 and M7 tracks: 1
     VDD M6 (26.160 12.464) (28.160 12.496) 0.016 um from the track at 12.432 um

That line comes from the planted database of ``make rule-report-fault``,
which now also lays a VDD stripe half a spacing beside a reserved M6 track.
All four counts failed on it, each with its expected line. The count is 0
on every routed database below.

Runs
----

.. list-table:: Rule report counts and timing after routing, SS setup and both corners for hold
   :header-rows: 1

   * - Run
     - Build folder
     - Trunk shapes off M6 and M7
     - Within spacing of reserved tracks
     - On reserved tracks
     - Listed cells without padding
     - Worst setup slack (ps)
     - Hold (ps)
   * - first routing
     - ``build/flow``
     - 22
     - 0
     - 0
     - 0
     - +8.8
     - +9
   * - same scripts, rerun
     - ``build/rule_trials/base``
     - 22
     - 0
     - 0
     - 0
     - +8.8
     - +9
   * - placement pass (trial)
     - ``build/rule_trials``
     - 39
     - 0
     - 0
     - 0
     - +0.2
     - +10
   * - stacks drawn at the clock tree (trial)
     - ``build/rule_trials/access1``
     - 58
     - 0
     - 0
     - 0
     - +1.1
     - +10
   * - stacks drawn after global routing (trial)
     - ``build/rule_trials/access2``
     - 44
     - 0
     - 0
     - 0
     - +0.2
     - +10
   * - trunk nets held to M6 and M7
     - ``build/rule_trials/layers2``
     - 0
     - 0
     - 0
     - 0
     - +8.8
     - +9
   * - placement pass and trunk nets held to M6 and M7 (trial)
     - ``build/rule_trials/hook``
     - 0
     - 0
     - 0
     - 0
     - +0.0
     - +10

Not checked
-----------

The layer setting was tried on two placements of one trunk. The trunk is
being redesigned, and the new one must be routed and reported again. The
sign-off command was not run on these databases. The route hook passes
every net of signal type CLOCK as a first net, and at routing time that is
2,379 nets, because the leaf nets of the tree are marked as clock nets
again in the routing step. Only the 23 trunk nets carry the trunk
rule, so the layer setting touches them alone.
