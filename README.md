# Jawfish-SF snoop filter cluster

Jawfish-SF is the snoop filter of one sixth of the physical address space of a
48-core server processor. Its directory is embedded in the tags of a
non-inclusive last-level cache. The cluster `sf_cluster` holds eight copies of
the hardened slice `sf_slice` (two tag banks of four 256 x 128 SRAMs each, a
victim buffer of directory-only entries and back-invalidation), two mesh-stop
ports, an AHB-Lite configuration slave and a droop and thermal sensor black
box. It is built on ASAP7 for 1.067 GHz (0.937 ns) at SS, 0.63 V, 100 C.

![Cluster after routing](doc/images/cluster_final.png)

The routed cluster C14e (C14 with its ECO stage, against the slice S17e2)
is shown above: eight slices in two rows, the spine with the top's logic, the
sensor at its middle, and the south-edge AHB-Lite and scan nets crossing the
south row on M7. The routed slice S17e2, the one that signs off and whose views are
committed, is in `doc/images/slice_final.png`.

The design is **not signed off**. Release 1.0 (tag `v1.0`, commit 690e0a9;
`doc/release_notes.rst`, record `runs/release_1.0.rst`) was built by
`make` from a clean checkout into an empty build folder and signed off
there: the slice S17e and the cluster C12e both end in SIGNOFF FAIL. Since
then the slice's fixed ECO stage has run on the release build's routed
slice: **S17e2 signs off (SIGNOFF PASS, 29 checks, commit ecaaa09)**, and
its views are the committed `views/sf_slice`. The cluster C14, laid out
against them with the port-net spacing and grid changes, meets setup,
hold, slew, clocks, levels and rebuilt at sign-off once its ECO's Vt swaps
are in (C14s, C14e), and misses routing by 4 markers at the sensor
keep-out (record `runs/S17e2-C14_clean_slice_and_cluster_fixes.rst`). A second clean build
of the slice (S17d) showed that the flow is not bit-reproducible from the
clock tree on and that its ECO stage can stop on routing markers, so a
clean `make signoff` is not yet shown to give the committed slice. The
cluster also misses its cell ceiling and the workload's 2,000 accepts per
1,000 cycles (1,999), which leaves mutants, coverage, power and IR drop
unjudged by sign-off. The specification is `doc/plan.rst` and
`doc/interface.rst`; the review findings and what covers them are in
`doc/design_review.rst`; runs and their records are in `runs/`. The chip
team's datasheet is `doc/integration.rst`, with the slice's port budgets in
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
| Slice lookups per 1,000 cycles, one bank | at least 500 | 500: every allocation spilling (`cfg_bias` high, victim buffer full), `in0` and `in1` each kept two requests deep with ReadShared misses of bank 0 over 16 sets, every CompAck exactly 16 cycles after its response, InvAck one cycle after each SnpBackInv, outputs always with credit, over 4,000 cycles after the first 1,500 (RTL of d87357b, 16-entry pending table: 423); the workload run's one-bank stream also reads 500 | `sf_slice_tb +test=backpressure_rate` (its rate_spill part) and `+test=workload`, `make sim-slice` on 71c6603 |
| Slice lookups per 1,000 cycles, two banks | at least the one-bank rate | 652: `in0` alone kept three requests deep with ReadShared of random lines of both banks (1,334 spills in the window), CompAcks 16 cycles after their responses, outputs with credit, over 6,000 cycles after the first 2,000 (d87357b: 490); the workload run's alternate-bank stream reads 1,000 over 1,200 cycles from cycle 120 | `+test=backpressure_rate` (its rate_banks part) and `+test=workload`, as above |
| Lookup latency, request to response | at most 6 cycles | 6 | signoff bench |
| Cluster accepts per 1,000 cycles, workload | at least 2000 | 2,000: the workload mix on uniformly hashed random lines, one request a cycle offered on each port, over the last 20,000 of 40,000 cycles; CompAcks 1 to 8 cycles after the response, InvAcks 1 to 10 cycles after the snoop, mesh-stop credits after 5 cycles, 8 entries | `sf_cluster_tb +test=workload` (seed 1), `make sim-cluster` on 71c6603 (16-entry pending table, sign-off of C14e: 1,999) |
| Cluster accepts per 1,000 cycles, uniform hits | at least 2000 | 2,000: one ReadShared hit a cycle on each port over 2,048 cached lines of all eight slices, 20,000 cycles from cycle 100 of the stream; CompAcks 1 to 8 cycles after the response, mesh-stop credits after 5 cycles, 8 entries | `sf_cluster_tb +test=hits +seed=8`, `make sim-cluster` on 71c6603 |
| Cluster accepts per 1,000 cycles, hits in one half | recorded, no bound | 1,947 over 10,000 cycles from cycle 100 of the stream (quarters 1,954, 1,959, 1,937 and 1,939): ReadShared hits on 1,500 lines of one half, one a cycle on each port; CompAcks 1 to 3 cycles after the response, mesh-stop credits after 5 cycles, 8 entries | `sf_cluster_tb +test=hits +seed=8 +compack=3 +dac_lines=1500 +dac_window=10000 +mesh_depth=8`, RTL of d87357b |
| Far-half slice rate | at least 500 per slice | 642 to 647 for slices 0, 2, 5 and 7: one mesh port keeps three ReadShared requests for new lines queued for one slice of the other half, every mesh-stop credit back after 5 cycles, each pair answering at once and sending its CompAck by that port in the cycle its grant completes, over 6,000 cycles after the first 3,000 (RTL of d87357b, 16-entry pending table and 4-entry ack inputs: 445 to 464; 944dcfb, 24 entries and 4-entry ack inputs: 491 to 496); the short stream of both ports, each to one slice of the other half, reads at least 773 over 300 cycles from cycle 60 | `sf_cluster_tb +test=backpressure_far_port +seed=6` (its far_port part) and `+test=far +seed=5`, `make sim-cluster` on 71c6603 |
| Alarm to every slice's accept gate | at most 5 cycles | 4 edges; 5 when the first synchronizer stage resolves late | `make alarm-latency-sim` on the RTL of f150c01 |
| Slice cells | about 25,000 (about 37,000 after the plan's section 10.1) | 46,953 routed (S17e2, as in the release run's S17e), 8 SRAMs included, at VB_DEPTH 12; 36,882 at synthesis | signoff size, S17e2 |
| Top's own cells | about 16,000 (about 36,000 after section 10.1); sign-off's ceiling 48,000 | 52,613 by sign-off's count (buffers and ties aside); 72,769 routed | signoff size, release run (C12e) |
| Slice starting utilization | 56% | 56.0% (core 198.18 x 150.66 um) | runs/S9 |
| Die outline | about 2:1, at most 315,500 um2 | 829.4 x 379.9 um (315,075 um2), 2.18:1 | runs/C4 |
| Slice setup / hold, routed | at least 0 | S17e2: +4.90 ps / +3.78 ps, every mode and corner (36 of 36); release run (S17e): +4.32 ps / +5.09 ps | signoff slack, S17e2 on ecaaa09 |
| Slice slew and capacitance | Liberty limits | S17e2: pass (13 of 13); release run (S17e): 5 pins over 320 ps at SS, worst 322.1 ps, from its ECO before 9affc17 | signoff electrical |
| Slice routing | clean | S17e2: clean (6 of 6), drc clean; release run (S17e): 9 markers beside the clock trunks, from its ECO before 9affc17 | signoff routing and drc |
| Cluster setup / hold | at least 0 | C14e: every mode and corner passes (36 of 36); C14s, the same Vt swaps: setup +5.37 ps / hold +6.84 ps; C14 before its ECO: -7.13 ps on 5 credit-loop paths; release run (C12e): -4.3 ps on 4 AHB-Lite inputs | signoff slack, C14e on 725eb13; record S17e2-C14 |
| Cluster slew | Liberty limits | C14e: pass (13 of 13), with two free M7 tracks each side of every port net across a slice row (release run C12e: 6 pins up to 361.6 ps) | signoff electrical, C14e |
| Flat timing, both levels, both modes | clean | C14e with S17e2: func SS setup +4.9 ps / hold +29.1 ps and func FF clean; shift meets setup and hold, with 2 endpoints untimed (`u_rst_east`, `u_rst_west` D pins), so the check fails there | `make flat-timing`, C14e |
| Cluster routing | clean | C14e: 4 markers at the bottom edge of the keep-out's west pin strip (configuration nets led into its M4 tracks; fix 91e4aee not laid out), drc clean; release run (C12e): 1 marker on `temp_code[7]` at the same edge | signoff routing and drc, C14e |
| Keep-out and scan | no cell in the halo, only the grid over the sensor; every chain shifts | `make check-floorplan-cluster` items keepout (no cell in the halo), sensor_blockage (block obstructions over the whole keep-out on M1 to M7, only the M4 pin strip open) and keepout_wires (no routed signal or clock shape in the keep-out but the sensor's pin nets): C12e passes keepout, the other two were not run on it; C15's floorplan and detailed placement pass keepout and sensor_blockage, and keepout_wires finds no wires yet; `make scan-sim-cluster` 36 of 36 chains shift | release run (C12e); C15 floorplan and placement |
| SLVT share | at most 25% | slice 2.4%, whole cluster 2.1% | `make check-vt-mix`, release run |
| Sign-off | SIGNOFF PASS | slice S17e2: **SIGNOFF PASS** (29 pass); cluster C14e: SIGNOFF FAIL with 22 passed (drc, lvs, equiv, electrical, clocks, levels, rebuilt, record among them), failed only slack on a stale pending row (every slack item passes; `--only slack` PASS after the row's removal), open: routing (4 markers), size, bench and the workload-bound checks; release run: slice S17e and cluster C12e SIGNOFF FAIL | `signoff run` in the release clone (S17e2 on ecaaa09, C14e on 725eb13); `runs/signoff.csv` |

## Status

What changed and what is open is in the records
`runs/S17e2-C14_clean_slice_and_cluster_fixes.rst` (S17e2, S17d, C14),
`runs/release_1.0.rst` (the release run: S17, S17e, C12, C12e),
`runs/S16r-C10s_wide_wires_and_port_spacing.rst` (S16r, S16e3, C10s) and
the earlier ones. Every miss is listed with its figure in
`signoff/pending`.

Closed or improved in this round:

- Slice: the fixed ECO stage on the release build's routed slice (S17e2)
  signs off, **SIGNOFF PASS** with 29 checks (setup +4.90 ps, hold
  +3.78 ps, routing and drc clean); its views are committed and the
  cluster C14 was laid out against them.
- Cluster routing at the keep-out: cells leaving the keep-out after global
  placement count the sensor at its pins (8e6b3bb). C12's `temp_code[7]`
  marker is gone in C14, which ends its routing on 4 others at the same
  edge; the keep-out's pin strip is now blocked below and above the sensor
  (91e4aee) and the sensor's pin cells leave the rows beside the keep-out
  before global routing (a1be0ec). Neither has been through a layout.
- Cluster grid: a spine M5 pair 2.7 um from the west edge (974ab30), where
  the first pair's stacks were cut off by the port pins and VDD's worst pin
  drew its current along 5.6 um of M2 rail (8.8 of 14.7 mV on C12e).
  `make ir-drop` on C14e: VDD top 1.683% (C12e 2.333%), slice plus top
  2.411% (3.06%), every share met.
- Cluster timing and slew: with the port nets spaced and S17e2's views,
  C14 before its ECO misses setup by 7.13 ps on 5 credit-loop paths and
  meets hold (+2.59 ps), slew, clocks, levels and rebuilt at sign-off; the
  ECO stage's Vt swaps on it (C14s) meet setup (+5.37 ps) and hold
  (+6.84 ps). The AHB-Lite inputs meet (C12e: -4.3 ps).
- ECO stage: it no longer routes the route stage's own markers again
  (725eb13), which in C14 stopped the router on DRT-1231 and ended the
  stage on 250 markers.

Open:

- Reproducibility: a second clean build of the slice (S17d) equals S17 up
  to placement, differs from the clock tree on (net names, skew), and its
  ECO stage stops on 53 routing markers (FLW-0930), also after routing the
  whole block (5874228); the cause is not found. A clean `make signoff` can
  therefore stop at the slice's ECO stage, and the committed slice views
  are not shown to be what a clean build writes. Sign-off's rebuilt check
  passes in the release clone, whose slice build wrote them.
- Cluster routing: C14's 4 markers at the keep-out's west pin strip (fix
  91e4aee not yet laid out).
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
  project's `make ir-drop` on C14e at the estimated load meets every share
  (VDD top 1.683% against 2.0%, slice plus top 2.411% against 3%; C12e:
  2.333% and 3.06%).
- The slice's mean clock latency: 245.5 ps at SS by sign-off (S17e2),
  against 200 ps.
- The project's flat timing check counts two endpoints as untimed in shift
  mode, the D pins of `u_rst_east` and `u_rst_west`, which only `rst_n`
  reaches there (bypassed synchronizer) and whose hold from `rst_n` is cut.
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
