.. ==========================================================================
.. S19e2-C16e_eco_budgets_and_routing_session.rst: the ECO stage mended and
.. run again on S19 and C16
.. ==========================================================================

=====================================================
Slice S19e2 and cluster C16e
=====================================================

S19e, the slice with the 24-entry pending table and 8-entry ack inputs,
missed setup, the slew limit and the port skew at sign-off, and C16's ECO
stage, against S19e's views, did not finish: its routing ended on 203
markers. This record covers the causes found in the ECO stage, the changes
(commit 48ec452), and the stage run again on S19's and C16's routed
databases (S19e2, C16e). Nothing before the ECO stage was run again.

1 Causes
========

Port budgets. The ECO stage read the routed stage's SDC, whose port budgets
count from the reference register that the clock tree stage had chosen
(``u_ingress.u_ack1/g_entry[3].data[14]``). Sign-off picks the register
nearest the routed tree's mean latency (``u_lookup/s3_words[209]``), 8.8 ps
later at SS. So the ECO saw -9.2 ps on 8 endpoints where sign-off read
-17.96 ps on 19. At the cluster, that SDC also kept the mesh inputs' minimum
delay 15 ps lower, the margin of the repair after global routing; C16's
ECO therefore buffered 66 hold endpoints (155 buffers), where sign-off
found 22 below zero. The stage now reads the block's SDC again with the
clock tree built, as sign-off does, with the block's own cuts
(``flow/*/eco_sdc.tcl``); read that way on S19e's database the flow reports
-18.17 ps on 19 endpoints, next to sign-off's -17.96 ps.

Clock-gate enables. The 19 endpoints were enables of the request and ack
input buffers' clock gate copies. Their logic was SLVT already; their
gates' clock came from region buffers about 130 ps before the mean. Trials
on S19e's database in the flow's extraction (scripts not kept):

=============================================== ========= ===============
Change                                          Setup     Port registers
=============================================== ========= ===============
none                                            -18.17    out_data[65] 31.6
                                                          ps early (flow's
                                                          late latency)
clock_region_buffer_8 and _9 LVT to RVT         -9.84     18.9 ps
 and the 11 failing gates to LVT                -3.18     ack input data
                                                          paths through an
                                                          HB4xp67 fail
 with only the request input's gates to LVT     -3.48     ack gates left
=============================================== ========= ===============

The ack input data path that failed runs from ``ack0_flit[29]`` through a
hold cell HB4xp67 of 160 ps at SS, placed by the repair after the clock
tree, to a register whose hold at FF is 99 ps above zero.

Port skew. The 21 port registers that lay 49.9 ps before the mean at
sign-off are clocked through gate copies on ``clock_region_buffer_9``.

Routing after DRT-1231. In C16's ECO the router stopped on DRT-1231 at
``u_egress0/g_slice[0].u_rsp_buffer/valid[3]$_SDFF_PN0_/SI``, a pin of no
changed net, after 30% of its first iteration with 67 violations. In the
same session the next call began with 67 violations at 10%, had 187 after
its first iteration, and ended on 203 that no later iteration or pass over
their nets cleared (C16's first ECO: 745 after the first iteration, then
203). The detailed router keeps its own copy of the design from one call to
the next within a session, and the stopped call's violations stayed in it.
S17d's 53 markers and S20's 75 followed a DRT-1231 stop in the same way.

2 Changes (48ec452)
===================

- ``eco.tcl`` reads the SDC again with the built tree (above).
- Clock-gate enable swaps (FLW-1026 to FLW-1028): for each gate whose
  enable misses setup, its clock buffer to the next slower flavour, else
  the gate to the next faster; a swap stays only where the total negative
  slack falls, the worst does not, and no setup or hold violation is added.
- Port registers (FLW-1031, FLW-1032): the registers on port paths are
  found from the paths from every input and to every output; a register
  more than 5% of the period before the mean latency (sign-off's measure,
  through the procedures of ``/opt/signoff/sdc.tcl``) gets its clock buffer
  one flavour slower where that lowers the count outside and leaves setup
  and hold as they were.
- ``eco_repair.tcl``: hold buffers take the slowest HB cell that keeps
  40 ps of setup (FLW-1024); on paths that still miss setup, delay cells
  take the next faster cell while hold keeps its margin (FLW-1029,
  FLW-1030); a net with one load that no wider driver mends gets its
  buffer halfway along (C16's ``u_egress1/snp_head[61]`` had it at the
  load).
- Every detailed routing call of the ECO runs in a child session
  (``eco_droute.tcl``) on the written database with its global routes, and
  its wires come back through a DEF (FLW-1016, "kept").

3 Slice S19e2
=============

``make slice-abstract FLOW_CORES=8`` on 48ec452 in the build folder that
holds S19 (only the ECO stage and the views were due). Stage log:

- 388 Vt swaps: the flow's setup swaps; clock_region_buffer_8 to RVT and
  17 gates of the request input to LVT (setup +1.6 ps, 0 endpoints below
  zero); clock_region_buffer_9 to RVT for ``u_egress.u_rsp.out_data[65]``
  (0 of 1,965 port registers outside 5% of the period);
- 0 delay cells changed, 0 hold buffers; one buffer for the 52-load egress
  snoop-queue net (26 loads, 26.3 um); 73 nets routed again in one child
  session to 0 violations;
- flow figures after the stage: setup +2.1 ps, hold +5.8 ps, no slew or
  capacitance miss, 53,607 cells, 66.4% utilization.

Views renewed (aed4b54): the LEF is unchanged, the three Liberty files
change.

Sign-off: ``signoff run signoff/sf_slice.toml -j 8 --record`` on the
working tree of aed4b54 with the slice's pending rows (slack, electrical,
clocks, record) taken out, 95 minutes: SIGNOFF PASS sf_slice, 28 checks
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
(the run wrote 17 figures to ``runs/signoff.csv``, committed as b319fd1).

============ ========== ========== ==========
func         SS         TT         FF
============ ========== ========== ==========
setup (ps)   +2.07      +92.81     +132.10
hold (ps)    +46.96     +23.88     +5.12
============ ========== ========== ==========

Shift mode has the same hold figures and at least 3.6 ns of setup. Port
skew 46.45 ps against the 46.85 ps limit (S19e 49.9 ps), clock skew
105.5 ps, mean clock arrival 239.2 ps at SS, clock slew 50.3 ps; electrical
13 of 13 (S19e: 21 to 22 pins over 320 ps on the snoop-queue net); routing
0 router violations; drc 0 in the 68 windows drawn; power 71.2 mW; IR drop
0.58%; bench, coverage, mutants, gatesim, equiv and rtl pass.

4 Cluster C16e
==============

The ECO stage of 48ec452 on C16's routed database, against S19e2's views
(the Liberty files of ``build/flow/sf_slice/.../eco``, equal to those of
aed4b54), 8 threads. The stage's commands are those of the make recipe
(``mk/flow.mk``, ``flow_eco``, then ORFS ``do-6_report do-gds`` with
``FLOW_VARIANT=eco``), run by a shell script outside the checkout: the
slice views' dates are newer than the cluster's synthesis stamp, so
``make cluster-eco`` would have started the cluster again from synthesis.
The cluster's stamps were not touched. 10:03 to 12:28 UTC.

- ``eco.tcl``: 42 slew swaps, 176 hold swaps and the flow's setup swaps,
  224 in all (``6_eco_swaps.txt``); setup +5.4 ps with 0 endpoints below
  zero, so no clock-gate enable swap; 0 of 1,241 port registers outside
  5% of the period from the mean latency, so no clock-buffer swap; hold
  -19.5 ps on 9 endpoints after the swaps (C16 before: -22.1 ps at FF on
  23 in the flow's report).
- ``eco_repair.tcl``: 9 hold buffers on 9 endpoints (HB1 1, HB2 1, HB3 6,
  HB4 1, slowest first), 0 delay cells changed for setup, one buffer for
  the single-load net ``u_egress1/snp_head[61]`` (which the stale SDC's
  run had split at the load); 44 nets to route again.
- Routing in child sessions: the first stopped on DRT-1231 at
  ``u_egress0/g_slice[0].u_rsp_buffer/valid[3]$_SDFF_PN0_/SI`` after 30% of
  its first iteration (67 violations), as in C16's first ECO; that pin's
  net lost its wires too and a second child, on the database written
  before the first, ran 10:35 to 12:06: 127 violations after its first
  iteration (40 minutes), 7 after its second (36 minutes), 1 from its
  fifth on to its 60th, which is the route
  stage's own marker (the M5 short of ``u_spine_rsp_east/net5636`` with the
  band below the keep-out at (410.496, 169.816) um). C16's first ECO, in one
  session, had ended on 203.
- Final report (extracted, ``6_report.log``): setup +5.4 ps, hold -0.0 ps
  on 1 endpoint, ``scan_en`` to ``u_ahb_slave/pending``'s SE pin at FF, a
  path that the flow's SDC leaves free and sign-off's modes hold constant;
  72,479 cells; the flow counts 32 pins over 320 ps, on port nets that the
  stage leaves to the port budget (FLW-1007).
- ``make check-floorplan-cluster`` on ``eco/6_final.odb``: 16 of 16 items
  pass, among them keepout (no cell in the halo), sensor_blockage and
  keepout_wires (none of 1,643,525 routed signal and clock shapes in the
  keep-out; 30 shapes of the sensor's 30 pin nets enter it).
- ``doc/images/cluster_final.png`` is C16e (the recipe of
  ``cluster-final-image``, run by hand for the same date reason).

Sign-off: ``signoff run signoff/sf_cluster.toml -j 8 --record`` on 3721b74
(the slice's sign-off above in ``build/signoff/sf_slice`` for the levels
check), 14:44 to 17:13 UTC: SIGNOFF FAIL sf_cluster, 28 passed; failed:
electrical; open: size, routing; not applicable: frozen, antenna, record
(18 figures written to ``runs/signoff.csv``).

============ ========== ========== ==========
func         SS         TT         FF
============ ========== ========== ==========
setup (ps)   +5.36      +148.37    +211.38
hold (ps)    +11.29     +8.12      +0.06
============ ========== ========== ==========

The worst setup path is in ingress 0's request-credit loop
(``g_req_credit[3].has_credit`` to ``g_req_credit[7].count[2]``); the worst
hold is ``ahb_haddr[4]`` into ``u_ahb_slave/offset[2]`` at FF. Shift mode
has the same hold and at least 715 ps of setup.

- electrical: all 13 items pass; the check failed because the C16 row
  ``sf_cluster:electrical`` no longer covered a failure. The row was
  removed and ``signoff run --only electrical`` (own ``--out``, a worktree
  of 3721b74 without the row) passed 13 of 13.
- size: 52,711 cells against 48,000 (row). routing: the one marker of the
  route stage (row, text now naming C16e).
- drc 0 markers judged in 631 of 3,154 windows; lvs, equiv (6 of 6), rtl,
  levels, clocks (port skew 30.3 ps, clock skew 115.6 ps, mean arrival
  530.7 ps at SS), bench (workload 2,000, uniform hits 2,000, hits in one
  half 1,963, far half 773), coverage, mutants, gatesim, power 604.4 mW,
  IR drop 1.64%, crossings, sdc, constrained, exceptions, faults pass.

Flat timing (``make flat-timing`` on the two sign-off folders): func SS
setup +2.1 ps / hold +11.3 ps, func FF setup +211.4 ps / hold +0.1 ps;
hold into the slices at FF at least +6.3 ps (+6.3 ps alone); shift meets
setup and hold with the 2 untimed endpoints of ``u_rst_east`` and
``u_rst_west``, so the check fails there as before.

5 Open
======

- Cluster routing: the route stage's one marker below the keep-out (above),
  listed as ``sf_cluster:routing``. The ECO stage leaves the route stage's
  own markers alone (725eb13); no run here tried to mend it.
- Cluster size: 52,711 cells against 48,000 (``sf_cluster:size``).
- Cluster hold: +0.06 ps at FF on ``ahb_haddr[4]`` by sign-off, met with no
  margin; the flow's report read -0.0 ps on a path that sign-off holds
  constant.
- Slice starting utilization 58.9% against 56%
  (``check-floorplan-slice:utilization``).
- S19e2 and C16e were made in this checkout's build folder by the ECO stage
  on routed databases of earlier runs (S19, C16); no clean build of 48ec452
  was made, and S17d's reproducibility question stays open.
- The flow's ECO counted 32 pins over 320 ps on port nets that it leaves to
  the port budget; sign-off's electrical check passes every item on C16e.
  The two counts were not compared pin by pin.
- The second routing child of C16e spent 40 and 36 minutes in its first
  two iterations, each over the whole die although 45 nets had lost their
  wires; its later 58 iterations on the one marker took a few minutes.
