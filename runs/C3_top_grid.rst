.. ==========================================================================
.. C3_top_grid.rst: IR drop and drawing rules of the top's power grid
.. ==========================================================================

===================================
Top power grid on run C3
===================================

The routed cluster of run C3 failed its IR-drop share and two of the deck's
maximum-width rules. This record gives the cause of each, the probes made on
copies of the routed database, and the changes to the grid scripts that they
led to. The changes have not yet been through a cluster run.

1 IR drop
=========

``make ir-drop`` on the routed database (bump feed points of
``flow/sf_cluster/bumps.tcl``, SS, 0.63 V) gave the figures below.

::

  Rail  Level          Drop mV   Drop %   Bar %  Result
  VDD   sf_slice          4.58    0.727     1.0  pass
  VDD   sf_cluster       55.00    8.730     2.0  FAIL
  VSS   sf_slice          4.67    0.741     1.0  pass
  VSS   sf_cluster       48.70    7.730     2.0  FAIL

The worst drop lies at the slice pins (VDD 54.97 mV there, 12.6 mV at the
top's own cells). Over the slices the top had M9 straps alone, every 10.8 um
for each net, and a bump pad covers two of the five straps of its net in each
54 um. The other three are fed only through the slices' own M6 straps, since
the grid kept M8 out of the slice area. The top draws 672 mW in the script's
estimate (slices 73.3 mW each, top cells 83.9 mW), against about 0.4 W in the
plan's section 7.

M8 straps were added by script on a copy of the routed database, in the
4.7 um bands between the slices' M6 pin pairs, where no via stack lands. The
nets alternate from band to band, and each strap joins every M9 strap of its
net. The table gives the top's drop with each width.

=================== ============== ==============
M8 over the slices  VDD drop       VSS drop
=================== ============== ==============
none (run C3)       8.73%          7.73%
1.6 um, 54 straps   3.70%          3.49%
3.2 um, 54 straps   2.95%          3.06%
=================== ============== ==============

The deck allows M8 at most 2 um wide (M8.W.5) and wants 1 um beside an edge
of 1 um or more (M8.S.8), so ``flow/sf_cluster/slice_straps.tcl`` draws
1.6 um straps with 1 um of clearance. That leaves the top at about 3.7%
against its 2.0% share: the straps halve the drop but do not close it. Where
the rest of the drop lies has not been analysed yet.

2 Maximum width of M6 and M7
============================

Sign-off's deck reported 946 markers of M6.W.2 (M6 at most 0.64 um tall) and
1,072 of M7.W.2 (M7 at most 0.64 um wide). They lie on the landings of the
via stacks: M5 to M8 in the spine, whose M6 landing is the full 1.6 um of the
M8 strap, and M9 to the slices' M6 pins, whose M7 landing is the full 1.6 um
of the M9 strap.

Limiting the spine's and the sensor's stacks to five rows took the tallest M6
landing to 0.51 um on a floorplan copy. Limiting the slices' stacks to five
columns did not narrow their M7 landings, which pdngen still draws across the
whole crossing (``via6_7_1600_288``), and the sensor's stacks, on its 0.984 um
M5 pins, also keep M7 landings of 0.984 um. The slices' stacks need M7 straps
of their own, at most 0.64 um wide, joined to the M8 straps above, and the
sensor's stacks need a limit on columns as well. That is still open.
