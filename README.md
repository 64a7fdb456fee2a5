# Jawfish-SF snoop filter cluster

Jawfish-SF is the snoop filter of one sixth of the physical address space of a
48-core server processor. Its directory is embedded in the tags of a
non-inclusive last-level cache. The cluster `sf_cluster` holds eight copies of
the hardened slice `sf_slice` (two tag banks of four 256 x 128 SRAMs each, a
victim buffer of directory-only entries and back-invalidation), two mesh-stop
ports, an AHB-Lite configuration slave and a droop and thermal sensor black
box. It is built on ASAP7 for 1.067 GHz (0.937 ns) at SS, 0.63 V, 100 C.

![Cluster after routing](doc/images/cluster_final.png)

The routed cluster (run C3) is shown above: eight slices in two rows, the
spine with the top's logic, and the sensor at its middle. The routed slice is
in `doc/images/slice_final.png`, the placed levels in `doc/images/slice_place.png`
and `doc/images/cluster_place.png`.

The design is **not signed off**. The specification is `doc/plan.rst` and
`doc/interface.rst`; the review findings and what covers them are in
`doc/design_review.rst`; runs and their records are in `runs/`. The chip team's
datasheet is `doc/integration.rst`, with the slice's port budgets in
`doc/slice_budgets.rst`.

## Targets and measured figures

The table gives each target against the latest measured figure and the run
that made it. Timing rests on a typical-only SRAM view (10% derate), so every
path through an SRAM is an estimate. Figures of the cluster's sign-off are from
variant relink of run C3 (`make cluster-relink`), with the RTL of commit
6e7ccb0.

| Target | Required | Measured | Source |
|---|---|---|---|
| Slice lookups per 1,000 cycles (saturated) | at least 500 | 500 one bank, 911 two banks | signoff bench |
| Lookup latency, request to response | at most 6 cycles | 6 | signoff bench |
| Cluster accepts per 1,000 cycles | at least 2000 | 2000 in the workload mix; 1,960 for one ReadShared hit a cycle per port on uniformly hashed lines (1,915 to 1,925 over 20,000 cycles), 995 with every line in one half | signoff bench and goals, commit 3355c6a; `sf_cluster_tb +test=far` |
| Mutants caught | signoff's bars | slice 30 of 30 (20 of 20 control); cluster 29 of 30 (20 of 20) | signoff mutants |
| Line and branch coverage | at least 90% | 100% / 100% at both levels | signoff coverage |
| Alarm to every slice's accept gate | at most 5 cycles | 4 edges; 5 when the first synchronizer stage resolves late; routed alarm wire 430 ps of setup slack | `make alarm-latency`, run C3 |
| Slice cells | about 25,000 | 36,890 synthesized (8 SRAMs included) at VB_DEPTH 12, the lowest of its range; 40,292 routed | runs/S9 |
| Top's own cells | about 16,000 | 34,742 synthesized; 52,698 routed (3,820 taps) | runs/C3 |
| Slice starting utilization | 56% | 56.0% (core 198.18 x 150.66 um) | runs/S9 |
| Die outline | about 2:1 | 829.4 x 379.9 um, 2.18:1 | runs/C3 |
| Channels between slices | at most 8 um | 6.0 um | check_floorplan.tcl, run C3 |
| Keep-out | no cell in the halo, only the grid over the sensor | pass (15 of 15 floorplan items on the routed cluster) | check_floorplan.tcl, run C3 |
| Slice setup / hold, routed | at least 0 | -45.5 ps (221 endpoints) / -0.6 ps; -7.0 / -15.6 ps after the Vt-swap ECO | runs/S9, signoff |
| Cluster setup / hold, routed (sign-off, slices by their views) | at least 0 | -229 ps at SS (346 endpoints) / -89 ps at FF (554 endpoints) | signoff, run C3 |
| Flat timing, both levels, both modes | clean | func SS setup -736.8 ps (4,151 endpoints), hold -144.8 ps; func FF hold -107.8 ps; shift SS hold -144.8 ps | `make flat-timing`, sign-off netlists and parasitics of C3 |
| SLVT share | at most 25% | 2.1% over the cluster (top 1.6%, slice 2.1%) | `make check-vt-mix`, runs S9 and C3 |
| Static IR drop, slice + top | at most 3% per rail (1% + 2%) | slice 0.73% / 0.74%; top 8.73% / 7.73% (VDD / VSS) | `make ir-drop`, runs S9 and C3 |
| Scan | full scan, every chain shifts | 4 slice chains, 36 cluster chains shift; 3 asynchronous flops off the chains | `make scan-sim-cluster`, run C3 |
| Sign-off | SIGNOFF PASS | slice: FAIL (slack, electrical); cluster: FAIL (see below) | runs/signoff.csv |

