S13: scan chains reordered after the clock tree
===============================================

1 Cause
=======

S12's hold repair after global routing took most of its 3 h run and left
about 8,500 hold buffers. Of the 7,788 nets that its hold buffers drive,
7,435 end on a scan input (SI) pin. The chains were stitched by location
after global placement, before the clock tree, so a chain often stepped
between flops of different leaf buffers, and a shift path between leaves
carries the skew of two branches with 5% OCV on each.

The same count on the cluster's C6 database: 11,943 of the 12,482 nets
driven by hold buffers end on an SI pin.

2 Change
========

``scan_reorder`` in flow/lib/scan.tcl (commit 1348d47) runs in the
post-tree hook of both levels. It rebuilds each chain leaf by leaf: the
flops of one leaf buffer follow each other in placement order, and a chain
leaves a leaf only when the leaf is used up. It follows the buffers that
repair had put on the scan nets and removes those left without a load. The
chains keep their scan-in and scan-out ports and their lengths.

The slice's post-tree hook also sets HOLD_SLACK_MARGIN to 25 ps before its
repair (the stage's own default is lower), since the shift paths are no
longer the bulk of the repair.

Figures of the reorder alone, on databases copied from the runs named
(checked by report_checks on the SI pins):

================================  ===============  ===============
SI pins with hold slack           before reorder   after reorder
================================  ===============  ===============
S12 (clock tree), under 10 ps     1,478            363
S12 (clock tree), under 25 ps     about 7,240      about 7,240
C6 (global route), under 10 ps    11,771           643
C6 (global route), under 0 ps     1,127            65
C6 chain steps between leaves     15,357           1,731
================================  ===============  ===============

On the slice, most SI pins sit 10 to 25 ps above zero whatever the order,
which is the shift path's own delay against the margin.

3 Run S13
=========

The committed flow of 1348d47 from synthesis to the final stage, 8 threads,
in a build folder of its own.

===============================  ===============  ===============
Figure                           S12 (base)       S13 (base)
===============================  ===============  ===============
Synthesis to final               about 3 h        55 min
Hold repair after the tree       not recorded     124 s
Hold endpoints after GRT         not recorded     481 (183 s)
Setup after routing (SS)         -69.0 ps         -79.5 ps (410)
Hold after routing (FF)          +3.6 ps          -5.6 ps (34)
Cells                            48,590           46,951
===============================  ===============  ===============

The worst hold endpoints in S13 are shift links that still cross between
leaves whose arrival differs by 67 ps after detailed routing. S13's ECO stage
was started and did not finish: its machine was replaced, and the database
went with it.

4 Run S14 and its ECO
=====================

S14 is the committed flow of commit 149ef8c from synthesis to the final
stage, 8 threads, in the project's build folder (the machine of S13 was
replaced). Synthesis to the routed base took 50 minutes: 9 hold buffers at
the tree, 481 hold endpoints and 184 buffers after global routing (225 s),
detailed routing about 20 minutes. Base after routing (flow's extraction):
setup -65.8 ps on 355 endpoints, hold -5.2 ps on 8, 46,951 cells.

The ECO stage took several attempts, each recorded here because each
changed the stage:

=====================  ==================================================
Attempt                Outcome
=====================  ==================================================
1 (8acb000 scripts,    Vt swaps to setup +5.0 ps; 68 delay buffers on 58
hold buffers)          hold endpoints, each with its neighbours' nets:
                       global routing stopped with GRT-0228 on 1,914 nets
2 (only the buffers'   routed 253 nets, but stopped on DRT-1231 (an SE pin
own nets)              beside a new buffer) and was stopped for the next
3 (hold by Vt swaps,   29 hold swaps, hold -5.2 to +3.6 ps, no buffers;
b0549d4..8e61094)      the 72 nm clearance rule on the 161 rerouted nets
                       led to DRT-1231 twice and to 878 markers after 64
                       iterations, which the stage accepted (setup +0.2,
                       hold +2.6 ps at the final report). Discarded.
4 (8608a93, 1bde0e1)   default rule on rerouted nets, the stage stops on
                       any marker
=====================  ==================================================

A run of attempt 2's inputs without the clearance rule routed to 0
markers in 13 minutes.

Attempt 4 (commits 8608a93 to 425ad8b) routed the 161 nets in about 13
minutes to 0 markers: setup +0.1 ps, hold +2.0 ps in the flow's final
report, 46,953 cells. The abstract is identical to that of S12e6.

5 Sign-off of S14e
==================

``signoff run signoff/sf_slice.toml -j 4 --record`` on the database of
S14e (commit 1bde0e1 and its equivalent successors; the figures are in
runs/signoff.csv): 26 checks pass, among them slack (36 of 36, setup
+0.06 ps, hold +2.0 ps), drc, lvs, equiv, clocks, ir, power, bench,
mutants, coverage and gatesim. Two do not:

::

  OPEN  routing      5 of 7 items passed
        fail rules/Metal_Spacing/M4: 3 ... clock_trunk_6 and net8212 at 179.469 20.340 um, ...
        fail rules/Metal_Spacing/M5: 1 ... clock_trunk_7 and u_lookup/_02542_ at 174.468 51.600 um
  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 16 pins over; worst u_ingress/u_in1/_1087_/B2 0.3327 ns (at most 0.32)

The verdict was SIGNOFF FAIL, since the electrical row was added to the
pending list after the run had started; with it the verdict is OPEN. The
spacing markers are those of S12e4 again: the rerouted nets are held to the
default spacing beside the clock trunks' wide wires. The slew pins lie in
ingress input 1, where the stage split a 57-pin net, and the stage's own
estimate had read none; it judges new nets without parasitics. Next: a
clearance rule only for nets routed near the clock trunks, and a second
slew pass of the stage on its own extraction.
