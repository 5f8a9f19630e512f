# Ephraim-TLD

Ephraim-TLD is the traffic-light state detector of a driver-assist camera
chip. It takes the pixel streams of the main and tele front cameras, one
30-bit RGB pixel per clock at 1.45 GHz, finds coloured blobs in parallel
threshold chains, checks the dark housing around each with a boosted stump
cascade, and tracks 64 lamps per stream, sending one 128-bit record per lamp
at the end of every frame. It is one flat block on the ASAP7 kit with its
SRAM macros placed in two rows.

![Routed layout](doc/layout.png)

The picture shows the routed design of release 1.3 (commit 06a016d): strip
banks at the west end of both macro rows, then the banks of the four chains,
the logic in the band between the rows, and the clock wiring on M6 and M7,
from the clock pin at the southwest corner along the band to its columns
and taps and down to the leaf buffers. The spare islands and hold buffers
are too small to show at this scale.

## Status

Release 1.3 is commit 06a016d, a new layout of RTL that bounds the frames
waiting for the tracker at 15 per stream (interface description, Lamp
records), with the clock pin at the southwest corner, every clock net
above the leaf buffers on M6 and M7, spare islands placed by the route
stage and a hold finish on the routed database. `make signoff` from a
clean checkout of that commit gave SIGNOFF PASS with 28 checks passed, and
all nine of the project's own steps passed, so release 1.3 is signed off
(runs/signoff_6.rst).
Release 1.2 (commit 67ee50b, the engineering change `eco/spares_hold` on
release 1.1) was not signed off, and its change runs at that commit.
Release 1.1 (commit b57a262) was signed off, and release 1.0 (commit
2425e3d) was not.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| setup WNS at SS, with OCV | >= 0 ps | +10.5 ps in the functional mode (+423.7 ps in shift) | make signoff, commit 06a016d |
| hold at SS and FF | >= 0 ps; the project keeps 10 ps for flat chip timing | +32.1 ps at SS, +20.1 ps at TT, +11.0 ps at FF, both modes | make signoff, commit 06a016d |
| hold at the data input ports, FF | project aim 15 ps | +14.6 ps (`pix_sof`), `reg_wdata[17]` +15.3 ps | make signoff, commit 06a016d |
| core clock skew | <= 60 ps | 50.2 ps | `make clock-skew` in make signoff, commit 06a016d |
| clock insertion delay, from the pin at the southwest corner | <= 380 ps | 379.6 ps, 0.4 ps under the limit; the clocking budget's 20 ps in hand is not kept | as above |
| SLVT share of logic instances | <= 35% | 3.2% (4,499 of 139,923 logic cells) | `make slvt-share` in make signoff, commit 06a016d |
| static IR drop per rail | <= 3% | 2.95% on VDD, 1.77% on VSS, at 267.2 mW (macro power an estimate) | make signoff, commit 06a016d |
| rule report, all four counts, clock nets from the root to the leaf buffer inputs | 0 | 0, 0, 0, 0 over 1,394 clock nets | `make rule-report` in make signoff, commit 06a016d |
| router violations | 0 | 0 | sign-off routing check, make signoff, commit 06a016d |
| spare islands | present, unconnected | 171 islands, 2,565 cells, 1.87% of logic instances, nearest spare of each kind 41.0 um at most | `make check-spares` in make signoff, commit 06a016d |
| DRC beyond the kit's stock markers | 0 | 0 on 198 of 988 windows (123,428 stock markers in 16 rules not judged) | make signoff, commit 06a016d |
| LVS, equivalence, RTL match | pass | pass, pass, pass | make signoff, commit 06a016d |
| sustained pixel rate | >= 1.45 Gpixel/s | 1.4514 Gpixel/s | bench check, make signoff, commit 06a016d |
| die area at RTL freeze | <= 94,000 um2 | 93,825 um2 (374.058 x 250.83 um) | placement check, make signoff, commit 06a016d |

The figures come from `make signoff` from a clean checkout of commit
06a016d (runs/signoff_6.rst). The commits after 06a016d add records and
documents, among them the run's row in runs/signoff.csv, and change nothing
that the layout or the sign-off command's checks read.
Releases are listed by commit in runs/releases.rst.

Closed:

- specification, interface, floorplan, clocking, power, estimates,
  integration notes, the review table and the timing, IR and rule summaries
  (doc/)
- RTL of every unit at full function, with unit tests; RTL freeze for
  release 1.3 at commit da09ef8 (runs/rtl_freeze.rst)
- frames behind a held tracker: at most 15 per stream wait, a `pix_sof`
  beyond that is refused and counted in `FRAME_DROPS`, and the bench's
  held-frames case, which failed on the earlier RTL, passes
  (runs/held_frames.rst)
- reference model and self-checking testbench with twelve runs, driving
  and sampling the ports at the constraints' port delays and raising each
  register request in the first cycle that the interface allows
- synthesis, scan insertion (16 chains), floorplan, placement, the clock
  trunk from the corner pin, taps where the sinks are, SLVT branch and leaf
  buffers and clock gates below the taps, routing, spare islands, the hold
  finish, fill and the GDS merge, with the manufacturability rules applied
