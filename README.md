# Jawfish-SF snoop filter cluster

Jawfish-SF is the snoop filter of one sixth of the physical address space of a
48-core server processor. Its directory is embedded in the tags of a
non-inclusive last-level cache. The cluster `sf_cluster` holds eight copies of
the hardened slice `sf_slice` (two tag banks of four 256 x 128 SRAMs each, a
victim buffer of directory-only entries and back-invalidation), two mesh-stop
ports, an AHB-Lite configuration slave and a droop and thermal sensor black
box. It is built on ASAP7 for 1.067 GHz (0.937 ns) at SS, 0.63 V, 100 C.

![Slice after routing](doc/images/slice_final.png)

The slice after routing (run S9) is shown above. The slice and cluster at
placement are in `doc/images/slice_place.png` and `doc/images/cluster_place.png`.

The design is **not signed off**. The specification is `doc/plan.rst` and
`doc/interface.rst`; the review findings and what covers them are in
`doc/design_review.rst`; runs and their records are in `runs/`.

## Targets and measured figures

The table gives each target against the latest measured figure and the run
that made it. Timing rests on a typical-only SRAM view (10% derate), so every
path through an SRAM is an estimate.

| Target | Required | Measured | Source |
|---|---|---|---|
| Slice lookups per 1,000 cycles (saturated) | at least 500 | 500 one bank, 911 two banks | signoff bench, commit c49729d |
| Lookup latency, request to response | at most 6 cycles | 6 | signoff bench, commit c49729d |
| Cluster accepts per 1,000 cycles | at least 2000 | 2000 | signoff bench, commit c49729d |
| Far-half slice rate (DR-11) | at least 500 | 560 | signoff bench, commit c49729d |
| Mutants caught | signoff's bars | slice 30 of 30 (20 of 20 control); cluster 29 of 30 (20 of 20) | signoff mutants, bench of the last commit |
| Line and branch coverage | at least 90% | 100% / 100% at both levels | signoff coverage, bench of the last commit |
| Alarm to every slice's accept gate | at most 5 cycles | 4 edges; 5 when the first synchronizer stage resolves late | `make alarm-latency-sim` |
| Slice cells | about 25,000 | 36,890 synthesized (8 SRAMs included) at VB_DEPTH 12, the lowest of its range; 40,292 routed | runs/S9 |
| Top's own cells | about 16,000 | 34,524 synthesized | runs/C1 |
| Slice starting utilization | 56% | 56.0% (core 198.18 x 150.66 um) | runs/S9, check_floorplan.tcl |
| Slice setup slack at SS, routed | at least 0 | -45.5 ps (221 endpoints); -7.0 ps after the Vt-swap ECO | runs/S9, signoff |
| Slice hold slack at FF, routed | at least 0 | -0.6 ps (1 endpoint); -15.6 ps after the ECO | runs/S9, signoff |
| Slice detailed routing | no violations | 0 violations, 0 antenna violations | runs/S9 |
| Die outline | about 2:1 | 829.4 x 379.9 um, 2.18:1 | runs/C3 |
| Channels between slices | at most 8 um | 6.0 um | runs/C3 |
| Cluster setup slack at SS after the clock tree | at least 0 | -315.5 ps (TNS -20.5 ns) | runs/C3 |
| SLVT share | at most 25% | slice 2.1% routed (2.5% after the ECO); top 1.6% after the tree | runs/S9, runs/C3 |
| Sign-off | SIGNOFF PASS | not reached at either level | see below |

## Status

Both levels have been built at full size. The slice routed cleanly (run S9)
and has a GDS, its abstract and SS, TT and FF timing views, and a scripted
ECO variant. The cluster is placed and has a clock tree with the slice's views
(run C3); its detailed routing was down to 5 violations in its late
iterations when this README was last written, with no GDS yet. `.ci/run` passed
end to end (CI PASS) in a fresh clone of commit d9bbc6d, in about 45 minutes.

What is open:

- Not run yet: the full sign-off of the cluster, the flat timing of both
  levels in the eight placed contexts (its script is not landed), and the
  scan shift simulation on a routed cluster.
- IR drop (`make ir-drop`, SS): the routed slice drops 0.73% (VDD) and 0.74%
  (VSS) against its 1.0% share. The top, read only on its globally routed
  database, drops 8.7% and 7.7% against 2.0%, so the sums are 9.5% and 8.5%
  against 3%. The bumps reach 2 of every 5 M9 straps of a rail, and the VSS M8
  straps near the spine lie over the keep-out; the top's grid needs rework.
- Slice timing: -45.5 ps of setup in the lookup's S2 to S3 paths after
  routing (-7.0 ps after the ECO), hold misses of up to 15.6 ps from input
  ports against the mean clock arrival, and 169 pins over the 320 ps slew limit
  at SS after routing.
- The cluster's clock tree is not balanced to the slices' insertion delay, as
  the specification asks. Balanced to the views' insertion (264 to 535 ps at
  SS), the tree builder put the top's flops up to 1.2 ns behind the slice pins;
  without it, hold at the slice inputs took 10,117 buffers. The slices' credit
  returns into the ingress counters miss setup by up to 555 ps before repair.
- Three flops of the top with asynchronous pins (the reset synchronizer's two
  stages and the alarm catcher) are on no scan chain, since ASAP7 has no scan
  flop with an asynchronous pin and the RTL has no bypass for them, so
  `make scan-sim-cluster` fails. All 36 chains shift correctly.
- The top's own logic is 34,524 cells against the 16,000 planned, two thirds
  of it in the egress buffers that the buffer table of the plan sizes.
- The sensor's alarm pin has no timing arc in its Liberty view, so the SDC's
  300 ps bound from it is dropped (STA-1554) and the catcher's wire is not
  timed.
- The four-state check (`make xcheck`) cannot tell the 8-cycle minimum reset
  from a shorter one of 2 to 7 cycles, because the synchronizer stretches it.
- The bench checkers use exact command matching against their own reference
  model, so an error shared by model and RTL would pass, and SRAM parity errors
  are not injected yet. Two cluster mutants survive: a stuck parity bit, which
  no port can excite, and a lost reset that shows only with `rst_n` shorter
  than the minimum.
- The RTL is frozen at commit 6e7ccb0 (specification, section 10). Later RTL
  changes need a reason from a report, a review or a failing test.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang,
Verilator, Icarus Verilog and rumur (Debian package, for `make model` only).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of sources, benches, mutants and coverage at both levels, the slice through global placement with its gate and floorplan check, early sign-off of the slice and of the cluster's netlist, the four-state and alarm-latency checks with their bad inputs |
| `make sim-slice`, `make sim-cluster` | the benches in Verilator |
| `make xcheck`, `make alarm-latency-sim` | four-state reset check in Icarus; alarm latency with the edge swept |
| `make model` | the Murphi protocol and pipeline models (outside CI) |
| `make slice-final`, `make slice-abstract`, `make slice-eco` | the slice to GDS, its views, and its Vt-swap ECO |
| `make cluster-final` | the cluster to GDS |
| `make slice-views` | copies the slice's views into `views/sf_slice`, which CI synthesizes the cluster against |
| `make check-floorplan-slice`, `make check-floorplan-cluster`, `make check-floorplan-faults` | floorplan and scan targets, and the check failing on bad inputs |

`build/` is a link to a folder outside the checkout, made by hand, so that CI
and release runs start empty.
