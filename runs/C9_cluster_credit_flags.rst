.. ==========================================================================
.. C9_cluster_credit_flags.rst: registered credit flags, keep-out rows, C9
.. ==========================================================================

=====================================================================
Cluster with registered credit flags and the derated slice views (C9)
=====================================================================

Run C9 takes the cluster from synthesis with the RTL of commit b111200
(each ingress slice credit flag a register loaded from the counter's next
value), the slice views of commit 0b91e3f (setup and hold constraints with
the slice's derates, record S15 section 1) and a placement blockage one row
below and above the sensor keep-out. It ran on 8 threads.

1 First attempt: DPL-0033
=========================

The first attempt grew the keep-out's placement blockage by one row on every
side. Detailed placement stopped:

::

  [WARNING DPL-0004] Placed in rows check failed (302).
   PHY_EDGE_ROW_629_1_Right_547
   ...
   TAP_TAPCELL_ROW_628_1265
  [ERROR DPL-0033] detailed placement checks failed.

The rows cut at the keep-out's sides end in end caps, which the wider
blockage covered, and the tap cells of the rows just below and above it stood
in it. Fix (commit 7a8ecc1): the blockage grows only downwards and upwards,
and the 4 tap cells under it, which serve no cell, are removed (FLW-0945:
"50.0 x 40.5 um; 4 tap cells under it removed"). The rerun started from the
floorplan with the synthesis of the first attempt.

2 Synthesis to detailed routing
===============================

=============================== =============== ===============
Item                            C8              C9
=============================== =============== ===============
Cells at synthesis (top)        57,854          57,112
Hold buffers at the tree        407             396
Setup WNS at the tree, SS       -50.5 ps        -50.8 ps
Global route overflow           0               0
Setup left after global route   -15.2 ps (10)   -48.6 ps (7)
Hold endpoints, global route    994             941
Hold buffers, global route      157             1,561
Global route stage              47 min          33 min
Detailed route                  about 60 min,   44 min, 1 marker
                                3 markers
=============================== =============== ===============

The hold buffers after global routing went from 157 to 1,561: the slice
views now give each input's hold constraint with the slice's derates, about
12 ps more at FF, which is what flat timing had asked for.

The credit loop still binds. At global route (estimated parasitics, SS) the
worst credit path runs from ``u_ingress1/g_req_credit[1].has_credit`` through
the request buffer's oldest-eligible selection (AO22, OR4, AO32, OR5, OR4,
three BUFx12f, OA211, a NAND3 into 20 fF) and the send decode (XNOR2,
NAND2, AND5, INV, OA211 into 14 fF) to ``g_req_credit[6].has_credit``:
-19.4 ps. The flag register removed the counter's zero test from the loop,
but the take that selects between the precomputed next values comes from
the selection and its one-hot decode, which is most of the loop.

The worst setup path is new: from ``ahb_hsel`` and ``ahb_hready`` into
``u_ahb_slave/offset[7]``, -48.6 ps at global route. Placement split the
AHB-Lite slave's enable logic across the keep-out: ``u_ahb_slave/_126_``
and ``_132_`` stand below it (y 164 to 169 um, x 399 to 411 um) and
``_131_`` above it (y 210.6 um), so the enable runs around the 40 um tall
keep-out twice. The cluster's global placement is driven by wire length
only (timing-driven placement diverged in C2). The blockage rows added in
this run lie where those cells stood beside the keep-out; whether they
caused the split was not tested.

3 Final stage (base variant)
============================

The project's figures report (``6_final_figures.rpt``), SS:

::

  cells                  73078
  utilization_pct        82.6
  vt_SL                  1038 (1.4%)
  setup_wns_ps           -90.0
  setup_tns_ps           -434.7
  setup_violations       37
  hold_wns_ps            1.5
  hold_violations        0

