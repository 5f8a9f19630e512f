# Ephraim-TLD

Ephraim-TLD is the traffic-light state detector of a driver-assist camera
chip. It takes the pixel streams of the main and tele front cameras, one
30-bit RGB pixel per clock at 1.45 GHz, finds coloured blobs in parallel
threshold chains, checks the dark housing around each with a boosted stump
cascade, and tracks 64 lamps per stream, sending one 128-bit record per lamp
at the end of every frame. It is one flat block on the ASAP7 kit with its
SRAM macros placed in two rows.

![Routed layout](doc/layout.png)

The picture shows the routed design of commit ec81fcf: strip banks at the
west end of both macro rows, then the banks of the four chains, the logic
in the band between the rows, and the clock trunk on M6 and M7, which rises
from the clock pin at the mouth of the first south channel and runs along
the band to its columns and taps.

## Status

The design is **not signed off**. Release 1.0 is commit 2425e3d, tagged
v1.0: the best routed database, not a signed-off one. `make signoff`, run
once from a clean checkout of commit 257c68f (the same RTL, constraints,
flow and layout; 2425e3d adds only the record of that run and the CI time
record), ended in SIGNOFF OPEN: 26 checks passed, DRC among them at 0
violations on its 198 windows, and the open ones are the sign-off command's
rtl check, a fault of the command, and the project's clock check, whose
insertion delay and skew miss their targets after four attempts at the
clock tree. Every open item is listed in signoff/pending with its figure.
The command's release run (`signoff run --release`) on a clean checkout of
commit 2425e3d, rebuilt by make on a replaced machine, ended in SIGNOFF
FAIL: 28 checks passed with the same figures, and the rtl check failed,
since a release run counts its listed fault as a failure
(runs/signoff_3.rst).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| setup WNS at SS, with OCV | >= 0 ps | +21.8 ps at SS in the functional mode (+310.6 ps in shift) | make signoff, commit 257c68f |
| hold at SS and FF | >= 0 ps | +18.1 ps at SS, +5.0 ps at FF, both modes | make signoff, commit 257c68f |
| core clock skew | <= 60 ps | **81.3 ps, not met** | `make clock-skew`, sign-off parasitics, make signoff, commit 257c68f |
| clock insertion delay | <= 380 ps | **398.7 ps, not met** (474.8 ps before) | `make clock-skew`, sign-off parasitics, make signoff, commit 257c68f |
| port flops from the mean clock arrival | <= 30 ps | 13.5 ps | `make clock-skew` in make signoff, commit 257c68f |
| SLVT share of logic instances | <= 35% | 0.2% (trunk and tap padding only) | `make slvt-share` in make signoff, commit 257c68f |
| static IR drop per rail | <= 3% | 2.93% on VDD, 1.81% on VSS, at 263.0 mW (macro power an estimate) | make signoff, commit 257c68f |
| rule report: shapes on reserved tracks | 0 | 0 | `make rule-report` in make signoff, commit 257c68f |
| rule report: trunk and grid shapes within spacing of reserved tracks | 0 | 0 | `make rule-report` in make signoff, commit 257c68f |
| rule report: trunk wire off M6 and M7 | 0 | 0 (22 before) | `make rule-report` in make signoff, commit 257c68f |
| rule report: listed cells without padding | 0 | 0 | `make rule-report` in make signoff, commit 257c68f |
| router violations | 0 | 0 | routing step and make signoff, commit 257c68f |
| DRC beyond the kit's stock markers | 0 | 0 on the 198 windows that the command samples (of 988), and 0 on three more draws of 198 | make signoff, commit 257c68f; `--only drc --seed` 2, 3 and 4 on commit 2425e3d |
| LVS, equivalence | pass | pass, pass | make signoff, commit 257c68f |
| sustained pixel rate | >= 1.45 Gpixel/s | 1.4514 Gpixel/s | bench workload, make signoff, commit 257c68f |
| die area at RTL freeze | <= 94,000 um2 | 93,629 um2 (373.68 x 250.56 um) | make signoff, commit 257c68f |
| utilization at the floorplan | 62% | 62.0% | `make floorplan` |

Every figure in the table but the extra DRC draws comes from the whole sign-off run of
`make signoff` from a clean checkout of commit 257c68f (runs/signoff_3.rst,
recorded in runs/signoff.csv), whose layout is that of commit ec81fcf,
rebuilt by make. Rebuilt again from a
clean checkout of 2425e3d on each of two replaced machines, the layout gave
the same rule report, SLVT share and view clock tables, and the release run
gave the same figures for every check that it shares with make signoff.
The run table and a record of each decisive run are in [runs/](runs/), and
short summaries of timing, IR drop and the rule report in doc/.

