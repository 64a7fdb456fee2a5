# Jawfish-SF snoop filter cluster

Jawfish-SF is the snoop filter of one sixth of the physical address space of a
48-core server processor. Its directory is embedded in the tags of a
non-inclusive last-level cache. The cluster `sf_cluster` holds eight copies of
the hardened slice `sf_slice` (two tag banks of four 256 x 128 SRAMs each, a
victim buffer of directory-only entries and back-invalidation), two mesh-stop
ports, an AHB-Lite configuration slave and a droop and thermal sensor black
box. It is built on ASAP7 for 1.067 GHz (0.937 ns) at SS, 0.63 V, 100 C.

![Cluster after routing](doc/images/cluster_final.png)

The routed cluster of run C5 is shown above: eight slices in two rows, the
spine with the top's logic, and the sensor at its middle, with the RTL of
commit 005c735 (the plan's section 10 and the throughput changes of review
cases SR-15 and SR-16). The routed slice of run S12 is in
`doc/images/slice_final.png`.

The design is **not signed off**. The slice's sign-off has one open check
(slew on 15 pins); the cluster's has several, listed below. The
specification is `doc/plan.rst` and `doc/interface.rst`; the review findings
and what covers them are in `doc/design_review.rst`; runs and their records
are in `runs/`. The chip team's datasheet is `doc/integration.rst`, with the
slice's port budgets in `doc/slice_budgets.rst`.

## Targets and measured figures

The table gives each target against the latest measured figure and the run
that made it. Timing rests on a typical-only SRAM view (10% derate), so every
path through an SRAM is an estimate. Slice figures are from run S12 after its
ECO and its sign-off run on commit d996e63 (recorded in `runs/signoff.csv`);
cluster figures are from run C5 and its sign-off run on commit dd84e72;
bench figures are from sign-off's bench on the RTL of commit 005c735.

