Equivalence proof of the tracker mean mutant
============================================

The tracker's frame update computes a lamp's new mean and unseen count in
``UpdateStep2`` and loads them into ``step_mean`` and ``step_unseen``
(``rtl/tld_tracker.sv``, line 338). They are read only in ``UpdateStep3``
and ``UpdateStep4``. The mutant check of release 1.1 leaves one survivor
there: the condition ``phase == UpdateStep2`` held at 1, so both registers
load in every cycle. The record of the mutant survivors after the RTL freeze
argues that no port can change, because the inputs of both registers hold
from ``UpdateStep2`` to ``UpdateStep4``. This run tried to prove that
claim with the equivalence checker. The checker gave no answer, so the claim is still
argued and not proved, and the mutant stays a survivor.

What was compared
-----------------

``make mutant-proof`` copies ``rtl/`` into ``build/mutant_proof/mutant``, holds
the condition of the ``if`` on line 338 at 1 and checks that no other line
of the copy differs. The tracker is placed once in the block and nothing
outside it is touched, so a proof at the ports of ``tld_tracker`` would also
hold for the block's ports. The checker takes a netlist as the second design,
so the mutant unit is synthesized. Synthesis keeps the registers under their
own names, drops only those that are constant or unread, and proved each of
its own steps in every run below.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - first design
     - RTL of ``tld_tracker`` with its configuration, match and track-bank
       wrapper
   * - second design
     - synthesized mutant of the same unit
   * - claim
     - every power-up of the mutant gives the ports of some power-up of the
       RTL, for every input sequence
   * - registers
     - free, so that ``step_mean`` and ``step_unseen`` need no partner
   * - reset
     - ``rst_n`` low for the first two cycles, then a free input
   * - track banks
     - compared at their pins
   * - budget
     - 900 s at four threads

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Setting changed
     - Budget
     - Result
     - Time
   * - ``make mutant-proof``
     - unit
     - none
     - 900 s
     - undecided
     - 828 s (13 min 51 s for the target)
   * - by hand, before the target
     - unit
     - reset held four cycles, no synthesis guide
     - 600 s
     - undecided
     - 548 s
   * - by hand
     - unit
     - reset held four cycles, unreset registers chosen after the reset
     - 420 s
     - undecided
     - 405 s
   * - by hand
     - unit
     - reset held four cycles, both designs from the reset, unreset
       registers powered up alike
     - 420 s
     - undecided
     - 406 s
   * - by hand, job of ``make equiv``
     - block (``ephraim_tld``)
     - mutant block synthesized with ``tools/synth.tcl``
     - 900 s
     - undecided
     - 876 s, 2.4 GB
   * - ``make mutant-proof-fault``
     - unit
     - line 338 held at 0
     - 900 s
     - not equivalent, ``record_data[37]``
     - 107 s (1 min 51 s for the target)

Each undecided run ended the same way. The checker spent its budget on a
relation between the registers of the two designs and found none. Paired by
name, ``step_mean`` of the mutant differs from that of the RTL in reachable
states, and its search for an input sequence in which the ports part found
none. The verdict lines are kept with the tool notes in ``tools/``. The
runs by hand used the same reference and a synthesized mutant, with the
changes named in the table. The target's run used the whole budget at four
threads, on a machine shared with other work.

The relation that would close the proof holds only in part of the state
space. The two ``step_mean`` registers agree whenever the phase is
``UpdateStep3`` or ``UpdateStep4``, and in those two cycles the mutant's
value equals the sum of the held mean and step, because ``word1_hold``,
``presence_step`` and ``update_shift`` are not loaded in ``UpdateStep2`` or
``UpdateStep3``. The same holds for ``step_unseen``, whose inputs
``update_seen``, ``unseen`` and ``index`` are also not written in those
cycles. The checker looks for relations that hold in every reachable
state, and it did not find one that covers this case.

Planted fault
-------------

``make mutant-proof-fault`` runs the same steps on line 338 held at 0, so
``step_mean`` and ``step_unseen`` are never loaded. Synthesis then drops
both and the 1,024 bits of unseen counts, and the checker found an input
sequence after which ``record_data[37]`` (bit 0 of the mean in the lamp
record) differs. The
target passes only on that verdict. Another mutant can be given as
``make mutant-proof MUTANT=tld_tracker.sv:LINE:VALUE``, where the line holds
an ``if (...) begin``.

Open points
-----------

- The mutant is not proved equivalent. The checker has no bounded mode with
  a stated depth, so no bounded result was obtained either. Its search for
  a difference found none, which is not a proof.
- A proof of this claim needs an inductive invariant on the phase, such as a
  model checker with induction on the unit, and the checker that the
  project uses does not take one. None was run.
- The second design is the synthesized mutant. Synthesis proved each of its
  steps, but the link from the mutant's RTL to that netlist was not checked
  by the equivalence checker.
- The whole-block run used the block's ``make equiv`` settings and did not
  decide in 900 s. Longer budgets were not tried.
