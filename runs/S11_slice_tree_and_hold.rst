.. ==========================================================================
.. S11_slice_tree_and_hold.rst: slice clock tree, SRAM hold and ECO
.. ==========================================================================

===================================
Slice clock tree and hold (S11, S12)
===================================

Run S10 left the slice with hold misses at 55 SRAM write-data pins, whose
clock came about 68 ps after their registers' at FF, 44 clock pins at 66.5 ps
of slew at TT against 60 ps, and a mean register latency of 255 ps against
the plan's 200 ps at SS. Runs S11 and S12 change the clock tree and the
repair after global routing, with the RTL unchanged, and close setup with
the Vt-swap ECO that keeps every wire (S10g).

1 Experiments at the clock tree
===============================

Each experiment ran the flow's clock-tree stage on the placed database
(4 threads) with a changed ``cts_pre.tcl``. Latency is read at SS with
placement parasitics, with the SDC's driving cell on the clock port, which
puts every figure about 20 ps above the views' insertion delay (S10 read
276 ps here against the 255 ps of its record). Setup is the flow's figure
after its repair at the clock tree.

====== ============================================ ======= ======= ======= =======
Run    Tree                                         Mean    SRAMs   Slew    Setup
====== ============================================ ======= ======= ======= =======
S10    as routed in S10                             276.0   296.3   87.8    -41.6
e1     half buffers, SRAM leaves among the trunks'  283.9   247.6   68.5    -51.3
       sinks, gate copies of 16 registers
e2     e1 with 16 trunks under 8 halves             284.7   257.5   68.5    -61.5
e3     e1 without half buffers                      275.4   250.2   68.5    -60.4
e4     e3 with 16 trunks and regions of 24 pins     269.8   269.4   67.9    -78.9
e5     S10's trunks, each SRAM leaf on the nearest  255.6   224.5   68.5    -42.9
       trunk, gate copies of 16 registers
e6     e5 with gate copies of 24 registers          256.6   226.0   79.9    -52.7
====== ============================================ ======= ======= ======= =======

Taking the SRAM leaves out of the regions made the regions smaller and
faster (47 to 32), and hanging them on the nearest trunk put the SRAMs 30 ps
ahead of the registers at SS and 10 ps ahead at FF. Gate copies of 16
registers took the worst clock slew at SS from 80 to 69 ps. Half buffers and
more trunks added a level or spread without gaining latency. Run S11 is e5,
with the root and trunk nets routed at 0.12 um on M4 and M5 and 0.16 um on
M6 (a non-default rule at widths of the layers' width tables).

2 Route (S11)
=============

Detailed routing ended with no violation in 22 min (8 threads). Figures are
from the flow's final report (its own extraction, SS for setup and latency,
FF for hold), with latency read as in section 1.

=============================== =============== ===============
Item                            S10             S11
=============================== =============== ===============
Register latency, mean          277.4 ps        259.6 ps
Register latency, range         236 to 315 ps   213 to 303 ps
SRAM clock at FF, against regs  68 ps later     25 ps earlier
Worst register clock slew, SS   95.4 ps         77.3 ps
Setup WNS (endpoints)           -58.9 ps (166)  -78.9 ps (368)
Hold WNS (endpoints)            -23.5 ps (55)   -20.4 ps (213)
=============================== =============== ===============

The wide root and trunk wires did not shorten the trunk stage in the
extracted database (94.4 ps routed against 90.5 ps estimated), so the mean
stays 60 ps above the plan's figure. The SRAM write-data hold misses are
gone. The new worst setup path runs from a register behind a gate copy
(launched at 269 ps) to one whose early arrival is 191.8 ps, and the hold
misses are scan-shift paths (``u_tags/held_word[27]`` to
``held_word[80]/SI``, 147 ps against 191.5 ps at FF). The repair after
global routing had brought hold to +6 ps with 885 buffers, so routing moved
those clock branches by up to 26 ps.

3 ECO (S11e)
============

``make slice-eco`` swapped 472 cells (``FLW-0978: 472 swaps made, wires of
41690 nets unchanged``) and reached +4.6 ps of setup with hold unchanged
(-20.4 ps, 212 endpoints) in the flow's report. Sign-off's slack check on
this database (``--only clocks,slack``) passed setup in every mode and
corner and failed hold at TT and FF in both modes:

::

  fail hold/func/FF: -0.020424 ns (at least 0), u_tags/held_word[27]$_DFF_P_/QN
       to u_tags/held_word[80]$_DFF_P_/SI; 179 of 19433 endpoints miss

4 Hold margin after global routing (S12)
========================================

``flow/sf_slice/route_pre.tcl`` raises the hold margin of the repair after
global routing to 25 ps; the clock-tree stage keeps the flow's 6 ps. Run S12
repeats S11 from global routing with it. The repair found 7,845 endpoints
under the margin and took 41 min (``RSZ-0064: Unable to repair all hold
checks within margin``, its last endpoint at +16.3 ps), and detailed routing
again ended with no violation (22.7 min, 8 threads).

=============================== =============== =============== ===============
Item                            S11             S12             S12 after ECO
=============================== =============== =============== ===============
Cells                           not kept        48,590          48,590
Setup WNS (endpoints)           -78.9 ps (368)  -69.0 ps (336)  +4.7 ps (0)
Hold WNS (endpoints)            -20.4 ps (213)  +3.6 ps (0)     +3.6 ps (0)
Register latency, mean          259.6 ps        261.8 ps        261.8 ps
View insertion, SS (min, max)   (not written)   166.8, 273.7 ps 166.8, 273.7 ps
=============================== =============== =============== ===============

The ECO swapped 426 cells for setup. Sign-off of that database passed slack
and clocks in every mode and corner, and failed electrical only:

::

  FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 52 pins over; worst u_ingress/u_in1/_1114_/B2 0.3513 ns (at most 0.32)
        fail slew/func/FF: 2 pins over; worst u_lookup/_09573_/B 0.3202 ns (at most 0.32)

The slow pins sit on long fan-out nets (``u_ingress/u_in1/place9485``, a
BUFx5, drives 30 pins) that the hold buffers lengthened. The ECO now also
moves the driver of every pin within 5% of the limit to SLVT at its own
width (``FLW-0980: 4 slew swaps, 0 taken back for hold, 15 pins over the
slew limit after them``, 430 swaps in all). The remaining drivers are SLVT
already or need a wider cell, which needs new routing.

About 8,500 of S12's cells are hold buffers. They stand in for a clock tree
that the router does not change: the skew between gate copies and leaf
buffers, with 5% OCV on about 260 ps of divergent latency, is the cause of
both the setup and the hold misses of S11.

5 Open
======

- Mean latency 240 ps in the views' terms (261.8 ps with the SDC's driver)
  against 200 ps. Three trees were tried (S10, the e1 to e6 experiments,
  S11 with wide root and trunk wires); the wide wires gave nothing in the
  extraction (``clock_trunk_5``: 3.86 kOhm in the SPEF), so the next attempt
  is fewer divergent levels rather than wider wires.
- Slew on the pins above.