Worst paths: ``ahb_hready`` to ``u_ahb_slave/offset[7]`` -90.0 ps (the
input's net crosses the south row of slices: 146.5 ps and 292.7 ps of slew
at the port, then 30 and 33 ps of wire on the split enable logic);
``ahb_hready`` to the configuration block's select gate -47.3 ps; the
egress response flits -18.5 ps. The router's report after detailed routing
holds 1 marker at the keep-out's bottom edge (C8: 3): M3 spacing between
the routing blockage and ``u_config/_0667_`` at (393.984, 169.949) um.

4 ECO stage: attempts
=====================

The Vt-swap step (``eco.tcl``) listed 230 swaps (36 for slew, 169 for hold)
and its repair of setup took 66 endpoints to 5; the worst, the AHB-Lite
path into ``offset[7]``, stayed at -90.0 ps (TNS -434.7 to -199.7 ps). Its
cells on that path are SLVT already.

The repair step then needed four attempts, each stopped or failed in its
first routing round:

=========  ==========  =====================================================
Attempt    Scripts     Outcome
=========  ==========  =====================================================
1          ea4aefd     the slew sizing took seven mesh port buffers from
                       BUFx3 up to BUFx24 (``ms1_rsp_flit[31]``); the router
                       stopped on DRT-1231 at the SE pin of
                       ``u_egress1/g_slice[0].u_rsp_buffer/g_entry[2]
                       .entry_word[63]``, the stage freed that pin's net (the
                       scan enable) and routed again, and detailed routing
                       then held 530 markers (332 shorts) between x 526 and
                       546 um; stopped in its first marker pass
2          6f5bd49     a resized cell moved more than 1 um in legalization
                       goes back; none had, and the same DRT-1231 came;
                       stopped, since its extraction in the session was
                       found to break the written database (record S15,
                       section 4)
3          5af93c1     extraction in a child session; a large net's pin
                       frees the nets around it instead (55 nets); the same
                       pin was still without access, FLW-0998
4          4e46961     on DRT-1231 a resized cell within 1 um of the pin
                       goes back (FLW-1006); there was none, and the same
                       pin came again; stopped
5          4f38dfd     a resized cell's neighbours' nets of more than 20
                       pins keep their wires (ECO_NEIGHBOUR_MAX_PINS in the
                       cluster's configuration): the SE pin lay far from any
                       change, on a scan-enable net that round 1 had routed
                       again because another of its flops stood beside a
                       resized buffer; the first routing iteration still
                       went from 88 to 532 violations around the widened
                       mesh port buffers, and the same pin came again;
                       stopped
6          97121bf     port nets are not sized for slew
                       (ECO_SLEW_SKIP_PORT_NETS at the cluster, FLW-1007: 50
                       port nets left to the port budget); round 1 then had
                       a single net to route, the keep-out marker's, and
                       the router still stopped at the same SE pin, so that
                       pin lacks access on this database whatever is routed;
                       stopped
7          a25ec34     a large net whose pin comes again loses its wires, as
                       a small net's does; with the scan-enable net freed
                       the router passed the pin and ended with 97 markers
                       (37 shorts, 42 end-of-line keep-outs) beside that
                       flop (x 500 to 520 um, y 180 to 210 um) and at the
                       keep-out; stopped during its first marker pass, for
                       lack of time
=========  ==========  =====================================================

So the ECO stage has no result for C9. The cause that remains is the
router's: on C9's routed base, an incremental detailed route stops at
``u_egress1/g_slice[0].u_rsp_buffer/g_entry[2].entry_word[63]``'s SE pin
whatever it is given to route, and routing that pin's scan-enable net again
leaves markers in a crowded corner of the egress. Not tried: rerouting the
whole scan-enable tree from its guides, or a detailed route of the base
with the ECO's cells placed before routing (the route stage itself).

5 Sign-off of the base
======================

Since the ECO stage has no result, the routed base of C9 was signed off:
``signoff run signoff/sf_cluster.toml -j 8 --record -D
final=build/flow/sf_cluster/results/asap7/sf_cluster/base``, after its GDS
had been merged again with the slice's GDS of S15e2 (ORFS ``do-gds`` of the
base variant, 25 s); the base's own merge had taken S14e2's. It ran on
6ad1436, whose flow is that of a25ec34, and took 70 minutes:

