Port timing in the testbench
============================

Verilator and the four-state simulator disagreed by one ``reg_clk`` cycle on
every register access of the testbench. With bench seed 1, Verilator saw
``reg_ack`` 5 to 6 ``reg_clk`` cycles after the bench raised ``reg_req``, and
the four-state simulator 6 to 7, with the same RTL. The run ``reload`` had
passed in Verilator only because its cascade load ended earlier there
(record: cascade load against waiting candidates).

Cause
-----

The bench raised ``reg_req`` and set the access fields with nonblocking
assignments on the rising edge of ``reg_clk``, and read ``reg_ack`` and
``reg_rdata`` on that same edge, on which the port flops sample. The outcome
then depended on the order in which each simulator ran the bench and the
design. Verilator let the request reach the design in the same time step,
so the port took it one edge early and the bench saw the acknowledgement one
edge early. The protocol monitor, the register reset release and the read in
the test of a register reset with ``reg_ack`` high used the same pattern.

The pixel port raced in the same way on ``clk``. A probe that logged every
lamp record in mid-cycle showed Verilator's records one ``clk`` cycle ahead
of the four-state simulator's in every run with fixed timing (``workload``,
``runs``, ``overflow``, ``resets``, ``shortlines``, ``lamps64``). With the
pixel inputs, ``rst_n`` and ``lamp_ready`` delayed by 280 ps on their way into
the block, Verilator's records moved to exactly the four-state simulator's
cycles, and the four-state simulator's did not move. ``lamp_ready`` and the
lamp monitor behaved alike in both simulators and were left as they were.

Fix
---

The bench now acts as a host that meets the port delays of the functional
constraints. It drives ``reg_req``, ``reg_addr``, ``reg_we`` and
``reg_wdata`` 1.8 ns after a rising edge of ``reg_clk``, and captures
``reg_ack`` and ``reg_rdata`` 1.8 ns before the next rising edge, the latest
time at which the output delay lets them settle. The protocol monitor checks
the captured values. The register reset is released at the host's drive
time. Pixels and the core reset release are driven 280 ps after the rising
edge of ``clk``, the pixel port's input delay. Reset assertions stay on the
falling edges, which no port flop samples. Each run ends with the latency
that the host saw::

   bench: reg_ack latency 6 to 271 reg_clk cycles, 34 to 1573 clk cycles, over 93 accesses
   bench: accesses by reg_ack latency in reg_clk cycles: 6 (25) 7 (67) 271 (1)
   bench: access 9 to 274 reg_clk cycles from reg_req rising to reg_ack seen low

The latency counts from the drive of ``reg_req`` to the edge at which the
host acts on ``reg_ack``. The long accesses of ``reload`` and ``resets`` are
those that wait inside the core, such as a band write behind a pending
commit.

A fault of Verilator
--------------------

With the race gone, ``reload`` reached in Verilator the frame whose verdicts
the cascade load leaves free, and stopped at ``clk`` cycle 6936::

   %Error: tb/tld_model_pkg.sv:1942: Null pointer dereferenced

The scoreboard set its open record group just before it checked the held
records of that frame against each outcome, and cleared it afterwards.
Verilator removed the first assignment as dead, because the group is read in
another method. The run passed with that optimization switched off
(``-fno-life``). The scoreboard now passes the group to its record check as
an argument, which changes no outcome, and the run passes in both
simulators.

Results
-------

Bench seed 1 and simulator seed 1. Verilator was built as the sign-off bench
check builds it (``--timing``, ``--x-initial unique``, ``--x-assign unique``,
``-O1``) and run with ``+verilator+seed+1``. The four-state runs are those of
``make bench-sim``. The RTL was the same for every build.

.. list-table:: ``reg_ack`` latency of accesses that do not wait in the core
   :header-rows: 1

   * - Bench
     - Simulator
     - ``reg_clk`` cycles
     - ``clk`` cycles
     - Whole handshake (``reg_clk`` cycles)
   * - before
     - Verilator
     - 5 to 6
     - 29 to 35
     - 7 to 8
   * - before
     - four-state
     - 6 to 7
     - 34 to 41
     - 9 to 10
   * - after
     - Verilator
     - 6 to 7
     - 34 to 41
     - 9 to 10
   * - after
     - four-state
     - 6 to 7
     - 34 to 41
     - 9 to 10

The figures hold in each of the twelve runs. The whole handshake runs from
raising ``reg_req`` to seeing ``reg_ack`` low, and the bench raises its next
request one cycle later, so one access takes 10 to 11 ``reg_clk`` cycles,
within the "about 12 ``reg_clk`` cycles" of the interface's register port
section, which gives no figure for ``reg_ack`` alone.

In ``reload`` both simulators now take the cascade load over the expiring
tele candidates. Each matches outcome 6 of the 11 that the load leaves free
and reads ``UNVERIFIED`` as 2, within the allowed 1 to 2. In the runs with
fixed timing every lamp record leaves at the same cycle with the same data
in both simulators. In the other runs the idle gaps and ``lamp_ready`` come
from each simulator's own random numbers, so only the outcomes are compared.
The workload's throughput is unchanged at 1.4514 Gpixel/s. All twelve runs
pass in the four-state simulator (``make bench-sim``) and in Verilator.

Not checked
-----------

Seeds other than 1 were not compared between the simulators. The bench
raises a new request one cycle later than the interface allows after
``reg_ack`` falls, so a request in the first allowed cycle is not tested.
The bench changes the ``lamp_ready`` pattern from tasks on a ``clk`` edge in
``drain`` and during a core reset, so ``lamp_ready`` can change a cycle
earlier or later there in one simulator than in the other; no check depends
on that cycle.
