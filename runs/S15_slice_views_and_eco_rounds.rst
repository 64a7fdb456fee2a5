.. ==========================================================================
.. S15_slice_views_and_eco_rounds.rst: derated views, ECO rounds on real wires
.. ==========================================================================

=================================================================
Slice: derated timing views and ECO rounds on real wires (S14e2, S15e)
=================================================================

This record covers the slice's timing views, which flat timing showed to be
optimistic for hold at the top, the ECO stage's rerun on S14's routed base
with the scripts of the time (S14e2), two trials of a new ECO repair on a
scratch variant, and run S15e, the ECO stage of commit ea4aefd on S14's
routed base. All ran on 8 threads except the trials (7).

1 Hold at the slices' inputs: flat against hierarchical
=======================================================

Flat timing of S14e and C8e (``make flat-timing``) missed hold at FF by
13.6 ps on 53 paths from the top into slices 3, 4 and 7, where the
hierarchical run of the cluster read them as met. The worst path, from the
top's ``u_ingress1/bus_valid[7]`` into
``u_slice7/u_ingress/u_in1/write_pointer[6]``, was traced in both views:

- The slice alone at FF, with the SDC that writes its views (no driving
  cell, no source latency, uncertainty removed), gives a hold requirement of
  141.7 ps at ``in1_valid`` (fall) against its clock pin; the view gave
  129.3 ps.
- A session that wrote the view twice, once with the SDC's derates
  (0.95 early, 1.05 late, on cells and nets) and once after
  ``unset_timing_derate``, wrote identical files: ``write_timing_model``
  leaves the derates out of the constraints. The same path has -1.4 ps of
  slack with the derates and +18.7 ps without them in that session.
- A test top (one instance of the view, ``set_timing_derate -late 1.05
  -cell_delay``) showed that OpenSTA derates a view's delay arcs (clock to
  output) as cell delays, but a constraint is taken as it stands
  (``-cell_check`` is not set).

So the top read each input's hold constraint without the slice's own
derates: 5% of the slice's clock insertion and of the data path inside,
about 12 ps at FF.

Fix (commit 0b91e3f): ``flow/lib/abstract.tcl`` measures each input's setup
and hold again after ``write_timing_model``, with the block's derates (late
clock and early data for hold, early clock and late data for setup) and
without clock uncertainty, and writes them over the model's figures
(FLW-0949: 880 constraints a corner). ``scripts/check_views.tcl`` compares
the constraints the same way (commit b2f9b78). The output arcs are compared
with the derates as before: ``write_timing_model`` writes them neither
derated nor plain (``ack0_credit`` at 10 fF: view 215.1 ps, plain 205.0 ps,
derated 215.3 ps; ``dac_flit[73]``: view 274.2 ps, plain 280.2 ps, derated
294.2 ps), which stays an open item of the views check.

``make check-views-one`` on the renewed views (S14e2's database):

======  ===========  ======  =====  =====  ================  ================
Corner  Capacitance  Clock   Setup  Hold   Outputs, worst    Earliest output
                                           error             before the view
======  ===========  ======  =====  =====  ================  ================
SS      0.000 fF     0.0 ps  0.0    0.0    40.1 ps           98.7 ps
TT      0.000 fF     0.0 ps  0.0    0.0    28.4 ps           64.4 ps
FF      0.000 fF     0.0 ps  0.0    0.0    21.9 ps           48.9 ps
======  ===========  ======  =====  =====  ================  ================

``in1_valid`` at FF: hold 129.3 to 141.7 ps, setup -39.2 to -29.7 ps.
``make check-views-faults`` still fails on a wrong capacitance and on the SS
view read at FF. The three corners now run side by side (ea4aefd); one after
the other they took 23 minutes.

2 S14e2: the ECO stage again with the scripts of a081046
=========================================================

``make slice-abstract`` on a081046 found the ECO stage's inputs changed (its
scripts had changed after S14e) and ran it again on S14's routed base before
writing the views. ``make -n`` had not shown it, since under ``-n`` the hash
files are taken as they stand. S14e2 gave the figures of S14e: 479 swaps
(29 for hold), the same two nets split, 161 nets routed again, 0 router
markers, setup +0.06 ps and hold +2.15 ps, and 16 pins over the slew limit
in the final report, worst 332.73 ps at ``u_ingress/u_in1/_1087_/B2``. The
views of commit 0b91e3f come from S14e2; the LEF is unchanged.

3 ECO repair in rounds: trials
==============================

The new repair (commit ea4aefd, ``flow/lib/eco_repair.tcl``) routes in
rounds and extracts the result between them, as the final report does.
Both trials ran the apply and repair steps on S14's routed base in a scratch
variant.

