.. ==========================================================================
.. C6_cluster_two_ack_channels.rst: the cluster with two ack channels a port
.. ==========================================================================

=====================================
Cluster with two ack channels (C6)
=====================================

Run C6 takes the cluster from synthesis to detailed routing with the RTL of
commit c07a4f5 (two ack channels for each mesh port, review case SR-18),
against the committed views of the ECO'd slice of run S12 (``views/sf_slice``,
unchanged by the slew ECO of record S12), on 8 threads. Three changes to the
flow came with it (commit dc76197):

- the pins of the new channels, 658 on each mesh edge at two M4 tracks;
- a buffer of its own at the head of the register branch of the clock tree,
  since in C5 the slices' registers ran 46 ps behind the top's at SS in flat
  timing, about one buffer's delay;
- routing blockages on M2 to M6 outside the spine, so that the scan and
  AHB-Lite nets from the south edge cross a slice on M7. In C5 the router
  took them along the south margin and up a channel between slices on M2
  and M3, up to 363 um of thin metal (``scan_in[20]``: 190 um of M2 and
  164 um of M3), which gave their pins up to 1.43 ns of slew and the AHB-Lite
  inputs 100 ps of setup miss.

1 Global routing
================

The first attempt blocked the south and north margins as well, and global
routing ended in overflow:

::

  Total          8274146       1903356           23.00%            11 /  6 / 9846
  [ERROR GRT-0116] Global routing finished with congestion.

The congestion report named only the port nets, each with a horizontal
segment inside a lower slice or its margin where no horizontal layer is
free (``capacity:0 usage:1``). Pins that stand under one of a slice's M7
supply straps have no free M7 track above them and must step sideways to
the next one, which only a horizontal layer in the margin allows. The
second attempt (commit fb3abaa) blocks M2 to M6 only in the channels
and beside the slice rows, found from the placed slices, and keeps the
margins open for those steps. It routed with no overflow:

::

  Total          9423311       1893775           20.10%             0 /  0 /  0

2 Clock tree, repair and routing
================================

At the clock tree (flow's report, placement parasitics): 68,610 cells, setup
-35.8 ps on 92 endpoints, hold -36.8 ps on 361 after 3,125 hold buffers (C5:
-41.9 ps and -38.8 ps after 2,769). After global routing, repair_design took
232 s, and the hold repair found 9,492 endpoints and inserted 10,177 buffers
in 2.9 hours on one thread, with a scan input as its worst endpoint all
along:

::

  [INFO RSZ-0046] Found 9492 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 10177 hold buffers.
  Took 10298 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose

The register-branch buffer did not reduce that count (C5: 9,382 endpoints),
so the slices' lag was not its cause. How many endpoints are scan inputs was
not counted.

Detailed routing took 58 minutes and left 4 markers, all on M3 at the
bottom edge of the sensor's keep-out, where sensor pin nets (``thr_temp[5]``,
``temp_code[7]``, ``temperature[1]``) and one configuration net meet the
keep-out's blockage (C5: 1 marker there).

3 Final
=======

The final stage read the committed views of S12 with the GDS of S12e4.

=============================== =============== ===============
Item                            C5 (routed)     C6 (routed)
=============================== =============== ===============
Cells of the top                78,539          82,226
Hold buffers                    12,667          13,302
Setup WNS at SS (flow)          -109.6 ps (65)  -106.0 ps (73)
Hold WNS at FF (flow)           -2.6 ps (6)     -6.6 ps (4)
Routing markers                 1               4
=============================== =============== ===============

The worst setup paths are no longer routed through the margins, but they
still cross slice 5 unbuffered: ``rst_n`` to ``ahb_hreadyout`` (-106.0 ps,
port to port through the AHB-Lite slave) and the AHB-Lite inputs into
``u_config/count_select`` and ``u_ahb_slave/pending_legal`` (-102.8 ps). The
165 um of M7 over the slice, driven by the specification's BUFx2, gives
``rst_n`` 192.8 ps of delay and 537.8 ps of slew at its first buffer in the
spine. Wide wires on those nets and a slave that registers the address
phase before decoding it are the next candidates.

::

  Startpoint: rst_n (input port)
  Endpoint: ahb_hreadyout (output port clocked by clk)
       1   35.7  297.5  192.8  192.8 ^ rst_n (in)
                 537.8    0.0  192.8 ^ wire11252/A (BUFx2_ASAP7_75t_L)
       ...
                 564.0  186.7  573.0 v ahb_hreadyout (out)
                              -106.0   slack (VIOLATED)

4 Sign-off
==========

``signoff run signoff/sf_cluster.toml -j 10`` on the database of C6 (commit
fb3abaa and later, no flow change since), with the ECO'd slice of S12e4:

::

  PASS  clocks       port skew and clock slew at TT within their limits (C5: 57.6 ps, 74.0 ps)
  PASS  macros       placed against S12's views
  PASS  lvs, grid, parasitics, corners, crossings, rtl, design, structure, placement
  OPEN  size         50948 cells (at most 48000), buffers and ties aside
  OPEN  electrical   slew/func/SS: 129 pins over; worst wire7740/A 1.22 ns
  OPEN  slack        setup/func/SS: -0.10037 ns, ahb_haddr[10] to u_config/count_select[22]; 69 endpoints
                     output_setup/func/SS: -0.10601 ns, rst_n to ahb_hreadyout; 2 endpoints
                     hold/func/FF: -0.010067 ns, ms0_snp1_credit to u_egress0/g_row[1].snp_credit_q; 8 endpoints
  OPEN  routing      1 spacing and 3 shorts on M3 at the keep-out's bottom edge
  OPEN  bench, coverage, mutants, gatesim, power, ir   the workload run reads 1,998
  PASS  drc          in the 631 of 3,154 windows that the deck ran (58 minutes)
  FAIL  record       the cluster's figures in runs/signoff.csv were still C3's

That run read ``signoff/pending`` as it stood before the clocks and macros
rows were removed, so it ended SIGNOFF FAIL on those two stale rows and on
the record; 17 checks passed. It was run again with ``--record`` to renew the
cluster's rows of ``runs/signoff.csv``. The second run, on commit d1a793e
with the same database, ended SIGNOFF OPEN: 19 checks pass (clocks and
macros now among them), and every open one has its row in
``signoff/pending``; it wrote 16 figures to ``runs/signoff.csv``.

The blockages did not move the port nets onto M7. Their routes were read
from the final DEF: ``ahb_haddr[2]`` runs 157.3 um on M5 at x = 411.324 um and
``scan_in[0]`` 158.4 um on M3 at x = 5.589 um, inside the outlines of slices 5
and 4. The slice's abstract obstructs M1 to M6 only from 1.08 um to
199.535 um of its 200.34 um width and up to 152.531 um of its 152.82 um
height, so a strip of 1.08 um along its west edge and 0.8 um along its east
edge is open on every layer, and the router climbs there on M2 to M5 as in
C5. The next run blocks those strips too, up to 1 um short of the slice's
pin edge, or the slice's abstract obstructs its whole outline below the pin
band. ``make check-floorplan-cluster`` passes on C6 (no cell in the halo,
routing blocked over the sensor on M1 to M7, 658 pins on each mesh edge, 36
chains), and ``make scan-sim-cluster`` shifts all 36 chains (4 top chains of
4,681 flops).
