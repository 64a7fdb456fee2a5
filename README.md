# Jawfish-SF snoop filter cluster

Jawfish-SF is the snoop filter of one sixth of the physical address space of a
48-core server processor. Its directory is embedded in the tags of a
non-inclusive last-level cache. The cluster `sf_cluster` holds eight copies of
the hardened slice `sf_slice` (two tag banks of four 256 x 128 SRAMs each, a
victim buffer of directory-only entries and back-invalidation), two mesh-stop
ports, an AHB-Lite configuration slave and a droop and thermal sensor black
box. It is built on ASAP7 for 1.067 GHz (0.937 ns) at SS, 0.63 V, 100 C.

![Cluster after routing](doc/images/cluster_final.png)

The routed cluster of run C6 is shown above: eight slices in two rows, the
spine with the top's logic, and the sensor at its middle, with the RTL of
commit c07a4f5 (two ack channels for each mesh port, review case SR-18). The
routed slice of run S12 after its slew ECO (S12e4) is in
`doc/images/slice_final.png`.

The design is **not signed off**. Both levels end SIGNOFF OPEN: the slice's
sign-off has one open check (routing, 8 spacing markers left by its slew
ECO), the cluster's has several, listed below. The specification is `doc/plan.rst` and `doc/interface.rst`;
the review findings and what covers them are in `doc/design_review.rst`; runs
and their records are in `runs/`. The chip team's datasheet is
`doc/integration.rst`, with the slice's port budgets in
`doc/slice_budgets.rst`.

## Targets and measured figures

The table gives each target against the latest measured figure and the run
that made it. Timing rests on a typical-only SRAM view (10% derate), so every
path through an SRAM is an estimate. Slice figures are from run S12e4 and its
sign-off run on commit 9c4e3c9 (recorded in `runs/signoff.csv`, within the
record check's 2%); cluster layout figures are from run C6 (flow's final
report) and, where marked, from C5's sign-off on commit dd84e72; bench
figures are from sign-off's bench on the RTL of commit 6be4901.

