.. ==========================================================================
.. C4_cluster_clock_tree.rst: the cluster with the new RTL, to the clock tree
.. ==========================================================================

===================================
Cluster to the clock tree (C4)
===================================

Run C4 is the first cluster with the RTL of the plan's section 10.2 (row
channels, registered ready and credits, the second reset level, the 8-entry
ack buffer), the 576 mesh pins of each edge, a buffer beside every slice pin
and the east reset register placed east of the keep-out. The slice views are
those of S10's global-route database (``ABSTRACT_ODB=5_1_grt.odb``), so the
clock figures of the slice are estimates: 195 ps earliest and 286 ps latest
insertion at SS in that view, against 218 to 289 ps (mean 255 ps) once S10
was routed. The run stopped after the clock tree and global routing, as a
judgement of the clock structure; the slice views of the routed S10 were not
used, so nothing of C4 is routed in detail. It ran with 6 threads, with the
RTL of commit b025cd3, the tree-builder settings of commit e7089f9, and the
pin, slice-boundary and reset-placement scripts of commit 9fec5ef; C4b is
commit 9fec5ef as it stands.

1 Placement
===========

::

  [INFO FLW-0932] Die 829.386 x 379.890 um from slices of 200.340 x 152.820 um, margins 5.013 and 5.125 um.
  [INFO FLW-0902] Scan swap: 15785 flops to SDFH, 3 other sequential cells kept.
  [INFO FLW-0959] Slice boundary: 2176 input and 2056 output buffers.
  [INFO FLW-0939] Scan stitch: 15785 flops in chains 32 to 35 of 3946, 3946, 3946, 3947.

The top holds 15,785 scan flops, against 13,341 in the top's chains of run
C2 (3,335 to 3,336 a chain); the ack queues and the row channels' output
registers take most of the difference. Marking the slice pin
buffers dont_touch stopped repair from buffering the nets that feed them
(``RSZ-3006 Failed to insert buffer before loads for net req1_far_flit[1]``),
so they are not. A first attempt also buffered the slices' clock pins, which
hid them from the tree builder; the clock net is now left out.

2 Clock tree by the tree builder (C4)
=====================================

Balanced to the slices' published insertion (the tree builder's default), the
tree put the slices and the clock gates on one macro tree of depth 9 and the
free registers on one of depth 8, and inserted 151 delay buffers. The slice
pins came out 230 ps after the top's registers instead of before them:

::

  [INFO CTS-0011]  Clock net "clk" for macros has 242 sinks.
  [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 400.7 um.
  [INFO CTS-0036]  inserted 151 delay buffers
  [INFO RSZ-0046] Found 14719 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 10406 hold buffers.

3 Own clock tree (C4b)
======================

``flow/sf_cluster/cts_pre.tcl`` builds the tree as the slice's does: clock
gate copies for 24 registers in 30 um, leaf buffers for the free registers,
region, trunk, half, spine and root buffers, and a buffer for each slice
column one level below the half buffer. The table gives both trees after the
flow's repair, with placement parasitics, at SS (latency) and FF (hold).

=============================== =============== ===============
Item                            C4              C4b
=============================== =============== ===============
Top registers' latency at SS    762 to 921 ps   579 to 661 ps
Slice clock pins at SS          1,051 to 1,082  1,022 to 1,031
Hold buffers                    10,406          3,873
Setup WNS, TNS after repair     -34.4, -0.97 ns -52.7, -1.67 ns
Hold WNS after repair           -87.9 ps        -38.4 ps
Cells of the top                66,723          55,058
=============================== =============== ===============

Long wires without repeaters set the latency of C4b: the clock port's wire up
the middle channel to the first legal row (157 ps from the SDC's BUFx2
driver, since the 6 um channel and the margin hold no rows), the half buffers
across 200 um of spine (165 ps) and the trunks (117 ps):

::

     1   30.5  241.0  157.4  157.4 ^ clk (in)
     1   10.5   31.0   68.4  225.9 ^ clock_root_buffer_0/Y (BUFx24_ASAP7_75t_L)
     2   81.6   31.3   46.3  272.2 ^ clock_spine_buffer_0/Y (BUFx24_ASAP7_75t_L)
     6   69.5   56.9  164.8  437.0 ^ clock_half_buffer_1/Y (BUFx24_ASAP7_75t_L)
     4   32.3   38.4  116.8  553.7 ^ clock_trunk_buffer_4/Y (BUFx24_ASAP7_75t_L)
    28   66.8   57.0   62.1  615.9 ^ clock_region_buffer_16/Y (BUFx24_ASAP7_75t_L)
    16   11.9   44.6   78.9  694.8 ^ clock_leaf_buffer_46/Y (BUFx4_ASAP7_75t_L)

The slice pins are still later than the top's registers, because the slice
column buffer drives two pins 64 um apart at the end of the same half-buffer
wire, and the slice view's clock pin carries its tree's insertion on top.

4 Global routing
================

Global routing of C4b had no overflow on any layer, with the 576 mesh pins
of each edge two M4 tracks apart and the 4,232 slice pin buffers:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             2026411        478632           23.62%             0 /  0 /  0
  M3             2514285        371277           14.77%             0 /  0 /  0
  M4             1923690        558347           29.02%             0 /  0 /  0
  M5             1865333         71138            3.81%             0 /  0 /  0
  M6             1206148        142276           11.80%             0 /  0 /  0
  M7             1309894          6018            0.46%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1054282 um

The repair after global routing then stopped making progress inside
repair_design at 50,000 of about 57,600 nets, as in run C3, and was ended
after 28 minutes without a message; the cause was not found in this run.

::

    50000 |     +0.0% |      18 |      58 |            32 |      7580

5 What follows
==============

- Repeaters on the spine: buffers every 100 um or less along the half and
  trunk wires, an H-tree over the spine's length, and the root in the first
  row above the middle channel, so that the slice pins are reached in about
  100 ps and the top's registers in about 100 ps plus the slice's insertion
  at SS.
- The slice pins' arrival to be set by the number of repeaters on their
  branch, against the routed slice's insertion (S10: 255 ps at SS), and
  checked at the clock tree against the 25 ps target of the plan's
  section 10.3.
- The slice views of the routed and ECO'd S10, from floorplan on.
- The net on which repair_design stalls after global routing, found by
  running that step alone with its verbose progress.
