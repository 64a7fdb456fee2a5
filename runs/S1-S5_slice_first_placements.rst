.. ==========================================================================
.. slice_first_placements.rst: first slice placements and clock trees
.. ==========================================================================

===================================
Slice first placements
===================================

The slice was taken through detailed placement and the clock tree on the RTL
as it stood at each run, with the functional SDC, scan flops, clock gates, 5%
OCV and 28 ps setup uncertainty at the slow corner. Clocks are ideal at
placement and propagated after the tree. Parasitics are placement estimates
and the SRAM view is typical only, so every figure here is an estimate.

1 Results
=========

The runs are listed below. Cells exclude taps, fill and the SRAMs, and
utilization counts cells, taps and SRAMs over the 30,918 um2 core.

===== ====== ======= ====== ====== ======= ======== ======== ======= ======== ======
Run   Flops  Stage   Cells  Area   Util    WNS      TNS      Setup   Hold     SLVT
                            um2    %       ps       ps       viol.   WNS ps   %
===== ====== ======= ====== ====== ======= ======== ======== ======= ======== ======
S1    9,111  place   44,612 7,077  59.6    -11.1    -200     68      --       2.2
S2    9,111  place   43,931 7,065  59.6    -78.8    -35,074  2,385   --       1.1
S3    9,287  place   42,115 6,938  59.2    -16.1    -47      8       --       1.4
S3    9,287  cts     53,967 8,234  63.4    -71.2    -1,018   42      4.1      1.9
S4    9,403  place   41,629 6,862  58.9    -3.6     -5       3       --       0.4
S4    9,403  cts     45,363 7,593  61.3    -142.3   -5,743   166     -170.0   1.6
S5    9,403  place   41,658 6,863  58.9    -13.3    -25      4       --       0.4
S5    9,403  cts     44,200 7,491  61.0    -30.9    -172     9       6.1      1.6
===== ====== ======= ====== ====== ======= ======== ======== ======= ======== ======

2 Causes and fixes
==================

Run S2 read a newer RTL whose S0 path ran from the pending table through the
replay wake-up, the issue select and the address mux to the SRAM, 78.8 ps
short at ``addr_in`` (50 ps setup). It also showed ``scan_en`` paths to SE
pins 58 ps short, because the flow leaves ``scan_en`` free and its input
budget of 562 ps left 347 ps for a tree of 9,000 loads. Setup from
``scan_en`` was cut in the flow only (sign-off holds it at 0 in ``func`` and
times it at 10 ns in ``shift``), and soft blockages were put over the four
SRAM channels, which the placer had filled up to the address pins.

Run S3 met the placement bar, but hold repair after the tree added about
10,000 BUFx2 cells, 5,853 of them on scan inputs, and took the slice to
53,967 cells against the ceiling of 50,000.

::

  [INFO RSZ-0046] Found 7482 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 6076 hold buffers.

Chains ran by location alone, so most links joined flops behind different
clock gates, whose arrivals differ. Run S4 stitched the chains by clock net
(pieces of at most 96 flops, ordered by location), freed the HB delay cells
for hold repair and lowered the hold margin from 10 to 6 ps. Hold repair then
failed at the SRAM write-data pins, 351 ps short before repair, because four
SRAM clock pins hung on one register leaf 90 um away and saw 312 ps of wire.

Run S5 drives each channel's two SRAM clock pins from one BUFx4 at the pins,
fed from the nearest register leaf. Hold repair inserted 57 buffers and the
slice kept 44,200 cells after the tree.

::

  [INFO RSZ-0046] Found 1616 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 57 hold buffers.

3 Worst paths of run S5
=======================

The worst setup paths are listed below.

=========== ================================ ======================================= ========
Stage       Start                            End                                     Slack ps
=========== ================================ ======================================= ========
place       u_replay/u_commit.read_pointer   u_tags bank 1 SRAM 3 ``ce_in``          -13.3
place       u_issue.slot                     u_tags bank 1 SRAM 2 ``addr_in[3]``     -9.8
place       u_egress.u_dac.out_data[55]      ``dac_flit[55]``                        -0.3
cts         ``ack0_valid``                   u_ingress/u_ack0.g_entry[0] ICG ``ENA`` -30.9
cts         ``rsp_credit``                   u_egress.u_rsp.credits[1]               -26.6
cts         ``ack1_valid``                   u_ingress/u_ack1.g_entry[0] ICG ``ENA`` -26.0
=========== ================================ ======================================= ========

After the tree the clock gates' clock pins arrive about 150 ps before the
registers' mean (262 against 411 ps), and port budgets count from that mean,
so an input that reaches a clock-gate enable in the same cycle loses that
time.

4 Not run or not checked
========================

Routing, the final report, the abstract views, IR drop and sign-off were not
run on these databases. The RTL changed between runs, so the runs compare
flow changes and RTL versions together.
