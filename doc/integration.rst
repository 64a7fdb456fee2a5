.. ==========================================================================
.. integration.rst: datasheet of the cluster for chip integration
.. ==========================================================================

=====================================
Jawfish-SF cluster integration
=====================================

1 Design
========

``sf_cluster`` is the snoop filter of one sixth of the physical address space
of the 48-core processor, and the chip places it six times. It holds eight
copies of the hardened slice ``sf_slice``, the spine logic, an AHB-Lite
configuration slave and the droop and thermal sensor ``droop_sensor``
(instance ``u_sensor``). It is built on ASAP7 for the fabric clock of
1.067 GHz (937 ps) at SS, 0.63 V, 100 C. Ports, flits and registers are
specified in *Jawfish-SF cluster interface*, and structure and budgets in
*Jawfish-SF cluster plan*.

The cluster is not signed off. Figures that depend on the layout are taken
from the latest runs, slice S9 and cluster C3, and carry the run's name in
parentheses, for example 485 ps (C3). They change with the next layout.
Figures without a run name are fixed by the specification or the floorplan
scripts.

2 Outline
=========

The outline was fixed at RTL freeze. The die is the core, and every object
below is placed by the floorplan scripts. Coordinates are in um from the
die's lower left corner.

The placed objects are listed below.

======================= ================= ================== ===========
Object                  Lower left (um)   Size (um)          Orientation
======================= ================= ================== ===========
Die                     0, 0              829.386 x 379.890
Slices 0 to 3 (north)   x, 221.945        200.34 x 152.82    N
Slices 4 to 7 (south)   x, 5.125          200.34 x 152.82    FS
Spine                   0, 157.945        829.386 x 64.000
Sensor ``u_sensor``     394.693, 174.960  40.00 x 30.00      N
Sensor keep-out         389.693, 169.960  50.00 x 40.00
======================= ================= ================== ===========

The slice columns stand at x = 5.040, 211.392, 417.696 and 624.048, from west
to east, so slices *k* and *k* + 4 share a column. The channels between them
are 6.0 um, and the south row is mirrored so that the pins of both rows face
the spine. The aspect ratio is 2.18 to 1.

3 Pin map
=========

Signal pins lie on three edges. The mesh-stop ports are on M4 inside the
spine band, where M4 carries no power, and every other pin is on M7 on the
south edge. The north edge has no signal pin. Mesh pins are 0.5 x 0.024 um
and south pins 0.032 x 0.5 um, both on their layer's tracks.

The pins of run C3 are listed below by edge.

===== ===== ==================================== ===== ========================
Edge  Layer Pins                                 Count Span (um)
===== ===== ==================================== ===== ========================
West  M4    ``ms0_*``                            412   y 160.332 to 219.516
East  M4    ``ms1_*``                            412   y 160.332 to 219.516
South M7    ``ahb_*``                            113   x 389.776 to 412.048
South M7    ``clk``                              1     x 414.672
South M7    ``rst_n``                            1     x 414.800
South M7    ``scan_en``, ``test_mode``           2     x 416.720, 416.848
South M7    ``scan_in``/``scan_out`` 32 to 35    8     x 416.976 to 419.792
South M7    chains of slices 0 and 4             16    x 103.184 to 107.152
South M7    chains of slices 1 and 5             16    x 311.568 to 313.488
South M7    chains of slices 2 and 6             16    x 516.752 to 518.672
South M7    chains of slices 3 and 7             16    x 722.192 to 724.112
===== ===== ==================================== ===== ========================

On each mesh edge the pins run from south to north in channel order: request,
ack, response, snoop, data-array command, then ``msP_up`` and
``msP_peer_up``. Each channel's credit pin comes first, then its flit bits
from 0 to 79, then its valid. The AHB-Lite pins run westward from the middle
of the die in the order of their names, from ``ahb_haddr`` to
``ahb_hwrite``.
Each slice's four chains enter and leave under its column, input and output
pins alternating.

The mesh ports change to two snoop and two data-array channels per port
(``msP_snp0``, ``msP_snp1``, ``msP_dac0`` and ``msP_dac1``, *Jawfish-SF cluster
interface*, section 2.1). With them each mesh edge carries 576 pins, which the
pin script spaces at 0.096 um over y 162.348 to 217.548 in the same channel
order, snoop 0 and 1 before data-array command 0 and 1. This layout is not yet
made, and the pin script still selects the channels as ``msP_snp_*`` and
``msP_dac_*``, so it must select the new names before the next floorplan.

4 Power
=======

The cluster's supply pins are its M9 straps, and the chip's bumps land on
them. VDD and VSS straps of 1.6 um alternate every 5.4 um on M9 and on M8, so
each rail has a strap every 10.8 um (offset 2.7 um). M8 spans the spine, the
channels and the margins. Over the slices the M9 straps land on the slices'
M6 supply pins through via stacks, and over the sensor M8 lands on its M5
pins through the windows in its M6 and M7 obstructions.

