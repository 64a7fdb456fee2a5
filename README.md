# Jawfish-SF snoop filter cluster

Jawfish-SF is the snoop filter of one sixth of the physical address space of a
48-core server processor. Its directory is embedded in the tags of a
non-inclusive last-level cache. The cluster `sf_cluster` holds eight copies of
the hardened slice `sf_slice` (two tag banks of four 256 x 128 SRAMs each, a
victim buffer of directory-only entries and back-invalidation), two mesh-stop
ports, an AHB-Lite configuration slave and a droop and thermal sensor black
box. It is built on ASAP7 for 1.067 GHz (0.937 ns) at SS, 0.63 V, 100 C.

![Cluster after routing](doc/images/cluster_final.png)

The routed cluster of run C3 is shown above: eight slices in two rows, the
spine with the top's logic, and the sensor at its middle. It predates the RTL
changes of the plan's section 10; the cluster with the new RTL (run C4) has
been taken to global routing only. The routed slice of run S10 is in
`doc/images/slice_final.png`.

The design is **not signed off**. The specification is `doc/plan.rst` and
`doc/interface.rst`; the review findings and what covers them are in
`doc/design_review.rst`; runs and their records are in `runs/`. The chip team's
datasheet is `doc/integration.rst`, with the slice's port budgets in
`doc/slice_budgets.rst`.

## Targets and measured figures

