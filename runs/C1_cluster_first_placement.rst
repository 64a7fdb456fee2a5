.. ==========================================================================
.. C1_cluster_first_placement.rst: first placement of the cluster
.. ==========================================================================

===================================
Cluster first placement (C1)
===================================

The cluster was taken through synthesis, floorplan, power grid, global and
detailed placement and a scratch global route on the RTL of commit edc6a49,
with the real sensor views and stand-in slice views: an abstract LEF written
from the slice's placed database (183.924 x 172.26 um) and a hand-made Liberty
with flat 300 ps arcs. No clock tree was built and no timing repair ran, so
every timing figure is an estimate with ideal clocks.

1 Results
=========

The figures are listed below.

=============================== ===================================================
Item                            Figure
=============================== ===================================================
Top cells, synthesized          34,524 (egress units 63%)
Die                             763.722 x 418.770 um, 1.82 to 1
Channels, spine                 6.012 um, 63.96 um
Keep-out                        356.9 to 406.9 x 189.4 to 229.4 um
Scan chains 32 to 35            3,327, 3,327, 3,327, 3,328 flops
Placement                       0 overlaps, no cell in the keep-out
Setup WNS, TNS at SS            -610 ps, -5,856 ns, 13,718 endpoints
Global route (scratch)          0 overflow, 1,548,902 um of wire
Nets across the keep-out column 609 (planned 480)
IR drop, own estimate           4.28% VDD, 4.10% VSS against the top share of 2.0%
=============================== ===================================================

::

  [INFO FLW-0932] Die 763.722 x 418.770 um ... margins 5.013 and 5.125 um
  [INFO FLW-0939] ... chains 32 to 35 of 3327, 3327, 3327, 3328
  GATE PASS 9 macros, constraints and supplies

2 Causes and fixes
==================

Almost all failing endpoints start at ``scan_en``, which the flow leaves free
for hold repair and which then carried a 562 ps input budget into 13,000 SE
pins. Setup from ``scan_en`` is now cut in the flow only, as in the slice,
since sign-off holds it at 0 in ``func`` and times it at 10 ns in ``shift``.
The functional misses that remain are ``rst_n`` to ``ahb_hresp`` (-128 ps),
the spine request and ack buses to the far slices (-108 and -90 ps), the AHB
address into the configuration registers (-86 ps) and the alarm wire to slice
4 (-64 ps), before any repair.

The die is 1.82 to 1 against about 2 to 1, because the slice came out 172 um
tall instead of 145 um. The IR estimate comes from the flow's own analysis with
one feed point a bump, not from sign-off, and puts each slice's current on a
single node.

3 Not run
=========

Clock tree, timing repair, detailed routing, the real slice views, flat timing
and sign-off beyond ``--early`` were not run on this database.
