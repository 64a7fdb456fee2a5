.. ==========================================================================
.. G1_top_grid.rst: top power grid redesigned from the IR path report
.. ==========================================================================

===================================
Top power grid G1
===================================

The top's grid was rebuilt on a copy of run C3's routed database with the
scripts of this record (``flow/sf_cluster/pdn.tcl``, ``pdn_post.tcl``,
``setup.tcl``) and judged by ``make ir-drop`` at the load that the IR check
uses: 672 mW at SS, 0.63 V, with the bump feed points of
``signoff/sf_cluster.bumps.toml``. The grid has not yet been through a
cluster run.

1 Drop by layer and via
=======================

``make ir-drop`` now also prints, for each rail, the path of the largest
current from a bump feed point to the worst slice, sensor and cell pin,
with the drop of every layer and via level on it (``scripts/ir_path.py``).
On run C3's grid the worst slice pins gave the lines below.

::

  sf_cluster VDD at the worst sf_slice pin, u_slice5: 54.97 mV (8.725%)
    Part  From (um)            To (um)              Length um  Drop mV    Volts Share %
    feed  (289.413, 191.415)                                             0.6300
    M9    (289.413, 191.415)   (288.900, 190.800)        1.13    0.000   0.6300     0.0
    V8    (288.900, 190.800)   (289.071, 190.959)        0.33    0.177   0.6298     0.3
    M8    (289.071, 190.959)   (310.215, 191.415)       23.42    9.833   0.6200    17.9
    V8    (310.215, 191.415)   (310.500, 191.600)        0.47    0.036   0.6200     0.1
    M9    (310.500, 191.600)   (310.500, 156.400)       37.20   35.545   0.5844    64.7
    V8    (310.500, 156.400)   (310.671, 155.968)        0.60    1.302   0.5831     2.4
    V7    (310.671, 155.968)   (310.785, 155.968)        0.11    1.450   0.5817     2.6
    V6    (310.785, 155.968)   (310.899, 155.968)        0.11    0.596   0.5811     1.1
    M6    (310.899, 155.968)   (311.562, 155.968)        0.66    6.017   0.5750    10.9
    pin   (311.562, 155.968)   (311.562, 83.068)        72.90    0.010   0.5750     0.0
    by layer and via, mV: M9 35.54, V8 1.51, M8 9.83, V7 1.45, V6 0.60, M6 6.02, pin 0.01

  sf_cluster VSS at the worst sf_slice pin, u_slice3: 48.65 mV (7.723%)
    by layer and via, mV: M9 9.64, V8 0.42, V7 0.46, M7 0.88, V6 0.94, M6 36.31, pin 0.01

The drop at each level of the worst slice pin is given below, the pin being
the node at the middle of each slice pin where the analysis draws the
slice's current.

============== ============ ============ ============ ============
Layer or via   C3 VDD mV    C3 VSS mV    G1 VDD mV    G1 VSS mV
============== ============ ============ ============ ============
M9             35.54        9.64         0.00         0.01
V8             1.51         0.42         0.24         0.13
M8             9.83         0.00         4.95         3.60
V7             1.45         0.46         0.48         0.26
M7             0.00         0.88         2.91         1.86
V6             0.60         0.94         1.07         1.10
M6 (slice)     6.02         36.31        1.53         3.43
Pin            54.97        48.65        11.18        10.39
============== ============ ============ ============ ============

2 Cause
=======

M8 lay only in the spine, so an M9 strap that no bump pad covers carried
its current along the die to the spine (VDD, 35.5 mV in 37 um of M9) or
into the slices' own M6 pins, 0.288 um wide, which then ran it sideways to
the next strap (VSS, 36.3 mV). The via stacks took 3% to 6% of the drop,
so their cut count was not the limit. The 1.6 um M8 straps tried in the
record of run C3 halved the drop, and the rest lay in the same two places.

The analysis, as sign-off's ir check, hangs a slice's whole current on one
node tied to the middle of each of its 28 pins. The last M6 span, from the
nearest stack to that middle, therefore carries about a 28th of the slice's
current. With stacks only under the M9 straps, that span was up to 4.8 um
and took 16.5 of 18.3 mV on an intermediate grid.

3 Fix
=====

