# Jawfish-SF snoop filter cluster

Jawfish-SF is the snoop filter of one sixth of the physical address space of a
48-core server processor. Its directory is embedded in the tags of a
non-inclusive last-level cache. The cluster `sf_cluster` holds eight copies of
the hardened slice `sf_slice` (two tag banks of four 256 x 128 SRAMs each, a
victim buffer of directory-only entries and back-invalidation), two mesh-stop
ports, an AHB-Lite configuration slave and a droop and thermal sensor black
box. It is built on ASAP7 for 1.067 GHz (0.937 ns) at SS, 0.63 V, 100 C.

![Cluster after routing](doc/images/cluster_final.png)

The routed cluster of the release run (C12 with its ECO stage, C12e) is
shown above: eight slices in two rows, the spine with the top's logic, the
sensor at its middle, and the south-edge AHB-Lite and scan nets crossing the
south row on M7. The routed slice S16e3, the one that signs off, is in
`doc/images/slice_final.png`.

The design is **not signed off**. Release 1.0 (tag `v1.0`, commit 690e0a9;
`doc/release_notes.rst`, record `runs/release_1.0.rst`) was built by
`make` from a clean checkout into an empty build folder and signed off
there: the slice S17e and the cluster C12e both end in SIGNOFF FAIL. The
slice's misses (5 slew pins up to 322.1 ps, 9 spacing markers beside its
clock trunks) come from its ECO stage, which was fixed after the release
build (9affc17): S16e3, that stage run on S16's routed base, is the first
slice to reach **SIGNOFF PASS** (29 checks). The cluster C12e misses setup
by 4.3 ps on 4 AHB-Lite endpoints (C10e: 32.6 ps on 37), 6 south-edge input
pins over the slew limit (fix committed in 8e03357, measured on a copy of
C10e, not yet laid out), one routing marker at the sensor keep-out, its
cell ceiling, and the workload's 2,000 accepts per 1,000 cycles (1,999),
which also leaves mutants, coverage, power and IR drop unjudged. The
specification is `doc/plan.rst` and `doc/interface.rst`; the review
findings and what covers them are in `doc/design_review.rst`; runs and
their records are in `runs/`. The chip team's datasheet is
`doc/integration.rst`, with the slice's port budgets in
`doc/slice_budgets.rst`.

## Targets and measured figures

The table gives each target against the latest measured figure and the run
that made it. Timing rests on a typical-only SRAM view (10% derate), so every
path through an SRAM is an estimate. Flow figures are the flow's own final
report after extraction; sign-off figures are marked. The release run is
record `runs/release_1.0.rst` (tag `v1.0`, commit 690e0a9); its bench
figures are sign-off's on the same RTL as commit b111200's.

