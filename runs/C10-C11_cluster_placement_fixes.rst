.. ==========================================================================
.. C10-C11_cluster_placement_fixes.rst: keep-out sides, south pins, credit loop
.. ==========================================================================

=====================================================================
Cluster with the scan fix, keep-out sides and spread south pins (C10)
and with the credit counters at their flags' loads (C11)
=====================================================================

Run C10 takes the cluster from synthesis with the scan reorder's chain-end
fix (0497ea0) and four changes made from sign-off of C9's routed base:

============ ===========================================================
Commit       Change
============ ===========================================================
962f56e      cells that global placement leaves over the sensor keep-out
             go to the side nearest their nets (FLW-1008)
864e933      south-edge pins six M7 tracks apart, clear of the slices'
             middle M7 straps
18437f4      region clock buffers of at most 24 loads, clock gate copies
             within 20 um
c07d67e      ECO stage: the whole block is routed again after a third
             DRT-1231 stop
============ ===========================================================

C10 ran in a build folder of its own on 6 threads, against the committed
slice views of S15e2 (``SLICE_VIEWS=views/sf_slice``), while the slice was
laid out again in the main build folder (record S16). Its final report and
ECO stage read the views of S16e, which were copied into that worktree
before the final stage; their dates were set back before its synthesis
stamp, so that make did not take them for a new input. Run C11 is the
same flow with the credit counters placed at their flags' loads (f5a038e),
on 4 threads, taken to global routing to judge that change.

1 Placement
===========

The keep-out step moved 78 cells (C10; on C9's global placement it would
have moved 129): 47 below the keep-out, 11 above, 19 west and 1 east. All
157 cells of ``u_ahb_slave`` stand below or west of the keep-out after
legalization (C9: the enable logic split, ``_131_`` at y 210.6 um above the
keep-out, ``_132_`` at 168.5 um below). Global placement reverted to an
earlier iteration on divergence as in C9 (GPL-0324, GPL-0999).

Timing-driven global placement was tried once more for the credit loop
below (``GPL_TIMING_DRIVEN = 1``, 4 threads): its density penalty grew to
1.2e28 at overflow 0.91 and the run was stopped, as C2's had diverged.

2 Clock tree
============

=============================== =============== ===============
Item                            C9              C10
=============================== =============== ===============
Gate copies                     1,326           1,372
Region buffers                  64              128
Setup WNS after repair, SS      -50.8 ps        -71.9 ps
Worst endpoint                  AHB-Lite slave  ingress 0 credit
                                                flag
Hold endpoints below zero       not kept        330
Cells                           71,175          71,323
=============================== =============== ===============

