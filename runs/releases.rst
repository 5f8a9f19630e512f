Releases
========

A release is named by its commit. A tag made in a checkout does not travel
with the repository, so no record rests on one. Each release is judged by
``make signoff`` from a clean checkout of its commit and by the sign-off
command's release run (``signoff run CONFIG --release``, with the
configuration of the release's ECO for 1.2) on a clean checkout of the
same commit.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - ``make signoff``
     - ``--release``
     - What changed
   * - 1.0
     - 2425e3d
     - SIGNOFF OPEN (commit 257c68f, same layout): rtl open as a fault of
       the command, clock insertion 398.7 ps and skew 81.3 ps not met
     - SIGNOFF FAIL: 28 passed, rtl failed on its listed fault
     - first full-size routed database with hand-off views (third sign-off
       run record)
   * - 1.1
     - b57a262
     - SIGNOFF PASS, 28 passed, and all nine project steps passed
       (fourth sign-off run record)
     - SIGNOFF PASS, 29 passed, record included (fourth sign-off run record, Release run)
     - clock gates of more than twelve registers copied in the RTL, SLVT
       cells below the clock taps, a 10 ps hold margin in routing, the
       normalizer's stream delay loaded from stage 1, and the testbench's
       ports driven at the constraints' port delays; insertion 367.5 ps and
       skew 47.6 ps
   * - 1.2
     - 67ee50b
     - not finished: 28 checks passed, mutants and DRC not reached (fifth
       sign-off run record)
     - not finished: stopped twice by its memory guard beside
       ``make signoff``
     - first ECO on release 1.1: 174 spare islands and hold buffers, hold at
       FF +12.1 ps, setup at SS +20.0 ps, no placed cell moved; bench host
       raising requests in the first allowed cycle
   * - 1.3
     - 06a016d
     - SIGNOFF PASS, 28 passed, and all nine project steps passed (sixth
       sign-off run record)
     - not run
     - new layout: frames waiting for the tracker bounded at 15 per stream
       with ``FRAME_DROPS``, the clock pin at the southwest corner, the
       trunk rule on every clock net above the leaf buffers, spare islands
       in the route stage and a hold finish; insertion 379.6 ps, skew
       50.2 ps, setup +10.5 ps, hold at FF +11.0 ps
