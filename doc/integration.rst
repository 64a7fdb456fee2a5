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
(instance ``u_sensor``). Each of its two mesh-stop ports has a request
channel, a response channel, and two channels each for acks, snoops and
data-array commands, channel 0 serving the north slice row and channel 1 the
south row. It is built on ASAP7 for the fabric clock of 1.067 GHz (937 ps)
at SS, 0.63 V, 100 C. Ports, flits and registers are specified in
*Jawfish-SF cluster interface*, and structure and budgets in *Jawfish-SF
cluster plan*.

The cluster is not signed off. Layout figures come from the latest runs
that measured them and carry the name of the run or record in parentheses,
for example 539.9 ps (C5). The latest layouts are the slice S19e2 and the
cluster C16e: C16, laid out against S19e's views, with its ECO stage
against S19e2's, whose abstract is the same (record
S19e2-C16e_eco_budgets_and_routing_session). S19e2 signs off (SIGNOFF PASS,
setup +2.07 ps, hold +5.12 ps). C16e meets setup (+5.36 ps), hold (+0.06 ps
at FF, on ``ahb_haddr``) and the slew limit at sign-off and is found
equivalent to the RTL; it is not signed off, since one routing marker stands
below the sensor keep-out, outside it, and the top has 52,711 cells against
sign-off's ceiling of 48,000. The committed slice views and *Jawfish-SF
slice port budgets* are S19e2's. Many figures below are still those of C5
and C6, and are marked so. Run C5 predates the second ack channel and has
576 mesh pins an edge. Figures marked (scripts) are those that the scripts
define; the mesh pins of the routed databases of C6 to C12 lie where they
give (first pin at y 158.412 um). Figures without a mark are fixed by the
specification or the constraints.

The hand-off of release 1.0 comes from the release run (record
release_1.0): the cluster C12e against the views of its slice S17e, both
built from a clean checkout and neither signed off. Figures of the slice's
views named S12 below are those of S12's views.

2 Outline
=========

The outline is fixed. The die is the core, top-level cells stand only in the
spine rows, and every object below is placed by the floorplan scripts.
Coordinates are in um from the die's lower left corner.

The placed objects of C5 are listed below. The scripts of C6 place them in
the same way.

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

The floorplan script asks for slice columns at x = 5.013, 211.353, 417.693
and 624.033, and the macro placer moves each slice east by up to 0.039 um so
that its M5 pins lie on the M5 tracks. The columns therefore stand at
x = 5.040, 211.392, 417.696 and 624.048 (C5), and slices *k* and *k* + 4
share a column. The channels between columns are 5.964 to 6.012 um wide, and
the margins are 5.040 um (west), 4.998 um (east) and 5.125 um (north and
south). The sensor is moved up by 0.015 um in the same way, onto the tracks
of its M4 pins. The south row is mirrored so that the pins of both rows face
the spine. The die is 315,075 um2, 2.18 to 1.

3 Layers
========

The slices route on M1 to M6 under their own obstructions. The top routes
signals on M2 to M7 and its clock on M4 to M7, and M8 and M9 carry only
power. In the channels between slices and beside the slice rows M2 to M6
are blocked, so that a top-level wire to a south-edge pin crosses a slice on
M7 (scripts). The south and north margins stay open, so that a wire whose
pin stands under a slice's M7 supply strap can step to a free M7 track. In
C5 these layers were open everywhere. In both C5 and C6 the router took the
south-edge port nets up the strips of 1.08 um and 0.8 um along the slices'
west and east edges, inside their outlines, which the slice's abstract of
S12 left unobstructed, on about 160 um of M3 and M5 (record C6). Since
S12e6 the abstract obstructs M1 to M6 over the whole outline, and in C8
those nets cross the slices on M7, where ``rst_n`` to ``ahb_hresp`` meets its
bound by 110.7 ps (C8; C6 missed it by 106.0 ps).

The use of each layer is given below.

