.. ==========================================================================
.. S16r-C10s_wide_wires_and_port_spacing.rst: two routing causes found on
.. copies of the routed databases
.. ==========================================================================

==============================================================
Wide clock wires in the ECO and port nets across the slice rows
==============================================================

Two open misses were traced to their cause on copies of the routed
databases, without a new layout: the slice's spacing markers beside its
clock trunks (sign-off of S16e and S16e2) and the cluster's slew misses on
the south-edge inputs (sign-off of C10e). Each fix was judged by the
sign-off command on the copy, run with ``--only`` and an ``--out`` folder of
its own, and then committed to the flow.

1 Slice: the router reads the trunks at the default width (S16r, S16e3)
=======================================================================

Cause
-----

The slice's clock root and trunk nets carry the rule ``clock_wide``
(0.12 um on M4 and M5, 0.16 um on M6). The technology's spacing table asks
72 nm beside any M4 or M5 wire wider than 25 nm. Sign-off's routing check
found 9 markers 24 nm from those trunks on 5 nets; the ECO stage's own
count named the same 5 nets, but the router's check read them as clean,
and three attempts in the ECO stage (a 72 nm rule on the nets routed
again, an obstruction over the band, a count that includes via pads) left
them where they were.

What was run on a copy of S16e's ``6_final.odb`` (3 threads):

====================================================== =========
Check of the trunk_0 area (10 to 40 um, 10 to 17 um)    markers
====================================================== =========
``drt::check_drc`` on the database as routed            0
the same with every guide removed                       0
wires read back from sign-off's own ``nets.def``         9
wires read back from a DEF written by ``write_def``      0
the same with a rectangle over each wide segment         9
====================================================== =========

Sign-off's DEF carries each wide segment of a net with a rule twice: as the
path and as a rectangle of the wire's width (``NEW M4 ( 33453 13980 )
RECT ( -60 -60 1392 60 )``). Read from the database or from a plain DEF,
the router takes the path at the default width, so it routes other nets
beside a trunk at 24 nm, and its own check agrees with itself.

Fix and measurement
-------------------

``flow/lib/eco_repair.tcl`` (commit 9affc17): before each routing round
``eco_reload_wires`` writes every routed net's routing and rule to a DEF,
adds a rectangle over each wide path segment of a net with a rule, and
reads the wires back; after the round it drops such rectangles again where
the router left them, so that extraction does not count them twice.

- S16r: the copy read back with the rectangles (213 added), the 5 nets'
  wires destroyed, global routing and detailed routing: 94 violations
  after the first iteration, 0 after the fourth. The router had written
  the trunks back without the rectangles (0 dropped). ``signoff run
  signoff/sf_slice.toml --only routing`` on the result: every item passes;
  only the pending row ``sf_slice:routing`` is left to remove.
- S16e3: the whole ECO stage (``make slice-eco`` on commit 9affc17, 8
  threads held to 5 cores) on S16's routed base, in a worktree and build
  folder of its own. The base's folder was copied from the main build, and
  the stamps from synthesis to the final stage were touched in order,
  since the worktree's path had changed every stage's hash (the stages'
  scripts had not changed since S16, except the routing layers' move to
  the floorplan section with the same values, commit 7a7406e). Routing
  round 1 (229 nets): 1,184 violations after the first iteration with the
  rectangles in place, 0 after the last. Results in section 3.

2 Cluster: port nets gathered on adjacent M7 tracks (C10s)
==========================================================

Cause
-----

In C10e, ``ahb_haddr[4]`` carried 33.8 fF at sign-off, 19.0 fF of it
coupling to ``ahb_haddr[11]``: the router had taken both from their pins,
six tracks apart, to x = 400.016 and 400.080 um in the south margin on M6
and run them 159 um up M7 on adjacent tracks. The M7 straps over slice 5
leave gaps of about 3.8 um between pairs, so the crowding was not forced.
``clk`` crossed the middle channel at x = 417.872 um beside ``rst_n`` at
417.936 um, 18.9 fF of its 32.7 fF coupling.

Fix and measurement
-------------------