The sign-off grid analysis assumes the bump array below. The chip's bumps
must cover a strap of their own net at this pitch or closer.

=============================== ============================================
Item                            Value
=============================== ============================================
Pad                             16 um
Columns                         27 um apart, VDD and VSS alternating
Rows                            54 um apart
Bumps                           30 columns x 7 rows, a bump of each rail
                                every 54 um both ways
=============================== ============================================

The current per rail at TT (0.70 V) is given below, from the sign-off power
figures with the workload's activity.

======================= =============== ===============
Part                    Power (mW)      Current (mA)
======================= =============== ===============
Slice, each (S9)        72.1            103
Top cells (C3)          17.3            24.7
Sensor                  2.1             3.0
Cluster (S9, C3)        596             852
======================= =============== ===============

The static drop limit of 3% per rail is shared as 1.0% in the slice and 2.0%
in the top. The slice drops 0.73% on VDD and 0.74% on VSS (S9), and the top
8.73% and 7.73% (C3) against its 2.0%, so the top's grid does not meet its
share yet.

5 Clock
=======

``clk`` is the only clock, 937 ps in functional mode and 10 ns in scan shift.
It enters on M7 at the middle of the south edge and has a pin capacitance of
20.4 fF at SS (C3). The cluster was timed with ``BUFx2_ASAP7_75t_R`` driving
the clock pin, as every input, and with 28 ps of setup and 8 ps of hold
uncertainty, which the chip's clock must not exceed.

The insertion delay from the clock pin to the cluster's registers is given
below in ps. The first two columns are what the cluster's timing views
publish, and the last two what sign-off measures on the routed database.

======= ============ ============ ====================== ==========
Corner  Earliest     Latest       Mean at registers      Skew
======= ============ ============ ====================== ==========
SS      421.0 (C3)   485.5 (C3)   609 (C3)               183 (C3)
TT      339.6 (C3)   401.4 (C3)   477 (C3)
FF      292.9 (C3)   353.2 (C3)   404 (C3)
======= ============ ============ ====================== ==========

The chip's tree must balance the cluster's clock pin to its own registers
that talk to the cluster's ports, counting the cluster's insertion delay.
The views' latest insertion at SS lies 82.4 ps below the routed database's
(C3, section 11), and the tree is not yet balanced to the slices'
insertion delay, so the measured mean is the figure to balance to until the
next layout.

6 Reset
=======

``rst_n`` is active low. Its assertion is asynchronous, and its release is
synchronized by two flops at the centre of the spine. It must be low for at
least 9 cycles of a running ``clk``. After the synchronizer releases at edge
R, the reset distribution releases at R + 1 and R + 2, the slices' own
registers at R + 3, and the slices start initializing their SRAMs at R + 4.
The path from ``rst_n`` is bounded to 937 ps and has no hold requirement.

Each mesh port links up as *Jawfish-SF cluster interface*, section 2.3,
specifies. ``msP_up`` rises in the third cycle after the synchronizer
releases. The cluster returns its request and ack credits only when every
slice is ready, 256 cycles after its reset, and ``msP_peer_up`` is high, so
the first request credit comes about 264 cycles after ``rst_n`` rises. The
mesh stop's channel ends must share ``rst_n``, so that a reset clears the
credit counters on both sides. In ``test_mode`` the synchronizer is bypassed
and the tester drives the reset distribution directly.

7 Sensor
========

The sensor stands at the middle of the spine. Its keep-out, the sensor and a
5 um halo, is 50 x 40 um, and the rules below hold in it.

* No cell is placed in the halo (a placement blockage covers the keep-out).
* No signal or clock wire runs over the sensor or its halo on M1 to M7. Only
  the sensor's own pin wires enter, on M4 in the west halo strip.
* Only the power grid lies over the sensor: M8 and M9 straps, and via stacks
  of at most five rows onto its M5 supply pins.
* The signals that cross the spine pass in 12 um corridors above and below
  the keep-out, on M4 and M6.

The sensor's views carry the figures of its datasheet: a clock pin on the
fabric clock, a 10-bit temperature code valid 300 ps after it, threshold
inputs that need 180 ps of setup and 40 ps of hold, and an asynchronous droop
alarm. The alarm sets a catcher flop beside the sensor asynchronously, and
its wire is bounded to 300 ps (287 ps of slack at SS, C3). OpenSTA warns that
the alarm pin is no valid start point (STA-1554), as it warns for every pin
that is neither a port nor a clock pin, and applies the bound all the same.
The sensor draws 3 mA from its M5 supply pins.

8 Port budgets
==============

Port budgets count from the mean clock arrival at the registers behind the
ports. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives
10 fF. The budgets below are the time that the chip may take outside the
cluster, in ps.