| Target | Required | Measured | Source |
|---|---|---|---|
| Slice lookups per 1,000 cycles (saturated) | at least 500 | 500 one bank, 911 two banks | signoff bench |
| Lookup latency, request to response | at most 6 cycles | 6 | signoff bench |
| Cluster accepts per 1,000 cycles | at least 2000 | 1,993 in the workload mix (review case SR-15, open: the ack channels run out of bandwidth once the victim buffers fill) and 2,000 for one ReadShared hit a cycle per port on uniformly hashed lines, over 20,000 cycles with the mesh stop's real credit loop; 1,920 with every line in one half | `sf_cluster_tb +test=workload`, `+test=hits` |
| Far-half slice rate | at least 500 per slice | 543 | `sf_cluster_tb +test=far` |
| Mutants caught | signoff's bars | slice 2 of 2 items pass (run S12); cluster not judged while the workload run fails (29 of 30 at commit 529798f) | signoff mutants |
| Line and branch coverage | at least 90% | slice passes (run S12); cluster not judged while the workload run fails (100% / 100% at commit 529798f) | signoff coverage |
| Alarm to every slice's accept gate | at most 5 cycles | 4 edges; 5 when the first synchronizer stage resolves late | `make alarm-latency-sim` on the RTL of commit 005c735 |
| Slice cells | about 25,000 (about 37,000 after the plan's section 10.1) | 48,590 routed, about 8,500 of them hold buffers, 8 SRAMs included, at VB_DEPTH 12 | runs/S11 |
| Top's own cells | about 16,000 (about 36,000 after section 10.1); sign-off's ceiling 48,000 | 48,829 by sign-off's count (buffers and ties aside), 78,539 routed with 12,667 hold buffers | signoff size, runs/C5 |
| Slice starting utilization | 56% | 56.0% (core 198.18 x 150.66 um) | runs/S9 |
| Die outline | about 2:1, at most 315,500 um2 | 829.4 x 379.9 um (315,075 um2), 2.18:1 | runs/C4 |
| Channels between slices | at most 8 um | 6.0 um | check_floorplan.tcl, run C3 |
| Keep-out | no cell in the halo, only the grid over the sensor | pass on C3; not yet run on C5 | check_floorplan.tcl |
| Slice clock | port registers within 20 ps of their mean, mean at most 200 ps at SS | port skew passes at sign-off; view insertion 166.8 to 273.7 ps at SS, mean register latency about 240 ps (261.8 ps with the SDC's clock driver) | signoff clocks, runs/S11 |
| Slice setup / hold, routed | at least 0 | +5.1 ps / +3.6 ps (every mode and corner) | signoff slack, run S12 |
| Slice slew and capacitance | Liberty limits | 13 pins at SS up to 329.5 ps and 2 at FF at 320.2 ps over 320 ps | signoff electrical, run S12 |
| Slice clock slew at TT | at most 60 ps | pass | signoff clocks, run S12 |
| Cluster setup / hold | at least 0 | -100.9 ps on 63 endpoints (AHB-Lite inputs whose wires cross slice 5) / -3.9 ps at FF on 12 endpoints (C3: -229 / -89) | signoff slack, run C5 |
| Cluster clock | port skew within 46.9 ps, slew at TT within 60 ps | port skew 57.6 ps (63 of 1,138 port registers over), slew 74.0 ps at TT on 10 of 17,624 pins (C3: 111 ps, 119.5 ps) | signoff clocks, run C5 |
| Flat timing, both levels, both modes | clean | func SS setup -143.6 ps on 69 endpoints, hold +22.2 ps; func FF hold -2.6 ps on 6 (C3: -736.8 ps on 4,151 and -144.8 ps); slices' mean clock arrival 46 ps after the top's | `make flat-timing`, run C5 |
| SLVT share | at most 25% | slice 2.4% (S12); top 0.3% (C5) | flow reports |
| Static IR drop, slice + top | at most 3% per rail (1% + 2%) | slice passes (S12); cluster not judged, since sign-off's activity comes from the failing workload run; top 1.78% / 1.83% with the new grid on a copy of C3's database | signoff ir, record G1 |
| Scan | full scan, every chain shifts | 4 slice chains, 36 cluster chains shift (run C3); not yet run on C5 | `make scan-sim-cluster` |
| Sign-off | SIGNOFF PASS | slice: SIGNOFF OPEN, 27 checks pass, electrical open; cluster: FAIL, 13 checks pass (lvs and drc among them; drc in the 631 of 3,154 windows that the deck ran), the rest in Status and `signoff/pending` | `signoff run`, runs S12 and C5; runs/signoff.csv |

## Status

What changed and what is open is in the records `runs/S11_slice_tree_and_hold.rst`
and `runs/C5_cluster_new_rtl.rst`, with the earlier `runs/S10_slice_clock_tree.rst`,
`runs/C4_cluster_clock_tree.rst` and `runs/G1_top_grid.rst`. Every miss is
listed with its figure in `signoff/pending`.

Closed or improved:

- Slice: SRAM write-data hold (the SRAM leaves hang on the trunks, ahead of
  their registers), clock slew at TT (gate copies of 16 registers), hold
  after routing (25 ps margin in the repair after global routing) and setup
  (the Vt-swap ECO, which now keeps every wire: swaps chosen in one session
  and made by `swapMaster` on the routed base in another). Sign-off passes
  slack, clocks, lvs, drc, routing, equiv, gatesim, bench, mutants, coverage,
  power and ir.
- Cluster: the new RTL routed with 1 marker in 35 min, the clock tree built
  as an H-tree along the spine with its own slice branch, the new top grid,
  and repair after global routing that no longer stalls (port nets over the
  slices are kept from it). LVS passes. Setup at sign-off went from -229 to
  -100.9 ps, hold from -89 to -3.9 ps, port skew from 111 to 57.6 ps, and
  flat setup from -736.8 to -143.6 ps.
- Throughput: the ingress sends the oldest request whose slice holds a
  credit, the egress keeps a head for each port in every slice's response
  buffer and the ack queues hold 4 acks; uniform hits reach 2,000. A directed
  run checks the overtaking (SR-17).

Open:

- Cluster throughput in the workload mix (1,993, SR-15): once the victim
  buffers fill, back-invalidations add about 184 InvAcks per 1,000 cycles to
  each port's ack channel on top of about 800 CompAcks, and the channel
  cannot carry them. The fix is a plan change (the ack link's budget). While
  this run fails, sign-off cannot judge the cluster's mutants, coverage,
  power or IR drop, and gatesim fails on it.
- Cluster timing: the AHB-Lite and scan pins on the south edge are reached
  over a lower slice on M7, where no buffer can stand, so their wires set the
  worst setup paths and 120 slew pins at SS (up to 1.43 ns); the pin map
  needs them elsewhere. The slices' registers lag the top's by about 46 ps
  (flat timing) against the plan's 25 ps, since the slice's insertion (about
  240 ps) is over its 200 ps target and the slice branch cannot lead the
  top's registers by more than about 190 ps from the root.
- Cluster: 48,829 cells against sign-off's ceiling of 48,000; port skew and
  clock slew as in the table; one routing marker beside the sensor; the
  cluster was placed against the slice views of S10 and sign-off compares it
  with those of S12 (12 obstruction differences, all inside S10's), so it is
  to be floorplanned again against S12's views.
- Slice: slew on 15 pins; mean latency about 240 ps against 200 ps; about
  8,500 hold buffers stand in for clock skew between gate copies and leaf
  buffers.
- Sign-off's crossing check reads the sensor's alarm as timed, since its view
  has an arc from thr_droop; its asynchronous capture is covered by the
  alarm-latency script and the bench's sub-cycle pulse run only.
- The slice's and the cluster's Liberty views differ from their databases in
  clock-to-output (check-views rows in `signoff/pending`).
- One cluster mutant survived when last judged: a stuck reset of the slice
  lookup's response register, which no reset of the specified length shows.
- Three asynchronous flops of the top stay off the scan chains, since ASAP7
  has no scan flop with an asynchronous pin.
- The four-state check cannot tell the minimum reset from a shorter one,
  because the synchronizer stretches it.
- The release run and the v1.0 tag are not done.
- CI: `.ci/run` runs its parts in six lanes at 14 pinned threads and passed
  (CI PASS) in a fresh clone of commit 49a828b with an empty HOME in about 13
  minutes; the cluster's mutants and coverage pass there only as open items,
  since they cannot be judged while the workload run fails.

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