::

  SIGNOFF FAIL sf_cluster (not signed off): 16 passed; failed: equiv, rtl, clocks; open: bench, coverage, mutants, gatesim, size, routing, power, ir, slack, electrical, levels, goals; not applicable: frozen, antenna, record

======================  =======================  =========================
Check                   C8e (e78514a)            C9 base (6ad1436)
======================  =======================  =========================
slack                   -26.5 ps (13) / -1.0     -85.1 ps (35) / -0.455
electrical              9 pins, 332.4 ps         11 pins, 457.5 ps
routing                 3 keep-out markers       1 keep-out marker
clocks                  pass                     TT clock slew 69.1 ps
equiv, rtl              pass                     fail (section 7)
gatesim                 workload only            every final run (sec. 7)
size                    53,412                   52,613
lvs, drc, macros        pass                     pass
======================  =======================  =========================

The verdict reads FAIL because the rows for equiv, rtl and clocks were added
to the pending list while the run was going.


Each attempt was run by hand with the stage's recipe from the repair step on
(``eco.tcl`` and ``eco_apply.tcl`` had run in the stage of commit ea4aefd,
whose swap choice the later commits do not touch), on 8 threads.

6 Flat timing
=============

``make flat-timing`` on the slice of S15e2 and the base of C9 (sign-off's
netlists, parasitics and, for the cluster, its resolved constraints):

::

  level   mode   corner result    setup         tns  count internal     hold         tns  count internal untimed time_s
  cluster func   SS     FAIL      -85.1      -391.9     35    -18.5     19.4         0.0      0     19.4       0    363
  slice   func   SS     PASS        0.1         0.0      0      0.1     28.6         0.0      0     37.7       0     40
  cluster func   FF     FAIL      110.7         0.0      0    270.3     -0.5        -0.5      1      1.5       0    374
  slice   func   FF     PASS      147.1         0.0      0    270.3      2.0         0.0      0      2.0       0     42
  cluster shift  SS     FAIL      174.7         0.0      0   9044.5     19.4         0.0      0     19.4       2    319
  slice   shift  SS     PASS     3628.7         0.0      0   9063.1     28.6         0.0      0     37.7       0     42
  cluster shift  FF     FAIL      291.4         0.0      0   9333.3     -0.5        -0.5      1      1.5       2    343
  slice   shift  FF     PASS     3772.1         0.0      0   9333.3      2.0         0.0      0      2.0       0     43

Flat and hierarchical figures now agree: setup -85.1 ps on 35 endpoints at
SS, as sign-off's slack check reads C9's base (the AHB-Lite inputs into
``u_ahb_slave``), and hold -0.5 ps on one endpoint at FF (sign-off:
-0.455 ps, ``ahb_haddr[4]`` to ``u_ahb_slave/offset[2]``). The worst hold
into any slice at FF is +1.7 ps (slice 7; C8e with the views of S14e:
-13.6 ps on 53 paths into slices 3, 4 and 7), and inside the slices it
equals the slice alone (+2.0 ps). Shift has two untimed endpoints, as in
C5 and C8e; they were not traced in this run.

7 A wrong connection in the clock-tree stage
============================================

Sign-off's equivalence checks failed on C9's base:

::

  FAIL  equiv        5 of 6 items passed, 476 s
        fail outputs: 1 of 852 outputs differ from the synthesised netlist: ms0_snp1_flit[16]
  FAIL  rtl          4 of 6 items passed, 692 s
        fail outputs: 1 of 852 outputs differ from the RTL: ms0_snp1_flit[16]
        error registers: 2 of 19975 registers' next states are undecided, with differences elsewhere: u_ingress0.u_req_buffer.g_entry[0].entry_slice[3], u_ingress1.u_req_buffer.g_entry[0].entry_slice[3]

