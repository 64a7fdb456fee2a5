# Jawfish-SF snoop filter cluster

Jawfish-SF is the snoop filter of one sixth of the physical address space of a
48-core server processor. Its directory is embedded in the tags of a
non-inclusive last-level cache. The cluster `sf_cluster` holds eight copies of
the hardened slice `sf_slice` (two tag banks of four 256 x 128 SRAMs each, a
victim buffer of directory-only entries and back-invalidation), two mesh-stop
ports, an AHB-Lite configuration slave and a droop and thermal sensor black
box. It is built on ASAP7 for 1.067 GHz (0.937 ns) at SS, 0.63 V, 100 C.

![Cluster after routing](doc/images/cluster_final.png)

The routed cluster of run C8e is shown above: eight slices in two rows, the
spine with the top's logic, the sensor at its middle, and the south-edge
AHB-Lite and scan nets crossing the south row on M7. The routed slice of
run S14e is in `doc/images/slice_final.png`.

The design is **not signed off**. The latest layouts are the slice's run S14
with its ECO stage (S14e), made by the committed flow from synthesis, and the
cluster's run C8 with the 15-entry ingress request buffers. The
specification is `doc/plan.rst` and `doc/interface.rst`; the review findings
and what covers them are in `doc/design_review.rst`; runs and their records
are in `runs/`. The chip team's datasheet is `doc/integration.rst`, with the
slice's port budgets in `doc/slice_budgets.rst`.

## Targets and measured figures

The table gives each target against the latest measured figure and the run
that made it. Timing rests on a typical-only SRAM view (10% derate), so every
path through an SRAM is an estimate. Flow figures are the flow's own final
report after extraction; sign-off figures are marked. Bench figures are from
the cluster bench on the RTL of commit f150c01 (merge 15dd2cd).

| Target | Required | Measured | Source |
|---|---|---|---|
| Slice lookups per 1,000 cycles (saturated) | at least 500 | 500 one bank, 911 two banks | signoff bench |
| Lookup latency, request to response | at most 6 cycles | 6 | signoff bench |
| Cluster accepts per 1,000 cycles | at least 2000 | 1,999 in the workload mix over the last 20,000 of 40,000 cycles (seed 1; open, see Status); 2,000 for one ReadShared hit a cycle per port on uniformly hashed lines; 1,964 with every line in one half | `sf_cluster_tb +test=workload`, `+test=hits` |
| Far-half slice rate | at least 500 per slice | 546 | `sf_cluster_tb +test=far` |
| Alarm to every slice's accept gate | at most 5 cycles | 4 edges; 5 when the first synchronizer stage resolves late | `make alarm-latency-sim` on the RTL of f150c01 |
| Slice cells | about 25,000 (about 37,000 after the plan's section 10.1) | 46,953 routed, 8 SRAMs included, at VB_DEPTH 12 | run S14e |
| Top's own cells | about 16,000 (about 36,000 after section 10.1); sign-off's ceiling 48,000 | 57,854 at synthesis; 74,182 routed | run C8 |
| Slice starting utilization | 56% | 56.0% (core 198.18 x 150.66 um) | runs/S9 |
| Die outline | about 2:1, at most 315,500 um2 | 829.4 x 379.9 um (315,075 um2), 2.18:1 | runs/C4 |
| Slice setup / hold, routed | at least 0 | +0.06 ps / +2.0 ps in every mode and corner | signoff slack, run S14e |
| Slice slew and capacitance | Liberty limits | 16 pins over 320 ps at SS, worst 332.7 ps, in ingress input 1 | signoff electrical, run S14e |
| Slice routing | clean | 4 spacing markers between nets that the ECO stage routed again and the clock trunks' wide wires (the router's own check: 0) | signoff routing, run S14e |
| Cluster setup / hold | at least 0 | -26.5 ps on 13 endpoints, all in the 15-entry ingress buffer's credit loop / -1.0 ps on 1 (`ahb_haddr[1]`); C6: -100.4 / -10.1 | signoff slack, run C8e |
| Cluster slew | Liberty limits | 9 pins over 320 ps at SS, worst 332.4 ps, on south-edge port nets (C6: 129 up to 1.22 ns) | signoff electrical, run C8e |
| Flat timing, both levels, both modes | clean | func SS setup -35.1 ps on 58 endpoints (credit loop and AHB-Lite inputs); func and shift FF hold -13.6 ps on 53 paths from the top into slices 3, 4 and 7; hold inside the slices +2.0 ps | `make flat-timing` on S14e and C8e |
| Cluster routing | clean | 3 markers at the bottom edge of the sensor keep-out (C6: 4), left as they were by the ECO stage | detailed route, runs C8 and C8e |
| Keep-out and scan | no cell in the halo, only the grid over the sensor; every chain shifts | `make check-floorplan-cluster` 15 of 15; `make scan-sim-cluster` 36 chains, 0 failing | run C8e |
| SLVT share | at most 25% | slice 2.4% (S14e); top 1.7% (C8) | flow reports |
| Sign-off | SIGNOFF PASS | slice S14e: 26 checks pass, routing open, electrical failed (its pending row was added during the run, so the verdict read FAIL; OPEN with it); cluster C8e: SIGNOFF OPEN, 19 checks pass (lvs, drc in 631 of 3,154 windows, equiv, clocks, macros, crossings among them); open are slack, electrical, size, routing (3 keep-out markers), bench, levels, goals and the four checks that need the workload run | `signoff run` on commits 1bde0e1 (slice, with `--record`) and e78514a (cluster); `runs/signoff.csv` |

