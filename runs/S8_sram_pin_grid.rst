.. ==========================================================================
.. S8_sram_pin_grid.rst: DRT-0255 traced to SRAM pins off the M4 tracks
.. ==========================================================================

==================================
SRAM pins off the M4 track grid
==================================

Run S8 widened the SRAM pin channels from 11.92 to 16.1 um (core 198.18 x
150.66 um, 56.0% starting utilization), on the reading that the middle
channels ran out of vertical tracks. Placement met timing (WNS +1.2 ps) and
global routing had no overflow, with M3 at 36.8% and M4 at 38.2%. Detailed
routing stopped again in its first iteration, now at bank 1 SRAM 0 in the
outer channel, so channel capacity was not the cause.

::

  Failed to find a path between pin u_tags/g_bank\[1\].g_sram\[0\].u_sram/u_ram/rd_out[24] and source aps:
  ( 307 637 3 ) (Idx) / ( 31920 74700 ) (coords)
  [ERROR DRT-0255] Maze Route cannot find path of net u_tags/bank_data\[408\] in worker of routeBox ( 31920 71820 ) ( 35910 75810 ).

1 Cause
=======

The SRAM's pins are 0.024 um squares on M4 at its edge, under an M4
obstruction that covers the whole macro, so a wire can reach a pin only along
its M4 track from outside. The pins are centred 0.012 um above multiples of
0.048 um from the SRAM's origin, and the M4 tracks lie 0.012 um above
multiples of 0.048 um from the die's. With the SRAM row flush with the core's
top edge, the origin stood at y = 67.740 um, 0.012 um off the 0.048 um grid
(0.024 um in runs R6 to R10), so no pin lay on a track. The failing access
points are the worker's boundary at the pins' own y (74.700 um for
rd_out[24] at 74.700 to 74.724 um).

2 Experiment
============

The routed database of S8 was loaded three times, the SRAMs moved by a few
nanometres, and detailed routing run for one iteration with 4 threads each.

========= ========================================== =========================
Case      SRAM move                                   DRT-0255 in iteration 0
========= ========================================== =========================
ybase     none                                        23, from 10% on
yfix      all 0.012 um down (origin on 0.048 grid)   0 (ran to 40%)
yxfix     as yfix, bank 1 also 0.018 um west          0 (ran to 40%)
========= ========================================== =========================

3 Fix
=====

The floorplan script puts each SRAM's origin on the largest multiple of
0.048 um that keeps it inside the core, so the row stands 0.012 um below the
core's top edge, and check_floorplan.tcl holds the origins to that grid
(sram_track). The wider channels stay, for track capacity and room for the
SRAM hold and clock buffers. Run S9 repeats the flow with both.

The clock tree of S8 also put the SRAM clock pins 270 ps after the registers'
leaves (572 ps at SS), because the BUFx4 that drives each pair of SRAM clock
pins saw 53 fF and a 172 ps slew. S9 uses a BUFx12f. After the tree, ten
input-port paths (in1_valid and ack1_valid into the ingress counters) missed
hold by up to 14.1 ps at FF: those flops sit on a leaf whose clock is 64 ps
later than the mean arrival at FF but 27 ps earlier at SS, and repair found
no buffer that fixes hold without breaking their 37 ps of setup slack.
