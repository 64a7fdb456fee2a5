.. ==========================================================================
.. release_1.0.rst: the release run from a clean checkout (S17, C12)
.. ==========================================================================

=================================================
Release run 1.0: both levels from a clean checkout
=================================================

1 What was run
==============

A clone of commit 752caee into ``/work/release`` with ``build/`` a link to
an empty folder, and in it ``make signoff SIGNOFF_FLAGS="--release
--record"`` (8 threads a flow stage, started 16:54). The slice was laid out
from synthesis to its ECO stage (run S17, S17e) and the cluster from
synthesis against S17e's views (run C12, C12e), each stage by the committed
flow.

What did not go as planned, in order:

- The sign-off command refuses ``--record`` together with ``--release``
  ("CI and releases compare figures with the record; write it in a run of
  your own"), so the slice's sign-off ended at once. The make's recipe
  shell was stopped by its process id while ``make handoff`` went on, so
  that nothing ran with the refused flags. The sign-offs were then run by
  hand in the same clone, each with its own folder: ``signoff run ...
  --record --out build/signoff_record/LEVEL`` and ``make signoff-LEVEL
  SIGNOFF_FLAGS=--release``; the slice's record run came first, the
  cluster's two ran side by side. ``make signoff-record`` (commit 1bd744b)
  now gives the record run its own target.
- The cluster's views stopped on FLW-0947 at every corner: no path from
  ``rst_n`` ends at a timing check, since ``rst_n`` is bounded by
  ``set_max_delay``, and the derated re-measurement of the views'
  constraints (written for the slice) found nothing to measure. Commit
  690e0a9 on branch ``release-1.0`` (752caee and this fix only) keeps the
  model's figure for such a port with warning FLW-1018; the clone was moved
  to it. ``abstract.tcl`` is outside the stages' hashes, so no flow stage
  ran again.
- Moving the clone rewrote the slice's views with the changed
  ``abstract.tcl``, and since the cluster's synthesis stamp follows the
  dates of the slice's views, the next ``make handoff`` started the
  cluster's synthesis again; it was stopped within its synthesis step,
  after Yosys had written ``1_2_yosys.v`` again. Both Yosys runs of the
  rerun printed the same log hashes as the first (``3db8da7c2e`` and
  ``fa201e1298``), so the netlist is the same. The slice's views (content
  unchanged: the slice has no port bounded only by a path delay) were
  dated back before the cluster's synthesis stamp, and ``abstract.tcl``
  before them, and ``make handoff`` then wrote only the cluster's views,
  the parasitics and the copies.

So v1.0 is commit 690e0a9: its make from an empty build folder runs the
same stages as 752caee's, and its views step completes.

2 Slice (S17, S17e)
===================

The flow's own reports (SS, after extraction):

====================== =============== ===============
Item                   S16 / S16e      S17 / S17e
====================== =============== ===============
Routed base setup      -77.6 ps        -72.7 ps
Routed base hold       -4.6 ps         -4.5 ps
ECO swaps              540             511 (44 for hold)
ECO setup / hold       +4.8 / +1.6 ps  +4.8 / +1.0 ps
Cells                  46,954          46,953
====================== =============== ===============

Stage times on 8 threads: synthesis 53 s, floorplan 38 s, global
placement 3.5 min, clock tree 3.5 min, global routing 8.5 min, detailed
routing 23 min, ECO stage 45 min.

