.. ==========================================================================
.. C3_cluster_placement.rst: cluster placed with the slice of run S9
.. ==========================================================================

===================================
Cluster placement (C3)
===================================

The cluster was placed with the abstract LEF and Liberty views that the slice
of run S9 wrote from its clock-tree database (``ABSTRACT_ODB=4_cts.odb``, one
OpenROAD session a corner). The views carry the slice's clock-tree arcs
(``max_clock_tree_path``), so the top's tree can balance to them. Timing is
with ideal clocks and estimated parasitics.

1 Global placement
==================

Global placement diverged three times before it completed.

::

  [WARNING GPL-0302] Target density 0.4000 is too low for the available free area.
  Automatically adjusting to uniform density 0.5700.
  [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
  increasing relative to minimum,and the HPWL has significantly worsened.

The region that held the AHB slave, configuration, reset and sensor units
beside the keep-out was 972 um2 of cells in 1,944 um2. Its overflow fell only
from 0.89 to 0.52 while the rest of the die reached 0.20, and the run stopped
with GPL-0307. A wider region (density 0.35), and then both placement modes
off, gave the same trajectory to the same error. On a copy of the floorplan,
a smaller step (``MAX_PLACE_STEP_COEF`` 1.0) stalled at an overflow of 0.80,
and the run without the region diverged at the same iteration but reverted to
its best snapshot (overflow 0.234) and completed. The region is gone, and
both modes stay off.

2 Detailed placement
====================

The figures at detailed placement are listed below.

=============================== =================================================
Item                            Figure
=============================== =================================================
Die                             829.4 x 379.9 um, 2.18 to 1
Setup WNS, TNS at SS            -217 ps, -66.8 ns (ideal clock)
Hold WNS at FF                  -34.9 ps (slice outputs into egress buffers)
check_floorplan.tcl             13 of 14 items pass; keepout fails
=============================== =================================================

::

  FAIL keepout: 117 cells in the sensor's halo: u_config/_0978_ u_config/_0982_ ...

Without the region the placer drew the configuration cells to the sensor's
pins and into its halo, since the rows had been cut around it but nothing
kept placement out. The keep-out script now also puts a placement blockage
over the sensor and its halo.

The worst setup path of the first try ran from the last flop of scan chain
35 to ``scan_out[35]``, 400 um away through nine wire buffers (-248 ps against
the port budget). The stitch script now runs each chain towards its scan_out
pin. The worst path after that (-217 ps) is the east response egress's read
select into its mesh flit register. Hold misses of about 35 ps are on slice
outputs into the egress buffers, whose ideal clock ignores the slice's
insertion delay; they are for the clock tree and repair to settle.

3 Clock tree and global route
=============================

The tree, built without the slices' insertion delay (section 1 of the
configuration's reasons), and its repair with hold buffers capped at 40% gave
setup -315.5 ps (TNS -20.5 ns on 315 endpoints) and hold -82.9 ps on 483
endpoints at the slice inputs, with 10,117 hold buffers. The repair after
global routing sat for 26 minutes on one step of repair_design and was
stopped; routing runs without it (``SKIP_INCREMENTAL_REPAIR``).

Global routing had no overflow on any layer, the corridors beside the
sensor's keep-out included.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             2042108        437490           21.42%             0 /  0 /  0
  M3             2514127        319994           12.73%             0 /  0 /  0
  M4             1923626        507419           26.38%             0 /  0 /  0
  M5             1865333        127671            6.84%             0 /  0 /  0
  M6             1192428        136419           11.44%             0 /  0 /  0
  M7             1309682          2083            0.16%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 978442 um

Detailed routing reported 13,964 violations after its first iteration.

4 Detailed routing and GDS
==========================

Detailed routing ran 57 iterations in 2 h 54 min on 6 threads (12.1 GB) and
ended with 3 spacing markers beside the sensor's pins, two on the threshold
net ``thr_droop[1]`` and one on ``u_spine_rsp_west/_081_``.

::

  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 100% with 13964 violations.
  [INFO DRT-0195] Start 3rd optimization iteration.
      Completing 100% with 84 violations.
  [INFO DRT-0199]   Number of violations = 3.

The flow's final report (SPEF of the routed database, both corners) gave the
figures below.

=============================== =================================================
Item                            Figure
=============================== =================================================
Setup WNS, TNS at SS            -245.4 ps, -31.9 ns on 345 endpoints
Hold WNS                        -98.8 ps on 446 endpoints
Cells of the top                52,698 (3,820 taps), 10,314 um2
Utilization                     81.4% of the core, the slices counted
SLVT share                      1.6% of the top's cells
=============================== =================================================

The worst setup path runs from ``u_slice3/ready`` (543 ps after the clock
in the slice's view) through the AND of every slice's ready, 400 um of
buffered wire, into the east ingress's credit counter (-245 ps). A register
on the combined ready beside each ingress would take that wire out of the
cycle; that is an RTL change, not yet made.

The first GDS stopped, since the slice and the sensor have no layout in the
top's stream-out (``LEF Cell 'sf_slice' has no matching GDS/OAS cell``).
Sign-off holds each slice cell of the top's GDS to the slice's own GDS, so the
slice is now merged in, and the sensor stays an empty cell.

5 Final slice views and sign-off
================================

The top was placed and routed against the slice's views from its clock-tree
database, whose obstructions are up to 0.9 um smaller than the routed slice's
(``1.08 0 199.26 151.763`` against ``0.421 0 199.715 152.645``). The first
sign-off run on the flow's database failed ``macros`` (12 differences from the
LEF the layout was made with) and could not trace ``lvs``. The variant relink
(``make cluster-relink``) reads the routed DEF again with the final abstract
and merges the slice's GDS into the top's, and is what sign-off judges.

On it ``lvs`` traced the layout and found 4 shorts, each between four top
ports, for example ``ahb_haddr[8]``, ``ahb_hrdata[26]``, ``scan_in[20]`` and
``scan_in[5]``. ``relink_nets.py`` lists 77 top nets with M2 to M6 wires in the
strips that the final obstruction adds, most of them south-edge ports routed
along the south slices' outer edge, where the final slice has its own metal
(doc/images/cluster_final.png). Routing those 77 nets again in the relink
session did not converge: the detailed router found 4,237 markers after its
first iteration (1,036 M2 and 535 M1 spacing, 591 M3 shorts), against 3 on
the flow's own database, and was stopped in its second. The cause of the
new markers was not found. A clean cure is routing the top against the final
views from the start.

6 Flat timing
=============

``make flat-timing`` timed both levels flat in sta, with sign-off's netlists
and SS and FF parasitics of both levels (each slice's with ``read_spef -path``
for all eight copies), beside the slice alone. Its table is below.

::

  Slack (ps) of each session. Internal slack leaves out paths from or to a port.
  level   mode   corner result    setup         tns  count internal     hold         tns  count internal untimed time_s
  cluster func   SS     FAIL     -736.8   -500173.3   4151   -736.8   -144.8    -15365.1    427    -64.8       0    550
  slice   func   SS     FAIL      -45.5     -3236.4    221    -45.5     11.3         0.0      0     20.7       0     53
  cluster func   FF     FAIL     -312.0    -33194.7    419   -312.0   -107.8    -34512.5   1691   -107.8       0    576
  slice   func   FF     PASS      144.4         0.0      0    272.7      1.0         0.0      0      2.3       0     55
  cluster shift  SS     FAIL       93.5         0.0      0   8326.2   -144.8    -15365.1    427    -64.8       2    549
  slice   shift  SS     PASS     3613.1         0.0      0   9017.5     11.3         0.0      0     20.7       0     44
  cluster shift  FF     FAIL      220.5         0.0      0   8751.0   -107.8    -34512.4   1691   -107.8       2    567
  slice   shift  FF     PASS     3769.4         0.0      0   9335.7      1.0         0.0      0      2.3       0     51

The worst internal setup path is a boundary net, ``req1_far_flit[43]`` from
``u_spine_req1`` into ``in1_flit[49]`` of four slices, with about 12 kOhm on the
top's side, which gives the slices' input hold buffers a 2.2 ns slew. Hold
inside the slices is within 0.2 ps of the slice alone. Flat, the mean clock
arrival that the port budgets count from includes the slices' registers, so
port paths start about 195 ps (SS) and 126 ps (FF) later than in the top's
sign-off, where the slices are macros. Shift has two unconstrained endpoints,
the reset distribution registers' data pins.

7 Sign-off
==========

The full ``signoff run`` of variant relink (RTL of commit 6e7ccb0, the layout of
run C3 read with the final slice views) ended as below. Every failed check
stands in signoff/pending with its figure.

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      4 of 4 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 43 s
  PASS  placement    4 of 4 items passed, 45 s
  PASS  design       14 of 14 items passed, 66 s
  PASS  structure    7 of 7 items passed, 70 s
  PASS  grid         7 of 7 items passed, 212 s
  PASS  parasitics   3 of 3 items passed, 356 s
  PASS  equiv        6 of 6 items passed, 382 s
  FAIL  electrical   1 of 13 items passed, 383 s
  FAIL  slack        28 of 36 items passed, 399 s
  PASS  corners      11 of 11 items passed, 401 s
  PASS  crossings    6 of 6 items passed, 407 s
  FAIL  lvs          6 of 7 items passed, 685 s
  PASS  exceptions   3 of 3 items passed, 773 s
  FAIL  clocks       5 of 10 items passed, 773 s
  PASS  constrained  19 of 19 items passed, 773 s
  PASS  sdc          20 of 20 items passed, 774 s
  PASS  macros       11 of 11 items passed, 1105 s
  PASS  rtl          6 of 6 items passed, 1403 s
  PASS  bench        15 of 15 items passed, 1404 s
  PASS  power        3 of 3 items passed, 1467 s
  PASS  coverage     3 of 3 items passed, 1656 s
  PASS  ir           2 of 2 items passed, 1776 s
  FAIL  routing      5 of 16 items passed, 1828 s
  PASS  gatesim      24 of 24 items passed, 1834 s
  PASS  mutants      2 of 2 items passed, 2826 s
  FAIL  drc          3 of 7 items passed, 4690 s
  FAIL  levels       0 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  faults       1 of 1 items passed, 6 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL sf_cluster (not signed off): 24 passed; failed: routing, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, record

Sign-off's ir check passes its own bar of 5% at TT with the bump feed points
of ``signoff/sf_cluster.bumps.toml``; the project's share of 2.0% at the top, at
SS, fails in ``make ir-drop`` (runs/C3_top_grid.rst).
