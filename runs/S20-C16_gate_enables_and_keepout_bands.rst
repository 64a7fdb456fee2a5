.. ==========================================================================
.. S20-C16_gate_enables_and_keepout_bands.rst: slice timing and cluster
.. keep-out runs
.. ==========================================================================

=====================================================
Slice S20 and cluster C16
=====================================================

The slice S19e missed setup, the slew limit and the port skew at sign-off,
its starting utilization was over the target, and the cluster C15 ended
routing on one marker at the sensor keep-out's edge. This record covers the
cause found for each, the slice laid out again with the fixes (S20), the
cluster laid out with the keep-out change (C16), and three attempts at the
slice's utilization.

1 Slice setup at the input buffers' clock gates
===============================================

At sign-off S19e missed setup at func SS by 17.96 ps on 19 endpoints, every
one the enable of a clock gate copy of the request input 0 or ack input 0
buffers. ``sf_slice_fifo`` gated each entry's clock by ``push &
write_pointer[index]``, so ``in0_valid``, with 562 ps of input delay by its
budget, ran through the input buffer, an inverter, a buffer and a NOR2x2 to
five gate copies (16.6 fF, 100 ps slew), against a gate clock taken from a
region buffer 130 ps before the budget's reference latency:

::

                   0.5620    0.8235 ^ input external delay
     1    2.9204    0.0276    0.0119    0.8354 ^ in0_valid (in)
    10   11.9120    0.0276    0.0239    0.8593 ^ input160/Y (BUFx6f_ASAP7_75t_SL)
     4    3.8237    0.0233    0.0215    0.8808 v u_ingress.u_in0/_1145_/Y (INVx2_ASAP7_75t_SL)
     9   18.7335    0.0330    0.0277    0.9085 v u_ingress.u_in0/place12548/Y (BUFx6f_ASAP7_75t_SL)
     5   16.6374    0.1006    0.0458    0.9542 ^ u_ingress.u_in0/_1169_/Y (NOR2x2_ASAP7_75t_SL)
                    0.1119    0.0186    0.9728 ^ u_ingress.u_in0/g_entry[3].u_gate.u_icg_part3/ENA (ICGx5_ASAP7_75t_R)
    ...
                    0.0442    0.0050    1.0683 ^ u_ingress.u_in0/g_entry[3].u_gate.u_icg_part3/CLK (ICGx5_ASAP7_75t_R)
                             -0.0855    0.9549   library setup time
                                       -0.0180   slack (VIOLATED)

ECO trials on S19e's sign-off database, read with sign-off's own libraries
and parasitics (not committed):

=============================================== ======== =========================
Change                                          Setup    Side effect
=============================================== ======== =========================
none                                            -17.96   port skew 49.9 ps
the 109 gates within 25 ps made SLVT            -12.71   gated clocks 24 ps
                                                         earlier, 59 data
                                                         endpoints into them fail
two region clock buffers from LVT to RVT        -9.63    none seen
 and the 22 gates still under 5 ps made LVT     -3.57    ack input data setup
 with the 4 ack input gates back at RVT         -3.27    port registers earlier
 instead, a copy of each enable gate beside     -8.10    request input met (+47);
 its failing gate copies (estimated wires)               the ack input's enables
                                                         lose 8 ps to the copies'
                                                         load on their valid
=============================================== ======== =========================

None closes the path without a new miss, so the cause was mended in the RTL
on branch ``s20`` (6bface0): the gate of the entry at the write pointer is open in every cycle
while the buffer is not full, so its enable comes from registers only. The
free entry then takes the input in idle cycles, which changes no stored flit,
since every producer pushes only into room. Both benches pass all their runs
on it with the same figures (slice: 500, 652, latency 6; cluster: workload
2,000, far port 642 to 647, short far stream 773), and so does ``make
xcheck``, and CI (a54bdf5, with the change merged). Section 5 gives its
layout, S20, which did not finish, so main went back to the enable on push
(8ee4d1b) and the change stays on the branch.

2 Slice slew
============

The 21 to 22 pins over 320 ps in S19e are loads of one 52-load select net
of the egress snoop queue (``u_egress.u_snp.u_queue/net12606``), spread over
less than 30 um and driven by a BUFx10. The ECO stage tried wider drivers
only for such nets (FLW-0940). It now puts the farther half of their loads
behind a buffer, as it did for longer nets (6bface0, on main). The S19e views
stand as they were written, before this change; S20 had no such net, and
C16's ECO stage used the split once (section 6).

3 Cluster keep-out edge
=======================

C15 ended detailed routing on one M5 spacing marker at the keep-out's bottom
edge. Read from C15's routed database, ``decode_offset[2]`` runs on M4 at y
169.836 um to x 395.244 um, goes up through M5 to an M6 track at y 169.872
um and west on M6: the M5 pad of that via lies 61 nm below the M5 blockage,
which starts at the keep-out's edge (y 169.960 um). C14's four markers (M3
and M5) lay at the same edge. The vertical layers' blockages now reach a
further 0.144 um (three M4 tracks) below and above the keep-out (0f16191,
FLW-1023), so no via pad lands within their spacing.

4 Slice starting utilization
============================

The check reads 58.9% against 56% within 1 point. 57% allows about 5,783
um2 of synthesized logic; the slice has 6,344. Three attempts were measured
through global placement (``make ci-slice-gpl check-floorplan-slice`` at 4
threads on branch ``area``, from 0f16191):

