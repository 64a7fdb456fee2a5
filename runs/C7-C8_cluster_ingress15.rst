.. ==========================================================================
.. C7-C8_cluster_ingress15.rst: the cluster with 15-entry ingress buffers
.. ==========================================================================

==============================================
Cluster with 15-entry ingress buffers (C7, C8)
==============================================

Runs C7 and C8 take the cluster from synthesis with the RTL of commit
f150c01 (mesh ingress request buffer of 15 entries, review case SR-18,
specification section 10.6), against the views of the slice's run S12e6,
whose abstract obstructs M1 to M6 over the whole outline, and with the scan
chains reordered after the clock tree (record S13). Both ran on 7 threads.

1 Synthesis and clock tree
==========================

Synthesis took 2 minutes and gave 57,854 top-level cells. At the clock tree
(flow's report, placement parasitics) C7 and C8 gave the same figures:

=============================== =============== ===============
Item                            C6              C7 / C8
=============================== =============== ===============
Hold endpoints at the tree      3,130           407
Hold buffers at the tree        3,125           407
Setup WNS at SS                 -35.8 ps (92)   -50.5 ps (138)
Hold WNS at FF                  -36.8 ps (361)  -22.1 ps (225)
Chain steps between leaves      not counted     16,651 to 1,833
=============================== =============== ===============

The worst setup path runs from ``ahb_htrans[1]`` to the configuration
block's select gate, and the ingress's new credit loop (``req_credits``)
reads -17.9 ps.

2 Global routing
================

C7's first global route overflowed 6,459 times. The congestion report named
the scan and AHB-Lite nets from the south edge, which must cross the south
row of slices: global routing gives a BLOCK macro no M7 above it, although
the abstract obstructs only M1 to M6, so with the full-outline obstructions
those nets had no layer left over a slice. Read as CORE masters, the slices
give M7 a resource of 7.0 million instead of 1.8 million, and their
obstructions on M1 to M6 still hold. route_pre.tcl (commit 149ef8c) lets the
stage's first global route see the slices as CORE masters, and makes them
BLOCK again for repair and the detailed router. C7's rerun died with its
machine. C8 routed with no overflow:

::

  M7             4760852         43763            0.92%             0 /  0 /  0
  Total         12510286       2008990           16.06%             0 /  0 /  0

Repair after global routing: repair_design 243 s (329 buffers on 240 nets);
setup repair left -15.2 ps on 10 endpoints, all in ingress 1's request
credit counter; hold repair found 994 endpoints (C6: 9,492) and inserted 157
buffers (C6: 10,177), in 2,117 s (C6: 10,298 s). The stage took 47 minutes.

3 Detailed routing
==================

Detailed routing took about 60 minutes on 7 threads and left 3 markers, at
the bottom edge of the sensor's keep-out (y = 169.96 um), between its
routing blockage and the nets ``u_config/_0786_``, ``u_spine_rsp_west/net5078``
and ``u_config/counts[896]`` on M3 and M5 (C6 had 4 there).

4 Final
=======

The final stage of C8 read the views of S12e6 and merged the GDS of the
slice's routed base of run S14 (its ECO'd GDS goes into the ECO stage's).

=============================== =============== ===============
Item                            C6 (routed)     C8 (routed)
=============================== =============== ===============
Cells of the top                82,226          74,182
Setup WNS at SS (flow)          -106.0 ps (73)  -29.3 ps (28)
Setup TNS at SS (flow)          -3,933.8 ps     -271.3 ps
Hold WNS at FF (flow)           -6.6 ps (4)     -5.0 ps (4)
Routing markers                 4               3
Utilization                     82.7%           82.6%
=============================== =============== ===============

``rst_n`` to ``ahb_hresp`` now meets its bound by 110.7 ps (C6: -106.0 ps
to ``ahb_hreadyout``), since the south-edge nets cross the slices on M7.
The worst setup path is the request credit loop of ingress 1, from
``req_credits[6]`` through the credit flags, the oldest-eligible selection
of the 15-entry buffer (``u_req_buffer``, OR4 and OR5 trees of the age
matrix) and ``req_send_slice[5]`` back into ``req_credits[22]``: 20 cells,
all SLVT already, and about 50 ps of wire into ``wire1706`` (148.5 ps
slew), so Vt swaps cannot close it. The 8-entry buffer of C6 did not
limit there. The worst hold path is ``ahb_hwrite`` into
``u_ahb_slave/pending_write`` (-4.5 ps at FF).

5 ECO stage (C8e)
=================

The cluster's ECO stage (``make cluster-eco``, the scripts of the slice's
stage moved to flow/lib) ran on the routed base with the final GDS of the
slice's S14e. It stopped four times on its own faults before it finished,
each fixed in the scripts: a slew violator that is a port (STA-0100, then
FLW-0986), a procedure lost in an edit, and 3 markers left at the keep-out
after 64 iterations, which rerouting those nets turned into 5 and 6. The
finished run (scripts of commit 28d21d4):