- the trunk layer rule on every clock net from the root down to the inputs
  of the leaf buffers, 1,394 nets, counted by the rule report
  (runs/clock_tree_4.rst)
- clock insertion counted from the root at the southwest corner, and skew
- the ECO flow on the routed database, physical and metal-only
  (eco/README.rst); the metal-only kind was tried on spare island 0 of this
  layout; the ECO of release 1.2 stays in eco/spares_hold for commit 67ee50b
- hand-off views from the finished database (`make views`), checked and
  seen to fail on a damaged copy
- the project's own checks: scan shift through every chain, the four-state
  run after reset, the rule report, the SLVT share, the spare islands, and
  clock skew, insertion, port flops and bank hold; each is seen to fail on
  a planted fault

Open:

- One mutant of the sign-off command's draw survives (29 of 30 caught, 20 of 20 in
  control). It holds bit 21 of a blob's strong-pixel sum at 0 in the
  labeller's feature write. A blob is reported only if its box lies within
  the band's 8-bit size limits, at most 65,025 pixels, and the sum is
  otherwise only tested against zero, so no output can show that bit:
  `make bench-big-blob` draws exactly 2^21 strong pixels in one blob and
  passes on the RTL and on a copy with the mutant. It is not in the
  command's benches, since Verilator would take minutes for its two million
  cycles. The tracker's `step_mean` survivor of earlier draws was not drawn
  this time; the equivalence checker left the proof that it changes no port
  of the tracker undecided after 900 s (runs/mutant_proof.rst).
- Clock insertion is 379.6 ps against the 380 ps limit. The corner pin cost
  about 12 ps, and the wider root spacing won back about 10 ps at the
  router's extraction, which reads about 10 ps earlier than the sign-off
  parasitics (runs/clock_tree_4.rst).
- DRC reads the deck on a sample of the die's windows (198 of 988 in the run of release 1.3), and the
  SRAM macros' power, timing and IR drop are estimates from their Liberty
  views and the specification's fixed figures. The macros have no layout
  in the kit, so the GDS holds them as empty cells.
- Static IR drop on VDD uses 98% of its limit. Flat chip timing of the
  block inside the chip has not been run. Setup at SS has +10.5 ps, half
  the margin of release 1.2.
- The bench's held-frames case checks the order, count and numbers of the
  records and `FRAME_DROPS`, not the records' contents during the hold, nor
  which frames were refused. It has no run entry of its own, because the
  design check allows twelve, so it runs inside `ready`; its mixed-lines
  variant runs only by hand.
- In the bench's reload run, the bench cannot see the cycle in which the
  core ends a cascade load, so a candidate lost between that cycle and the
  acknowledgement may have either verdict. The two simulators were compared
  on seeds 1 to 3 on the bench of commit 51183ce (`make sim-compare`,
  runs/simulator_seeds.rst), not on the bench of release 1.3.
- The command's release run (`--release`) was not run on release 1.3.
- The chain is about 18,200 cells against the plan's 7,500
  (runs/first_synthesis.rst), so the block has four chains, the bottom of
  the planned range, and about 116,000 cells.

## Building and testing

The test command is

    make ci

It runs the unit testbenches and the tracker's planted-fault tests; the
sign-off command's lock, design, bench, coverage and mutant checks;
synthesis, floorplan and placement at full size; the four-state run after
reset and its planted fault; the floorplan and scan target check; the
sign-off command's early constraint check on the placed design; the clock
tree, routing and the hold finish at full size; the spare island check and
its planted fault; the sign-off command's routing and slack checks on the
finished database, against signoff/pending; the scan shift through every
chain of the finished netlist and its planted fault; and equivalence of
that netlist with the RTL. Steps that do not read each other's results run
side by side, at pinned thread counts, and the run closes with a count of
passed and failed steps. Its time is recorded in runs/ci_time.rst.

`make signoff` builds the layout to GDS and the hand-off views, runs the
whole sign-off command (signoff/ephraim_tld.toml) and then the project's
own checks on the finished database, and passes only on SIGNOFF PASS with
every check met. The flow ends with a hold finish on the routed database
(`make finish`), which runs the engineering change script. Engineering
changes are described in [eco/README.rst](eco/README.rst).

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make finish`, `make gds`, `make eco ECO=NAME`,
`make eco-gds ECO=NAME`, `make views`,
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
  (configuration in signoff/ephraim_tld.toml; that of the ECO of release
  1.2, signoff/ephraim_tld_spares_hold.toml, serves commit 67ee50b)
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
| tests/cases/ | the metal-only ECO trial on the spare islands |
| eco/ | engineering changes on the routed database, one folder each |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | floorplan, rules, power grid, scan, placement, clock trunk, routing, spare cell, hold finish, ECO, GDS and view scripts |
| scripts/ | the project's own checks and the CI steps |
| signoff/ | sign-off configuration, locked limits and open items |
| tools/ | tool-specific make include, synthesis script and notes |
| doc/ | specification and design documents |
| runs/ | run table and run records |
