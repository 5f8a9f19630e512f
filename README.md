# Ephraim-TLD

Ephraim-TLD is the traffic-light state detector of a driver-assist camera
chip. It takes the pixel streams of the main and tele front cameras, one
30-bit RGB pixel per clock at 1.45 GHz, finds coloured blobs in parallel
threshold chains, checks the dark housing around each with a boosted stump
cascade, and tracks 64 lamps per stream, sending one 128-bit record per lamp
at the end of every frame. It is one flat block on the ASAP7 kit with its
SRAM macros placed in two rows.

![Routed layout](doc/layout.png)

The picture shows the routed design of release 1.1 (commit b57a262): strip
banks at the west end of both macro rows, then the banks of the four chains,
the logic in the band between the rows, and the clock trunk on M6 and M7,
which rises from the clock pin at the mouth of the first south channel and
runs along the band to its columns and taps.

## Status

Release 1.1 is commit b57a262. `make signoff`, run once from a clean
checkout of that commit, ended in SIGNOFF PASS with every project check
met: the sign-off command passed 28 checks, with frozen, antenna, rebuilt,
levels, faults and record not applicable, and the project's nine steps all
passed, among them the clock check at 367.5 ps of insertion and 47.6 ps of
skew (runs/signoff_4.rst). The command's release run
(`signoff run --release`) on a second clean checkout of the same commit
ended in SIGNOFF PASS with 29 checks passed, the record among them. Release
1.1 is therefore signed off. Release 1.0 (commit 2425e3d) was not signed
off, because its clock missed insertion and skew and the
command's rtl check misread the normalizer's stream delay; the RTL change
set of release 1.1 removed both causes.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| setup WNS at SS, with OCV | >= 0 ps | +20.0 ps at SS in the functional mode (+376.6 ps in shift) | make signoff, commit b57a262 |
| hold at SS and FF | >= 0 ps | +17.0 ps at SS, +5.4 ps at FF, both modes | make signoff, commit b57a262 |
| core clock skew | <= 60 ps | 47.6 ps (81.3 ps in release 1.0) | `make clock-skew`, sign-off parasitics, make signoff, commit b57a262 |
| clock insertion delay | <= 380 ps | 367.5 ps (398.7 ps in release 1.0) | `make clock-skew`, sign-off parasitics, make signoff, commit b57a262 |
| port flops from the mean clock arrival | <= 30 ps | 17.4 ps | `make clock-skew` in make signoff, commit b57a262 |
| SLVT share of logic instances | <= 35% | 3.3% (trunk, tap padding and the cells below the taps) | `make slvt-share` in make signoff, commit b57a262 |
| static IR drop per rail | <= 3% | 2.95% on VDD, 1.77% on VSS, at 266.2 mW (macro power an estimate) | make signoff, commit b57a262 |
| rule report: shapes on reserved tracks | 0 | 0 | `make rule-report` in make signoff, commit b57a262 |
| rule report: trunk and grid shapes within spacing of reserved tracks | 0 | 0 | `make rule-report` in make signoff, commit b57a262 |
| rule report: trunk wire off M6 and M7 | 0 | 0 | `make rule-report` in make signoff, commit b57a262 |
| rule report: listed cells without padding | 0 | 0 | `make rule-report` in make signoff, commit b57a262 |
| router violations | 0 | 0 | routing step and make signoff, commit b57a262 |
| DRC beyond the kit's stock markers | 0 | 0 on the 198 windows that the command samples (of 988) | make signoff, commit b57a262 |
| LVS, equivalence, RTL match | pass | pass, pass, pass | make signoff, commit b57a262 |
| sustained pixel rate | >= 1.45 Gpixel/s | 1.4514 Gpixel/s | bench workload, make signoff, commit b57a262 |
| die area at RTL freeze | <= 94,000 um2 | 93,798 um2 (373.95 x 250.83 um) | make signoff, commit b57a262 |
| utilization at the floorplan | 62% | 61.97% | `make check-floorplan` in make signoff, commit b57a262 |

Every figure in the table comes from the whole sign-off run of `make
signoff` from a clean checkout of commit b57a262 (runs/signoff_4.rst,
recorded in runs/signoff.csv). The command's release run on another clean
checkout of the same commit, which rebuilt the same layout byte for byte,
gave the same figures, and its record check found all 14 within 2% of the
row that the commit holds, that of release 1.0. The commits after b57a262
add the records of these runs and mend the planted fault of `make
clock-skew-fault`, and change nothing that the layout or the sign-off
command reads. Releases are named by commit in runs/releases.rst. The
run table and a record of each decisive run are in [runs/](runs/), and
short summaries of timing, IR drop and the rule report in doc/.

Closed:

- specification, interface, floorplan, clocking, power, estimates,
  integration notes, the review table and the timing, IR and rule summaries
  (doc/)
- RTL of every unit at full function, with unit tests; RTL freeze for
  release 1.1 at commit a0689e2, which copies the wide clock gates and
  gives the normalizer's delay the form that the rtl check reads
  (runs/rtl_freeze.rst)
- reference model and self-checking testbench with twelve runs, driving
  and sampling the ports at the constraints' port delays, so that both
  simulators give the same acknowledgement latency (runs/bench_port_timing.rst);
  the sign-off command's mutant check catches 28 of 30 drawn mutants and
  20 of 20 in control logic, with 98.46% of lines and 97.13% of branches
  covered (make signoff, commit b57a262)
