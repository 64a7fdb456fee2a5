.. ==========================================================================
.. S18-S19-C15_pending_table_and_ack_inputs.rst: slice rate fixes laid out,
.. and a cluster layout with the keep-out changes
.. ==========================================================================

=====================================================
Slices S18 and S19, cluster C15
=====================================================

A slice did not sustain one lookup every two cycles with CompAcks 16 cycles
after their responses, and the floorplan check's keep-out item could not
fail. This record covers the RTL changes and new bench runs for the first,
the check and its fault cases for the second, the slice laid out with the
changes (S18, stopped, and S19), and a cluster layout with the keep-out
changes of the flow against the committed slice views (C15).

1 Lookup rate
=============

S0 issues a request only while the pending table has two free entries for it
and for each request in S1 to S3. A grant holds its entry from S3 until its
CompAck takes effect, about 22 cycles when the CompAck comes 16 cycles after
the response, and each spill holds a second entry until its answers. With 16
entries the reservation stopped S0 well below one lookup every two cycles.
The table now has 24 entries (``PENDING`` in ``sf_pkg``, 2ad8abf). The first
build of it failed the park, victim, replace and workload runs: the free
count added the size cast of ``~valid[entry]``, which widens the bit before
inverting it, so each occupied entry counted 2^n - 2, an error that vanishes
modulo 32 with 16 entries (fixed in ab2884f).

The far-half case then still missed: at 0.5 lookups a cycle the slice's ack
input for the requesting port carries a CompAck for every lookup and an
InvAck for every spill, and its 4 entries returned their credits over the far
half's 8-cycle loop, 0.5 ack a cycle. The ack inputs now hold 8 entries and
the ingress counts 8 credits of each slice (71c6603).

The bench runs were added from the interface specification (section 5.3):
``rate_spill`` and ``rate_banks`` in the slice bench's ``backpressure_rate``
run and ``far_port`` in the cluster bench's ``backpressure_far_port`` run
(each follows the backpressure test after a reset, since sign-off takes at
most twelve runs). Figures are responses per 1,000 cycles from ``make
sim-slice`` and ``make sim-cluster``.

============================== ========= ============ ============== =========
Run (window)                   d87357b   944dcfb      71c6603        Required
                               (16, 4)   (24, 4)      (24, 8)
============================== ========= ============ ============== =========
rate_spill (4,000 after 1,500) 423       500          500            500
rate_banks (6,000 after 2,000) 490       652          652            500
far_port, slices 0/2/5/7       445-464   491-496      642-647        500
(6,000 after 3,000)
cluster workload               1,999     2,000        2,000          2,000
far (300 from 60), lowest      546       760          773            500
============================== ========= ============ ============== =========

The columns give the commit with the pending table's entries and the slice
ack input's depth. The d87357b figures come from the bench's own runs on
that commit. Every other run of both benches passes on 71c6603.

2 Keep-out check
================

``sensor_blockage`` took its layers from obstructions that contain the
sensor and from the sensor master's own OBS, so it passed a block with no
routing blockage. It now takes the block obstructions over the whole
keep-out, halo included, with only the M4 pin strip open, and a new item
``keepout_wires`` fails on any routed shape in the keep-out of a net that is
neither a supply nor one of the sensor's pin nets (merge 8103c75).
``make check-floorplan-cluster-faults`` cuts two faults into the cluster's
floorplan database: without the keep-out's blockage the check fails with
2,000 um2 open on M1 to M3 and M5 to M7; with one M5 segment of a signal net
in the halo it fails ``keepout_wires``. The old item passed the first.

3 Slice S18
===========

``make FLOW_CORES=8 slice-abstract`` on 2ad8abf (stopped, free count
fault), then on ab2884f: synthesis 41,775 cells (S17: 36,882), placement
61.7% utilization, clock tree setup -49.1 ps. Global routing of the
placement ended without overflow after three extra iterations, but the
incremental route after repair_design (189 buffers in 91 nets, cells moved
up to 18.5 um) stopped on GRT-0116. Standard-cell area in 10 um bins of the
logic band below the SRAMs reads 60 to 82%. The pending table alone is
14,688 cells (2,200 um2) over the band's width.

The slice's route_pre.tcl now routes the whole block again when an
incremental route ends congested (FLW-1021, 9fda0b8). S18 went on with it:
the fallback ran twice, global routing ended at -0.27 ps with 287 hold
buffers, and detailed routing fell from 22,577 to 4,053 violations in its
first optimization pass. It was stopped there for the ack input change.

4 Slice S19
===========

``make FLOW_CORES=8 slice-abstract`` on 71c6603 in the main build, beside
C15's detailed routing, the CI run and bench builds:

- synthesis 42,565 cells (S17: 36,882), 62.3% at detailed placement;
- clock tree: setup -55.0 ps, hold -18.9 ps after repair;
- global routing: the full route again after both incremental routes
  (FLW-1021), 934 hold buffers, -1.62 ps;
- detailed routing 46.5 min, 22,303 violations after the first pass and 0
  after the 18th;
- final report before the ECO stage: setup -63.6 ps, hold -2.6 ps, 66.4%
  utilization (S17: -72.7 ps, 63.1%);