## Status

Both levels have a GDS and a full `signoff run`. Every miss is listed with its
figure in `signoff/pending`. The cluster's abstract LEF and SS, TT and FF
Liberty views were written from its routed database, one OpenROAD session a
corner. `.ci/run` passed end to end (CI PASS) in a fresh clone of commit 529798f, in about 47 minutes.

What is open:

- Cluster layout. Run C3 was placed and routed against the slice's views from
  its clock-tree database, whose obstructions are up to 0.9 um smaller than
  the routed slice's. 77 top nets, mostly south-edge ports, run where the
  final slice has metal: sign-off's routing check finds about 250 shorts to
  the slices and lvs finds 4 shorts between ports. Routing them again in
  place did not converge. The cure is a cluster run against the final views
  (runs/C3_cluster_placement.rst, section 5).
- Top power grid: M6 and M7 landings of the via stacks break the deck's
  maximum widths (946 and 1,072 markers), and the top drops 8.7% against its
  2.0% share. M8 straps over the slices and limited stacks are in the grid
  scripts (3.7% on a copy of the routed database) but have not been through a
  cluster run, and the slices' M7 landings still need their own straps
  (runs/C3_top_grid.rst).
- Cluster timing: the tree is not balanced to the slices' insertion delay as
  the specification asks. Setup misses come from the reset distribution
  registers and from the slices' combined ready into the ingress credit
  counters (a register on the combined ready is an RTL change still to make);
  hold misses at the slice inputs; 386 pins over the slew limit at SS, since
  the flow repairs slew only before routing; clock port skew 113 ps against
  47 ps.
- Slice timing: -45.5 ps of setup in the lookup's S2 to S3 paths after
  routing, and 169 pins over the 320 ps slew limit at SS.
- Data-array bandwidth (SR-5): with one data-array channel per half, one
  ReadShared hit a cycle on each port reaches 1,960 accepts per 1,000 cycles
  on uniformly hashed lines, short of the 2,000 that the requirements ask.
  The planned cure, two data-array and two snoop channels per mesh port,
  changes the mesh-stop interface and is not made.
- The AHB slave's address phase in the first cycle after reset (SR-6) is fixed
  in the RTL after the layouts were made, so the routed netlists predate it.
- Three asynchronous flops of the top (the reset synchronizer's two stages and
  the alarm catcher) stay off the scan chains, since ASAP7 has no scan flop
  with an asynchronous pin.
- OpenSTA warns that `u_sensor/alarm` is no valid start point (STA-1554), as
  it does for every pin that is neither an input port nor a clock pin. The
  SDC's 300 ps bound from it still applies: the routed alarm wire is timed
  against it (287 ps of slack at SS, run C3). The sensor's views now give the
  alarm a driver, from the droop threshold, so that its wire is timed from a
  real transition (23 ps at the pin) and not from an ideal source.
- Flat timing reads the slices' registers into the mean clock arrival that
  the port budgets count from, which moves port paths by about 195 ps at SS
  against the top's view; flat, the SDC's cut on the slices' scan_in pins
  names hierarchical pins and has no effect.
- The four-state check (`make xcheck`) cannot tell the 8-cycle minimum reset
  from a shorter one of 2 to 7 cycles, because the synchronizer stretches it.
- The bench checkers use exact command matching against their own reference
  model, so an error shared by model and RTL would pass, and SRAM parity
  errors are injected only through the SRAM model's upset hook. One cluster
  mutant survives (a stuck reset of the slice lookup's response register).
- The RTL is frozen at commit 6e7ccb0 (specification, section 10). Later
  changes need a reason from a report, a review or a failing test.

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
| `make cluster-final`, `make cluster-relink` | the cluster to GDS; the routed cluster read again with the final slice views, as sign-off judges it |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at each, and the own checks |
| `make flat-timing`, `make ir-drop`, `make scan-sim-cluster`, `make check-vt-mix`, `make alarm-latency` | the own checks of the routed levels, each with a fault target that must fail |
| `make check-views`, `make check-views-faults` | both levels' Liberty views against their routed databases at SS, TT and FF, and the check failing on bad views |
| `make check-sensor-views`, `make check-sensor-faults` | the sensor's views against its datasheet figures, and the check failing on bad views |
| `make slice-budgets` | the table of the slice's port budgets in `doc/slice_budgets.rst` |
| `make slice-views` | copies the slice's views into `views/sf_slice`, which CI synthesizes the cluster against |
| `make check-floorplan-slice`, `make check-floorplan-cluster`, `make check-floorplan-faults` | floorplan and scan targets, and the check failing on bad inputs |

`build/` is a link to a folder outside the checkout, made by hand, so that CI
and release runs start empty.