======== =========================== =========================== ===========================
Layer    Over the slices             Spine                       Channels and row sides
======== =========================== =========================== ===========================
M1       slice                       followpins                  unused
M2, M3   slice                       signals, M2 followpins      blocked (scripts)
M4       slice                       signals, mesh pins          blocked (scripts)
M5, M6   slice, M6 supply pins       signals, supply straps      blocked (scripts)
M7       signals, supply straps      signals                     signals, south-edge pins
M8       supply straps               supply straps               supply straps
M9       supply pins of the cluster  supply pins of the cluster  supply pins of the cluster
======== =========================== =========================== ===========================

Over the sensor and its halo M1 to M7 are blocked for signal and clock
wires (section 9).

4 Pin map
=========

Signal pins lie on three edges. The mesh-stop ports are on M4 inside the
spine band, where M4 carries no power, and every other pin is on M7 on the
south edge. The north edge has no signal pin. Mesh pins are 0.5 x 0.024 um
and stand at x = 0 to 0.5 (west) and 828.886 to 829.386 (east). South pins
are 0.032 x 0.5 um at y = 0 to 0.5. Every pin is centred on a track of its
layer.

The pins are listed below by edge. South-edge pins stand six M7 tracks
(0.384 um) apart, clear of the M9 straps' via stacks and of the four M7
straps over each slice's middle (scripts; C10's database). A south pin's
wire runs about 158 um up M7 over a slice row to the spine; at two tracks
apart (C9) neighbouring wires coupled about 37 fF onto each other over that
length.

===== ===== ==================================== ===== ================================
Edge  Layer Pins                                 Count Span (um)
===== ===== ==================================== ===== ================================
West  M4    ``ms0_*``                            658   y 158.412 to 221.484 (scripts)
East  M4    ``ms1_*``                            658   y 158.412 to 221.484 (scripts)
South M7    ``ahb_*``                            113   x 345.744 to 412.048
South M7    ``clk``                              1     x 414.672
South M7    ``rst_n``                            1     x 415.056
South M7    ``scan_en``, ``test_mode``           2     x 416.720, 417.104
South M7    ``scan_in``/``scan_out`` 32 to 35    8     x 417.488 to 421.840
South M7    chains of slices 0 and 4             16    x 103.184 to 113.680
South M7    chains of slices 1 and 5             16    x 313.168 to 322.704
South M7    chains of slices 2 and 6             16    x 519.504 to 529.040
South M7    chains of slices 3 and 7             16    x 722.192 to 734.288
===== ===== ==================================== ===== ================================

On each mesh edge the pins stand two M4 tracks (0.096 um) apart, channel by
channel from south to north in the order below (scripts). Each channel's
credit pin comes first, then its flit bits from 0 to 79, then its valid. In
C5, with a single ack channel between the request and response channels,
the 576 pins of each edge stood over y 162.348 to 217.548.

The channels of port *P* are listed below with the direction of their flits
and the slices that they serve.

=================== ======= ======================================= ========================
Channel             Dir     Slices                                  Span y (um)
=================== ======= ======================================= ========================
``msP_snp1``        out     south row of the port's half            158.412 to 166.188
``msP_dac1``        out     south row of the port's half            166.284 to 174.060
``msP_ack1``        in      south row                               174.156 to 181.932
``msP_req``         in      all                                     182.028 to 189.804
``msP_rsp``         out     all                                     189.900 to 197.676
``msP_ack0``        in      north row                               197.772 to 205.548
``msP_dac0``        out     north row of the port's half            205.644 to 213.420
``msP_snp0``        out     north row of the port's half            213.516 to 221.292
``msP_up``          out                                             221.388
``msP_peer_up``     in                                              221.484
=================== ======= ======================================= ========================

Port 0 carries the snoops and data-array commands of the west half (slices
0 and 1 on channel 0, 4 and 5 on channel 1), and port 1 those of the east
half (2 and 3, 6 and 7). The mesh stop must send each ack on the channel of
the row of the slice that owns its line, which is bit 2 of the slice hash.
An ack on the other row's channel is dropped, and bit 1 (port 0) or bit 2
(port 1) of ``ALARMS`` is set (*Jawfish-SF cluster interface*, sections 2.2
and 6.2).

