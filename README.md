# Jawfish-SF snoop filter cluster

Jawfish-SF is the snoop filter of one sixth of the physical address space of a
48-core server processor. Its directory is embedded in the tags of a
non-inclusive last-level cache. The cluster `sf_cluster` holds eight copies of
the hardened slice `sf_slice` (two tag banks of four 256 x 128 SRAMs each, a
victim buffer of directory-only entries and back-invalidation), two mesh-stop
ports, an AHB-Lite configuration slave and a droop and thermal sensor black
box. It is built on ASAP7 for 1.067 GHz (0.937 ns) at SS, 0.63 V, 100 C.

![Cluster at placement](doc/images/cluster_place.png)

The slice at placement is in `doc/images/slice_place.png`.

The design is **not signed off**. The specification is `doc/plan.rst` and
`doc/interface.rst`; the review findings and what covers them are in
`doc/design_review.rst`; runs and their records are in `runs/`.

## Targets and measured figures

The table gives each target against the latest measured figure and the run
that made it. Timing figures before routing rest on placement parasitics and a
typical-only SRAM view, so they are estimates.

| Target | Required | Measured | Source |
|---|---|---|---|
| Slice lookups per 1,000 cycles (saturated) | at least 500 | 500 one bank, 895 two banks | `make sim-slice`, run `test=workload` |
| Lookup latency, request to response | at most 6 cycles | 6 | `make sim-slice`, run `test=workload` |
| Cluster accepts per 1,000 cycles | at least 2000 | 2000 | `make sim-cluster`, run `test=workload` |
| Far-half slice rate (DR-11) | at least 500 | 560 | `make sim-cluster`, run `test=far` |
| Slice cells | about 25,000 | 36,890 synthesized (8 SRAMs included) at VB_DEPTH 12, the lowest of its range | runs/S7 |
| Top's own cells | about 16,000 | 34,524 synthesized | runs/C1 |
| Slice placed setup slack at SS | no worse than -47 ps | -2.6 ps (TNS -3.5 ps) | runs/S7 |
| Slice starting utilization | 56% | 56.8% (core 181.8 x 162.0 um) | runs/S7 |
| Die outline | about 2:1 | 763.7 x 402.3 um, 1.90:1 | runs/C2 |
| Channels between slices | at most 8 um | 6.0 um | runs/C2 |
| Cluster placed setup slack at SS | met after routing | -617 ps (ideal clock, stand-in slice arcs) | runs/C2 |
| SLVT share | at most 25% | 0.0% of slice cells at placement | runs/S7 |
| Static IR drop, top share | 2.0% | 4.3% (own grid estimate, not sign-off) | runs/C1 |
| Sign-off at both levels | SIGNOFF PASS | lock, design, bench pass; mutants pass at the slice, fail at the cluster | see below |

## Status

Sign-off (`signoff run ... --only lock,design,bench`) passes at both levels.
Mutants pass at the slice, with the bench tests added for the first draw's
survivors (the first draw caught 25 of 30), and fail at the cluster (20 of 30
and 13 of 20 in control logic); the cluster bench's tests for its survivors are
the next work. The
slice of run S7 and the cluster of run C2 are placed; earlier slice runs built a
clock tree and tried routing (runs/S1-S5). Routing to a clean database, GDS, the full sign-off
run, flat timing, coverage and the own scan, alarm-latency, IR and Vt scripts
have not run to completion. The RTL is not frozen.

Other open points:

- `.ci/run` has not yet been run end to end. Its parts were run one by one
  (sign-off of sources and benches, mutants, the slice flow to placement, the
  floorplan check and its bad inputs, the slice's early sign-off). The cluster's
  mutant run took 33 minutes on 3 cores, so CI will exceed its 20-minute aim.
- CI runs no early sign-off of the cluster, because the cluster's synthesis
  reads the slice's timing views, which only the whole slice flow builds.
- The Murphi models' counterexamples (make model, tests/cases/model_*) are not
  yet directed bench tests.
- The top's own logic is 34,524 cells against the 16,000 planned, two thirds
  of it in the egress buffers that the buffer table of the plan sizes.
- The cluster's paths into the slices are timed against stand-in slice arcs
  until the slice is routed and its views are written.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang,
Verilator, Icarus Verilog and rumur (Debian package, for `make model` only).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of sources, benches and mutants at both levels, the slice through global placement with its gate and floorplan check, early sign-off of both levels |
| `make sim-slice`, `make sim-cluster` | the benches in Verilator |
| `make model` | the Murphi protocol and pipeline models (outside CI) |
| `make slice-place`, `make cluster-place` | the flow of each level to detailed placement |
| `make check-floorplan-slice`, `make check-floorplan-faults` | floorplan and scan targets, and the check failing on bad inputs |

`build/` is a link to a folder outside the checkout, made by hand, so that CI
and release runs start empty.
