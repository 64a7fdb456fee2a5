# Jawfish-SF snoop filter cluster

Jawfish-SF is the snoop filter of one sixth of the physical address space of a
48-core server processor. Its directory is embedded in the tags of a
non-inclusive last-level cache. The cluster `sf_cluster` holds eight copies of
the hardened slice `sf_slice` (two tag banks of four 256 x 128 SRAMs each, a
victim buffer of directory-only entries and back-invalidation), two mesh-stop
ports, an AHB-Lite configuration slave and a droop and thermal sensor black
box. It is built on ASAP7 for 1.067 GHz (0.937 ns) at SS, 0.63 V, 100 C.

![Cluster after routing](doc/images/cluster_final.png)

The routed cluster C16e (C16 with its ECO stage, against the slice S19e2)
is shown above: eight slices in two rows, the spine with the top's logic, the
sensor at its middle, and the south-edge AHB-Lite and scan nets crossing the
south row on M7. The routed slice S19e2, whose views are committed, is in
`doc/images/slice_final.png`.

The slice is signed off; the cluster is **not**. Release 1.0 (tag `v1.0`,
commit 690e0a9; `doc/release_notes.rst`, record `runs/release_1.0.rst`) was
built by `make` from a clean checkout and ends in SIGNOFF FAIL at both
levels. Since then the slice sustains one lookup every two cycles with
CompAcks 16 cycles after their responses (a pending table of 24 entries and
ack inputs of 8, record `runs/S18-S19-C15_pending_table_and_ack_inputs.rst`),
and the floorplan check reads the keep-out's blockages and every routed
shape in it. Both levels were laid out once with these changes (S19, C16)
and went through the ECO stage of 48ec452 (record
`runs/S19e2-C16e_eco_budgets_and_routing_session.rst`):

- Slice S19e2: **SIGNOFF PASS** sf_slice, 28 checks (setup +2.07 ps, hold
  +5.12 ps, slew, port skew, routing, drc, lvs, equiv, bench, mutants,
  gatesim, power, IR drop). Its starting utilization is 58.9% against 56%,
  a listed miss of the project's own floorplan check.
- Cluster C16e: SIGNOFF FAIL sf_cluster, 28 checks passed (setup +5.36 ps,
  hold +0.06 ps, drc, lvs, equiv, levels, clocks, bench, mutants, gatesim,
  power 604.4 mW, IR drop 1.64%); electrical failed only on its C16
  pending row, which no pin failed any more (without it, `--only electrical`
  passes 13 of 13, and the row is gone); size (52,711 cells against
  48,000) and routing (one marker below the keep-out, outside it) are open.

These layouts were made in this checkout's build folder, not by one `make`
from a clean checkout; the slice's reproducibility from a clean build is
open (below).