The AHB-Lite pins run westward from x 412.048 in the order of their names,
from ``ahb_haddr[0]`` to ``ahb_hwrite``, and their wires cross slice 5 on
M7. Each slice's four chains enter and leave under its column, input and
output pins alternating. South pins use every second M7 track and keep
0.2 um clear of the M9 straps, under which the grid has its M7.

5 Power
=======

The cluster's supply pins are its M9 straps, and the chip's bumps land on
them. The grid is that of record G1, with which C5 was routed.

The straps of the top's grid are listed below.

====== ============================================ ===============================
Layer  Straps                                       Extent
====== ============================================ ===============================
M1, M2 followpins, 0.018 um                         spine rows
M5     pairs of 0.12 um, every 5.4 um               spine
M6     pairs of 0.288 um, every 5.4 um, in the      spine, stopping at the keep-out
       gaps between M8 straps
M7     0.544 um, joining each slice supply pin to   over the slices
       the M8 strap beside it
M8     1.7 um, each net every 5.4 um, 1.0 um gaps   whole die
M9     1.6 um, each net every 10.8 um, VSS at       whole die
       x = 2.7 um and VDD 5.4 um east of each VSS
====== ============================================ ===============================

The M8 straps follow the supply pin pairs of the north-row slices, so that
each net's strap lies on the side of its own pin, and the mirrored south row
falls on the same pattern within 0.07 um. Over each slice, two M7 straps
stand under each M9 strap of the same net and two of each net at the middle
of the pins. Over the sensor, M8 lands on its M5 supply pins through the
windows in its M6 and M7 obstructions, with stacks of at most five rows and
four columns of cuts, 20 for each net (G1). Sign-off's DRC passed on C5 in
the 631 of 3,154 windows that the deck ran, with no marker beyond the
classes that stock blocks also break. On the grid of C3 it had found 946
M6.W.2 and 1,072 M7.W.2 markers.

The sign-off grid analysis assumes the bump array below. The chip's bumps
must cover a strap of their own net at this pitch or closer.

=============================== ============================================
Item                            Value
=============================== ============================================
Pad                             16 um
Columns                         27 um apart, VDD and VSS alternating, the
                                first (VDD) at x = 13.5 um
Rows                            54 um apart, the first at y = 27.945 um
Bumps                           30 columns x 7 rows, a bump of each rail
                                every 54 um both ways
=============================== ============================================

The power and current per rail at TT (0.70 V) are given below, from the
sign-off power figures with the workload's activity.

======================= =============== ===============
Part                    Power (mW)      Current (mA)
======================= =============== ===============
Slice, each (S12)       70.9            101
Top cells (C3)          17.3            24.7
Sensor                  2.1             3.0
Cluster (S12, C3)       587             838
======================= =============== ===============

The top's power of C5 was not measured, because sign-off takes the activity
from the workload run, which accepts 1,993 requests per 1,000 cycles on the
RTL of C5 and so fails. C5 holds 78,539 top-level cells against C3's 52,698,
so the top's figure will rise.

The static drop limit of 3% per rail is shared as 1.0% in the slice and
2.0% in the top. The drops are given below, at SS (0.63 V) for the load of
672 mW that the project's IR script estimates.

====== =============== =============== =============== ===============================
Rail   Slice           Top             Sum             Source
====== =============== =============== =============== ===============================
VDD    0.73%           1.78%           2.51%           slice S9, top G1 on C3's layout
VSS    0.74%           1.83%           2.57%           slice S9, top G1 on C3's layout
====== =============== =============== =============== ===============================

Sign-off's own check gives the slice 0.59% at TT (S12). The drop of C5 was
measured by neither sign-off nor the project's IR script.

6 Clock
=======

