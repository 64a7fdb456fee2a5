.. ==========================================================================
.. S6-S7_slice_depth12.rst: slice at VB_DEPTH 12 and its new core height
.. ==========================================================================

===================================
Slice at VB_DEPTH 12 (S6, S7)
===================================

Run S6 placed the RTL of commit 2f0fefd (``VB_DEPTH`` 12, 8-entry request and
4-entry ack inputs, 8-entry snoop queue) in the 170.1 um core that had been
sized for ``VB_DEPTH`` 24. Run S7 placed the same netlist in a core derived
again from its synthesized area. Both used the functional SDC with scan flops,
clock gates, 5% OCV and 28 ps setup uncertainty at SS, with ideal clocks and
placement parasitics, so the slack figures are estimates.

1 Results
=========

The figures at detailed placement are listed below.

=============================== ================= =================
Item                            S6                S7
=============================== ================= =================
Core                            181.8 x 170.1 um  181.8 x 162.0 um
Synthesized cells (SRAMs in)    36,890            36,890
Starting utilization            53.4%             56.8%
Placed cells (no taps)          37,069            37,353
Placed cell area                6,212 um2         6,247 um2
Setup WNS, TNS                  -4.5, -8.4 ps     -2.6, -3.5 ps
Hold WNS (ideal clock)          0.8 ps            0.8 ps
SLVT share                      0.3%              0.0%
=============================== ================= =================

2 Cause and fix
===============

``VB_DEPTH`` 12 took the synthesized cell area from 6,285 to 5,495 um2, so the
170.1 um core started at 53.4% against the 56% target. The core height was
derived again (plan, section 6.1) as 600 rows, and the die of the cluster
falls from 418.8 to 402.3 um, 1.90 to 1.

The first S7 placement put 201 of the 530 pins on the north edge and the clock
pin 164 um from the west: the pins were held FIRM after the floorplan, and the
place stage's ``place_pins`` moves every pin that is not LOCKED.
``check_floorplan.tcl`` showed it::

  FAIL pin_side: 201 of 530 ports off the south edge: {ack0_credit (north)} ...
  FAIL clock_pin: clk 163.9 um from the west, not at the middle

The pins are now LOCKED (FIXED in DEF), and the figures above are from the
rerun, after which every item of the check passes (13 of 13). That first S7
placement, with its pins moved, had shown +3.5 ps. The slice's early sign-off
(``signoff run --early`` on the globally placed database) passed its five
groups (sdc 20 of 20).

3 Not run
=========

S6 and S7 were not routed. S7 ran in a build folder of its own with the core
passed on make's command line, since a route of the earlier floorplan was
using the main one.