Closed:

- specification, interface, floorplan, clocking, power, estimates,
  integration notes, the review table and the timing, IR and rule summaries
  (doc/)
- RTL of every unit at full function, with unit tests; RTL freeze at commit
  d36ca2e (runs/rtl_freeze.rst)
- reference model and self-checking testbench with twelve runs; a cascade
  load in mid-traffic is back in the bench, and the interface now says what
  happens to candidates that wait through a load (runs/reload_traffic.rst);
  the sign-off command's mutant check catches 29 of 30 drawn mutants and 20
  of 20 in control logic, with 98.46% of lines and 96.94% of branches
  covered (bench of commit 4c287c4, runs/mutants_2.rst); the survivor
  reloads a register with a value that cannot change between its loads
- synthesis, scan insertion (16 chains), floorplan, placement, the clock
  trunk, taps where the sinks are, leaf and branch buffers below the taps,
  routing, fill and the GDS merge, with the manufacturability rules applied
- the rule report at zero on all four counts, the trunk held to M6 and M7
  (runs/rule_report_2.rst)
- hand-off views from the routed database (`make views`: GDS, LEF, Liberty
  at SS, TT and FF, SPEF, netlist, standalone SDC by mode), checked and
  seen to fail on a damaged copy
- the project's own checks: scan shift through every chain, the four-state
  run after reset, the rule report, the SLVT share, and clock skew,
  insertion, port flops and bank hold; each is seen to fail on a planted
  fault
- CI within its 30-minute aim on the present machine: 25 minutes from a
  clean clone of commit c98d1ae, and 13 minutes in the CI run of its
  landing (runs/ci_time.rst)

Open:

- Clock insertion delay is 398.7 ps against 380 ps and skew 81.3 ps against
  60 ps. The latest registers sit behind the four labeller clock gates of 64
  registers each. Copies of those gates met every clock target (352.4 ps and
  49.6 ps on the router's own extraction) but the equivalence proof of the
  routed netlist did not close with them, and three other changes for those
  gates did not beat the flow (runs/clock_tree_2.rst).
- The sign-off command's rtl check reads the normalizer's stream delay as a
  flat vector numbered from the other end, so eleven registers seem to
  change; it stands in signoff/pending as a fault of the command, and the
  equivalence proof stands in (runs/rtl_check.rst). The release run tried
  it again with the same result.
- `make signoff` from a clean checkout of 257c68f ended in SIGNOFF OPEN
  (rtl and clock-skew open, above), and the command's release run on
  2425e3d in SIGNOFF FAIL (rtl); release 1.0 (2425e3d, v1.0) is therefore
  not signed off.
- DRC reads the deck on a sample of the die's windows (four draws of 198
  of 988, which can overlap, all clean), and the SRAM
  macros' power and IR drop are estimates from their Liberty views and the
  specification's 1.5 mW per macro (3 mW per strip bank). The macros have
  no layout in the kit, so the GDS holds them as empty cells.
- The chain is about 18,200 cells against the plan's 7,500
  (runs/first_synthesis.rst), so the block has four chains, the bottom of
  the planned range, and about 115,000 cells.

## Building and testing

The test command is

    make ci

It runs the unit testbenches and the tracker's planted-fault tests; the
sign-off command's lock, design, bench, coverage and mutant checks;
synthesis, floorplan and placement at full size; the four-state run after
reset and its planted fault; the floorplan and scan target check; the
sign-off command's early constraint check on the placed design; the clock
tree and routing at full size; the sign-off command's routing and slack
checks on the routed design, against signoff/pending; the scan shift
through every chain of the routed netlist and its planted fault; and
equivalence of the routed netlist with the RTL. Steps that do not read each
other's results run side by side, at pinned thread counts, and the run
closes with a count of passed and failed steps. From a clean clone of
commit c98d1ae on the present machine all 15 steps passed in 25 minutes
(37 minutes for commit 58ca855 on the machine before, 78 minutes there
before the steps ran side by side; runs/ci_time.rst).

`make signoff` builds the layout to GDS and the hand-off views, runs the
whole sign-off command and then the project's own checks, and passes only
on SIGNOFF PASS with every check met.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make gds`, `make views`, `make picture`,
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
  (configuration in signoff/ephraim_tld.toml)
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
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | floorplan, rules, power grid, scan, placement, clock trunk, routing, GDS and view scripts |
| scripts/ | the project's own checks and the CI steps |
| signoff/ | sign-off configuration, locked limits and open items |
| tools/ | tool-specific make include, synthesis script and notes |
| doc/ | specification and design documents |
| runs/ | run table and run records |