- 254 cells change flavour, among them 63 slew swaps and 137 hold swaps,
  the rest for setup, every wire kept;
- 75 nets with pins within 5% of the slew limit. 51 of them are mesh
  outputs whose output buffer reached BUFx24 with no gain, so they kept
  their BUFx3 (FLW-0940); 8 cells were resized; 154 nets routed again;
- detailed routing left the same 3 markers at the keep-out's bottom edge as
  the route stage (FLW-0946).

=============================== =============== ===============
Item                            C8 (routed)     C8e (ECO)
=============================== =============== ===============
Setup WNS at SS (flow)          -29.3 ps (28)   -26.5 ps (13)
Hold WNS at FF (flow)           -5.0 ps (4)     -2.5 ps (1)
Routing markers                 3               3
=============================== =============== ===============

The ECO's own estimate had read hold +1.1 ps; the re-extracted worst hold
path runs from ``ahb_haddr[1]`` into ``u_ahb_slave/pending_legal``
(-3.15 ps in the final report's path). The setup miss is the ingress credit
loop as before.

Own checks on C8e: ``make check-floorplan-cluster`` 15 of 15 (no cell in the
sensor's halo, routing blocked over it on M1 to M7, 4 top chains of 4,989
flops); ``make scan-sim-cluster`` with S14e's slice, 36 chains shift, 0
failing.

6 Sign-off of C8e
=================

``signoff run signoff/sf_cluster.toml -j 10 --record`` on the database of
C8e with the slice of S14e (commit e78514a, 55 minutes):

::

  PASS  lock, rebuilt, placement, design, structure, crossings, equiv, rtl,
        grid, parasitics, corners, macros, lvs, exceptions, clocks,
        constrained, sdc
  OPEN  slack        33 of 36 items passed
        fail setup/func/SS: -0.026502 ns, u_ingress1/req_credits[23] to req_credits[3]; 13 of 43280 endpoints miss
        fail hold/func/FF: -0.000984 ns, ahb_haddr[1] to u_ahb_slave/pending_legal; 1 of 43315 endpoints miss
  OPEN  electrical   slew/func/SS: 9 pins over; worst input436/A 0.3324 ns (at most 0.32)
  OPEN  size         53412 cells (at most 48000), buffers and ties aside
  OPEN  bench        run/test=workload: 1999 accepts per 1,000 cycles, below 2000
  OPEN  coverage, mutants, power, ir, gatesim: need the workload run to pass

=============== ======================== ========================
Check           C6                       C8e
=============== ======================== ========================
Setup at SS     -100.4 ps (69)           -26.5 ps (13)
Hold at FF      -10.1 ps (8)             -1.0 ps (1)
Slew at SS      129 pins, up to 1.22 ns  9 pins, up to 332.4 ps
Cells (size)    50,948                   53,412
=============== ======================== ========================

Routing: OPEN, 5 of 8 items, the 3 markers of the route stage at the
keep-out's bottom edge (spacing on M3 and M5, a short on M3, against the
routing blockage). Drc passes in the 631 of 3,154 windows that the deck ran.
Gatesim fails only the workload run (1,999) on both netlists. The verdict:

::

  SIGNOFF OPEN sf_cluster (not signed off): 19 passed; open: bench, coverage, mutants,
  gatesim, size, routing, power, ir, slack, electrical, levels, goals

Its figures are in runs/signoff.csv.

7 Flat timing
=============

``make flat-timing`` on sign-off's netlists and SS and FF parasitics of
S14e and C8e, all eight slice contexts:

====== ====== ================= ================= =========
Mode   Corner Setup (ps, count) Hold (ps, count)  Untimed
====== ====== ================= ================= =========
func   SS     -35.1 (58)        +26.6             0
func   FF     +134.7            -13.6 (53)        0
shift  SS     +110.7            +26.6             2
shift  FF     +252.4            -13.6 (53)        2
====== ====== ================= ================= =========

The setup misses are the ingress credit loop (-26.5 ps, as in sign-off)
and AHB-Lite inputs into ``u_config`` (worst -35.1 ps from
``ahb_haddr[3]``), which the hierarchical run meets. The hold misses lie on
paths from the top into slices 3, 4 and 7 (worst -13.6 ps into
``u_slice7/u_ingress/u_in1/write_pointer[6]``), while hold inside every
slice reads +2.0 ps, as alone. The hierarchical run reads those paths
through the views of S12e6, against which C8 was built, and sign-off
through those of S14e; which boundary figure the views get wrong (input
hold arcs or the clock insertion of those slices) is not yet found. The
untimed items in shift are the 2 of C5.
