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