The specification is `doc/plan.rst` and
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
| Cluster accepts per 1,000 cycles, workload | at least 2000 | 2,000: the workload mix on uniformly hashed random lines, one request a cycle offered on each port, over the last 20,000 of 40,000 cycles; CompAcks 1 to 8 cycles after the response, InvAcks 1 to 10 cycles after the snoop, mesh-stop credits after 5 cycles, 8 entries | `sf_cluster_tb +test=workload` (seed 1), `make sim-cluster` on 71c6603 and sign-off bench of C16e on 3721b74 (2,000; C14e with the 16-entry pending table: 1,999) |
| Cluster accepts per 1,000 cycles, uniform hits | at least 2000 | 2,000: one ReadShared hit a cycle on each port over 2,048 cached lines of all eight slices, 20,000 cycles from cycle 100 of the stream; CompAcks 1 to 8 cycles after the response, mesh-stop credits after 5 cycles, 8 entries | `sf_cluster_tb +test=hits +seed=8`, `make sim-cluster` on 71c6603 |
| Cluster accepts per 1,000 cycles, hits in one half | recorded, no bound | 1,947 over 10,000 cycles from cycle 100 of the stream (quarters 1,954, 1,959, 1,937 and 1,939): ReadShared hits on 1,500 lines of one half, one a cycle on each port; CompAcks 1 to 3 cycles after the response, mesh-stop credits after 5 cycles, 8 entries | `sf_cluster_tb +test=hits +seed=8 +compack=3 +dac_lines=1500 +dac_window=10000 +mesh_depth=8`, RTL of d87357b |
| Far-half slice rate | at least 500 per slice | 642 to 647 for slices 0, 2, 5 and 7: one mesh port keeps three ReadShared requests for new lines queued for one slice of the other half, every mesh-stop credit back after 5 cycles, each pair answering at once and sending its CompAck by that port in the cycle its grant completes, over 6,000 cycles after the first 3,000 (RTL of d87357b, 16-entry pending table and 4-entry ack inputs: 445 to 464; 944dcfb, 24 entries and 4-entry ack inputs: 491 to 496); the short stream of both ports, each to one slice of the other half, reads at least 773 over 300 cycles from cycle 60 | `sf_cluster_tb +test=backpressure_far_port +seed=6` (its far_port part) and `+test=far +seed=5`, `make sim-cluster` on 71c6603 |
| Alarm to every slice's accept gate | at most 5 cycles | 4 edges; 5 when the first synchronizer stage resolves late | `make alarm-latency-sim` on the RTL of f150c01 |
| Slice cells | about 25,000 (about 37,000 after the plan's section 10.1) | 42,565 at synthesis; routed S19e2: 53,607 cells besides 3,873 tap cells and 8 SRAMs (fill aside), with the 24-entry pending table and 8-entry ack inputs; S17e2: 36,882 and 46,953 | flow reports, S19 on 71c6603 and its ECO stage S19e2 on 48ec452 |
| Top's own cells | about 16,000 (about 36,000 after section 10.1); sign-off's ceiling 48,000 | 52,711 by sign-off's count (buffers and ties aside) on C16e, 72,479 routed by the flow's report (release run C12e: 52,613 and 72,769) | signoff size, C16e on 3721b74 |
| Slice starting utilization | 56% | 58.9% at global placement (miss; S17: 56.0%), core 198.18 x 150.66 um; best of three attempts 57.8% (flat synthesis with the ack stages and replay links held as entry numbers) | `make ci-floorplan-slice` in CI on a54bdf5; attempts on branch `area`, record S20-C16 |
| Die outline | about 2:1, at most 315,500 um2 | 829.4 x 379.9 um (315,075 um2), 2.18:1 | runs/C4 |
| Slice setup / hold, routed | at least 0 | S19e2: setup +2.07 ps (func SS), hold +5.12 ps (func FF), 36 of 36 items; TT setup +92.8 / hold +23.9 ps, FF setup +132.1 ps, SS hold +47.0 ps. S19e, before the ECO stage's changes of 48ec452: -17.96 ps on 19 clock-gate enables | signoff slack, S19e2 on aed4b54 |
| Slice slew and capacitance | Liberty limits | S19e2: pass (13 of 13) in every mode and corner; S19e: 21 to 22 pins over 320 ps on one egress snoop-queue net, which the ECO stage now buffers halfway | signoff electrical, S19e2 on aed4b54 |
| Slice routing | clean | S19e2: clean (6 of 6, 0 router violations), drc 0 in the 68 windows drawn | signoff routing and drc, S19e2 on aed4b54 |
| Cluster setup / hold | at least 0 | C16e (C16 with the ECO stage of 48ec452, against S19e2's views): setup +5.36 ps (func SS, ingress credit loop), hold +0.06 ps (func FF, `ahb_haddr[4]` into `u_ahb_slave/offset[2]`), 36 of 36 items; C16 before the ECO stage: setup -10.93 ps on 6 endpoints, hold -22.1 ps at FF on 22 | signoff slack, C16e on 3721b74; C16 on d7c427b |
| Cluster slew | Liberty limits | C16e: pass, 13 of 13 in `signoff run --only electrical` without the C16 pending row (the full run passed the same 13 items and failed only on that row, which it found stale); C16 before its ECO stage: 2 pins over, up to 347.5 ps at SS | signoff electrical, C16e on 3721b74 |
| Flat timing, both levels, both modes | clean | C16e with S19e2: func SS setup +2.1 ps / hold +11.3 ps, func FF setup +211.4 ps / hold +0.1 ps; into the slices at least +6.3 ps of hold at FF (alone +6.3 ps), inside them as alone; shift meets setup and hold, with 2 endpoints untimed (`u_rst_east`, `u_rst_west` D pins), so the check fails there | `make flat-timing` on sign-off's C16e and S19e2 databases |
| Cluster routing | clean | C16e: 1 marker, the route stage's own: an M5 short of `u_spine_rsp_east/net5636` with the vertical layers' blockage band 0.144 um below the keep-out, at (410.51, 169.83) um, outside the keep-out; its ECO stage's routing of 44 changed nets added none; C15: 1 marker, M5 spacing of `decode_offset[2]` to the keep-out's bottom edge; C14e: 4 markers at the same edge | signoff routing, C16e on 3721b74 |
| Keep-out and scan | no cell in the halo, only the grid over the sensor; every chain shifts | `make check-floorplan-cluster` items keepout (no cell in the halo), sensor_blockage (block obstructions over the whole keep-out on M1 to M7, only the 5.24 x 30 um M4 pin strip open) and keepout_wires (no routed signal or clock shape in the keep-out but the sensor's pin nets): all pass on C16e's routed database (none of 1,643,525 routed shapes, 30 shapes of the sensor's 30 pin nets), 16 of 16 items; `make check-floorplan-cluster-faults` fails both keep-out items on bad databases; `make scan-sim-cluster` 36 of 36 chains shift (release run C12e) | `scripts/check_floorplan.tcl` on C16e's `eco/6_final.odb`; release run (C12e) |
| SLVT share | at most 25% | slice 2.4%, whole cluster 2.1% | `make check-vt-mix`, release run |
| Sign-off | SIGNOFF PASS | slice S19e2 **SIGNOFF PASS** sf_slice, 28 passed; cluster C16e (against S19e2's views) SIGNOFF FAIL with 28 passed (slack, drc, lvs, equiv, levels, clocks, bench, coverage, mutants, gatesim, power, ir among them), electrical failed only on its stale C16 row (passes 13 of 13 once the row is removed, which is done), size and routing open, so with the current rows every failing check of C16e is under a pending row (the full run was not repeated) | `signoff run` S19e2 on aed4b54 (--record); C16e on 3721b74 (--record); `--only electrical` on 3721b74 without the row |

## Status

What changed and what is open is in the records
`runs/S19e2-C16e_eco_budgets_and_routing_session.rst` (S19e2, C16e),
`runs/S20-C16_gate_enables_and_keepout_bands.rst` (S20, C16),
`runs/S18-S19-C15_pending_table_and_ack_inputs.rst` (S18, S19, C15),
`runs/S17e2-C14_clean_slice_and_cluster_fixes.rst` (S17e2, S17d, C14),
`runs/release_1.0.rst` (the release run: S17, S17e, C12, C12e) and the
earlier ones. Every miss is listed with its figure in `signoff/pending`.
The ECO stage (`flow/lib/eco*.tcl`) is part of the flow and runs on every
layout; no script or patch made for one layout's ECO or metal change
exists outside it.

Closed or improved in the last rounds:

- Slice lookup rate: the pending table has 24 entries and each slice ack
  input 8 (2ad8abf, ab2884f, 71c6603). The bench runs, which measure after
  the tables fill with CompAcks 16 cycles after their responses, read 500
  (one bank, every allocation spilling), 652 (two banks) and 642 to 647
  (far half at the cluster, one port), against 423, 490 and 445 to 464
  before. The cluster's workload run reads 2,000.
- Keep-out check: `sensor_blockage` takes the block obstructions over the
  whole keep-out and `keepout_wires` reads every routed shape;
  `make check-floorplan-cluster-faults` shows both failing on bad
  databases (8103c75). C15, C16 and C16e pass all three keep-out items.
- ECO stage (48ec452): it reads the block's SDC with the built tree, as
  sign-off does (the routed stage's SDC had S19e's port budgets 8.8 ps
  off and C16's mesh minimum delays 15 ps low); it swaps clock-gate enable
  paths and port registers' clock buffers by sign-off's measures; every
  detailed routing runs in a session of its own, so a DRT-1231 stop no
  longer leaves its violations in the next call (C16's ECO: 203 markers;
  C16e: none added); a single-load net's buffer stands halfway. S19e2
  passes sign-off where S19e missed setup by 17.96 ps, 22 slew pins and
  the port skew; C16e meets setup, hold and slew where C16 missed them.
- Mutants: sign-off's mutant check catches every mutant on both benches.

Open:

- Cluster routing: 1 marker, an M5 short of a spine wire's end with the
  blockage band below the keep-out, from the route stage; outside the
  keep-out, which holds only the grid and the sensor's pin wires.
- Cluster size: 52,711 cells by sign-off's count against its ceiling of
  48,000.
- Slice starting utilization: 58.9% against 56% within 1 point; three
  attempts reach 60.7%, 58.0% and 58.7%, and 57.8% combined (record
  S20-C16, section 4).
- Cluster hold margin: +0.06 ps at FF on the AHB-Lite inputs by sign-off
  and +0.1 ps in the flat check; met, with no margin left.
- Reproducibility: a second clean build of the slice (S17d) equals S17 up
  to placement, differs from the clock tree on (net names, skew), and its
  ECO stage stopped on 53 routing markers before the ECO stage routed in
  sessions of their own; no clean build has been made since. The committed
  slice views are S19e2's, built in this checkout's build folder, and are
  not shown to be what a clean build writes.
- The slice's mean clock latency: 239.2 ps at SS by sign-off (S19e2),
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
| `make ci-floorplan-slice`, `make check-listed-faults` | the slice's floorplan check as CI runs it, where a failed item passes only under a pending row `check-floorplan-slice:ITEM` that still fails, and that comparison failing on bad cases |

`build/` is a link to a folder outside the checkout, made by hand, so that CI
and release runs start empty.
