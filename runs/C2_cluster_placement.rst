.. ==========================================================================
.. C2_cluster_placement.rst: cluster placed with the 600-row slice
.. ==========================================================================

===================================
Cluster placement (C2)
===================================

The cluster was placed on the RTL of commit 2f0fefd with the abstract LEF of
the slice of run S7 (183.924 x 164.16 um, written by ``write_abstract_lef`` from
its placed database) and the hand-made slice Liberty of run C1, whose arcs are
flat 300 ps. There is no clock tree, so every timing figure is an estimate with
ideal clocks, and paths into the slices rest on those stand-in arcs.

1 Results
=========

The figures at detailed placement are listed below.

=============================== =================================================
Item                            Figure
=============================== =================================================
Die                             763.7 x 402.3 um, 1.90 to 1 (C1: 418.8 um, 1.82)
Top cells, synthesized          34,524
Setup WNS, TNS at SS            -617 ps, -96.5 ns
Hold TNS                        -8.8 ps
Scan chains 32 to 35            3,335, 3,335, 3,335, 3,336 flops
check_floorplan.tcl             13 of 14 items pass; aspect 1.90 fails
=============================== =================================================

::

  [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
  increasing relative to minimum,and the HPWL has significantly worsened.
  FAIL aspect: die aspect 1.90 to 1, target about 2 to 1
  PASS keepout: no cell in the sensor's 5 um halo
  PASS chains: 4 chains, lengths 3335 3335 3335 3336

2 Diagnosis
===========

Timing-driven global placement diverged (GPL-0307) on the shorter die and was
run again with ``GPL_TIMING_DRIVEN=0`` on make's command line; the committed
setting is unchanged. The worst paths are the sensor's threshold registers to
its pins, ``rst_n`` to ``ahb_hresp`` and ``test_mode`` into the slices, whose
slice-side arcs are the stand-in's. The cut of setup from ``scan_en`` took those
paths out of the worst list, but TNS is still dominated by paths that need the
real slice views and a clock tree to judge.

At 1.90 to 1 the die misses the check's band of 1.9 to 2.3 by a hair, against
the plan's first estimate of 2.08. The slice's width is set by its row of eight
SRAMs, and its height by 56% utilization, so the aspect follows from the
slice's cell area.

The first chain trace at this stage stopped after the resizer had put buffers
on chain nets that also feed functional logic. ``check_floorplan.tcl`` now
searches every buffer branch for the next SI pin.

3 Not run
=========

Clock tree, repair after it, routing, the real slice views, flat timing and
sign-off were not run on this database.
