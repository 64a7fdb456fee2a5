# Jawfish-SF snoop filter cluster

Jawfish-SF is the snoop filter of one sixth of the physical address space of a
48-core server processor. Its directory is embedded in the tags of a
non-inclusive last-level cache. The cluster `sf_cluster` holds eight copies of
the hardened slice `sf_slice` (two tag banks of four 256 x 128 SRAMs each, a
victim buffer of directory-only entries and back-invalidation), two mesh-stop
ports, an AHB-Lite configuration slave and a droop and thermal sensor black
box. It is built on ASAP7 for 1.067 GHz (0.937 ns) at SS, 0.63 V, 100 C.

![Cluster after routing](doc/images/cluster_final.png)

The routed base of the cluster's run C9 is shown above: eight slices in two rows, the
spine with the top's logic, the sensor at its middle, and the south-edge
AHB-Lite and scan nets crossing the south row on M7. The routed slice of
run S15e2 is in `doc/images/slice_final.png`.

The design is **not signed off**. The latest layouts are the slice's run S14
with its ECO stage S15e2, made by the committed flow from synthesis, and the
cluster's run C9 from synthesis with the registered ingress credit flags,
whose ECO stage has no result and whose routed netlist has one wrong
connection (see Status); C8e remains the last cluster layout that sign-off
found equivalent to the RTL. The specification is `doc/plan.rst` and
`doc/interface.rst`; the review findings and what covers them are in
`doc/design_review.rst`; runs and their records are in `runs/`. The chip
team's datasheet is `doc/integration.rst`, with the slice's port budgets in
`doc/slice_budgets.rst`.

## Targets and measured figures

The table gives each target against the latest measured figure and the run
that made it. Timing rests on a typical-only SRAM view (10% derate), so every
path through an SRAM is an estimate. Flow figures are the flow's own final
report after extraction; sign-off figures are marked. Bench figures are from
the cluster bench on the RTL of commit b111200 (registered credit flags;
`make sim-cluster`).