======================= ================ ================ =================
Ports                   Functional       Scan shift       Minimum delay
======================= ================ ================ =================
``ms0_*``, ``ms1_*``    420              420              0
``ahb_*``               470              470              0
``scan_*``, ``test_*``  562              6000             0
``rst_n``               937 (bound)      937 (bound)      no hold
======================= ================ ================ =================

In functional mode the setup checks of scan data are cut, since ``scan_en``
is low and no flop takes its scan input. Shift mode times those paths in
full. The slices' own budgets are tabled in *Jawfish-SF slice port budgets*.

9 Scan
======

The cluster has full scan on 36 chains, shifted at 100 MHz. ``scan_en``
selects shift and ``test_mode`` bypasses the reset synchronizer, and both
must be low in functional operation. A chain's output is inverted when it
passes an odd number of scan flops, because the kit's scan flop has only an
inverted output.

The chains of run C3 are listed below.

=============== =========================== ============ ==========
Chains          Registers                   Flops        Output
=============== =========================== ============ ==========
4s              slice *s*                   2190         true
4s + 1          slice *s*                   2210         true
4s + 2          slice *s*                   2161         inverted
4s + 3          slice *s*                   2138         true
32, 33, 34      top level                   3335 each    inverted
35              top level                   3336         true
=============== =========================== ============ ==========

The longest chain needs 3,336 shift cycles, 33.4 us. Three flops of the top
stay off the chains: the reset synchronizer's two stages and the alarm
catcher. Each has an asynchronous set or reset pin, and the kit has no scan
flop with one.

10 Corners and derates
======================

Every mode is timed at the corners below, each with the kit's one set of
extraction rules.

======== ========= ============= =====================================
Corner   Supply    Temperature   Use
======== ========= ============= =====================================
SS       0.63 V    100 C         setup and hold, both modes
FF       0.77 V    0 C           hold, both modes
TT       0.70 V    25 C          power and static drop
======== ========= ============= =====================================

Cells and wires take 5% early and late derates. The SRAM inside the slice
and the sensor take 10% on their cells, since each has one view for every
corner. The SS and FF parasitics that the hand-off carries are the same
extraction under two names.

11 Estimates
============

The figures below rest on estimates or on known errors of the views.

* The SRAM (``fakeram_256x128``) has a typical view only, used at every
  corner with a 10% derate, so every path through an SRAM is an estimate.
* The sensor's views and model give its datasheet figures at every corner.
  The alarm's arc gives the code outputs' driver and no response time, which
  the datasheet does not give. The 3 mA is the datasheet's figure.
* The clock-to-output arcs of the views differ from their routed databases
  at the constraints' 10 fF load, by up to 44.3 ps at SS and 23.7 ps at FF in
  the slice (S9) and up to 143.9 ps at SS and 74.3 ps at FF in the cluster
  (C3). A view has one clock-to-output arc for setup and hold alike, and at
  FF the earliest arrival lies up to 46.2 ps (S9) and 85.4 ps (C3) before
  it, so hold at the slices' and the cluster's outputs must be timed on the
  netlists.
* The cluster's views give a latest clock insertion 82.4 ps (SS) to 37.0 ps
  (FF) below its database's (C3), and turn the 937 ps bound on ``rst_n`` into
  a setup arc. Pin capacitances, input setup and hold and the slices'
  insertion delays match their databases (``make check-views``).
* Power and current come from the workload's activity on the routed
  netlists, and the top's grid with M8 straps over the slices has not been
  through a cluster run.

12 Hand-off
===========

``make`` writes the hand-off into ``build/handoff`` from the final databases
of both levels. It reruns a flow stage only when the stage's inputs changed.
The files are listed below.

=========================================== ====================================================
File                                        Content
=========================================== ====================================================
``sf_cluster/sf_cluster.gds``               layout with the slices merged in; the sensor's and
                                            the SRAMs' cells are empty
``sf_cluster/sf_cluster.lef``               abstract
``sf_cluster/sf_cluster_{ss,tt,ff}.lib``    timing views, each written in a session of its own
``sf_cluster/sf_cluster.v``                 final netlist
``sf_cluster/sf_cluster_{ss,ff}.spef``      parasitics, from sign-off's extraction of each
                                            corner
``sf_cluster/sf_cluster_{func,shift}.sdc``  constraints of each mode
``sf_slice/sf_slice.lef``, ``_{ss,tt,ff}``  the slice's abstract and timing views
``sf_slice/sf_slice_{func,shift}.sdc``      the slice's constraints, which carry its budgets
``droop_sensor/``                           the sensor's abstract, timing views and model
``integration.rst``, ``slice_budgets.rst``  this datasheet and the slices' budgets
=========================================== ====================================================

The constraints source ``/opt/signoff/sdc.tcl`` for the mean clock arrival
that the budgets count from. A flow without it must set those input and
output delays against the figures of section 5.
