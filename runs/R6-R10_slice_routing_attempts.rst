.. ==========================================================================
.. slice_routing_attempts.rst: slice detailed routing stops at SRAM pins
.. ==========================================================================

===================================
Slice routing attempts
===================================

Five slice runs went past the clock tree into routing. Global routing ended
without overflow once the pins stayed on the south edge, but detailed routing
stopped in its first iteration in every run, because it found no path to the
pins of one or two bank 1 SRAMs (orientation N, pins on the west edge) in a
middle channel. The bank 0 SRAMs and the bank 1 SRAMs of the outer channels
routed each time.

::

  [ERROR DRT-0255] Maze Route cannot find path of net u_tags/bank_data\[138\]
  in worker of routeBox ( 119700 87780 ) ( 123690 91770 ).
  Failed to find a path between pin u_tags/g_bank\[1\].g_sram\[2\].u_sram/u_ram/rd_out[10]
  and source aps: ( 308 585 3 ) (Idx) / ( 119700 90108 ) (coords)

1 Runs
======

The runs are listed below. Placement and clock-tree figures are at the slow
corner with estimated parasitics. Core heights are 170.1 um (630 rows) and
162.0 um (600 rows).

===== ====== ====== ========== ========== ========= ========= =============================
Run   Flops  Core   Place WNS  CTS WNS    CTS hold  Global    Detailed route
                    ps         ps         WNS ps    route
===== ====== ====== ========== ========== ========= ========= =============================
R6    8,031  630    -8.0       -64.5      4.1       clean     DRT-0255, bank 1 SRAM 2
R7    8,699  630    -4.5       -48.4      6.0       clean     DRT-0255, bank 1 SRAM 2
R8    8,699  630    -17.4      0.2        4.9       clean     DRT-0255, bank 1 SRAM 1 and 2
R9    8,699  600    -2.6       -0.1       -19.3     clean     DRT-0255, bank 1 SRAM 1
R10   8,699  600    -12.7      0.0        -67.1     clean     DRT-0255, bank 1 SRAM 2
===== ====== ====== ========== ========== ========= ========= =============================

2 Changes tried
===============

R7 moved the M5 straps from a 5.4 um pitch, at which one strap stood 0.2 um
from the failing pin edge and another straddled an SRAM edge (PDN-0110), to
eight straps in each SRAM pair, 2.8 um or more from every pin edge. The
failure stayed. A run between R7 and R8 also set the pairs 45.36 um apart
(315 times 0.144 um, the common pitch of the M3 and M5 tracks), so every
channel meets its pins at the same track phase. Its global route overflowed
at the north edge, where ORFS's place_pins had moved port pins that the
floorplan script placed on the south edge. The place stage drops
FOOTPRINT_TCL and places every pin that is not fixed again, which had moved
the pins in every run before it. Pins are now LOCKED. R8 and R9 routed
globally without overflow, and R10 took the rows and taps out of the
channels, which filled with repair and clock buffers. None of these cleared
DRT-0255, and R10 moved the SRAM clock buffers out of the channels, which cost
67 ps of hold at the SRAM inputs, so it was reverted.

3 Open
======

The cause was found after run S8 (see the record of SRAM pins off the M4
track grid): the SRAM origins lay 0.024 um off the 0.048 um grid of the M4
tracks, so no pin was on a track. The notes below are from before that. The
failing worker boxes start at the gcell line west
of the pin edge, and their source access point lies on that line on M4. The
next steps are a detailed_route_debug run on one failing net, and a run-time
copy of the SRAM LEF whose M4 obstruction stops short of the pin edge.
