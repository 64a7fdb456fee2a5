.. ==========================================================================
.. C5_cluster_new_rtl.rst: the cluster with the new RTL, tree and grid
.. ==========================================================================

===================================
Cluster with the new RTL (C5)
===================================

Run C5 takes the cluster from synthesis to detailed routing with the RTL of
commit 005c735 (the plan's section 10 changes, the request buffer's
oldest-first pick, the egress response buffers' two heads and 4-entry ack
queues), the top grid of record G1, the clock tree of
``flow/sf_cluster/cts_pre.tcl`` and the committed slice views of run S10
(``views/sf_slice``), on 8 threads.

1 Clock tree experiments
========================

Each experiment ran the clock-tree stage on C4b's placement (4 threads)
with the S10 views, and was read at SS with placement parasitics and the
SDC's BUFx2 on the clock port (``x1``, ``x3`` without timing repair).

===== ============================================ ============= ============= =========
Run   Tree                                         Top registers Slice pins    Hold bufs
===== ============================================ ============= ============= =========
C4b   levels of C4, slice buffers below the halves 579 to 661    (not read)    3,873
x1    H-tree with column buffers; slice branch of  652 to 706    484 to 489    (no rep.)
      half and column buffers on wide wires
x2    x1 at minimum width, with repair             652 to 706    484 to 489    2,308
x3    x2 with a repeater on each slice half        595 to 647    462 to 467    (no rep.)
===== ============================================ ============= ============= =========

The register branch runs from the root through a repeater and a half
buffer each way to a buffer at the middle of each slice column, then trunks
of at most six regions, regions and gate copies of 16 registers. Its
registers fall within 54 ps of each other. The slice pins need to lead the
top's registers by the slice's insertion (255 ps for S10), but they lie 100
to 310 um from the root, so the lead that the slice branch gives is bounded
by that distance against the register branch's depth: 192 ps in x1 and
156 ps in x3, whose repeaters shortened the root's net and made the top's
registers 58 ps earlier as well. C5 uses x2's tree, so the slices' registers
lag the top's by about 63 ps at S10's insertion.

2 Clock tree and global route
=============================

At the clock tree (flow's report, placement parasitics): 68,306 cells,
setup -41.9 ps (81 endpoints), hold -38.8 ps (275) after 2,769 hold buffers;
top registers 648 to 713 ps, slice pins 484 to 489 ps at SS.

Global routing had no overflow on any layer (1,173,295 um). Repair after
global routing no longer stalls: ``route_pre.tcl`` keeps the 138 port nets
that cross a lower slice from repair (``FLW-0970``), and repair_design ended
in 180 s with 283 buffers on 181 nets. Its hold repair then found 9,382
endpoints and inserted 9,898 hold buffers in 6,891 s, leaving 78,539 cells:

::

  [INFO RSZ-0046] Found 9382 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 9898 hold buffers.
  Took 6891 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose

3 Route and final
=================

Detailed routing ended after 35 min (8 threads) with one M5 spacing marker
between the sensor's obstruction and ``u_config/_0741_`` at (400.66,
169.90) um, just below the keep-out (C3: 3 markers after 2 h 54 min on 6
threads). The final stage was run against the views of the ECO'd slice of
run S12, so the final report and sign-off time the slices as routed; the
cluster itself was placed and routed against the committed views of S10,
whose obstructions enclose S12's.

=============================== =============== ===============
Item                            C3 (routed)     C5 (routed)
=============================== =============== ===============
Cells of the top                52,698          78,539
Hold buffers                    10,117          12,667
Setup WNS at SS (flow)          -245.4 ps       -109.6 ps (65)
Hold WNS at FF (flow)           -98.8 ps        -2.6 ps (6)
Routing markers                 3               1
=============================== =============== ===============

The worst setup paths run from the AHB-Lite inputs at the south edge, whose
wires cross slice 5 on M7 unbuffered (``ahb_haddr[2]`` to
``u_ahb_slave/pending_legal``, -100.9 ps at sign-off), and from the same
pins into the sensor interface's threshold registers.

4 Sign-off and flat timing
==========================

``signoff run signoff/sf_cluster.toml -j 8`` on commit dd84e72, with the
ECO'd slice of run S12:

::

  FAIL  size         fail cells: 48829 cells (at most 48000), buffers and ties aside
  FAIL  design       fail bench/runs: 13 runs (at most 12)
  FAIL  crossings    fail other/u_sensor.alarm: matches no crossing
  OPEN  bench        fail run/test=workload: 1993 accepts per 1,000 cycles, below 2000
  OPEN  electrical   fail slew/func/SS: 120 pins over; worst wire6902/A 1.434 ns
  OPEN  slack        fail setup/func/SS: -0.10086 ns, ahb_haddr[2] to u_ahb_slave/pending_legal; 63 endpoints
                     fail hold/func/FF: -0.003941 ns, ms0_snp0_credit to u_egress0/g_row[0].snp_credit_q; 12 endpoints
  FAIL  macros       fail lef/sf_slice: 12 differences from the LEF that the layout was made with
  ERROR power, ir    the activity's workload run fails on the final netlist
  FAIL  lvs          passes; its pending row is stale
  FAIL  gatesim      only test=workload fails
  OPEN  clocks       port skew 57.6 ps (at most 46.85); slew 74.0 ps at TT on 10 pins
  OPEN  routing      1 M5 spacing marker at 400.668 169.930 um
  PASS  drc          in the 631 of 3,154 windows that the deck ran (C3: 946 M6.W.2
                     and 1,072 M7.W.2 markers on the old grid's landings)

The 13th bench run is the overtaking run of SR-17; it now shares a run with
the acks run. The crossing entry for the alarm matched nothing, since the
sensor view's arc from thr_droop makes the alarm a timed path; the entry was
taken out. ``make flat-timing`` on the sign-off layouts of C5 and S12:

::

  level   mode   corner result    setup         tns  count internal     hold         tns  count internal untimed
  cluster func   SS     FAIL     -143.6     -6716.1     69     -0.9     22.2         0.0      0     22.2       0
  slice   func   SS     PASS        5.1         0.0      0      5.1     35.8         0.0      0     37.3       0
  cluster func   FF     FAIL       20.7         0.0      0    273.8     -2.6        -9.7      6     -2.6       0
  slice   func   FF     PASS      138.5         0.0      0    273.8      3.6         0.0      0      3.6       0
  cluster shift  SS     FAIL       81.4         0.0      0   9062.1     22.2         0.0      0     22.2       2
  cluster shift  FF     FAIL      205.7         0.0      0   9336.8     -2.6        -9.7      6     -2.6       2

The flat run puts the top's registers at a mean clock arrival of 539.9 ps
and the slices' at 586.2 ps at SS, 46 ps apart against the plan's 25 ps.

5 Next
======

- Move the AHB-Lite and scan pins off the south edge under the slices (or
  give their wires rows to stand buffers on), the cause of the worst setup
  paths and of the slew pins.
- Floorplan again against S12's views; a faster slice tree (mean at or
  under 200 ps) brings the slices' arrival to the top's.
- The ack link's budget for the workload (SR-15), which also unblocks the
  cluster's mutants, coverage, power and IR drop at sign-off.
- The routing marker beside the sensor, by a scripted ECO on the routed
  database.