| Target | Required | Measured | Source |
|---|---|---|---|
| Slice lookups per 1,000 cycles (saturated) | at least 500 | 500 one bank, 911 two banks | signoff bench |
| Lookup latency, request to response | at most 6 cycles | 6 | signoff bench |
| Cluster accepts per 1,000 cycles | at least 2000 | 1,999 in the workload mix over the last 20,000 of 40,000 cycles (seed 1; open, see Status); 2,000 for one ReadShared hit a cycle per port on uniformly hashed lines; 1,964 with every line in one half | `sf_cluster_tb +test=workload`, `+test=hits` |
| Far-half slice rate | at least 500 per slice | 546 | `sf_cluster_tb +test=far` |
| Alarm to every slice's accept gate | at most 5 cycles | 4 edges; 5 when the first synchronizer stage resolves late | `make alarm-latency-sim` on the RTL of f150c01 |
| Slice cells | about 25,000 (about 37,000 after the plan's section 10.1) | 46,953 routed in the release run (S17e), 46,954 in S16e3, 8 SRAMs included, at VB_DEPTH 12 | flow reports |
| Top's own cells | about 16,000 (about 36,000 after section 10.1); sign-off's ceiling 48,000 | 52,613 by sign-off's count (buffers and ties aside); 72,769 routed | signoff size, release run (C12e) |
| Slice starting utilization | 56% | 56.0% (core 198.18 x 150.66 um) | runs/S9 |
| Die outline | about 2:1, at most 315,500 um2 | 829.4 x 379.9 um (315,075 um2), 2.18:1 | runs/C4 |
| Slice setup / hold, routed | at least 0 | release run (S17e): +4.32 ps / +5.09 ps; S16e3: +4.60 ps / +1.68 ps; every mode and corner (36 of 36) | signoff slack |
| Slice slew and capacitance | Liberty limits | release run (S17e): 5 pins over 320 ps at SS, worst 322.1 ps, on one net that its ECO routed again beside the clock trunks; S16e3: pass | signoff electrical |
| Slice routing | clean | release run (S17e): 9 spacing markers beside the clock trunks' wide wires; S16e3: clean (the ECO now reads the wires back with the wide segments as rectangles, 9affc17) | signoff routing |
| Cluster setup / hold | at least 0 | -4.3 ps on 4 endpoints, all from `ahb_haddr` into `u_config/count_select` (0.0115 ns in all) / hold met in every mode and corner; the ingress credit loop meets (C10e: -32.6 ps on 37) | signoff slack, release run (C12e) |
| Cluster slew | Liberty limits | 6 pins over 320 ps at SS, worst 361.6 ps (`input441/A`), south-edge AHB-Lite inputs whose wires cross the south slice row on adjacent M7 tracks; on a copy of C10e routed again with two free tracks each side, 1 pin (record S16r-C10s) | signoff electrical, release run (C12e) |
| Flat timing, both levels, both modes | clean | func SS setup -4.3 ps on the same 4 endpoints as sign-off, func FF clean, hold into the slices at least +10.1 ps at FF and inside them as alone; shift meets setup and hold with 2 endpoints untimed | `make flat-timing` in the release run (S17e and C12e) |
| Cluster routing | clean | 1 spacing marker on M3 between `temp_code[7]` and the sensor keep-out's blockage corner (C10e: clean) | signoff routing, release run (C12e) |
| Keep-out and scan | no cell in the halo, only the grid over the sensor; every chain shifts | `make check-floorplan-cluster` passes (no cell in the halo, routing blocked over the sensor on M1 to M7); `make scan-sim-cluster` 36 of 36 chains shift | release run (C12e) |
| SLVT share | at most 25% | slice 2.4%, whole cluster 2.1% | `make check-vt-mix`, release run |
| Sign-off | SIGNOFF PASS | release run: slice S17e SIGNOFF FAIL (27 pass; electrical, routing), cluster C12e SIGNOFF FAIL (18 pass, drc and lvs among them); S16e3 (the slice's fixed ECO on S16's base): **SIGNOFF PASS** (29 pass) | `signoff run --release` in the release clone (690e0a9); S16e3 on 9649b8b; `runs/signoff.csv` |

## Status

What changed and what is open is in the records `runs/release_1.0.rst`
(the release run: S17, S17e, C12, C12e), `runs/S16r-C10s_wide_wires_and_port_spacing.rst`
(S16r, S16e3, C10s), `runs/C10-C11_cluster_placement_fixes.rst` and the
earlier ones. Every miss is listed with its figure in `signoff/pending`.

Closed or improved in this round:

- Release 1.0: both levels built from a clean checkout into an empty build
  folder, signed off there, the hand-off folder written by `make` (record
  release_1.0; `doc/release_notes.rst`).
- Slice routing and slew: the router read the slice's wide clock trunks at
  the default width when it routed nets again in the ECO stage, so it put
  them 24 nm from the trunks where 72 nm is needed; sign-off reads the
  wires with each wide segment as a rectangle. The ECO stage now reads the
  wires back that way before each routing round (9affc17). S16e3: routing
  clean, no clearance rounds needed, and SIGNOFF PASS with 29 checks.
- Cluster setup: the ingress credit counters placed at their flags' loads
  (f5a038e) close the credit loop; C12e misses by 4.3 ps on 4 endpoints
  (C10e: 32.6 ps on 37).
- Cluster views: a port bounded only by a path delay (`rst_n`) keeps the
  model's constraint (690e0a9); before it the release build's cluster
  views stopped on FLW-0947.

Open:

- Cluster setup: -4.3 ps on 4 endpoints from the AHB-Lite address inputs
  into `u_config/count_select`, whose clock arrives through its gate about
  94 ps before the reference register of the input budget (SS, early
  against late).
- Cluster slew: 6 south-edge AHB-Lite input pins over the limit, up to
  361.6 ps; their wires run up M7 across the south slice row on adjacent
  tracks. Port nets across a slice row now keep two free M7 tracks on each
  side (8e03357); on a copy of C10e this took the misses from 5 to 1, and
  the one left (`clk` beside `rst_n`) is covered by the same change. Not
  yet through a layout.
- Cluster routing: one M3 spacing marker between `temp_code[7]` and the
  corner of the sensor keep-out's routing blockage, which the router did
  not clear in 60 iterations.
- Slice in the release build: S17e fails electrical (5 pins up to
  322.1 ps) and routing (9 markers) at sign-off, both from the ECO stage
  before 9affc17; the fixed stage has not yet run in a build from a clean
  checkout. The committed slice views are S16e3's, and a clean build lays
  the slice out again, so sign-off's rebuilt check compares different
  layouts (pending row).
- Cluster throughput: the workload run reads 1,999 (39,999 accepts in
  20,000 cycles, seed 1) against 2,000. In the lost cycle a run of requests
  for one far slice filled that slice's input and then the 15-entry
  ingress buffer. The bench sends each slice's requests on one port only,
  so that the checker sees every lookup in order. While the workload run
  fails, sign-off cannot judge the cluster's mutants, coverage, power or IR
  drop.
- Cluster size: 52,613 cells by sign-off's count against its ceiling of
  48,000.
- IR drop: sign-off cannot judge it while the workload run fails; the
  project's `make ir-drop` on C12e at the estimated load reads VDD 2.33%
  at the top against its 2.0% share and 3.06% with the slice against 3%
  (G1 on a copy of C3: 1.78%), not yet analysed further.
- The slice's mean clock latency (about 229 ps at SS in its views, against
  200 ps).