C10s: a copy of C10e's ``6_final.odb``; the 142 port nets over the slices
(the route stage's kept nets) given a rule of 0.160 um spacing on M7 and
their wires destroyed; global routing with the slices as CORE masters and
detailed routing on 4 threads, 0 violations after the fourth iteration.
``signoff run signoff/sf_cluster.toml --only
parasitics,slack,electrical,routing`` with ``-D`` naming the copy, C10e's
synthesis netlist and GDS (not read by these checks) and S16e's slice:

=========================== ============== ==============
Item (SS)                   C10e           C10s
=========================== ============== ==============
``ahb_haddr[4]`` load       33.8 fF        20.9 fF
``ahb_haddr[11]``           33.9 fF        18.9 fF
``ahb_hwdata[22]``          34.9 fF        25.1 fF
``clk`` (no rule in C10s)   32.3 fF        32.7 fF
Slew misses                 5, 342.5 ps    1, 326.3 ps
                                           (``clock_root_buffer_0/A``)
Setup misses                37, -0.586 ns  34, -0.387 ns
Worst setup                 -32.6 ps       -32.6 ps (credit loop)
AHB-Lite inputs, worst      -22.4 ps       -22.0 ps
Routing                     clean          clean
=========================== ============== ==============

The cells are C10e's: the ECO's Vt swaps were not made again for the new
parasitics. The AHB-Lite input paths now lose little on the port wire
(``ahb_haddr[5]``: 104.7 ps from the port to the input buffer at 201.6 ps
of slew); what is left is the budget against an early capture clock:
``u_config/count_select`` is clocked through ``u_config/u_select_gate`` at
0.544 ns (early, SS) against the reference register's 0.638 ns (late).

``flow/sf_cluster/route_pre.tcl`` (commit 8e03357) gives the rule to every
port net whose pins and loads span a slice row, over a slice or a channel,
``clk`` included (147 nets on C11b's clock-tree database), before global
routing. It has not been run through a layout.

3 Results of S16e3
==================

The stage on S16's routed base (``make slice-eco``, commit 9affc17):

====================================== ================ ================
Item                                   S16e             S16e3
====================================== ================ ================
Routing rounds (nets)                  1 to 4           1 (229), 2 (2)
Nets close to a wide wire (FLW-0951)   5                0
Rounds 3 and 4 (clearance, band)       run              not needed
Slew after extraction (FLW-1001)       0 over           0 over
====================================== ================ ================

``signoff run signoff/sf_slice.toml -j 5`` with ``-D final`` and
``-D results`` naming S16e3's folders, on commit 9affc17 (about 47
minutes beside other runs): 28 checks pass, among them routing's own
items, drc, lvs, equiv, electrical, slack (setup +4.60 ps, hold +1.68 ps),
clocks, power (70.7 mW), ir, bench, mutants and coverage; the verdict was
FAIL only because the pending row ``sf_slice:routing`` had nothing left to
cover. The row was removed and the run repeated (section 4).

The release run's slice (record release_1.0) was made by the ECO of commit
752caee, before this fix: its ECO routed ``u_ingress/u_in1/net9488`` again
in the clearance rounds 3 and 4 after sizing its driver for slew, and the
stage's last extraction reported 5 pins over the slew limit (FLW-0950),
which sign-off read as 320.0 to 322.1 ps; three nets were still 24 nm from
``clock_trunk_0`` (FLW-0952).

4 Sign-off of S16e3
===================

``signoff run signoff/sf_slice.toml -j 4`` with ``-D final`` and
``-D results`` naming S16e3's folders, on commit 9649b8b (the pending row
``sf_slice:routing`` removed), out folder of its own, 74 minutes beside
other runs: **SIGNOFF PASS sf_slice: 29 passed**; not applicable: frozen,
antenna, rebuilt, levels, faults. Figures: setup +4.604 ps, hold
+1.682 ps, 39,380 timed endpoints, power 70.734 mW, cell area 7,492.4 um2,
wire 522,280 um, 36,882 cells at synthesis; routing 6 of 6 items, drc 3 of
3, lvs 7 of 7, electrical 13 of 13.

S16e3 was made in a worktree from S16's routed base, not by ``make
signoff`` from a clean checkout; the release run's slice came from the
ECO before this fix (record release_1.0).