| Target | Required | Measured | Source |
|---|---|---|---|
| Slice lookups per 1,000 cycles (saturated) | at least 500 | 500 one bank, 911 two banks | signoff bench |
| Lookup latency, request to response | at most 6 cycles | 6 | signoff bench |
| Cluster accepts per 1,000 cycles | at least 2000 | 1,998 in the workload mix over the last 20,000 of 40,000 cycles (open, review case SR-18: a far slice's 8-entry request input over its 8-cycle loop; a 16-entry input read 2,000 on a diagnostic build) and 2,000 for one ReadShared hit a cycle per port on uniformly hashed lines, with the mesh stop's real credit loop; 1,910 with every line in one half | `sf_cluster_tb +test=workload`, `+test=hits` |
| Far-half slice rate | at least 500 per slice | 546 | `sf_cluster_tb +test=far` |
| Mutants caught | signoff's bars | slice passes (S12e4); cluster not judged while the workload run fails (29 of 30 at commit 529798f) | signoff mutants |
| Line and branch coverage | at least 90% | slice passes (S12e4); cluster not judged while the workload run fails (100% / 100% at commit 529798f) | signoff coverage |
| Alarm to every slice's accept gate | at most 5 cycles | 4 edges; 5 when the first synchronizer stage resolves late | `make alarm-latency-sim` on the RTL of c07a4f5 with the bench of 658eae2 |
| Slice cells | about 25,000 (about 37,000 after the plan's section 10.1) | 48,593 routed, about 8,500 of them hold buffers, 8 SRAMs included, at VB_DEPTH 12 | runs/S12_slice_slew_eco.rst |
| Top's own cells | about 16,000 (about 36,000 after section 10.1); sign-off's ceiling 48,000 | 50,948 by sign-off's count (buffers and ties aside); 82,226 routed with 13,302 hold buffers | signoff size, run C6 |
| Slice starting utilization | 56% | 56.0% (core 198.18 x 150.66 um) | runs/S9 |
| Die outline | about 2:1, at most 315,500 um2 | 829.4 x 379.9 um (315,075 um2), 2.18:1 | runs/C4 |
| Channels between slices | at most 8 um | 6.0 um | check_floorplan.tcl, run C3 |
| Keep-out | no cell in the halo, only the grid over the sensor | pass on C6 (no cell in the halo, routing blocked over the sensor on M1 to M7); 4 routing markers at the keep-out's bottom edge | `make check-floorplan-cluster`, run C6 |
| Slice clock | port registers within 20 ps of their mean, mean at most 200 ps at SS | port skew passes at sign-off; view insertion 166.8 to 273.7 ps at SS, mean register latency about 240 ps (261.8 ps with the SDC's clock driver) | signoff clocks, runs/S11 |
| Slice setup / hold, routed | at least 0 | +3.6 ps / +3.0 ps (every mode and corner) | signoff slack, run S12e4 |
| Slice slew and capacitance | Liberty limits | pass at SS, TT and FF (S12e had 15 pins over) | signoff electrical, run S12e4 |
| Slice routing | clean | 8 spacing markers between nets that the slew ECO routed again and kept wide clock wires | signoff routing, run S12e4 |
| Cluster setup / hold | at least 0 | -100.4 ps on 69 endpoints (AHB-Lite inputs into `u_config` and `u_ahb_slave`) and -106.0 ps from `rst_n` to `ahb_hreadyout` / -10.1 ps at FF on 8 (mesh credit inputs); the south-edge nets climb the unobstructed 1 um strips along the slices' edges on M3 and M5 (record C6) | signoff slack, run C6 |
| Cluster clock | port skew within 46.9 ps, slew at TT within 60 ps | pass (C5: 57.6 ps and 74.0 ps) | signoff clocks, run C6 |
| Cluster routing | clean | 4 markers at the bottom edge of the sensor's keep-out on M3 (sensor pin nets against the keep-out's blockage) | detailed route, run C6 |
| Flat timing, both levels, both modes | clean | func SS setup -143.6 ps on 69 endpoints, hold +22.2 ps; func FF hold -2.6 ps on 6; slices' mean clock arrival 46 ps after the top's (C5; not yet run on C6) | `make flat-timing`, run C5 |
| SLVT share | at most 25% | slice 2.4% (S12e4); top 0.3% (C6) | flow reports |
| Static IR drop, slice + top | at most 3% per rail (1% + 2%) | slice passes (S12e4); cluster not judged, since sign-off's activity comes from the failing workload run; top 1.78% / 1.83% with the new grid on a copy of C3's database | signoff ir, record G1 |
| Scan | full scan, every chain shifts | 4 slice chains, 36 cluster chains shift (run C3); not yet run on C5 or C6 | `make scan-sim-cluster` |
| Sign-off | SIGNOFF PASS | slice: SIGNOFF OPEN, 28 checks pass, routing open (S12e4); cluster: SIGNOFF OPEN (C6), 19 checks pass, among them clocks, macros, lvs, drc (in 631 of 3,154 windows) and equiv, and every miss is in `signoff/pending` (slack, electrical, size, routing, levels and the checks that need the workload run) | `signoff run` on commits 9c4e3c9 and d1a793e (cluster with `--record`); runs/signoff.csv |

## Status

What changed and what is open is in the records
`runs/S12_slice_slew_eco.rst` and `runs/C6_cluster_two_ack_channels.rst`,
with the earlier `runs/S11_slice_tree_and_hold.rst`,
`runs/C5_cluster_new_rtl.rst` and `runs/G1_top_grid.rst`. Every miss is listed
with its figure in `signoff/pending`.

Closed or improved:

- Slice: slew passes at every corner after a scripted ECO stage on the routed
  database (`flow/lib/eco_repair.tcl`): drivers within 5% of the limit
  are widened, or a buffer takes the far half of a spread net's loads, with
  every other cell held and only the changed nets routed again. Setup and
  hold stay at +3.6 ps and +3.0 ps. Sign-off passes 28 checks.
- Ack path: two ack channels for each mesh port, one for each slice row,
  reviewed before the RTL (SR-18). Each channel carries about 0.67 flit a
  cycle in the workload, which now reads 1,998 over the last 20,000 of
  40,000 cycles; an ack on the wrong row's channel is dropped and flagged in
  `ALARMS`.
- Cluster: floorplanned again against the views of S12 with the new pins
  (658 an edge), routed with no global overflow; port skew and clock slew at
  TT now pass at sign-off, as do macros, lvs and drc.

Open:

- Cluster throughput (1,998, SR-18): the diagnosis points at the far slices'
  8-entry request input; a 16-entry input with 16 credits read 2,000 in eight
  seeds on a diagnostic build. It changes the slice, its layout and the
  interface, and is not made. While the workload run fails, sign-off cannot
  judge the cluster's mutants, coverage, power or IR drop, and gatesim fails
  on it.
- Cluster timing and slew: the AHB-Lite inputs, `rst_n` and the scan ports
  on the south edge still reach the spine on about 160 um of M3 and M5, up
  the strips of 1.08 um and 0.8 um along the slices' west and east edges that
  the slice's abstract leaves unobstructed, driven by the specification's
  BUFx2: setup misses by about 100 ps and 129 pins exceed the slew limit (up
  to 1.22 ns). The abstract now obstructs M1 to M6 over the whole outline
  (commit d1a793e, not yet built); the wires then cross the slices on M7,
  and wide wires or an AHB-Lite slave that registers the address phase
  before decoding it are the candidates for what remains.
- Cluster: 10,177 hold buffers after global routing (9,492 endpoints), in
  2.9 hours; the repair's worst endpoint throughout was a scan input (SI), a
  shift path between neighbouring flops. How many of the endpoints are scan
  inputs was not counted; scan order by clock leaf is the candidate.
- Slice: the 8 routing markers of the slew ECO; mean latency about 240 ps
  against 200 ps.
- Sign-off's crossing check reads the sensor's alarm as timed, since its view
  has an arc from thr_droop; its asynchronous capture is covered by the
  alarm-latency script and the bench's sub-cycle pulse run only.
- The slice's and the cluster's Liberty views differ from their databases in
  clock-to-output (check-views rows in `signoff/pending`, last run on S9 and
  C3).
- Three asynchronous flops of the top stay off the scan chains, since ASAP7
  has no scan flop with an asynchronous pin.
- The four-state check cannot tell the minimum reset from a shorter one,
  because the synchronizer stretches it.
- The release run and the v1.0 tag are not done.
- CI: `.ci/run` passed (CI PASS) in a fresh clone of commit b156dff, with
  the RTL and bench of the two ack channels, with an empty HOME in about 13
  minutes, while the cluster's sign-off ran beside it; the cluster's mutants
  and coverage pass there only as open items, since they cannot be judged
  while the workload run fails.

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
| `make slice-final`, `make slice-abstract`, `make slice-eco` | the slice to GDS, its views, and its Vt-swap ECO |
| `make cluster-final`, `make cluster-eco` | the cluster to GDS, then its ECO stage on the routed database (Vt swaps, sizing, hold buffers), whose result sign-off judges |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at each, and the own checks |
| `make flat-timing`, `make ir-drop`, `make scan-sim-cluster`, `make check-vt-mix`, `make alarm-latency` | the own checks of the routed levels, each with a fault target that must fail |
| `make check-views`, `make check-views-faults` | both levels' Liberty views against their routed databases at SS, TT and FF, and the check failing on bad views |
| `make check-sensor-views`, `make check-sensor-faults` | the sensor's views against its datasheet figures, and the check failing on bad views |
| `make slice-budgets` | the table of the slice's port budgets in `doc/slice_budgets.rst` |
| `make slice-views` | copies the slice's views into `views/sf_slice`, which CI synthesizes the cluster against |
| `make check-floorplan-slice`, `make check-floorplan-cluster`, `make check-floorplan-faults` | floorplan and scan targets, and the check failing on bad inputs |

`build/` is a link to a folder outside the checkout, made by hand, so that CI
and release runs start empty.