## Status

What changed and what is open is in the records `runs/S13_slice_scan_reorder.rst`
(S13, S14 and S14e), `runs/C7-C8_cluster_ingress15.rst` and
`runs/S12_slice_slew_eco.rst`. Every miss is listed with its figure in
`signoff/pending`.

Closed or improved:

- Scan chains are reordered leaf by leaf after the clock tree at both levels
  (`flow/lib/scan.tcl`). The slice runs from synthesis to its routed base in
  50 minutes (about 3 hours before), and the cluster's hold repair after
  global routing inserted 157 buffers in 35 minutes (C6: 10,177 in 2.9 hours).
- The slice's abstract obstructs M1 to M6 over its whole outline, and the
  cluster's first global route sees the slices as CORE masters, so that the
  south-edge nets cross them on M7: `rst_n` to `ahb_hresp` now meets its
  bound by 110.7 ps (C6: -106.0 ps) and the AHB-Lite setup misses are gone.
- Both levels have a scripted ECO stage on the routed database
  (`flow/lib/eco*.tcl`, `make slice-eco`, `make cluster-eco`): Vt swaps for
  setup, Vt swaps on the launching flop and logic of each hold path, slew
  sizing and splitting, delay buffers only for what still misses hold, and
  incremental routing of the changed nets with the stage stopping on new
  markers. S14e closes setup and hold with no marker.
- The mesh ingress request buffer holds 15 requests (specification section
  10.6): the workload went from 1,998 to 1,999.

Open:

- Cluster throughput: the workload run reads 1,999 (39,999 accepts in 20,000
  cycles, seed 1) against 2,000. In the lost cycle a run of requests for one
  far slice filled that slice's input and then the 15-entry ingress buffer.
  The bench sends each slice's requests on one port only, so that the
  checker sees every lookup in order; lines hashed over both ports would
  split that load, and the specification's depth does not cover such runs.
  While the workload run fails, sign-off cannot judge the cluster's mutants,
  coverage, power or IR drop.
- Cluster setup: -26.5 ps at sign-off in ingress 1's request credit loop, from the
  credit counters through the 15-entry buffer's oldest-eligible selection
  back into the counters (20 cells, all SLVT, and about 50 ps of wire). A register on each slice's credit flag, loaded from the counter's
  next value, takes the counter compare out of the loop with the same
  behaviour cycle by cycle; it is not made yet.
- Cluster routing: 3 markers at the bottom edge of the sensor keep-out,
  where cells abut the keep-out's placement blockage and their pin vias
  reach into its routing blockage. The candidate is a placement blockage a
  row wider than the routing blockage.
- Cluster slew: 9 pins over the 320 ps limit at SS at sign-off (worst
  332.4 ps), on the south-edge port nets that repair leaves alone. In the
  ECO stage a wider output buffer did not mend the mesh output ports that
  its own estimate flagged.
- Flat timing: hold -13.6 ps at FF on 53 paths from the top into slices 3,
  4 and 7, which the hierarchical runs read as met; the boundary figure that
  the views get wrong is not yet found. Setup -35.1 ps on AHB-Lite inputs
  that sign-off meets.
- Slice: 4 spacing markers between nets that its ECO stage routed again and
  the clock trunks' wide wires, and 16 pins up to 332.7 ps of slew where the
  stage split a net, judged on its own estimate without parasitics for the
  new nets.
- The slice's mean clock latency (about 240 ps against 200 ps, record S11).
- Sign-off's crossing check reads the sensor's alarm as timed, since its view
  has an arc from thr_droop; its asynchronous capture is covered by the
  alarm-latency script and the bench's sub-cycle pulse run only. The alarm
  latency bench reads internal signals of the slices (the issue gate) and
  forces the first synchronizer stage, so it depends on instance names.
- The slice's and the cluster's Liberty views differ from their databases in
  clock-to-output (check-views rows in `signoff/pending`).
- Three asynchronous flops of the top stay off the scan chains, since ASAP7
  has no scan flop with an asynchronous pin.
- The four-state check cannot tell the minimum reset from a shorter one,
  because the synchronizer stretches it.
- The release run and the v1.0 tag are not done.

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
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at each, and the own checks |
| `make flat-timing`, `make ir-drop`, `make scan-sim-cluster`, `make check-vt-mix`, `make alarm-latency` | the own checks of the routed levels, each with a fault target that must fail |
| `make check-views`, `make check-views-faults` | both levels' Liberty views against their routed databases at SS, TT and FF, and the check failing on bad views |
| `make check-sensor-views`, `make check-sensor-faults` | the sensor's views against its datasheet figures, and the check failing on bad views |
| `make slice-budgets` | the table of the slice's port budgets in `doc/slice_budgets.rst` |
| `make slice-views` | copies the slice's views into `views/sf_slice`, which CI synthesizes the cluster against |
| `make check-floorplan-slice`, `make check-floorplan-cluster`, `make check-floorplan-faults` | floorplan and scan targets, and the check failing on bad inputs |

`build/` is a link to a folder outside the checkout, made by hand, so that CI
and release runs start empty.