- ECO stage: 380 Vt swaps (31 for hold), no routing round needed, hold
  +3.0 ps; setup -9.2 ps on 11 endpoints (TNS -53.0 ps), and 22 pins over
  the 320 ps slew limit, up to 334.2 ps, all on one net of the egress
  snoop queue (``u_egress.u_snp.u_queue/net12606``), which no wider driver
  mends (FLW-0940).

The worst paths run from ``in0_valid``, whose budget gives 562 ps of input
delay, to the enables of the request input's clock gate copies
(``u_ingress.u_in0/g_entry[3].u_gate.u_icg_part3``), which clock tree
synthesis places at their loads. S17's database was not at hand, so where
its copies stood was not compared. S19 is the slice that the committed views
now describe; it does not meet setup or slew.

================================ ============ ==============
Figure (flow's final report)     S17e2        S19e
================================ ============ ==============
Setup, worst                     +4.90 ps     -9.2 ps
Hold, worst                      +0.92 ps     +3.0 ps
Slew pins over 320 ps            0            22 (334.2 ps)
Routing violations               0            0
Cells at synthesis               36,882       42,565
Utilization                      63.1%        66.4%
================================ ============ ==============


``signoff run signoff/sf_slice.toml -j 8`` on 36359fc (views of S19e
committed): slack fails at func SS (-17.96 ps on 19 of 21,483 endpoints,
``in0_valid`` to ``u_ingress.u_in0/g_entry[3].u_gate.u_icg_part3/ENA``),
electrical fails on 21 to 22 slew pins in every mode and corner (worst
334.2 ps at SS, 352.3 ps at FF, the egress snoop-queue net), and clocks on
port skew (49.9 ps against 46.85 ps; S17e2 42.4 ps). lock, placement, size,
structure, grid, design, parasitics, corners, crossings, lvs, routing,
exceptions, constrained, sdc, equiv, rtl, macros, bench, coverage, mutants,
gatesim, power, ir, drc (68 of 336 windows) and goals pass; record fails on
the figures that the RTL change moved (synth_cells 42,557 against 36,882,
timed_endpoints, cell area, the two-bank rate and setup slack). Verdict:
SIGNOFF FAIL sf_slice, 25 passed; failed: slack, clocks, electrical,
record (73 minutes).

5 Cluster C15
=============

C15 is the cluster on d87357b's flow and RTL against the committed slice
views (S17e2), in a clone of its own on 7 threads, to lay out the keep-out
changes of 91e4aee (M4 strip blocked below and above the sensor) and
a1be0ec (the sensor's pin cells moved west before global routing).

- Global routing stopped on DPL-0033: the legalization of the 22 moved
  sensor cells was checked after route_pre had grown 70 port drivers to
  BUFx12f in place (87 overlaps). The sensor cells now move first
  (07bca75), and the stage was rerun from global routing.
- Global routing: -1.52 ps after repair, 1,174 hold buffers.
- Detailed routing: 2 h 11 min beside the slice runs, 32,478 violations
  after the first pass, 1 from the 7th of 49 passes to the end: M5 spacing of
  ``decode_offset[2]`` to the keep-out's obstruction at (395.232, 169.899)
  to (395.256, 169.960), just east of the pin strip at the keep-out's bottom
  edge (C14: 4 markers at the same edge).
- Final report: setup -12.7 ps, hold -6.7 ps before the ECO stage.
- The final stage stopped at the GDS merge, since the committed views hold
  no slice GDS; C15 has no ECO stage or sign-off.
- ``scripts/check_floorplan.tcl`` on C15's ``6_final.odb`` (routed, before
  the GDS merge): 16 of 16 items pass, among them keepout, sensor_blockage
  (only the 5.24 x 30.00 um M4 strip open) and keepout_wires (none of
  1,651,262 routed signal and clock shapes in the keep-out; 30 shapes of
  the sensor's 30 pin nets enter it).

6 CI and checks
===============

``.ci/run`` in a fresh clone of a80c041 with an empty HOME (nice 10, beside
S19): CI FAIL on three parts. ``cluster-bench`` and ``cluster-mutants``
failed only on their stale pending rows (bench, coverage and mutants pass:
workload 2,000, lines and branches 100%, 29 of 30 and 20 of 20 mutants),
which were removed. ``slice-flow`` fails on ``check-floorplan-slice``:
starting utilization 58.9% against 56% within 1 point, listed. The slice's
bench, coverage (100%) and mutants (29 of 30, 19 of 20) pass. Surviving
mutants: cluster 18 (slice 0's ack-1 credit output stuck at 1); slice 22
(a stuck input of the pending table's free-entry picker) and 90 (the ack-1
term of an entry's clear enable inverted). The slice bench gained table
walks of grants and spills on both ack inputs and an end-of-run capacity
probe (00790ba, merged 41f7544); with each slice mutation applied to a local
copy of the RTL the park and victim runs fail. The cluster's survivor has
no better test yet.

7 Not done
==========

- No cluster was laid out against S19's views, and S19 has not been through
  sign-off.
- S19's setup (-9.2 ps) and slew (22 pins) misses are not analysed beyond
  the worst paths' end points; the utilization miss needs cell area back or
  a larger outline, which the cluster's floorplan fixes.
- The C15 marker at the keep-out's bottom edge: the net runs from a driver
  east of the strip below the keep-out to loads west of it, and its M5
  via to an M4 track just under the edge lies within M5's spacing of the
  obstruction. No fix was tried.
