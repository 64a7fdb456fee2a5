.. ==========================================================================
.. S9_slice_to_gds.rst: first routed slice, its GDS and its ECO
.. ==========================================================================

===================================
Slice to GDS (S9)
===================================

Run S9 is the first slice that routed. It is the floorplan of run S8 (16.1 um
SRAM pin channels, core 198.18 x 150.66 um) with the SRAM origins on the
0.048 um M4 track grid and a BUFx12f on each pair of SRAM clock pins. It ran
with 8 threads on the committed files of commit 127e9b6.

1 Results
=========

The stage figures are listed below, at SS for setup and FF for hold, from
the flow's reports (placement and clock tree with estimated parasitics, final
with the extracted SPEF read for each corner).

=================== ========= ========= ========= ======= ========= =============
Stage               Setup WNS Setup TNS Hold WNS  Cells   Util      Other
=================== ========= ========= ========= ======= ========= =============
Placement           -0.1 ps   -0.1 ps   -0.1 ps   37,673  59.1%     check_floorplan 14/14
Clock tree          -8.4 ps   -46.5 ps  -9.2 ps   40,109  61.2%
Global route        no overflow (M2 to M4 at 43%, M5 13%, M6 22%)
Detailed route      0 violations after 5 iterations, 1 h 44 min, 21 GB
Final               -45.5 ps  -3.22 ns  -1.4 ps   40,292  61.3%     0 antenna violations
ECO (variant eco)   -7.0 ps   -7.0 ps   -15.6 ps  40,292  61.3%     153 Vt swaps
=================== ========= ========= ========= ======= ========= =============

::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0198] Complete detail routing.
  [INFO ANT-0002] Found 0 net violations.

2 Timing after routing
======================

Setup got 37 ps worse from the clock tree to the extracted routing, in the
lookup's S2 to S3 paths (from s2_from_held and search_line into the track,
data and presence candidates). Sign-off's own run of the same database read
-45.5 ps setup on 221 endpoints and -0.6 ps hold at FF on in1_valid, so the
flow's final report and sign-off agree within a picosecond.

The scripted ECO (make slice-eco, flow/sf_slice/eco.tcl) reads the routed
database with the SPEF at each corner and allows only Vt swaps, which keep
every footprint and pin, so the routing stands and only the final report and
GDS are made again. The resizer's swaps crashed (signal 11 in
GlobalRouter::addDirtyNet) until an incremental global-route session was
opened around them. 153 swaps took setup to -7.0 ps on one endpoint (in0_valid
into an input-buffer clock gate). Hold at FF then read -15.6 ps on 14 paths
from in0_flit into the input buffer, which the swaps did not touch. Sign-off
was run on the variant before the ECO.

3 Open
======

- Setup -45.5 ps before the ECO, -7.0 ps after it.
- Hold at the input ports against the mean clock arrival (up to 15.6 ps after
  the ECO). The ingress flops sit on leaves whose clock is later than the mean
  at FF and earlier at SS, so repair finds no buffer that fixes hold without
  breaking setup.
- Sign-off found 169 pins over the 320 ps slew limit at SS after routing,
  which the flow's repair before routing did not see.
