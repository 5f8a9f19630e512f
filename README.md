# Ephraim-TLD

Ephraim-TLD is the traffic-light state detector of a driver-assist camera
chip. It takes the pixel streams of the main and tele front cameras, one
30-bit RGB pixel per clock at 1.45 GHz, finds coloured blobs in parallel
threshold chains, checks the dark housing around each with a boosted stump
cascade, and tracks 64 lamps per stream, sending one 128-bit record per lamp
at the end of every frame. It is one flat block on the ASAP7 kit with its
SRAM macros placed in two rows.

![Routed layout](doc/layout.png)

The picture shows the routed design of release 1.2 (commit 67ee50b): strip
banks at the west end of both macro rows, then the banks of the four chains,
the logic in the band between the rows, and the clock trunk on M6 and M7,
which rises from the clock pin at the mouth of the first south channel and
runs along the band to its columns and taps. The spare islands and hold
buffers of its ECO are too small to show at this scale.

## Status

Release 1.2 is commit 67ee50b: the routed database of release 1.1 with its
first engineering change, which adds 174 spare islands and hold buffers and
moves no placed cell (eco/spares_hold, runs/eco_1.rst). Release
1.2 is not signed off yet: `make signoff` from a clean checkout of that
commit had passed 28 checks of the sign-off command, frozen among them, when
it was stopped with the mutant and DRC checks unfinished, and the command's
release run did not finish (runs/signoff_5.rst). Release 1.1 (commit
b57a262) is signed off: `make signoff` and the release run both gave
SIGNOFF PASS on clean checkouts of it (runs/signoff_4.rst). Release 1.0
(commit 2425e3d) was not signed off.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| setup WNS at SS, with OCV | >= 0 ps | +20.0 ps in the functional mode (+376.6 ps in shift) | make signoff, commit 67ee50b (stopped run) |
| hold at SS and FF | >= 0 ps; ECO goal >= 10 ps at every corner | +31.7 ps at SS, +19.8 ps at TT, +12.1 ps at FF, both modes (+5.4 ps at FF in release 1.1) | make signoff, commit 67ee50b (stopped run) |
| hold at the data input ports, FF | ECO aim 15 ps | +15.2 ps (`reg_wdata[1]`), `pix_valid` +21.9 ps | sign-off slack check on the ECO's database, runs/eco_1.rst |
| core clock skew | <= 60 ps | 47.6 ps | `make clock-skew`, make signoff, commit b57a262; the ECO changed no clock cell, and the check was not reached in the run of 67ee50b |
| clock insertion delay | <= 380 ps | 367.5 ps | as above |
| SLVT share of logic instances | <= 35% | 3.2% | `make slvt-share` on the ECO's database, commit 096b1f1 |
| static IR drop per rail | <= 3% | 2.95% on VDD, 1.77% on VSS, at 266.2 mW (macro power an estimate) | make signoff, commit 67ee50b (stopped run) |
| rule report, all four counts | 0 | 0, 0, 0, 0 | `make rule-report` on the ECO's database, commit 096b1f1 |
| router violations | 0 | 0 | sign-off routing check, make signoff, commit 67ee50b (stopped run) |
| frozen base (ports, pins, pin order, outline, clock tree, placement, logic) | pass | pass: 2,786 cells added, 0 resized, moved or removed | make signoff, commit 67ee50b (stopped run) |
| spare islands | present, unconnected | 174 islands, 2,610 cells, 1.92% of logic instances, nearest spare of each kind 21.1 um at most | `make check-spares`, commit 096b1f1 |
| DRC beyond the kit's stock markers | 0 | 0 on 198 windows in release 1.1; not reached for 1.2 | make signoff, commit b57a262 |
| LVS, equivalence, RTL match | pass | pass, pass, pass | make signoff, commit 67ee50b (stopped run) |
| sustained pixel rate | >= 1.45 Gpixel/s | 1.4514 Gpixel/s | bench check, make signoff, commit 67ee50b (stopped run) |
| die area at RTL freeze | <= 94,000 um2 | 93,798 um2 (373.95 x 250.83 um) | placement check, make signoff, commit 67ee50b (stopped run) |

The figures marked "stopped run" come from the checks that the command had
passed in `make signoff` from a clean checkout of commit 67ee50b before the
run was stopped (runs/signoff_5.rst). The ECO's own record is
runs/eco_1.rst, and releases are listed by commit in runs/releases.rst. The
commits after 67ee50b add records and documents and change nothing that the
layout or the sign-off command reads.

Closed:

- specification, interface, floorplan, clocking, power, estimates,
  integration notes, the review table and the timing, IR and rule summaries
  (doc/)
- RTL of every unit at full function, with unit tests; RTL freeze for
  releases 1.1 and 1.2 at commit a0689e2 (runs/rtl_freeze.rst)
- reference model and self-checking testbench with twelve runs, driving
  and sampling the ports at the constraints' port delays and raising each
  register request in the first cycle that the interface allows; seeds 1 to
  3 of every run give equal figures in Verilator and the four-state
  simulator (`make sim-compare`, runs/simulator_seeds.rst)
- synthesis, scan insertion (16 chains), floorplan, placement, the clock
  trunk, taps where the sinks are, SLVT branch and leaf buffers and clock
  gates below the taps, routing, fill and the GDS merge, with the
  manufacturability rules applied
- the ECO flow on the routed database, physical and metal-only
  (eco/README.rst), with its own sign-off configuration and frozen table;
  the metal-only kind was tried once on spare island 0 (runs/eco_1.rst)
- spare islands over the logic rows and their check with a planted fault
  (`make check-spares`, `make check-spares-fault`)
- hold of at least 10 ps at every corner in both modes, the ECO's goal, in the
  slack check (the goals check was not reached on release 1.2)
- clock insertion and skew (runs/clock_tree_3.rst)
- the rule report at zero on all four counts (runs/rule_report_2.rst)
- hand-off views from the ECO's routed database (`make views`), checked
  and seen to fail on a damaged copy
- the project's own checks: scan shift through every chain, the four-state
  run after reset, the rule report, the SLVT share, the spare islands, and
  clock skew, insertion, port flops and bank hold; each is seen to fail on
  a planted fault

Open:

- Two mutants of the sign-off command's draw survive. One holds bit 21 of
  a blob's strong-pixel sum at 0 in the labeller's feature write. A blob is
  reported only if its box lies within the band's 8-bit size limits, at
  most 65,025 pixels, and the sum is otherwise only tested against zero,
  so no output can show that bit: `make bench-big-blob` draws exactly 2^21
  strong pixels in one blob and passes on the RTL and on a copy with the
  mutant. It is not in the command's benches, since Verilator would take
  minutes for its two million cycles. The other holds the tracker's mean
  update in its second step; the equivalence checker left the proof that
  it changes no port of the tracker undecided after 900 s
  (runs/mutant_proof.rst).
- DRC reads the deck on a sample of the die's windows (198 of 988 in the release 1.1 run; no DRC run finished on the layout of release 1.2), and the
  SRAM macros' power, timing and IR drop are estimates from their Liberty
  views and the specification's fixed figures. The macros have no layout
  in the kit, so the GDS holds them as empty cells.
- Static IR drop on VDD uses 98% of its limit. Flat chip timing of
  the block inside the chip has not been run.
- In the bench's reload run, the bench cannot see the cycle in which the
  core ends a cascade load, so a candidate lost between that cycle and the
  acknowledgement may have either verdict. Seeds above 3 were not compared
  between the simulators.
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