``clk`` is the only clock, 937 ps in functional mode and 10 ns in scan shift.
It enters on M7 at x 414.672 on the south edge, under the middle channel,
and its wire runs up that channel to the root buffer in the spine. The
cluster is timed with ``BUFx2_ASAP7_75t_R`` driving the clock pin, as every
input, and with 28 ps of setup and 8 ps of hold uncertainty, which the
chip's clock must not exceed. The pin's load was 22.4 to 23.0 fF at SS
(C5). In the scripts of C6 the wire in the channel can use only M7, so this
figure will change.

The tree is built by the cluster's own script. A root buffer above the
clock pin drives two branches. The register branch starts with a buffer of
its own beside the root (scripts), then runs as an H-tree along the spine
through a repeater and a half buffer each way and a buffer at the middle of
each slice column, to trunk, region and leaf buffers and to clock-gate copies
of 16 registers. The slice branch reaches the eight slice clock pins through
a buffer for each half and one for each column, so that the pins lead the
top's registers by about the slice's own insertion delay.

The clock arrival at the cluster's port registers, from which the port
budgets count, is given below in ps with the largest offset of a port
register from it, as sign-off measured them on C5. The last two columns are
the insertion delays that the slice's timing views publish (S12).

======= ====================== ================= =============== ===============
Corner  Mean at port registers Largest offset    Slice earliest  Slice latest
======= ====================== ================= =============== ===============
SS      539.9 (C5)             57.6 (C5)         166.8 (S12)     273.7 (S12)
TT      419.6 (C5)             57.3 (C5)         135.1 (S12)     219.0 (S12)
FF      351.8 (C5)             56.1 (C5)         114.5 (S12)     188.3 (S12)
======= ====================== ================= =============== ===============

Sign-off allows an offset of 46.9 ps, 5% of the period, so C5 misses it on
63 of 1,138 port registers. The chip's tree must balance its registers that
talk to the cluster's ports to the cluster's clock pin plus the mean above.
In flat timing of C5 the slices' registers ran 46 ps behind the top's at SS,
against the 25 ps that the plan allows (*Jawfish-SF cluster plan*, section
10.3). The buffer at the head of the register branch (scripts) delays the
top's registers, and with them the mean above, by about one buffer to close
that gap.

The cluster's timing views also publish an insertion delay, but none have
been written since C3, whose tree has since been replaced. Until views of
the next layout are checked against their database (section 12), the
measured mean is the figure to balance to.

7 Reset
=======

``rst_n`` is active low. Its assertion is asynchronous, and its release is
synchronized by two flops beside the keep-out on its west side. It must be
low for at least 9 cycles of a running ``clk``. After the synchronizer
releases at edge R, the first reset distribution level releases at R + 1,
the second at R + 2, the slices' own registers at R + 3, and the slices
start initializing their SRAMs at R + 4. The path from ``rst_n`` is bounded
to 937 ps and has no hold requirement. At SS it had 779 ps of slack to the
synchronizer (C5).

Each mesh port links up as *Jawfish-SF cluster interface*, section 2.3,
specifies. With the edges of ``clk`` after ``rst_n`` rises numbered from 1,
``msP_up`` rises at edge 5 (edge 3 in ``test_mode``). The cluster returns
15 request credits and 8 credits on each ack channel, one a cycle, only
when every slice is ready and ``msP_peer_up`` is high, so the first credits
come at edge 264 at the earliest (edge 262 in ``test_mode``). The mesh stop
must return its response, snoop and data-array credits only after it sees
``msP_up`` high, and must hold at least 8 and at most 15 entries for each of
the five output channels of a port. It must count up to 15 request credits. The mesh stop's channel ends must share
``rst_n``, so that a reset clears the credit counters on both sides. In
``test_mode`` the synchronizer is bypassed and the tester drives the reset
distribution directly.

8 Port budgets
==============

Port budgets count from the mean clock arrival at the registers behind the
ports (section 6). Every input is driven by ``BUFx2_ASAP7_75t_R`` and every
output drives 10 fF. The budgets below are the time that the chip may take
outside the cluster, in ps.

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

