Sign-off rtl check and the normalizer's stream delay
====================================================

The sign-off command's rtl check compares the routed netlist with the RTL
register by register. In the first whole run it failed on the stream bit that
the input stage hands to the normalizer, and on the registers of the
normalizer that delay it:

::

   fail registers: 11 of 30926 registers' next states differ from the RTL:
       u_normalizer.pixel_out[55], u_normalizer.stream[10], u_normalizer.stream[2],
       u_normalizer.stream[3], u_normalizer.stream[4] and 6 more
   note: 1 registers of the final netlist have no partner: u_pix_in.pixel_out[59]

The configuration then listed ``u_normalizer.stream*`` and
``u_normalizer.pixel_out[55]`` under ``[[retimed]]``, and the check passed.
Synthesis did not move these registers, however. The synthesized netlist
holds ``u_pix_in.pixel_out[59]`` and ``u_normalizer.stream[1]`` to
``u_normalizer.stream[10]`` as flip-flops, and ``stream[1]`` is loaded from
``pixel_out[59]`` through one inverter. Nothing in the RTL is merged either.
``pixel_out.stream`` is the only register that loads the checked stream bit,
and the normalizer's stream delay is the only register chain behind it.

Cause
-----

The normalizer delays the stream bit in an unpacked array,
``logic stream [Latency]``, whose stage 0 is a continuous assignment from
``pixel_in.stream`` and whose stages 1 to 10 are registers. Because of that
assignment, the check's reading of the RTL keeps the array as one flat 11-bit
vector, with stage 0 at the most significant bit, and names bit k
``u_normalizer.stream[k]``. Synthesis names stage k ``u_normalizer.stream[k]``.
The check does not keep its RTL netlist, so it was rebuilt with the reading
script that the check leaves in its output folder. In that netlist the output
of the input stage's stream register carries four names, and the stages run
backwards:

::

   Q of u_pix_in.pixel_out[59]: raw_pixel[59], u_normalizer.pixel_in[59],
                                u_normalizer.stream[10], u_pix_in.pixel_out[59]
   u_normalizer.stream[9]    D <- u_normalizer.stream[10]   (u_pix_in.pixel_out[59])
   u_normalizer.stream[8]    D <- u_normalizer.stream[9]
   ...
   u_normalizer.pixel_out[55] D <- u_normalizer.stream[0]

.. list-table:: Names of the stream delay
   :header-rows: 1

   * - Register
     - Synthesis and routed netlist
     - The check's reading of the RTL
   * - input stage output (stage 0)
     - ``u_pix_in.pixel_out[59]``
     - ``u_normalizer.stream[10]``
   * - stage 1
     - ``u_normalizer.stream[1]``
     - ``u_normalizer.stream[9]``
   * - stage k
     - ``u_normalizer.stream[k]``
     - ``u_normalizer.stream[10-k]``
   * - stage 10
     - ``u_normalizer.stream[10]``
     - ``u_normalizer.stream[0]``

The check pairs the registers by these names, so each stage meets the wrong
partner and ``u_pix_in.pixel_out[59]`` meets none. The marks, x and y delays
are flat vectors in the reading as well, but synthesis gives them two indices
(``u_normalizer.x[3][5]``), so no name collides and the check pairs them by
function. This is a fault of the check's naming, not of the design.

Change
------

The ``[[retimed]]`` entry was removed from ``signoff/ephraim_tld.toml``,
because it claimed a retiming that did not happen. The rtl check is listed in
``signoff/pending`` under ``ephraim_tld:rtl`` as a fault of the command, with
the lines above. The equivalence proof of the routed netlist stands in for it
(``make equiv EQUIV_NETLIST=build/flow/final.v``: EQUIVALENT, with scan_en
held at 0 and both clocks listed).

The RTL can avoid the fault without a change of function. In
``rtl/tld_normalizer.sv`` the four delay arrays (``marks``, ``stream``, ``x``
and ``y``, lines 63 to 71) are declared ``[1:Latency-1]``, the four
continuous assignments to stage 0 are removed, and stage 1 is loaded from
``pixel_in`` in its own ``always_ff`` blocks, with the reset of ``marks``
kept. The generate loop at line 73 then starts at stage 2. The luma delay
already has this form, and the reading splits it into one vector for each
stage. This change was tested on a copy of the RTL only, because the RTL is
frozen.

The change applied
------------------

The RTL change set of release 1.1 (commit a0689e2) applies this form. The
report line above is its reason. The four delay arrays are declared from
stage 1, stage 1 is loaded from ``pixel_in`` in its own ``always_ff``
blocks with the reset of ``marks`` kept, and the loop starts at stage 2. The
rtl check then passed in full on the routed layout of the new RTL, its random
runs included, and the ``ephraim_tld:rtl`` row left ``signoff/pending``. The
command's equiv and rtl checks are again the sign-off ones. ``make equiv``
stays as CI's proof of the routed netlist against the RTL, since CI does not
run the command's rtl check.

Runs
----

Every run below judged the same routed layout (``build/flow/final.def``) with
``--only rtl`` at two cores.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - ``[[retimed]]``
     - Registers
     - Result
     - Time
   * - as configured before
     - frozen
     - stream delay
     - 30,468 of 30,469
     - PASS
     - 25 min
   * - entry removed
     - frozen
     - none
     - 11 of 30,926 differ
     - FAIL
     - 44 min
   * - entry removed, delay arrays from stage 1
     - copy with the change
     - none
     - 30,468 of 30,469
     - PASS
     - 23 min
   * - as configured now
     - frozen
     - none
     - 11 of 30,926 differ
     - OPEN (listed)
     - 52 min
   * - as configured now, signoff 1.6d
     - frozen
     - none
     - 11 of 30,926 differ
     - OPEN (listed)
     - 47 min

The last row is ``signoff run signoff/ephraim_tld.toml --only rtl`` with
signoff 1.6d on the routed layout of commit ec81fcf, tried again because
the command had been updated: the same eleven registers and the same
unpartnered ``u_pix_in.pixel_out[59]``, so the row stays open.
The command's release run on a clean checkout of commit 2425e3d (release
1.0, run record: third sign-off run) ran the check once more with signoff
1.6d and gave the same report, and as a release run it counted the listed
row as a failure (``FAIL  rtl  5 of 6 items passed``).

In each passing run one compare point of 95,447
(``u_verifier.boundary[0][10]``) rests on 64 random runs of 20,000 cycles.
When the registers item fails, the check skips its random runs, and the
pending row covers the whole check, so a later register difference of any
unit would be listed too. The RTL change removes the row and gives back the
full check. The changed copy also passed the command's design check (14 of 14
items).
Its bench, gate-level simulation and equivalence proof were not run, and the
equivalence proof of the frozen RTL was not repeated for this record.

On the new RTL, ``signoff run signoff/ephraim_tld.toml --only rtl,equiv -j 3``
on the routed layout of the flow at commit eedd12a passed both checks:

::

   PASS  equiv        6 of 6 items passed, 104 s
   PASS  rtl          7 of 7 items passed, 818 s
           note: not a full proof: 1 of 95447 compare points rest on 20000 random cycles (u_verifier.boundary[0][10])
           note: nothing fails under the pending row ephraim_tld:rtl in signoff 1.6d: remove the row if its fault is mended