- Sign-off's crossing check reads the sensor's alarm as timed, since its view
  has an arc from thr_droop; its asynchronous capture is covered by the
  alarm-latency script and the bench's sub-cycle pulse run only. The alarm
  latency bench reads internal signals of the slices (the issue gate) and
  forces the first synchronizer stage, so it depends on instance names.
- The views' output arcs differ from the databases, and their earliest
  output arrival lies up to 98.7 ps (SS) before the arc, which the top's hold
  reads (check-views rows in `signoff/pending`).
- Three asynchronous flops of the top stay off the scan chains, since ASAP7
  has no scan flop with an asynchronous pin.
- The four-state check cannot tell the minimum reset from a shorter one,
  because the synchronizer stretches it.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang,
Verilator, Icarus Verilog and rumur (Debian package, for `make model` only).

## Use

| Command | What it does |
|---|---|
| `make` | both levels to GDS, their views and the hand-off folder `build/handoff` (hours); a flow stage reruns only when its inputs changed |
| `make flow-hashes`, then `make -n` | which stages a `make` would rerun, without running one |
| `make ci` | the test command: sign-off of sources, benches, mutants and coverage at both levels, the slice through global placement with its gate and floorplan check, early sign-off of the slice and of the cluster's netlist, the four-state and alarm-latency checks with their bad inputs |
| `make sim-slice`, `make sim-cluster` | the benches in Verilator |
| `make xcheck`, `make alarm-latency-sim` | four-state reset check in Icarus; alarm latency with the edge swept |
| `make model` | the Murphi protocol and pipeline models (outside CI) |
| `make slice-final`, `make slice-eco`, `make slice-abstract` | the slice to GDS, its ECO stage on the routed database, and its views |
| `make cluster-final`, `make cluster-eco` | the cluster to GDS, then its ECO stage on the routed database (Vt swaps, sizing, hold buffers), whose result sign-off judges |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at each, and the own checks; `SIGNOFF_FLAGS=--release` adds the release bars |
| `make signoff-record` | both built levels signed off again with `--record`, which writes `runs/signoff.csv` (the command takes `--record` only in a run of its own) |
| `make flat-timing`, `make ir-drop`, `make scan-sim-cluster`, `make check-vt-mix`, `make alarm-latency` | the own checks of the routed levels, each with a fault target that must fail |
| `make check-views`, `make check-views-faults` | both levels' Liberty views against their routed databases at SS, TT and FF, and the check failing on bad views |
| `make check-sensor-views`, `make check-sensor-faults` | the sensor's views against its datasheet figures, and the check failing on bad views |
| `make slice-budgets` | the table of the slice's port budgets in `doc/slice_budgets.rst` |
| `make slice-views` | copies the slice's views into `views/sf_slice`, which CI synthesizes the cluster against |
| `make check-floorplan-slice`, `make check-floorplan-cluster`, `make check-floorplan-faults` | floorplan and scan targets, and the check failing on bad inputs |

`build/` is a link to a folder outside the checkout, made by hand, so that CI
and release runs start empty.