The misses of C5's sign-off that lie at the ports are listed below.

=============================== ======================== ==========================================
Check                           Figure (C5)              Cause
=============================== ======================== ==========================================
Setup at SS                     -100.9 ps, 63 endpoints  AHB-Lite inputs into the slave and the
                                                         sensor thresholds, over long unbuffered
                                                         wires from the south edge
Hold at FF                      -3.9 ps, 12 endpoints    mesh credit inputs into the egress
Slew at SS                      120 pins, up to 1.434 ns scan and AHB-Lite nets over the slices,
                                                         kept from repair after global routing
Port register offset at SS      57.6 ps against 46.9     clock tree (section 6)
=============================== ======================== ==========================================

The scripts of C6 block M2 to M6 in the channels and beside the slice rows
(section 3), so that those nets cross a slice on M7. Their effect has not
been measured.

9 Sensor
========

The sensor stands at the middle of the spine. Its keep-out, the sensor and a
5 um halo, is 50 x 40 um, and the rules below hold in it.

* No cell is placed in the halo. A placement blockage covers the keep-out.
* No signal or clock wire runs over the sensor or its halo on M1 to M7. Only
  the sensor's own pin wires enter, on M4 in the west halo strip and the
  0.24 um depth of its pins.
* Only the power grid lies over the sensor: M8 and M9 straps and the M5 to
  M8 via stacks onto its M5 supply pins (section 5).
* The signals that cross the spine pass in 12 um corridors above and below
  the keep-out, on M4 and M6. The plan counts 588 such wires against 874
  tracks (*Jawfish-SF cluster plan*, section 6.2).

The sensor's views carry the figures of its datasheet: a clock pin on the
fabric clock, a 10-bit temperature code valid 300 ps after it, threshold
inputs that need 180 ps of setup and 40 ps of hold, and an asynchronous droop
alarm. Its signal pins are on M4 on its west edge. The alarm sets a catcher
flop beside the sensor asynchronously, and its wire is bounded to 300 ps
(275.8 ps of slack at SS, C5). OpenSTA warns that the alarm pin is no valid
start point (STA-1554), as it warns for every pin that is neither a port nor
a clock pin, and applies the bound all the same. The sensor draws 3 mA from
its M5 supply pins.

10 Scan
=======

The cluster has full scan on 36 chains, shifted at 100 MHz. ``scan_en``
selects shift and ``test_mode`` bypasses the reset synchronizer, and both
must be low in functional operation. A chain's output is inverted when it
passes an odd number of scan flops, because the kit's scan flop has only an
inverted output.

The chains are listed below.

=============== =========================== ============== ==========
Chains          Registers                   Flops          Output
=============== =========================== ============== ==========
4s              slice *s*                   2190 (S12)     true
4s + 1          slice *s*                   2210 (S12)     true
4s + 2          slice *s*                   2161 (S12)     inverted
4s + 3          slice *s*                   2138 (S12)     true
32, 33, 34      top level                   4405 each (C5) inverted
35              top level                   4406 (C5)      true
=============== =========================== ============== ==========

The longest chain of C5 needs 4,406 shift cycles, 44.1 us. The top's chains
are balanced to within one flop, and the RTL of the two ack channels adds
registers to them, so their lengths and the polarity of their outputs in the
next layout must be read from its netlist. Three flops of the top stay off
the chains: the reset synchronizer's two stages and the alarm catcher. Each
has an asynchronous set or reset pin, and the kit has no scan flop with one.
Shifting through every chain was simulated on C3 and has not been run on C5.

11 Corners and derates
======================

Every mode is timed at the corners below, each with the kit's one set of
extraction rules.

======== ========= ============= =====================================
Corner   Supply    Temperature   Use
======== ========= ============= =====================================
SS       0.63 V    100 C         setup and hold, both modes
FF       0.77 V    0 C           hold, both modes
TT       0.70 V    25 C          power and sign-off's static drop
======== ========= ============= =====================================