Every M9 strap stays (1.6 um, 10.8 um for each net). M8 now covers the
whole die: 1.7 um straps every 5.4 um for each net, with the deck's 1 um
gap beside a wide edge (M8.S.8), aligned to the slices' pin pairs so that
each net's strap lies on the side of its own pin. pdngen ties them to every
M9 strap crossing. M7 straps of 0.544 um, within M7.W.2's 0.64 um, join
each slice pin to its M8 strap: two under each M9 strap of the same net,
on tracks that the grid already held, and two of each net at the middle of
the pins. Each M9 crossing thus keeps 42 V6 cuts on every pin, against 36
in run C3 and 15 with the five-column limit tried after it. The spine's M6
pairs moved into the gaps between M8 straps: under a strap, the M6 landing
of an M5 stack met the other net's M6 and pdngen dropped nine in ten ground
stacks (128 mV in the spine on a trial copy). The sensor's M5 to M8 stacks
are limited to five rows and four columns of cuts, which gives M6 landings
0.49 um tall and M7 landings 0.37 um wide. With five columns pdngen placed
no sensor stack at all. It leaves out the four VDD stacks at the pins' north
ends, where the M8 strap covers only part of the pin (PDN-0195), and 20
remain for each net.

pdngen drops a stripe that breaks a spacing rule without a message (the
middle straps at 0.1 um apart), so ``pdn_post.tcl`` stops the floorplan
when a planned M7 strap is missing (FLW-0955). ``make check-grid-widths``
holds every supply shape to the maximum widths. It fails run C3's database
and a copy with one added 0.704 um M7 strap (``make check-grid-faults``).

::

  FAIL width: VDD M7 0.944 um wide at (424.221, 201.743)
  FAIL width: VDD M6 1.536 um wide at (424.210, 201.732)
  FAIL width: 20402 supply shapes over the maximum width
  PASS width: 29655 M6, 41234 M7 and 31393 M8 supply shapes within the maximum widths

4 Results
=========

The table compares the two grids on the same routed database.

==================================== ================ ================
Figure                               C3 grid          G1 grid
==================================== ================ ================
Top drop, VDD                        55.00 mV 8.730%  11.20 mV 1.778%
Top drop, VSS                        48.70 mV 7.730%  11.50 mV 1.825%
Worst slice pin, VDD                 54.97 mV         11.18 mV
Worst slice pin, VSS                 48.65 mV         10.39 mV
Sensor pin, VDD and VSS              2.31, 1.81 mV    2.20, 0.90 mV
Worst top cell, VDD                  18.49 mV         10.62 mV
Worst top cell, VSS                  19.20 mV         11.46 mV
Slice and top, VDD (limit 3%)        9.457%           2.505%
Slice and top, VSS (limit 3%)        8.471%           2.567%
Supply shapes over maximum width     20,402           0
V6, V7, V8 cuts on VDD               161,521          186,324
                                     186,721          1,259,004
                                     191,072          1,117,200
==================================== ================ ================

The worst VSS point is now a spine cell of the egress (u_egress0), whose
path loses 5.6 mV in 2.8 um of M2 followpin and 3.3 mV in the M2 to M5
stack: the spine's own M5 pitch of 5.4 um is the next limit there. At the
slice pins the largest part is the M8 run to the middle of the slice,
which follows from the analysis drawing the current there.

The split of 1.0% for the slice and 2.0% for the top holds with this grid:
the slice uses 0.73% and 0.74%, the top 1.78% and 1.83%. Counted to the
stack landings, without the slice's own M6 to the middle of its pins, the
slice pins would show 9.65 mV (VDD) and 6.96 mV (VSS).

5 Not checked
=============

The sign-off deck was not run on the rebuilt grid, since no GDS was
streamed from the copy. Widths are checked shape by shape, not on merged
polygons. The M8 gaps of 1.0 um, the V6 and V7 cut spacing of 0.048 um
against the deck's 0.045 um, and M7.W.3 (0.544 um is an odd multiple of
32 nm) hold by construction only. The copy is not routable: the new spine
M6 and the middle M7 straps lie over some of run C3's signal wires (two M7
segments), so routing, LVS and timing wait for a cluster run from the
floorplan. pdngen's grid was also built in ORFS's own floorplan step on
run C3's tap-cell database (23 s, FLW-0956). That database, as run C3's own
floorplan, fails check_power_grid on 840 unconnected tap cells near the
south edge, which is not new. Sign-off's ir check of run C3 counted 19.4 mW
(the top's cells alone) and left the slices' power out, so it says nothing
about this grid.