Trial 1 (neighbours' nets in round 2, clearance rule only in round 3):

::

  [INFO FLW-1001] ECO repair: 2 nets within 5% of the slew limit once routed and extracted, 2 resized; 0 pins within 5% left; 0 pins over the limit.
  [INFO FLW-0951] ECO repair: net8212 lies 24 of 72 database units from clock_trunk_6 on M4 at 180.105 20.304 um.
  [INFO FLW-0951] ECO repair: u_egress.u_dac.u_queue/net9592 lies 24 of 72 database units from clock_trunk_6 on M4 at 174.525 28.416 um.
  [INFO FLW-0951] ECO repair: u_lookup/_02542_ lies 24 of 72 database units from clock_trunk_7 on M5 at 174.480 51.460 um.
  [INFO FLW-0951] ECO repair: u_lookup/net9145 lies 24 of 72 database units from clock_trunk_7 on M4 at 165.885 54.384 um.

The four nets are those of S14e's sign-off markers (net8212 and net9592
beside clock_trunk_6, _02542_ and net9145 beside clock_trunk_7). With 72 nm
of clearance, two moved and three stayed where their vias lead. Slew was
closed, but the final report missed setup by 6.36 ps on 9 endpoints: round
2 had also routed the nets of the resized drivers' neighbours, and a 56-pin
select net (``u_lookup/net9239``) came back with 80 ps of wire delay.

Trial 2 (commit ea4aefd): round 2 routes only the resized cells' own nets,
and round 4 puts a routing obstruction over the band beside the wide wire
for each net still too close. 5 nets were found, 3 cleared by round 3 or 4,
2 left at 24 nm (``u_lookup/net9145``, ``u_lookup/_02078_``, FLW-0952).
Final report: setup +0.12 ps, hold +2.17 ps, 0 slew pins, 0 router markers,
50,826 standard cells with fill and taps.

4 Run S15e and its sign-off (stopped)
=====================================

``make slice-eco`` on ea4aefd ran the ECO stage from S14's routed base with
the trial 2 scripts on 8 threads and repeated trial 2's figures exactly:
final report setup +0.12 ps, hold +2.17 ps, 0 slew pins, 0 router markers,
46,953 cells (figures report: setup +0.1 ps, hold +2.0 ps); the two drivers
resized in round 2 moved 0.2 and 0.7 um in legalization. The views were
written by ``make slice-abstract`` (three sessions side by side, about
5 minutes) and committed (5a38ef3).

``signoff run signoff/sf_slice.toml -j 7 --record`` on 5a38ef3 was stopped
after its first checks, since one of them failed:

::

  FAIL  lvs          6 of 7 items passed, 143 s
        fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS: on M2 at 142.494 9.603 um, on M2 at 80.934 14.157 um, on M2 at 190.374 15.003 um, on M2 at 56.994 25.425 um, on M2 at 142.494 27.117 um and 6 more

The five shapes named belong to nets net9662, net11412, net12828, net15464
and net16080, short M2 pieces at via landings. The route stage's DEF writes
net11412 as separate segments (``NEW M2 ( 142605 9261 ) ( 142821 * )`` ...),
S15e's as one reordered path, ``M1 ( 143001 8325 ) VIA12 ( 142821 * )
VIA23 ( * 9261 ) VIA23 ( 142605 * ) VIA23 ( * 9603 ) VIA23 ( 142500 * )
( 142497 * 0 )``, in which the M2 pieces are lost. ``extract_parasitics``
orders the wires of the database it runs in, and the stage wrote that
database. Fix (commit 5af93c1): the stage writes a copy and extracts it in
a child session (``flow/lib/eco_extract.tcl``, the final report's commands,
30 s on the slice), then reads the SPEF. No record row was written
(runs/signoff.csv unchanged).

5 Run S15e2 and its sign-off
============================

``make slice-eco`` on 4e46961 (S15e2, 8 threads) gave S15e's figures again:
final report setup +0.12 ps, hold +2.17 ps, 0 slew pins, 0 router markers,
46,953 cells; the DEF writes net11412 in separate M2 and M3 segments, as
the route stage did. Its views are byte for byte those of S15e (commit
5a38ef3). The ECO script changes of 4f38dfd to a25ec34 act only through the
cluster's settings or on DRT-1231, which the slice did not meet; the stage
stamp was touched after the hash refresh.

``signoff run signoff/sf_slice.toml -j 6 --record`` on a25ec34 (47 min):

::

  SIGNOFF OPEN sf_slice (not signed off): 27 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record
  OPEN  routing      5 of 6 items passed, 1175 s
        fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: clock_trunk_5 and u_lookup/_02078_ at 145.325 52.260 um, clock_trunk_7 and u_lookup/net9145 at 166.399 54.420 um

=======================  =======================  =======================
Check                    S14e (1bde0e1)           S15e2 (a25ec34)
=======================  =======================  =======================
lvs                      pass                     pass
electrical               16 slew pins, 332.7 ps   pass
routing                  4 spacing markers        2 spacing markers
slack                    36 of 36, +0.06 / +2.0   36 of 36, +0.12 / +2.0
power                    70.7 mW                  70.7 mW
drc, bench, mutants,     pass                     pass
coverage, gatesim, ir
=======================  =======================  =======================

The two markers are the two nets that the stage's own count left
(FLW-0952); sign-off notes that nets with a non-default rule are held to the
LEF's spacing table, the rule that the count applies. Next: route those
nets' pins away from the trunk's track, for example by a cell move of their
driver or load, or a clearance on the trunk nets themselves in the route
stage.