======================================= ======== ====== ========== ============
Attempt                                 Util.    Cells  Logic um2  Setup TNS at
                                                                   global place
======================================= ======== ====== ========== ============
none                                    58.9%    42,565 6,344.2    -8,009.7 ps
ABC area mapping (12ea42e)              60.7%    49,486 6,880.8    -5,491.2 ps
flat synthesis (24a0a05)                58.0%    39,780 6,072.9    -14,842.4 ps
ack stages and replay links as entry    58.7%    42,707 6,297.8    -5,448.9 ps
numbers, not one-hot copies (14a13c8)
flat synthesis with that RTL            57.8%    39,047 6,007.3    -9,367.2 ps
======================================= ======== ====== ========== ============

The pending table's three 40-bit searches over 24 entries a cycle, one for
the lookup and one for each ack input, take about 2,770 XOR cells and 1,700
flops, and are what the interface asks. The smaller ``xp`` cells, which the
platform's dont-use list excludes, were not tried. The miss stays listed
(row ``check-floorplan-slice:utilization``), and CI's floorplan part now
passes a failed item only under such a row, which must still fail
(d747294).

5 Slice S20
===========

S20 is the slice of branch ``s20`` (6bface0) built from synthesis with
``make slice-abstract FLOW_CORES=8`` in its own build folder, beside C16.

====================== ================ ================
Figure                 S19 (71c6603)    S20 (6bface0)
====================== ================ ================
cells at synthesis     42,565           42,700
setup after CTS        -55.0 ps (238)   -34.6 ps (102)
setup at global route  -1.62 ps         -1.38 ps
detailed routing       0 markers        0 markers
setup before ECO       -63.6 ps         -77.8 ps
after the Vt swaps     -9.2 ps (flow)   met at the 5 ps margin
hold after the swaps   +3.1 ps          -6.8 ps, 72 endpoints
====================== ================ ================

The hold misses were port paths of the request input 1 at FF (``in1_flit``
to the buffer's entries, their gated clock 58 ps after the budget's
reference). The ECO stage gave them 80 hold buffers; routing their nets
stopped three times on DRT-1231 (FLW-0999, FLW-1009), the whole block was
routed again, and that route stayed at 75 markers from its 20th to its 60th
iteration. The run was stopped there, as the stage began a further pass
over the markers' nets, since it could not be signed off within the
session. No sign-off ran on S20.

6 Cluster C16
=============

C16 is the cluster of 0f16191 (keep-out edge bands) laid out with ``make
cluster-eco FLOW_CORES=8`` in the main build, against S19e's views. Its ECO
stage ran with the flow of a54bdf5.

======================== ==================== ====================
Figure                   C15                  C16
======================== ==================== ====================
global route, setup      -1.52 ps             +0.096 ps
hold buffers, global     1,174                659
route
detailed routing         2 h 11 min, 1 marker 1 h 59 min, 1 marker
before ECO, setup        -12.7 ps             -10.93 ps (6)
before ECO, hold         -6.7 ps              132 endpoints
======================== ==================== ====================

The one marker is an M5 short of ``u_spine_rsp_east/net5636`` with the new
band below the keep-out, at (410.496, 169.816) to (410.520, 169.835) um: a
spine wire's end 19 nm into the band, east of the sensor. The band moved
the marker rather than removing it; an edge placed on the via grid is the
next thing to try.

The ECO stage made 376 hold swaps and 42 slew swaps (hold -19.5 ps on 66
endpoints, 32 pins over the slew limit after them, most on port nets left
to the port budget), then 155 hold buffers (hold met before routing). The
split of short nets ran once, on ``u_egress1/snp_head[61]``, a single load:
its buffer stands at the load, so it does not shorten the wire, which is a
weakness of the split for single loads. Routing the 267 changed nets
stopped on DRT-1231 in its first attempt.
The second attempt ended its detailed routing on 203 markers after three
iterations (745, then 203), and the stage began routing the 87 nets of those
markers once more (FLW-0941), about 30 minutes an iteration over the whole
die. That pass was still running at the end of the session, so C16 has no
ECO result.

Sign-off therefore ran on C16's routed database before the ECO stage
(``signoff run signoff/sf_cluster.toml -j 6 -D final=build/flow/sf_cluster/
results/asap7/sf_cluster/base`` on d7c427b, with S19e as the slice):

::

   OPEN  size         1 of 2 items passed
         fail cells: 52711 cells (at most 48000), buffers and ties aside
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst u_egress1/_2213_/B2 0.3475 ns
   FAIL  slack        29 of 36 items passed
         fail setup/func/SS: -0.010934 ns, u_ingress1/u_req_buffer/valid[3]
              to u_ingress1/g_req_credit[5].count[2]; 6 of 43375 endpoints
         fail hold/func/FF: -0.022066 ns, u_config/g_counter[9] count[11] to
              count[14]; 22 of 43410 endpoints
   PASS  lvs, equiv, rtl, structure, crossings, grid, placement, design,
         macros, parasitics, corners, bench, clocks, exceptions,
         constrained, sdc
   FAIL  power, ir, gatesim: every item passes; only the pending rows
         sf_cluster:power, ir and gatesim were stale, and are removed
   OPEN  routing      5 of 6 items passed
         fail rules/Short/M5: 1, u_spine_rsp_east/net5636 at 410.508 169.826 um

   PASS  mutants      2 of 2 items passed

The drc, levels, goals, faults and record checks were still running when
this record was written; the run's verdict is therefore not given here.