The table gives each target against the latest measured figure and the run
that made it. Timing rests on a typical-only SRAM view (10% derate), so every
path through an SRAM is an estimate. Slice figures are from run S10 and its
sign-off run on commit 5d43e2e; cluster layout figures are from run C3 (RTL of
commit 6e7ccb0, before the changes of the plan's section 10) unless C4 is
named; bench figures are from the RTL and bench of commit 0af1c40, the
throughput figures from commit 6ff8685.

| Target | Required | Measured | Source |
|---|---|---|---|
| Slice lookups per 1,000 cycles (saturated) | at least 500 | 500 one bank, 911 two banks | signoff bench |
| Lookup latency, request to response | at most 6 cycles | 6 | signoff bench |
| Cluster accepts per 1,000 cycles | at least 2000 | 1,993 in the workload mix (review case SR-15, open) and 2,000 for one ReadShared hit a cycle per port on uniformly hashed lines, over 20,000 cycles with the mesh stop's real credit loop; 1,920 with every line in one half | `sf_cluster_tb +test=workload`, `+test=hits` |
| Far-half slice rate | at least 500 per slice | 543 | `sf_cluster_tb +test=far` |
| Mutants caught | signoff's bars | slice 30 of 30; cluster 29 of 30 (one survivor, a stuck reset that no reset of the specified length shows) | signoff mutants, commit 529798f |
| Line and branch coverage | at least 90% | 100% / 100% at both levels | signoff coverage, commit 529798f |
| Alarm to every slice's accept gate | at most 5 cycles | 4 edges; 5 when the first synchronizer stage resolves late | `make alarm-latency-sim` on the RTL of commit b025cd3 |
| Slice cells | about 25,000 (about 37,000 after the plan's section 10.1) | 40,095 routed, 8 SRAMs included, at VB_DEPTH 12 | runs/S10 |
| Top's own cells | about 16,000 (about 36,000 after section 10.1) | 55,058 placed with the clock tree (C4b), 15,785 of them scan flops | runs/C4 |
| Slice starting utilization | 56% | 56.0% (core 198.18 x 150.66 um) | runs/S9 |
| Die outline | about 2:1, at most 315,500 um2 | 829.4 x 379.9 um (315,075 um2), 2.18:1 | runs/C4 |
| Channels between slices | at most 8 um | 6.0 um | check_floorplan.tcl, run C3 |
| Keep-out | no cell in the halo, only the grid over the sensor | pass (15 of 15 floorplan items on the routed cluster) | check_floorplan.tcl, run C3 |
| Slice clock | port registers within 20 ps of their mean, mean at most 200 ps at SS | 1,319 of 1,324 input-port registers within 20 ps; mean 251 ps (all registers 218 to 289 ps, mean 255 ps) | runs/S10 |
| Slice setup / hold, routed | at least 0 | -58.9 ps (161 endpoints) / -23.5 ps at FF (55 SRAM write-data pins); port skew passes | signoff, run S10 |
| Slice slew and capacitance | Liberty limits | pass (169 slew pins in S9) | signoff electrical, run S10 |
| Cluster setup / hold | at least 0 | C4b after the clock tree: -52.7 ps / -38.4 ps; routed C3: -229 ps / -89 ps | runs/C4, signoff run C3 |
| Flat timing, both levels, both modes | clean | not run on the new RTL; C3: func SS setup -736.8 ps, hold -144.8 ps | `make flat-timing`, run C3 |
| SLVT share | at most 25% | slice 1.2% (S10); top 1.6% (C3) | flow reports, `make check-vt-mix` |
| Static IR drop, slice + top | at most 3% per rail (1% + 2%) | slice 0.73% / 0.74%; top 1.78% / 1.83% with the new grid on a copy of C3's database (C3 itself 8.73% / 7.73%) | `make ir-drop`, record G1 |
| Scan | full scan, every chain shifts | 4 slice chains, 36 cluster chains shift; 3 asynchronous flops off the chains | `make scan-sim-cluster`, run C3 |
| Sign-off | SIGNOFF PASS | slice: 26 checks pass (drc, lvs, routing, electrical, ir, equiv, bench, mutants, coverage, gatesim among them), open: slack and clock slew (66.5 ps at TT on 44 pins); cluster: FAIL (run C3) | `signoff run`, run S10; runs/signoff.csv |

## Status

What changed since the last layouts, and what is open, is in the records
`runs/S10_slice_clock_tree.rst`, `runs/C4_cluster_clock_tree.rst` and
`runs/G1_top_grid.rst`. Every miss is listed with its figure in
`signoff/pending`.

Closed or improved:

- RTL of the plan's section 10: one snoop and one data-array channel per slice
  row on each port (SR-5), `ready` and the slices' credits registered where
  they are used, a second reset distribution level with a 9-cycle minimum
  reset, and an 8-entry ack buffer with a queue for each slice (DR-13). The
  changes were read by a reviewer before the RTL (cases SR-7 to SR-14).
- The slice's clock tree is built by script: latency 255 ps at SS against
  363 ps, port registers within 20 ps of their mean, routed in about 25
  minutes with no violation. Slew and capacitance pass after routing.
- The top's grid from a drop report by layer and via: 1.78% / 1.83% on a copy
  of C3's database, every supply shape within the deck's widths (G1).
- Cluster global routing with 576 mesh pins an edge and a buffer beside every
  slice pin has no overflow (C4b).
- The cluster bench models the mesh stop's real credit loop, checks the row
  channels, and has a directed run of the ack path.

Open:

- Slice: setup -58.9 ps in the lookup's S2 to S3 paths and hold -23.5 ps at 55
  SRAM write-data pins; its mean clock latency of 255 ps against 200 ps, and
  44 clock pins at 66.5 ps of slew at TT against 60 ps. The Vt-swap ECO
  reaches +8.6 ps of setup, but the router session that its swaps need took
  the wires off 901 nets, and the database read back from a DEF with the
  swaps lost the SRAM pins' wire delay, so neither is used and the slice is
  signed off on its routed base (runs/S10, section 4); the hold buffers'
  routing stops on a pin without access (DRT-1231).
- Cluster throughput: the workload reads 1,993 accepts per 1,000 cycles
  against 2,000 (SR-15), with the loss late in the window. Uniform hits reach
  2,000 since the egress keeps a head for each port in every slice's response
  buffer and the ack queues hold 4 acks (SR-16). The workload's remaining
  cause is not measured yet.
- Cluster layout: the own clock tree needs repeaters on the spine and the
  slice pins reached a slice insertion ahead of the top's registers (C4b:
  579 to 661 ps at SS, slice pins later still); repair after global routing
  stalls in repair_design; the new grid has not been through a cluster run;
  the cluster has not been routed with the new RTL or the final slice views,
  so its sign-off, flat timing and own checks on the routed levels are those
  of run C3.
- The slice's and the cluster's Liberty views differ from their databases in
  clock-to-output (check-views rows in `signoff/pending`).
- One cluster mutant survives: a stuck reset of the slice lookup's response
  register, which no reset of the specified length can show from the ports.
- Three asynchronous flops of the top stay off the scan chains, since ASAP7
  has no scan flop with an asynchronous pin.
- The four-state check cannot tell the minimum reset from a shorter one,
  because the synchronizer stretches it.
- CI: `.ci/run` runs its parts in six lanes at 14 pinned threads and passed
  (CI PASS) in a fresh clone of commit 4cf2ea3 in about 11 minutes; the
  cluster's mutants and coverage pass there only as open items, since they
  cannot be judged while the workload run fails.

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