Sign-off (``--record`` run, 47 min, beside the cluster's flow): SIGNOFF
FAIL, 26 passed; failed electrical; open routing. The ``--release`` run on
the same database (40 min): SIGNOFF FAIL, 27 passed; failed routing and
electrical (the release bars count an open row as failed); record 19 of
19.

- electrical: 5 pins over the 320 ps limit at SS, worst
  ``u_ingress/u_in1/_1106_/B2`` at 322.1 ps, all loads of
  ``u_ingress/u_in1/net9488``. The ECO had sized its driver for slew and
  then routed the net again in its clearance rounds beside the wide clock
  wires, after which its last extraction reported 5 pins over the limit
  (FLW-0950).
- routing: 8 M4 spacing markers beside ``clock_trunk_0`` and
  ``clock_root_0`` and one on M5, 24 nm from the wide wire (FLW-0952 named
  three of the nets after the clearance rounds).

Both come from the ECO stage of 752caee. The stage of commit 9affc17,
which reads the wires back through a DEF with the wide segments as
rectangles before routing, gave S16e3 (record S16r-C10s): SIGNOFF PASS
with 29 checks.

3 Cluster (C12, C12e)
=====================

The flow's own reports (SS, after extraction), against C10 and C10e:

====================== =============== ===============
Item                   C10 / C10e      C12 / C12e
====================== =============== ===============
Threads                6               8
Setup after GRT repair -38.7 ps        -1.4 ps
Hold buffers at GRT    1,883           1,275
Router markers         3               1
Routed base setup      -41.8 ps        -23.5 ps
Routed base hold       -21.8 ps        -4.3 ps
ECO swaps              384             249 (165 for hold)
ECO hold buffers       152             4
ECO setup / hold       -32.6 / -2.7 ps -2.2 / +1.5 ps
Cells (routed)         73,688          72,769
====================== =============== ===============

C12 is the first cluster built with the credit counters placed at their
flags' loads (f5a038e, FLW-1012: 470 cells of 16 counters) and the clock
nets on M5 to M7 (3bc234a). Its global routing repeated C11b's figures on
8 threads instead of 4 (-1.396 ps). Stage times: synthesis 1.6 min,
floorplan 1.3, global placement 3.6, placement 3.2, clock tree 5.4, global
routing 32, detailed routing 93 (the last iterations on one marker at the
sensor keep-out), final report 12, ECO about 35 minutes.

Sign-off (``make signoff-cluster SIGNOFF_FLAGS=--release``, 8 jobs, beside
the record run):

- pass: lock, placement, structure, design, crossings, equiv, grid, rtl,
  parasitics, corners, lvs, macros, exceptions, clocks, constrained, sdc;
- slack: setup -4.292 ps on 4 of 43,359 endpoints (0.0115 ns in all),
  ``ahb_haddr[10]`` to ``u_config/count_select[28]``; hold +29.9 ps at SS,
  +17.3 ps at TT, +6.8 ps at FF in both modes;
- electrical: 6 pins over 320 ps at SS: ``input441/A`` 361.6,
  ``input448/A`` 361.1, ``wire7815/A`` 340.4, ``input447/A`` 339.3 ps and
  two more;
- routing: 1 M3 marker, ``temp_code[7]`` against the keep-out's blockage
  at 394.497, 169.95 um;
- size: 52,613 cells against 48,000;
- rebuilt: the committed ``views/sf_slice`` (S16e's) differ from S17e's
  views in 644 to 710 entries a corner;
- bench 14 of 15 (workload 1,999); coverage, mutants, power and ir cannot
  run while the workload run fails; gatesim 22 of 24 (the workload run on
  both netlists).

The drc check took 85 minutes (3 of 3 items pass). Verdict: SIGNOFF FAIL
sf_cluster, 18 passed; failed bench, coverage, mutants, gatesim, size,
routing, power, ir, slack, electrical, rebuilt, levels (the slice S17e
fails), goals (no workload figure) and record (setup slack -4.292 ps
against the record's -32.617 ps from C10e, beyond 2% of the period).
Figures: synth_cells 57,103, die and core area 315,080 um2, cell area
13,970 um2, wire 1,160,900 um, setup -0.004292 ns, hold +0.006815 ns,
88,499 timed endpoints, 15 exceptions on 130 endpoints.

The record run (``--record``, its own folder) was first killed by the
kernel's out-of-memory handler when it ran beside the release run, a
cluster experiment and the hand-off's parasitics (12.4 GB); the experiment
was stopped and the record run started again with 4 jobs, and was killed
once more (23:05) beside the release run's drc, the own checks and CI. It
was then run with ``--only lock,design,size,placement,parasitics,slack,
corners,exceptions,routing`` and 3 jobs (23:15 to 00:00), which wrote 11
figures to ``runs/signoff.csv`` (setup -0.004292 ns, hold +0.006815 ns,
cell area 13,970.2 um2, wire 1,160,880 um, 57,103 cells at synthesis, 15
exceptions on 130 endpoints); the slice's figures there come from its
record run (47 minutes, 17 figures). The cluster's figures of checks left
out of that run (bench, power) stay those recorded before, since the
workload run gives none.

4 Own checks
============

``make own-checks`` in the clone after the cluster's sign-off had written
its parasitics (started 22:43):

- pass: check-floorplan-slice (14 items), check-floorplan-cluster (keep-out
  with no cell in the halo, routing blocked over the sensor on M1 to M7,
  189 south pins, 4 chains of 4,993), scan-sim-slice, scan-sim-cluster
  (36 of 36 chains, 19,972 of 19,975 flops, 3 off chain by design),
  check-vt-mix (SLVT 2.4% of the slice, 2.1% of the whole cluster),
  xcheck, alarm-latency (alarm wire setup slack at least 150.4 ps, at
  ``u_slice4/alarm``), and the fault targets check-floorplan-faults,
  check-scan-faults, check-vt-faults, check-xcheck-faults and
  check-alarm-faults, each failing as it must;
- fail: flat-timing, in 3 of 4 sessions: func SS setup -4.3 ps on 4
  endpoints (as sign-off), and shift at SS and FF met with 2 endpoints
  untimed, as in C5 to C10; func FF clean; hold at least +6.0 ps flat,
  into the slices at least +10.1 ps at FF, inside them as alone.

- check-flat-faults: flat timing stopped on every bad input, as it must.
- fail: ir-drop at the estimated load: VDD top 2.33% against its 2.0%
  share and slice plus top 3.06% against 3%; VSS 1.58% and 2.31%; the
  slice 0.73% (G1 on a copy of C3 had 1.78% and 1.83% for the top). The
  worst VDD path ends in 5.18 um of M2 to a slice pin, 5.85 mV of its
  drop. Not yet analysed further.
- pass: check-grid-widths (29,421 M6, 41,238 M7 and 31,395 M8 supply
  shapes within the maximum widths), check-sensor-views.
- fail: check-views, as in the pending rows: the slice's views (S17e) 203,
  182 and 98 figures outside the tolerance at SS, TT and FF, outputs' earliest
  arrival up to 98.7 ps before the view's figure; the cluster's views
  (C12e) 826, 891 and 891 at SS, TT and FF, earliest output arrival up
  to 174.5 ps before the figure at SS.
- check-ir-faults, check-grid-faults, check-sensor-faults and
  check-views-faults: every bad input fails, as it must.

``make own-checks`` ended at 00:00 with EXIT 2: of its 22 targets,
flat-timing, ir-drop and check-views failed, the rest passed.

5 Hand-off folder
=================

``make handoff`` in the clone (EXIT 0, "Hand-off views in build/handoff")
wrote 24 files:

- ``sf_cluster/``: ``sf_cluster.gds`` (228 MB, S17e's GDS merged into the
  eight slice instances), ``sf_cluster.v`` (final netlist), ``sf_cluster.lef``,
  ``sf_cluster_ss.lib``, ``_tt.lib``, ``_ff.lib`` (with FLW-1018 for
  ``rst_n`` at each corner), ``sf_cluster_ss.spef`` and ``_ff.spef`` (from
  sign-off's extraction, 152 MB each, one set of RC rules), and the SDC of
  the ``func`` and ``shift`` modes;
- ``sf_slice/``: ``sf_slice.lef``, the SS, TT and FF Liberty views and the
  two SDC files;
- ``droop_sensor/``: LEF, SS, TT and FF Liberty views, the simulation model
  and its stimulus;
- ``integration.rst`` and ``slice_budgets.rst``; the latter was regenerated
  from S17e's views (published insertion at SS 171.7 to 286.2 ps, against
  171.2 to 287.1 ps from S16e's), so it differs from the committed copy.