- synthesis, scan insertion (16 chains), floorplan, placement, the clock
  trunk, taps where the sinks are, SLVT branch and leaf buffers and clock
  gates below the taps, routing, fill and the GDS merge, with the
  manufacturability rules applied
- clock insertion and skew (runs/clock_tree_3.rst)
- the sign-off command's equiv and rtl checks, which are the sign-off
  ones; `make equiv` remains CI's proof of the routed netlist against the
  RTL, since CI does not run the command's rtl check (runs/rtl_check.rst)
- the rule report at zero on all four counts, the trunk held to M6 and M7
  (runs/rule_report_2.rst)
- hand-off views from the routed database (`make views`: GDS, LEF, Liberty
  at SS, TT and FF, SPEF, netlist, standalone SDC by mode), checked and
  seen to fail on a damaged copy
- the project's own checks: scan shift through every chain, the four-state
  run after reset, the rule report, the SLVT share, and clock skew,
  insertion, port flops and bank hold; each is seen to fail on a planted
  fault, and the scan and four-state faults run only after their clean run
- CI within its 30-minute aim on the present machine (runs/ci_time.rst)

Open:

- Two mutants of the sign-off command's draw for release 1.1 survive, and
  neither has its better test yet. One holds bit 9 of the labeller's
  feature write slice 7 at 0, bit 21 of a blob's strong-pixel sum, which
  only a blob of over two million strong pixels sets, and no bench run
  draws one. The other holds the tracker's mean update in its second step
  (`phase == UpdateStep2` stuck at 1), of the kind that runs/mutants_2.rst
  argues cannot change the ports, not proven. The check passes at 93.33%
  against its 85%.
- DRC reads the deck on a sample of the die's windows (198 of 988 in each
  run), and the SRAM macros' power and IR drop are estimates from their
  Liberty views and the specification's 1.5 mW per macro (3 mW per strip
  bank). The macros have no layout in the kit, so the GDS holds them as
  empty cells.
- Static IR drop on VDD uses 98% of its limit, and hold at FF has 5.4 ps
  of margin against flat chip timing.
- The chain is about 18,200 cells against the plan's 7,500
  (runs/first_synthesis.rst), so the block has four chains, the bottom of
  the planned range, and about 115,000 cells.

## Building and testing

The test command is

    make ci

It runs the unit testbenches and the tracker's planted-fault tests; the
sign-off command's lock, design, bench, coverage and mutant checks on the
ECO's configuration; synthesis, floorplan and placement at full size; the
four-state run after reset and its planted fault; the floorplan and scan
target check; the sign-off command's early constraint check on the placed
design; the clock tree and routing at full size; the ECO on the routed
database; the spare island check and its planted fault; the sign-off
command's routing, frozen and slack checks on the ECO's database, against
signoff/pending; the scan shift through every chain of the ECO's netlist
and its planted fault; and equivalence of that netlist with the RTL. Steps
that do not read each other's results run side by side, at pinned thread
counts, and the run closes with a count of passed and failed steps. Its
time is recorded in runs/ci_time.rst.

`make signoff` builds the base layout, the ECO on it to GDS and the
hand-off views, runs the whole sign-off command on the ECO's configuration
and then the project's own checks on the ECO's database, and passes only on
SIGNOFF PASS with every check met. Engineering changes are described in
[eco/README.rst](eco/README.rst).

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make gds`, `make eco`, `make eco-gds`, `make views`,
`make picture`, `make check-spares`, `make check-spares-fault`,
`make bench-big-blob`, `make sim-compare`, `make sim-compare-fault`,
`make mutant-proof`, `make mutant-proof-fault`,
`make check-floorplan`, `make signoff-early`, `make equiv`,
`make port-timing`, `make trunk-delay`, `make unit-tests`, `make views-fault`,
`make port-table`,
`make four-state`, `make scan-shift`, `make rule-report`,
`make slvt-share`, `make clock-skew`, and the planted-fault runs
`make four-state-fault`, `make scan-shift-fault`, `make rule-report-fault`,
`make slvt-share-fault` and `make clock-skew-fault`. The last three pass
only when their check fails on the planted fault with the expected message;
`make four-state-fault` and `make scan-shift-fault` end in the check's own
failure, and each runs only after its clean run has passed, also when run
alone. CI further requires the failure of the planted fault
(`FOUR-STATE FAIL: 2 of 2 runs`, `SCAN FAIL: 1 of 16 chains`). Each stage
reruns only when the content of its inputs changes.

Required tools:

- `signoff`, the machine's sign-off command, which judges the design
  (configuration of the release in signoff/ephraim_tld_spares_hold.toml,
  of the base in signoff/ephraim_tld.toml)
- the synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which also says which tool runs
  each step
- Verilator, OpenROAD (for pictures), Python 3 with docutils, and the
  ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`

## Repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file; top `ephraim_tld` |
| models/ | behavioural models of the SRAM macros |
| tb/ | reference model and top-level testbench |
| tests/unit/ | unit testbenches |
| tests/scan/, tests/four_state/ | benches of the scan shift and four-state checks |
| tests/cases/ | the metal-only ECO trial |
| eco/ | engineering changes on the routed database, one folder each |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | floorplan, rules, power grid, scan, placement, clock trunk, routing, ECO, spare cell, GDS and view scripts |
| scripts/ | the project's own checks and the CI steps |
| signoff/ | sign-off configuration, locked limits and open items |
| tools/ | tool-specific make include, synthesis script and notes |
| doc/ | specification and design documents |
| runs/ | run table and run records |