In C10 the ingress request credit loop was the worst path:
``u_ingress0/g_req_credit[7].has_credit`` through the request buffer's
oldest-eligible choice to ``g_req_credit[1].has_credit`` (-71.9 ps after
hold repair). Its counters for slices 1 to 3 and 5 to 7 stood at x 183 to
193 um and the request buffer's choice at x 46 to 63 um, so the loop crossed
about 130 um twice (``wire7071`` 28 fF, the OA211 into the flag's D 22 fF).

C11 (f5a038e) moves each counter's and flag's registers, with the gates
that feed only them, to the middle of the flag's loads after global
placement: 470 cells for the 16 counters (FLW-1012). At the clock tree the
credit loop is no longer among the 30 endpoints below zero; the worst are
``u_rst_east/rst_dist_q`` (-52.0 ps) and the configuration's select gate
enable (-50.9 ps), both after hold repair.

3 Global routing
================

=============================== =============== =============== ===============
Item                            C9              C10             C11
=============================== =============== =============== ===============
Overflow                        0               0               0
Setup after repair              -48.6 ps (7)    -38.7 ps (2)    -1.32 ps
Worst setup                     AHB-Lite slave  credit loop     --
Hold endpoints                  941             636             581
Hold buffers                    1,561           1,883           about 1,030
Global route stage              33 min          40 min          46 min (4 thr.)
=============================== =============== =============== ===============

In C10 the AHB-Lite slave no longer binds at global routing; the credit
loop is the only setup miss (``g_req_credit[3].has_credit`` to ``[1]``,
-38.7 ps, TNS -41.1 ps). Hold repair started at -55.7 ps on the mesh ack
inputs (``u_ingress1/g_ack_row[0].flit_q[20]``).

In C11 setup repair ended at +0.13 ps, and the global route report after
hold repair reads -1.32 ps (TNS -7.6 ps): the credit loop closes at global
routing once its counters stand by the request buffer. The hold buffers
are counted by name in the database (1,423 named ``hold*``, the tree's 394
included), since the repair's own count restarted during the run. C11's
global routing put ``clock_register_0`` on M6 on both sides (103.2 and
104.3 um), as C9 did; C10's M4 run was the router's choice there, not a
consequence of the changes.

4 Detailed routing and final report (C10)
=========================================

Detailed routing took 59 minutes on 6 threads and left 3 markers. The
final report, with the views of S16e:

=============================== =============== ===============
Item                            C9 (base)       C10 (base)
=============================== =============== ===============
Setup WNS, SS                   -90.0 ps        -41.8 ps (17)
Worst setup                     AHB-Lite slave  credit loop
Hold WNS, FF                    +1.5 ps         -21.8 ps (104)
Cells                           73,078          73,536
=============================== =============== ===============

The hold misses lie at the east half's port registers. A timing session on
the final database (flow SPEF, FF) shows the register tree's east repeater
stage taking 85.7 ps against the west's 46.6 ps: global routing put the
east branch of ``clock_register_0`` on 103.7 um of M4 along the spine's
bottom below the keep-out (guide from x 414.4 to 518.1 um at y 160.7 um),
where C9 had it on M5 and M6 only. ``u_ingress1/g_ack_row[1].valid_q`` is
clocked at 401.1 ps against the 326.5 ps that the ports' budget counts from,
about 75 ps behind. The clock nets' lowest layer is now M5 (3bc234a), so
that their runs along the spine take M6. The routing layers were set in the
configuration's routing section, which the floorplan stage's hash does not
read, although that stage stores them in the database; they moved to the
floorplan section. C11 was taken again from its floorplan with clock nets
on M5 to M7 (C11b, 4 threads): no overflow, layer usage within 0.1 point of
C11's, ``clock_register_0`` on M6 (103.2 and 104.3 um) with M5 risers,
setup repair ending at +0.02 ps and the report after hold repair at
-1.40 ps (TNS -5.7 ps), 1,269 hold buffers at global routing (1,587 named
``hold*`` in all), 37 minutes for the stage. Its detailed routing was started on 4
threads and stopped in its first iteration (32,227 violations after the
0th) at the end of the session; C11b has no routed result.

5 ECO stage (C10)
=================

The stage first stopped in its sizing step (FLW-0919): the slew sizing named
the top-level bus net ``rsp_flit[368]``, whose database name keeps escaped
brackets; the lookup now tries that form too (179fc92), and the stage was
run again. It then ran through without a DRT-1231 stop, so the whole-block
routing of c07d67e was not needed:

=================================== ===============================
Step                                C10e
=================================== ===============================
Vt swaps (setup, slew, hold)        384 (269 for hold, 33 for slew);
                                    wires of 75,998 nets kept
Setup endpoints, repair             27, then 5 below zero
Hold buffers                        152 on 74 endpoints (hold WNS
                                    -17.4 to +0.1 ps)
Routing round 1                     264 nets; 689 markers after the
                                    first pass, 0 at the end
Port nets left to the port budget   39 (34 pins over the slew limit
                                    by the stage's estimate)
=================================== ===============================

The final report of C10e (SS setup, FF hold): setup -32.6 ps on 4
endpoints, all in ingress 0's credit loop (``g_req_credit[1].has_credit``
the worst); hold -2.7 ps on 4; 73,688 cells.

6 Sign-off (C10)
================

C10e was signed off with ``signoff run signoff/sf_cluster.toml -j 8 --record
-D final=... -D results=... -D slice=...``, on 179fc92, with the final and
synthesized netlists of C10 copied into the main build folder
(``build/flow/sf_cluster/results/asap7/sf_cluster/c10e``) and the slice views
and GDS of S16e (``build/S16e``). It took about 71 minutes:

::

  SIGNOFF FAIL sf_cluster (not signed off): 16 passed; failed: equiv, rtl, routing, clocks; open: bench, coverage, mutants, gatesim, size, power, ir, slack, electrical, levels, goals; not applicable: frozen, antenna, record

The four failed checks failed only on their pending rows, written for C9
("nothing fails under the pending row ...: remove the row"); the checks
themselves found nothing, and the rows were removed:

- equiv and rtl: the routed netlist equals the RTL (with scan_en = 0; the
  scan outputs are not compared); C9's wrong connection is gone.
- routing: no marker (C9: 1 at the keep-out).
- clocks: TT clock slew and port skew within their limits (C9: 69.1 ps on
  18 pins).

======================== ======================== ========================
Check                    C9 (routed base)         C10e
======================== ======================== ========================
slack, setup SS          -85.1 ps (35)            -32.6 ps (37)
slack, hold              -0.455 ps (1)            met
electrical               11 pins, up to 457.5 ps  5 pins, up to 342.5 ps
clocks                   fail (TT slew 69.1 ps)   pass
routing                  1 marker                 0
equiv, rtl               fail                     pass
lvs, drc                 pass                     pass (drc: 631 of 3,154
                                                  windows)
gatesim                  every run fails          only the workload (1,999)
======================== ======================== ========================

Of the 37 setup misses, 4 are in ingress 0's credit loop (-32.6 ps) and 33
run from ``ahb_haddr`` into ``u_config/count_select`` (``ahb_haddr[11]`` to
``count_select[13]`` -22.4 ps), whose input wire over the south slice row
arrives with 340 ps of slew; the flow's final report, with its own
extraction, had the latter met. The 5 slew misses are all south-edge
inputs: ``ahb_haddr[4]`` (342.5 ps at ``wire7759/A``), ``ahb_hwdata[22]``,
``ahb_haddr[11]``, ``clk`` (323.8 ps at ``clock_root_buffer_0/A``) and
``ahb_hwdata[1]``.

The open rest: bench, coverage, mutants, power, ir and goals need the
workload run (1,999); size 52,613 cells against 48,000; levels, the
slice's sign-off open on routing.

Own checks on C10e's database: ``make check-floorplan-cluster`` with
``CHECK_CLUSTER_ODB`` set to it, 15 of 15; ``make scan-sim-cluster`` with
``SCAN_CLUSTER_ODB`` and ``SCAN_SLICE_ODB`` set to C10e's and S16e's
databases, 36 chains traced and shifted (SCAN PASS).

7 Flat timing (S16e and C10e)
=============================

``make flat-timing`` after both sign-offs (it reads their extracted
netlists and parasitics), on 7a7406e:

::

  level   mode   corner result    setup         tns  count internal     hold         tns  count internal untimed time_s
  cluster func   SS     FAIL      -32.6      -586.0     37    -32.6     26.8         0.0      0     26.8       0    421
  slice   func   SS     PASS        4.1         0.0      0      4.8     33.8         0.0      0     33.8       0     35
  cluster func   FF     PASS      153.4         0.0      0    261.1      1.6         0.0      0      1.6       0    424
  slice   func   FF     PASS      144.0         0.0      0    261.1      1.6         0.0      0      1.6       0     36
  cluster shift  SS     FAIL      146.2         0.0      0   9030.4     26.8         0.0      0     26.8       2    345
  slice   shift  SS     PASS     3629.1         0.0      0   9067.8     33.8         0.0      0     33.8       0     35
  cluster shift  FF     FAIL      272.6         0.0      0   9324.1      1.6         0.0      0      1.6       2    355
  slice   shift  FF     PASS     3769.0         0.0      0   9324.1      1.6         0.0      0      1.6       0     39

Flat equals sign-off in functional mode: setup -32.6 ps on the same 37
endpoints at SS, hold met. Hold into the slices is at least +11.9 ps at FF
(C9: +1.7 ps), and inside them as alone (+1.6 ps). Shift mode meets setup
and hold and leaves 2 endpoints untimed, as in the earlier runs. The mean
clock arrival at SS is 596.2 ps at the top's 19,976 registers and 641.8 ps
at the slices' 69,656, the slices' internal latency included.