| Target | Required | Measured | Source |
|---|---|---|---|
| Slice lookups per 1,000 cycles (saturated) | at least 500 | 500 one bank, 911 two banks | signoff bench |
| Lookup latency, request to response | at most 6 cycles | 6 | signoff bench |
| Cluster accepts per 1,000 cycles | at least 2000 | 1,999 in the workload mix over the last 20,000 of 40,000 cycles (seed 1; open, see Status); 2,000 for one ReadShared hit a cycle per port on uniformly hashed lines; 1,964 with every line in one half | `sf_cluster_tb +test=workload`, `+test=hits` |
| Far-half slice rate | at least 500 per slice | 546 | `sf_cluster_tb +test=far` |
| Alarm to every slice's accept gate | at most 5 cycles | 4 edges; 5 when the first synchronizer stage resolves late | `make alarm-latency-sim` on the RTL of f150c01 |
| Slice cells | about 25,000 (about 37,000 after the plan's section 10.1) | 46,953 routed, 8 SRAMs included, at VB_DEPTH 12 | run S15e2 |
| Top's own cells | about 16,000 (about 36,000 after section 10.1); sign-off's ceiling 48,000 | 57,112 at synthesis; 73,078 routed (C9 base) | run C9 (routed base) |
| Slice starting utilization | 56% | 56.0% (core 198.18 x 150.66 um) | runs/S9 |
| Die outline | about 2:1, at most 315,500 um2 | 829.4 x 379.9 um (315,075 um2), 2.18:1 | runs/C4 |
| Slice setup / hold, routed | at least 0 | +0.12 ps / +2.0 ps in every mode and corner (36 of 36) | signoff slack, run S15e2 |
| Slice slew and capacitance | Liberty limits | pass | signoff electrical, run S15e2 (S14e: 16 pins up to 332.7 ps) |
| Slice routing | clean | 2 spacing markers on M4 between rerouted nets and the clock trunks' wide wires, the two that the ECO stage's own count names (S14e: 4) | signoff routing, run S15e2 |
| Cluster setup / hold | at least 0 | -85.1 ps on 35 endpoints (AHB-Lite inputs into the slave, whose enable logic placement split across the keep-out) / -0.46 ps on 1 (`ahb_haddr[4]`); C8e: -26.5 / -1.0 | signoff slack, run C9 (routed base) |
| Cluster slew | Liberty limits | 11 pins over 320 ps at SS, worst 457.5 ps, on wire buffers of south-edge port nets (C8e: 9 up to 332.4 ps) | signoff electrical, run C9 (routed base) |
| Flat timing, both levels, both modes | clean | flat equals sign-off now: func SS setup -85.1 ps on 35 (the AHB-Lite inputs), FF hold -0.5 ps on 1; into the slices +1.7 ps at FF (C8e with the old views: -13.6 ps on 53); inside them as alone (+2.0 ps) | `make flat-timing` on S15e2 and C9's base |
| Cluster routing | clean | 1 spacing marker on M3 at the keep-out's bottom edge (C8e: 3) | signoff routing, run C9 (routed base) |
| Keep-out and scan | no cell in the halo, only the grid over the sensor; every chain shifts | `make check-floorplan-cluster` 15 of 15; `make scan-sim-cluster` 36 chains shift | run C9 (routed base) |
| SLVT share | at most 25% | slice 2.4% (S15e2); top 1.4% (C9) | flow reports |
| Sign-off | SIGNOFF PASS | slice S15e2: SIGNOFF OPEN, 27 checks pass, routing open (2 markers); cluster C9 (routed base): SIGNOFF FAIL, 16 checks pass (lvs, drc, macros, crossings, sdc, placement ...), failed equiv and rtl (the wrong connection of `ms0_snp1_flit[16]`) and clocks (TT clock slew 69.1 ps on 18 pins), open the rest; C8e (last equivalent layout): SIGNOFF OPEN, 19 pass | `signoff run --record` on a25ec34 (slice) and on 6ad1436, whose flow is that of a25ec34, with `-D final=` the routed base (cluster); `runs/signoff.csv` |

## Status

What changed and what is open is in the records
`runs/S15_slice_views_and_eco_rounds.rst` (S14e2, the ECO trials, S15e and
S15e2), `runs/C9_cluster_credit_flags.rst` (C9 and its ECO attempts) and the
earlier ones. Every miss is listed with its figure in `signoff/pending`.

Closed or improved in this round:

- The slice's timing views now carry each input's setup and hold constraint
  with the slice's own derates. `write_timing_model` leaves the derates out
  of the constraints, and the cluster then read hold into the slices about
  12 ps better than flat timing did (-13.6 ps flat on C8e). The cluster's
  hold repair now sees the real requirement (1,561 hold buffers at global
  routing, C8: 157). `make check-views` agrees with the constraints exactly.
- Flat timing reads the cluster's constraints as sign-off resolved them
  (its `effective.sdc`), so that the port budgets count from the same
  reference register; read flat, the same SDC had counted the slices'
  69,656 registers in the mean clock arrival and put the AHB-Lite inputs
  35 ps short.
- The ECO stage routes in rounds and extracts the result between them in a
  child session: drivers still near the slew limit on real wires are sized
  and routed again, and rerouted nets closer than 72 nm to a wide clock wire
  are routed again with that clearance, then beside an obstruction. The
  slice's slew misses are gone (S14e: 16 pins) and its spacing markers went
  from 4 to 2.
- The ingress credit flags are registers loaded from the counters' next
  values (same behaviour cycle by cycle; `make sim-cluster` gives the same
  figures).
- The cluster's placement blockage reaches one row below and above the
  sensor keep-out: the router's markers there went from 3 to 1.

Open:

- Cluster netlist: in C9's routed netlist `ms0_snp1_flit[16]` is driven from
  the wrong register; sign-off's equivalence checks and the gate-level
  simulation fail on it. The scan reorder of the clock-tree stage took the
  input of a repair buffer that fed both that output and scan_out[32] as the
  chain's end, and moved it (record C9, section 7). The chain-end walk is
  fixed (`flow/lib/scan.tcl`) and checked on a replay of the stage, but no
  layout has been built with it yet.
- Cluster ECO stage: it has no result for C9. The router stops on DRT-1231
  at one SE pin of the egress whatever is given to route, and routing that
  pin's scan-enable net again left 97 markers (record C9, section 4). C9 was
  signed off on its routed base.
- Cluster setup: -85.1 ps on the AHB-Lite inputs into the slave, whose
  enable logic placement split across the keep-out (C8e had it on one
  side); the cluster's placement is by wire length only. The placement
  blockage rows added beside the keep-out in this run may have pushed it
  there; that was not tested.
- Cluster slew: 11 pins over the limit at SS on wire buffers of the
  south-edge port nets, held from repair; the external driver of the SDC
  carries those inputs over about 160 um of M7 across the south slice row.
- Slice routing: 2 spacing markers between rerouted nets and the clock
  trunks' wide wires, the last of S14e's 4.
- Cluster throughput: the workload run reads 1,999 (39,999 accepts in 20,000
  cycles, seed 1) against 2,000. In the lost cycle a run of requests for one
  far slice filled that slice's input and then the 15-entry ingress buffer.
  The bench sends each slice's requests on one port only, so that the
  checker sees every lookup in order. While the workload run fails,
  sign-off cannot judge the cluster's mutants, coverage, power or IR drop.
- The slice's mean clock latency (about 235 ps at SS against 200 ps).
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
