.. ==========================================================================
.. S16_slice_rebuild.rst: the slice laid out again after the scan fix
.. ==========================================================================

========================================================
Slice laid out again from its floorplan (S16, S16e)
========================================================

The scan reorder's chain-end fix (commit 0497ea0, record C9 section 7) is in
the flow library, which every stage from the floorplan hashes, so the slice
was laid out again by ``make slice-abstract`` on 8 threads, from the
floorplan of its earlier synthesis. The run was started on 0497ea0, stopped
after placement when the ECO stage's script changed (c07d67e: routing of the
whole block after a third DRT-1231 stop, which this run never reached), and
went on from the clock tree with the scripts of c07d67e. It replaced the
database of S14 and S15e2 in the build folder.

1 Figures
=========

The flow's own reports (SS, after extraction):

====================== =============== ===============
Item                   S14 / S15e2     S16 / S16e
====================== =============== ===============
Setup at the tree      not kept        -44.2 ps (269)
Hold buffers, GRT      not kept        184
Router markers         0               0
Routed base setup      -65.8 ps        -77.6 ps (375)
Routed base hold       -5.2 ps         -4.6 ps (7)
ECO swaps              479 (S14e)      540 (35 for hold)
ECO setup              +0.12 ps        +4.8 ps
ECO hold               +2.17 ps        +1.6 ps
Slew pins after ECO    0               0
Cells                  46,953          46,954
====================== =============== ===============

The scan reorder removed 122 buffers that served only a link (FLW-0913: steps
between clock leaves 2,790 before, 1,044 after). The routed base is not the
same as S14's: the chain-end walk now stops at the first net with other
loads, so the slice keeps some buffers that S14's reorder had moved, and
placement and routing followed from there. The two results were not
compared net by net.

The ECO stage's fourth round again left two rerouted nets 24 nm from a wide
clock wire on M4, where the spacing table asks 72 nm (FLW-0952):
``u_ingress/u_in0/net9501`` beside ``clock_root_0`` and
``u_ingress/u_in0/net9499`` beside ``clock_trunk_0`` (S15e2: two other nets,
in ``u_lookup``).

2 Views
=======

The abstract is byte-identical to S15e2's. The Liberty views keep their
structure; their figures differ by up to 19.6 ps at SS, 12.4 ps at TT and
12.0 ps at FF, in the inputs' setup and hold constraints (``in0_flit[56]``:
setup 19.6 ps tighter and hold 16.7 ps looser at SS) and in the published
insertion, which is 171.2 to 287.1 ps at SS (S15e2: 176.8 to 294.4). The
views were committed (7f8d511) and the slice budgets regenerated from them.

The cluster run C10 was placed, routed and repaired after global routing
against S15e2's views; its final report and ECO stage read S16e's.

3 Sign-off of S16e
==================

``signoff run signoff/sf_slice.toml -j 8 --record``, started on c07d67e with
S16e's database (figures committed in runs/signoff.csv):

::

  SIGNOFF OPEN sf_slice (not signed off): 27 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +4.07 ps and hold +1.64 ps at every mode and corner, 70.7 mW,
electrical, lvs, drc, equiv, gatesim, bench, mutants, coverage, power and ir
pass. Routing: 9 spacing markers, 8 on M4 and 1 on M5, on 5 nets, each 24
nm from a wide clock wire where the spacing table asks 72 nm:

======================================= ================ ==================
Net                                     Wide wire        Markers (um)
======================================= ================ ==================
``u_ingress/u_in0/net9501``             ``clock_root_0`` M4 at 33.199 13.716
``u_ingress/u_in0/net18299``            ``clock_trunk_0`` M4 at 24.993 13.284
                                                         and 31.275 13.476
``u_ingress/u_in0/net9499``             ``clock_trunk_0`` M4, 3 at y 13.428
``u_lookup/_00483_``                    ``clock_trunk_7`` M4 at 187.335 47.748
``u_lookup/net9145``                    ``clock_trunk_7`` M4 at 166.831 54.564,
                                                         M5 at 188.484 55.140
======================================= ================ ==================

The stage's own count (FLW-0952) had named 2 of these nets. It read wire
segments only, while most markers lie at the M4 pads of vias, and only the
nets that the stage had routed, while ``u_lookup/net9145``'s wire is the
route stage's.

4 S16e2: the check with via pads and every net
==============================================

The check now counts each via's metal on every routing layer and looks at
every signal net without a rule of its own (179fc92). Run on S16e's database
it names exactly the 5 nets above, in 12 s. The ECO stage was then run again
on S16's routed base with it (``make slice-abstract``; S16e2): round 3
routed 10 nets again with the 72 nm clearance rule and round 4 put an
obstruction beside 6 of them; the stage's count then still named 3
(``u_lookup/net9145``, ``u_lookup/_00483_``, ``u_ingress/u_in0/net18299``).
Setup +4.8 ps, hold +1.6 ps, 0 slew pins, 46,954 cells, views byte-identical
to S16e's.

Sign-off of S16e2 (``signoff run signoff/sf_slice.toml -j 6 --record --out
build/signoff_S16e2``, on 179fc92): SIGNOFF OPEN, 27 passed, open routing;
the same 9 markers at the same places as S16e. The routes that the router
chose again with the clearance rule end at the same via pads: the markers
sit where the pins of cells beside the trunk reach M4 and M5. This is the
third well-founded attempt on this class in the ECO stage (clearance rule,
obstruction band, the complete check); what is left to try lies before
routing, such as keeping the trunks' wide wires off M4 and M5 or keeping
cells' pin vias out of the band beside them.
