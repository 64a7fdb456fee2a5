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