In the final netlist the output buffer of ``ms0_snp1_flit[16]`` is fed by
``u_egress0/_1979_`` (INV) through ``u_egress0/wire6303``,
``u_egress0/load_slew6316`` and the top-level ``wire6317``, whose input is
``u_egress0/g_slice[2].u_snp_buffer/_149_``, the QN of
``u_snp_buffer/g_entry[2].word[19]``, instead of ``u_egress0/_0497_``, the
QN of ``u_egress0/g_row[1].snp_flit_q[16]``. The stage databases place the
change (input of ``wire6317`` read from each):

=========================  ==============================================
Database                   Input of ``wire6317``
=========================  ==============================================
3_4_place_resized.odb      ``u_egress0/_0497_`` (snp_flit_q[16]/QN), the
                           buffer and its net ``net6316`` made by
                           placement's repair_design
3_5_place_dp, 3_place      the same
4_1_cts.odb, 4_cts,        ``u_egress0/g_slice[2].u_snp_buffer/_149_``
5_1_grt, 5_route, final
=========================  ==============================================

So the clock-tree stage reconnected it. A replay of the stage on
3_place.odb in a scratch session (the cluster's cts_pre.tcl,
clock_tree_synthesis, then cts_post.tcl without repair) gave the wrong input
again, and a second replay with checkpoints inside the scan reorder
(``flow/lib/scan.tcl``) placed it there: ``wire6317/A`` was on
``u_egress0/_0497_`` before the first chain (32) was reconnected and had no
net at all right after that chain's SI pins were disconnected; after the
whole reorder it was on ``_149_``. The reorder disconnects only SI pins and
connects them to the new predecessors' QN nets, so a disconnect of an SI pin
took the buffer's input with it. The cluster's netlist is hierarchical
(SYNTH_HIERARCHICAL with SYNTH_MINIMUM_KEEP_SIZE 0, so the database carries
module nets); how ``dbITerm disconnect`` reaches another pin there was not
traced. ``make scan-sim-cluster`` (all 36 chains shift) and the floorplan
check (15 of 15) pass on C9, since neither traces functional connections;
sign-off's gate-level simulation of the final netlist fails every run at a
snoop from ``ms0_snp1``.

A guard was tried and is not committed: ``scan_reorder`` recorded the net
of every pin other than the SI pins and the chains' scan_out sinks before it
started and compared them at its end. On a third replay it passed although
``wire6317/A`` read ``_0497_`` just before the reorder and ``_149_`` just
after it, and that is what showed the cause: ``wire6317/A`` was chain 32's
sink. ``scan_tail_sink`` walks back from the scan_out port through buffers
to the chain's last flop and returns the input of the buffer nearest to
it. Chain 32 ended at ``snp_flit_q[16]``, whose QN reaches ``scan_out[32]``
through ``wire6317``, ``net6316`` and a string of wire buffers; but
``wire6317`` also feeds ``load_slew6316`` and so ``ms0_snp1_flit[16]``. The
reorder disconnected that sink and connected it to the new last flop's QN,
``u_snp_buffer/g_entry[2].word[19]``, and the functional output went with
it. The guard had left out the sinks.

Fix (flow/lib/scan.tcl, ``scan_tail_sink``): the walk back stops at the
first net with other loads, so the sink is the input of the last buffer
that serves the port alone (here ``wire6315/A`` on ``net6316``). A replay of
the cluster's clock-tree stage with it keeps ``wire6317/A`` on ``_0497_``,
with the reorder's figures unchanged (16,653 to 1,861 steps between
leaves, 9 buffers removed); a replay of the slice's stage gives its figures
unchanged too (2,790 to 1,044, 122 removed). The fix has not yet been run
through a layout: both levels' floorplan stages take the flow library into
their hashes, so the next build starts them again.