Cells and wires take 5% early and late derates. The SRAM inside the slice
and the sensor take 10% on their cells, since each has one view for every
corner. The SS and FF parasitics that the hand-off carries are the same
extraction under two names.

The timing views of the slice (and of the cluster, where ``make`` writes
them) carry each input's setup and hold constraint with the block's own
derates (late clock and early data for hold, early clock and late data for
setup) and without clock uncertainty, since a level above derates a view's
delay arcs as cell delays but takes its constraints as they stand.
``write_timing_model`` alone leaves the derates out of the constraints, and
the top then read hold into the slices 12 to 14 ps better than flat timing
(record S15, section 1). The output arcs are as ``write_timing_model`` gives
them; their earliest arrival lies up to 98.7 ps at SS and 48.9 ps at FF
before the view's figure (``make check-views``), which a level above that
times hold from the slice's outputs with these views must allow for.

12 Estimates
============

The figures below rest on estimates, on an earlier layout or on known errors
of the views.

* The SRAM (``fakeram_256x128``) has a typical view only, used at every
  corner with a 10% derate, so every path through an SRAM, and the SRAMs'
  power and drop, are estimates.
* The sensor's views and model give its datasheet figures at every corner.
  The alarm's arc gives the code outputs' driver and no response time, which
  the datasheet does not give. The 3 mA is the datasheet's figure.
* The top's power and drop are those of C3 (section 5).
* The clock and port figures of C5 were measured on the RTL before the
  second ack channel and with M2 to M6 open in the channels, so
  the next layout will change them.
* ``make check-views`` compares every figure of the views with the routed
  database that writes them. It last ran on slice S9 and cluster C3, not on
  S12 or C5. The clock-to-output arcs differed from the databases at the
  constraints' 10 fF load by up to 44.3 ps at SS and 23.7 ps at FF in the
  slice (S9) and up to 143.9 ps at SS and 74.3 ps at FF in the cluster (C3).
  A view has one clock-to-output arc for setup and hold alike, and at FF the
  earliest arrival lay up to 46.2 ps (S9) and 85.4 ps (C3) before it, so hold
  at the slices' and the cluster's outputs must be timed on the netlists.
* The cluster's views gave a latest clock insertion 82.4 ps (SS) to 37.0 ps
  (FF) below its database's (C3), and they turn the 937 ps bound on
  ``rst_n`` into a setup arc. Pin capacitances, input setup and hold, and the slice's
  insertion delay matched their databases.

13 Hand-off
===========

``make`` writes the hand-off into ``build/handoff`` from the final databases
of both levels, the slice's being its ECO variant. It reruns a flow stage
only when the stage's inputs changed. The files are listed below.

============================================ =========================================================
File                                         Content
============================================ =========================================================
``sf_cluster/sf_cluster.gds``                layout with the slices merged in, and empty cells
                                             for the sensor and the SRAMs
``sf_cluster/sf_cluster.lef``                abstract
``sf_cluster/sf_cluster_{ss,tt,ff}.lib``     timing views, each written by an OpenROAD run of its own
``sf_cluster/sf_cluster.v``                  final netlist
``sf_cluster/sf_cluster_{ss,ff}.spef``       parasitics, from sign-off's extraction of each
                                             corner
``sf_cluster/sf_cluster_{func,shift}.sdc``   constraints of each mode
``sf_slice/sf_slice.lef``                    the slice's abstract
``sf_slice/sf_slice_{ss,tt,ff}.lib``         the slice's timing views
``sf_slice/sf_slice_{func,shift}.sdc``       the slice's constraints, which carry its budgets
``droop_sensor/``                            the sensor's abstract, timing views and model
``integration.rst``, ``slice_budgets.rst``   this datasheet and the slices' budgets
============================================ =========================================================

The constraints source ``/opt/signoff/sdc.tcl`` for the mean clock arrival
that the budgets count from. A flow without it must set those input and
output delays against the figures of section 6.
