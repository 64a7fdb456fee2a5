.. ==========================================================================
.. plan.rst: specification, floorplan and clocking of the cluster
.. ==========================================================================

=====================================
Jawfish-SF cluster plan
=====================================

1 Design
========

The cluster is the snoop filter for one sixth of the physical address space of a
48-core server processor with six such clusters. Its directory lives in the tags
of a non-inclusive last-level cache: an entry either tracks a line that the
cache also holds (cached) or only tracks the cores' copies (directory-only).
Eight slices, one hardened partition placed eight times, sit in two rows of four
on either side of a horizontal spine. The spine holds the top-level logic and
the droop and thermal sensor. The technology is ASAP7, and the fabric clock runs
at 1.067 GHz (0.937 ns) at the SS corner (0.63 V, 100 C).

The ports, flits, registers and the coherence protocol are given in
*Jawfish-SF cluster interface*. This document gives the structure, sizes,
clocking, floorplan and budgets.

The names below are used by the sign-off configuration and must not change.

================== ===========================================================
Item               Name
================== ===========================================================
Top level          ``sf_cluster``
Partition          ``sf_slice``, instances ``u_slice0`` to ``u_slice7``
Sensor black box   ``droop_sensor``, instance ``u_sensor``
SRAM               ``fakeram_256x128``, only inside ``sf_sram_256x128``
Clock              ``clk``, the only clock
Reset              ``rst_n``, active low
Modes              ``func`` (0.937 ns) and ``shift`` (scan shift, 10 ns)
Corners            SS for setup and hold, FF for hold, TT for power and IR drop
Sizing parameter   ``VB_DEPTH``, victim-buffer entries, 12 to 24
================== ===========================================================

2 Sizes
=======

2.1 Directory
-------------

Each slice has two banks (address bit 6). A bank has 256 sets of 8 ways in four
``fakeram_256x128``, with two 64-bit entries in each 128-bit word: SRAM *k* of a
bank holds way 2k in bits 63:0 and way 2k+1 in bits 127:64. A slice therefore
tracks 4,096 entries in 8 SRAMs, and the cluster 32,768 in 64. The SRAM has no
write mask, so every write rewrites a whole word from the word read by the same
lookup.

The entry layout is given below, from bit 0 upwards.

========= ========= =====================================================
Bits      Field     Meaning
========= ========= =====================================================
30:0      tag       ``addr[45:15]``
32:31     state     0 I, 1 S, 2 U
33        cached    the data array holds the line
57:34     presence  one bit for each core pair
62:58     age       epoch of the last lookup that found or allocated it
63        parity    even parity over bits 63:0
========= ========= =====================================================

2.2 Buffers
-----------

Every buffer is as deep as its credit loop in cycles times the rate that it
must carry, plus the requests that may arrive while a slice returns no credit
where that is stated. The depths and the reasons are listed below.

=========================== ======= ===============================================================
Buffer                      Entries Reason
=========================== ======= ===============================================================
Mesh ingress requests       15      mesh credit loop of 8 cycles at one flit a cycle, plus 7 requests for a far slice that returns no credit (section 10.6)
Mesh ingress acks, a row    8       mesh credit loop of 8 cycles at one flit a cycle on each of the two ack channels (section 10.5)
Ingress ack queue, a slice  4       acks waiting for their slice's credits, so acks for other slices pass one whose credits are used up (DR-13, SR-16)
Slice request input         8       loop of 8 cycles (far half) at up to one a cycle in bursts
Slice ack input             8       loop of 8 cycles (far half) at one ack a cycle, a CompAck and an InvAck for each lookup at 0.5 lookups a cycle
Victim buffer               12      ``VB_DEPTH``, set after trial synthesis (section 10.1)
Pending table               24      at 0.5 lookups a cycle, grants open about 22 cycles (CompAck 16 cycles after the response) and spills about 7 hold about 15 entries, about 18 in a far-half slice whose round trip adds about 6 cycles, plus up to 6 reserved for S0 to S3 (section 3.2)
Replay buffer               8       one for each lookup in flight, and parked requests
Commit queue                4       InvAckDirty answers waiting for a lookup slot
Slice response output       8       reservation for 6 lookups in flight plus credit loop
Slice snoop output          8       one snoop for each of 6 lookups in flight plus credit loop
Slice data-array output     8       reservation for 6 lookups in flight
Egress input, each slice    4       loop of 4 cycles at up to one flit a cycle, with a head for each port (SR-15)
Crossing response stream    6       loop of 6 cycles through two spine registers at one flit a cycle
=========================== ======= ===============================================================

3 Slice
=======

3.1 Units
---------

The slice contains the units below.

======================= ===================================================================
Unit                    Function
======================= ===================================================================
``sf_slice``            partition top, input and output registers, reset register
``sf_slice_ingress``    request and ack input buffers, credit return
``sf_slice_issue``      S0: arbitration, bank slots, alarm gate, reservation, SRAM address
``sf_slice_tags``       the eight SRAM wrappers, initialization, write port
``sf_slice_lookup``     S2 to S4: bypass, parity, compare, coherence decision, new entry
``sf_slice_victim``     victim buffer with its age order and locks
``sf_slice_pending``    pending table of open grants and back-invalidations
``sf_slice_replay``     replay buffer and commit queue
``sf_slice_egress``     response, snoop and data-array output queues and credits
======================= ===================================================================

3.2 Lookup pipeline
-------------------

A lookup takes six stages. A request issued at once is captured in the slice's
input register at edge E0. The stages are given below.

===== ============ ====================================================================
Stage Cycle ends   Work
===== ============ ====================================================================
S0    E1           input buffer heads, replay buffer and commit queue; arbitration; alarm
                   gate; bank slot and reservation check; SRAM address and enable
S1    E2           read of the four SRAMs of one bank
S2    E3           read data register; bypass; parity check; eight-way compare; search of
                   the victim buffer and the pending table; way-pending mask
S3    E4           forward from the lookup one cycle ahead; hit, victim and spill choice;
                   coherence decision; victim buffer and pending table written at E4
S4    E5           new 128-bit word; response, snoop and data-array flits
S5    E6           output registers loaded at E5; write-data register loaded at E5 and
                   written to the SRAM at E6
===== ============ ====================================================================

The SRAM is read at E1 and written at E6, five edges later. Four rules keep the
pipeline free of stalls after S0, so that its latency is fixed.

1. **Bank slots.** A free-running toggle gives bank 0 the issue slot in even
   cycles and bank 1 in odd ones. A bank's reads all fall on one parity of edge
   and its writes on the other, so a read never meets a write. A request waits
   at most one cycle for its slot.
2. **Bypass.** A lookup can miss the writes of the two lookups issued on its bank
   two and four cycles before it. In S2, each word read is replaced by the S4
   word of the lookup two cycles ahead, or else by the word written at E2, which
   is held for one cycle. The match is on bank, set and SRAM, and S4 wins. No
   other bypass exists.
3. **Forward.** The victim buffer and the pending table are shared by both banks
   and written at the end of S3. A lookup searches them in S2, one cycle before
   the lookup ahead of it writes them. The lookup ahead is on the other bank, so
   it can only change the search result by spilling the line that this lookup
   is looking for, and in S3 a lookup whose line was just spilled is parked on
   the new pending entry. Free entries, the spill candidate and the victim
   buffer's fill level are read in S3, after the write of the lookup ahead.
4. **Reservation.** S0 issues only when the output queues have room for the worst
   case of every lookup in flight and the new one (one response, one snoop and
   one data-array command each), the pending table has two free entries for each
   (a grant and a spill), and, for a new request, the replay buffer has a free
   entry for each. A lookup sends at most one snoop, because coherence snoops
   come only from hits and spills only from allocating misses. A replayed
   request keeps its own replay entry, so it needs no free one. A commit opens
   no pending entry and never parks, so it needs only output room and is not
   counted among the lookups in flight; requiring more would let a full table
   or replay buffer block the commit that frees it. For output room a lookup
   counts until it pushes its flits at the end of S4, and for the pending
   table and replay buffer until it writes them at the end of S3.

The timing of one lookup against its neighbours on the same bank is shown
below, in cycles from the first issue.

====== ==== ==== ==== ==== ==== ==== ==== ==== ====
Lookup 0    1    2    3    4    5    6    7    8
====== ==== ==== ==== ==== ==== ==== ==== ==== ====
A      S0   S1   S2   S3   S4   S5
B                S0   S1   S2   S3   S4   S5
C                          S0   S1   S2   S3   S4
====== ==== ==== ==== ==== ==== ==== ==== ==== ====

A writes its word at the end of cycle 5 and B at the end of cycle 7. C reads the
SRAM at the end of cycle 4, before both, so in its S2 (cycle 6) it takes B's word
from S4, or else A's word held after its write. The Murphi model of the pipeline
(section 9) checks this for every pair of lookups.

3.3 Arbitration
---------------

In each cycle S0 considers only requests for the bank that owns the slot. The
commit queue's head goes first, then the oldest eligible parked request, then
the heads of ``in0`` and ``in1`` in turn (round robin). While the slice's alarm
register is high, ``in0`` and ``in1`` are not considered.

3.4 Coherence decision
----------------------

S3 applies the outcome table of the interface document (section 4.2). The
pending table holds up to 24 lines (``PENDING``), each with a vector of the pairs whose answer
is awaited and, for a grant, the place of the line (a way or a victim-buffer
entry). A grant opens an entry with the requester's bit. A spill opens one with
the spilled entry's presence vector. CompAck and InvAck clear bits as they arrive
(one ack a cycle from each ack input), and an InvAckDirty is queued as a commit,
which takes a lookup slot on its line's bank, sends WriteMem and clears the bit
in S3. An entry closes when its vector is empty.

In S2 the pending table is compared with the lookup's bank and set, which gives
the mask of ways whose line has an open grant. Those ways are never replaced. A
victim-buffer entry whose line has an open grant is locked, and its lock clears
when the grant's entry closes.

3.5 Victim buffer
-----------------

The victim buffer holds ``VB_DEPTH`` directory-only entries (line, state and
presence), searched by full line address in every lookup and updated in place on
a hit. Its age order is kept in a matrix of older-than bits, so the oldest
unlocked entry is found in S3 with no search of the pending table. A new entry
goes to the lowest free slot.

3.6 Initialization
------------------

After reset the slice writes address *n* of all eight SRAMs with zeros in cycle
*n*, for *n* from 0 to 255, then raises ``ready``. No request is issued before
``ready``. The bank slots and epochs start at zero.

4 Top level
===========

4.1 Units
---------

The top-level units are listed below.

======================= ====================================================================
Unit                    Function
======================= ====================================================================
``sf_mesh_ingress``     two, ``u_ingress0`` (west) and ``u_ingress1`` (east): input registers,
                        request buffer, an ack buffer for each slice row with an ack queue for
                        each slice of the row behind it, slice hash, each slice's ``ready``
                        registered, a credit counter for each slice, one request bus to the
                        slices and one ack bus to each row, and the flag of an ack on the
                        wrong row's channel
``sf_mesh_egress``      two, ``u_egress0`` (west half) and ``u_egress1`` (east half): the half's
                        responses, its snoops and data-array commands on one channel of each
                        kind for each slice row, the far-port responses merged into one
                        crossing stream, output registers and mesh credit counters
``sf_ahb_slave``        AHB-Lite slave
``sf_config``           registers, thresholds, status and event counters
``sf_sensor_if``        threshold registers beside the sensor, temperature capture, alarm catcher
                        and synchronizer
``sf_reset_sync``       reset synchronizer with the ``test_mode`` bypass
``sf_reset_dist``       reset distribution register: ``u_rst_west`` and ``u_rst_east`` (first level),
                        ``u_rst_column0`` to ``u_rst_column3`` and ``u_rst_config`` (second level)
``droop_sensor``        black box
======================= ====================================================================

4.2 Steering and merging
------------------------

Each ingress holds its requests in a 15-entry buffer that records for every entry
the owning slice and which entries arrived before it. In each cycle it sends the
oldest request whose slice holds a credit, as read from the registered credit
counter at the start of the cycle, so a request for a slice without credits
holds back only the later requests for that slice. Requests of one port to one
slice therefore leave in arrival order, and requests for different slices may
overtake each other (interface, section 2.2). Acks arrive on two channels, one
for each slice row, and each row has its own 8-entry ack buffer, its own
queues and its own 48-bit ack bus, so an ack never waits behind a request or
behind an ack for the other row. The head of a row's ack buffer moves into a
queue for the slice of that row that owns its line, chosen by bits 1:0 of the
hash, and the row's four queues take turns on its ack bus by round robin, each
while it holds a credit of its slice. An ack for a slice whose
credits are used up therefore holds back only that slice's later acks. Each
queue holds 4 acks, so a run of acks for one slice whose credits are used up
waits in its queue while the credits come back, and the buffer's head moves on.

Each egress takes the responses of its four slices by round robin. Responses for
its own port go to its output. Responses for the far port are merged into one
stream that crosses the spine to the other egress, which merges it with its own
by round robin. The egress holds each slice's responses in one 4-entry buffer
that records for every entry its port and which entries arrived before it. The
buffer offers two heads, the oldest response for the own port and the oldest for
the far port, and both can leave in the same cycle. While the buffer has a free
entry, a far-port response that waits for a crossing credit holds back only the
later far-port responses of its slice. Once the buffer's 4 entries hold
far-port responses, the slice's responses to both ports wait, and its lookups
stop once its response output is full. The responses of one slice to one port
leave in lookup order (interface, section 2.2). Snoops and data-array commands
leave on one channel of each kind for each slice row of the half, channel 0 for
the north-row pair and channel 1 for the south-row pair, each merging its two
slices by round robin. With one channel for four slices, one ReadShared hit a
cycle on each port loads the half's data-array channel to one flit a cycle on
average, and random imbalance between the halves fills its queues (1,960
accepts per 1,000 cycles in the cluster bench). With a channel for each pair of slices the load is at most 0.5
flit a cycle. A line is owned by one slice and so by one channel, which keeps
its commands in order.

Each ingress and each egress registers every slice's ``ready`` at its own end
before the credit logic, and each ingress registers the slices' request and ack
credits before its credit counters, so that no wire crosses the die in the same
cycle as a decision. A slice that frees an input entry in cycle *t* pulses its
credit in cycle *t* + 2. The ingress registers the pulse, counts it at the end
of cycle *t* + 3 and sends on it in cycle *t* + 4, and the flit is written into
the slice's input at the end of cycle *t* + 5, so the entry is used again from
cycle *t* + 6. The far half adds a spine register in each direction, which makes
its loop 8 cycles. The 8-entry request input therefore carries one flit a cycle
from either half, and so does the 8-entry ack input. The registered ``ready`` at the egress delays only
the first credits that the egress returns to a slice, by one cycle.

Every path that crosses the sensor's keep-out gets one pipeline register in the
spine: the request and ack buses to the far half, slice credits back from it,
the crossing response streams and their credits, the far half's events and ready
signals. The first reset distribution register of the east half
(``u_rst_east``), placed east of the keep-out, is that path's spine register.
The alarm is the exception (section 5.3).

5 Clocks and resets
===================

5.1 Clock
---------

``clk`` is the only clock. It enters at the middle of the south edge. The top's
tree drives the eight slice clock pins, the sensor's clock pin and the top's
registers, balanced to the slices' insertion delay from their timing views. SRAM
clock pins hang on the register tree of the slice. Clock gates are
``ICGx1_ASAP7_75t_R`` inside ``sf_clock_gate``, with ``scan_en`` on the test
enable, and gate wide storage (buffer entries, victim-buffer and table entries,
counters).

5.2 Reset
---------

``rst_n`` enters a two-flop synchronizer with asynchronous assertion in
``sf_reset_sync`` beside the keep-out on its west side. One distribution
register for each half follows: ``u_rst_west`` beside the synchronizer and
``u_rst_east`` east of the keep-out, where it is the spine register of the path
to the east half, so both halves release at the same edge. Each group of
top-level registers then takes its reset from a second distribution register of
its own, placed with the group: each ingress, each egress, the spine registers
of each slice column (which also drive that column's two slices) and the
configuration units (AHB slave, configuration and sensor interface). Each slice
registers its ``rst_n`` once more. All other flops reset synchronously. In
``test_mode`` the synchronizer is bypassed.

The distribution registers are listed below with the loads that they reset.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Register
     - Level
     - Loads
   * - ``u_rst_west/rst_dist_q``
     - 1
     - the second-level registers of the west half (``u_ingress0``,
       ``u_egress0``, ``u_rst_column0``, ``u_rst_column1``, ``u_rst_config``)
   * - ``u_rst_east/rst_dist_q``
     - 1
     - the second-level registers of the east half (``u_ingress1``,
       ``u_egress1``, ``u_rst_column2``, ``u_rst_column3``)
   * - ``u_ingress0/rst_dist_q``, ``u_ingress1/rst_dist_q``
     - 2
     - its own ingress
   * - ``u_egress0/rst_dist_q``, ``u_egress1/rst_dist_q``
     - 2
     - its own egress
   * - ``u_rst_column0/rst_dist_q``
     - 2
     - ``rst_n`` of ``u_slice0`` and ``u_slice4``
   * - ``u_rst_column1/rst_dist_q``
     - 2
     - ``rst_n`` of ``u_slice1`` and ``u_slice5``, and the spine registers
       toward the west half (``u_spine_req1``, ``u_spine_ack1_north``,
       ``u_spine_ack1_south``,
       ``u_spine_rsp_west``, ``u_spine_credits_west``, ``u_spine_status_west``,
       ``u_spine_events_west``)
   * - ``u_rst_column2/rst_dist_q``
     - 2
     - ``rst_n`` of ``u_slice2`` and ``u_slice6``, and the spine registers
       toward the east half (``u_spine_req0``, ``u_spine_ack0_north``,
       ``u_spine_ack0_south``,
       ``u_spine_rsp_east``, ``u_spine_credits_east``, ``u_spine_status_east``)
   * - ``u_rst_column3/rst_dist_q``
     - 2
     - ``rst_n`` of ``u_slice3`` and ``u_slice7``
   * - ``u_rst_config/rst_dist_q``
     - 2
     - ``u_ahb_slave``, ``u_config`` and ``u_sensor_if``

The AHB slave's data-phase registers (transfer pending, write and legal) have
no reset. They load at every edge at which ``ahb_hready`` is high, so an address
phase that ends before the synchronized reset releases is kept, and the bus,
which is IDLE with ``ahb_hready`` high in reset, clears them. The raw ``rst_n``
reaches only the synchronizer and the two AHB outputs, which it holds ready and
OKAY (*Jawfish-SF cluster interface*, section 6.1).

A reset returns the whole cluster to its state after power-up. Every directory
entry, buffer, pending entry and counter is lost, and the slices initialize
their SRAMs again. The mesh stops' channel ends share ``rst_n``, so their credit
counters clear too. After the synchronizer releases at edge R, the first
distribution level releases at R+1, the second at R+2, the slices' own
registers at R+3, and the slices start initialization at R+4.

The minimum length of ``rst_n`` is 9 cycles of a running ``clk``. Assertion
reaches the synchronizer at once, the first distribution level at the next edge,
the second level at the second, the slices' registers at the third and the slice
logic at the fourth, so every flop has seen reset by the fifth edge. The margin
of four cycles covers a credit pulse or an SRAM write that was in flight when
the reset arrived, both of which are cleared by the same edges. A shorter reset
is not supported.

5.3 Alarm path
--------------

The sensor's alarm first sets a non-scan flop with asynchronous set, so a pulse
shorter than a cycle is kept. That flop clears synchronously once the
synchronizer's second stage is high and the alarm is low. Its output enters a
two-flop synchronizer (``sf_sync``) beside the sensor, whose second stage drives
the eight slices' ``alarm`` inputs directly through buffered wires of up to
about 450 um. No other register lies on that path. From the alarm's edge, the
catcher is set at once, the first stage samples it at the next edge (one cycle of
uncertainty), the second stage at the edge after, and the slice's alarm register
at the third. The gate acts on the issue decision at the fourth edge, which is at
most 4 cycles after the alarm's edge against the bound of 5.

6 Floorplan
===========

6.1 Slice
---------

The SRAM pins all lie on one long edge on M4, so the eight SRAMs form one row
along the edge away from the spine, as four facing pairs (FN and N) around
pin channels. Channel *k* holds SRAM *k* of both banks, bank 0 on its west side
and bank 1 on its east side, so that word *k* of the read register selects
between the two SRAMs at the channel's mouth and read data never crosses the
slice.

Each channel carries the 530 pin wires of its two SRAMs south to the logic.
They run on the vertical layers M3 and M5, which give about 580 tracks in a
12 um channel, less the two supply straps, and about 780 in a 16 um channel,
which also holds the SRAMs' hold buffers and clock buffer. The channels are
16.1 um. The pairs repeat every 49.536 um (344 times 0.144 um, the common pitch
of the M3 and M5 tracks), so every channel meets its pins at the same track
phase, and 4 x 49.536 = 198.144 um sets the core width (3670 sites,
198.18 um). The SRAM pins are centred on the M4 tracks only when an SRAM's
origin lies on a multiple of 0.048 um, so the SRAM row stands 0.012 um below
the core's top edge. Off that grid the router found no path to some bank 1
pins (DRT-0255).

The synthesized cells take 5,495 um2 with ``VB_DEPTH`` 12 and the SRAMs
11,236 um2 (LEF size), so a starting utilization of 56% needs 29,877 um2, or
150.8 um at the core width. The core is 558 rows (150.66 um), an even count so
that the south row can be mirrored (MX), and starts at 56.0%. The die adds
1.08 um margins on every side, 200.34 x 152.82 um. S2 registers and the
compare sit at the channel mouths, the victim buffer and control in the middle
of the logic strip, and ingress and egress along the pin edge. Slice pins are
on M5 on the edge that faces the spine, grouped by interface, port 0's west of
the clock pin and port 1's east of it.

6.2 Cluster
-----------

The die is four slices and three 6 um channels across, and two slice rows with
a 64 um spine between them, with 5 um margins: 4 x 200.34 + 3 x 6 + 10 =
829.4 um by 2 x 152.82 + 64 + 10 = 379.64 um, rounded up to 1,407 rows
(379.89 um), or 2.18 to 1. The sensor, 40 x 30 um, sits at the middle of the
spine with a 5 um cell-free halo, a keep-out of 50 x 40 um. Only the power grid
lies over the sensor, and only its own pin wires cross the halo. Corridors of
12 um above and below the keep-out carry the signals that cross it on M4 and M6.
The wires that cross are listed below.

================================ ======
Signals                          Wires
================================ ======
Two request buses                170
Four ack buses                   200
Two merged response streams      170
Slice credits and ready          24
Events                           16
Configuration, status and alarm  8
Total                            588
================================ ======

The two corridors give 874 tracks on M4 and M6. Each port's ingress and egress
sit at its end of the spine. The AHB slave, configuration, reset synchronizer
and sensor interface sit beside the keep-out on its west side, facing the
sensor's pins. Top-level signals may cross slices on M7.

7 Power
=======

Slices use M1 followpins, M5 straps (which also cross the SRAMs' M4 supply pins)
and M6 straps that are the slice's supply pins. The top has M1 followpins and M5
and M6 straps in the spine, M8 and M9 straps over the whole die, and M7 straps
of 0.544 um that join each slice's M6 pins to the M8 straps above them, besides
the via stacks down to the sensor's M5 pins. The static IR limit
of 3% per rail is split as 1.0% in the slice and 2.0% in the top, since the drops
of the two levels add. The estimated load is 32 mW of SRAM (4 mW each) and about
15 mW of logic per slice, about 0.4 W for the cluster, or 1.5 W/mm2. At the top,
the chip's bumps are modelled as feed points on the M9 straps, each bump spread
over its pad.

8 Budgets
=========

Slice boundary paths give 60% of the period to the top: input and output delays
of 0.562 ns against the mean clock arrival, so a slice has 0.375 ns for its own
part of a boundary path. Paths that cross the keep-out get a pipeline register in
the spine, except the alarm, whose wire of about 450 um (about 210 ps unbuffered
on M6) fits the top's share in one cycle. The sensor's temperature code (valid
300 ps after its clock pin) is captured at the next edge, and its thresholds come
from registers beside it, which leaves 0.937 - 0.028 - 0.180 = 0.729 ns for their
wires. SLVT is held under 25% of cells by mapping in RVT and LVT and admitting
SLVT only in repair. A slice at 0.25 lookups per cycle on average (two requests
per cycle over eight slices) runs at half its one-bank capacity and a quarter of
its two-bank capacity.

9 Verification
==============

9.1 Models
----------

Two Murphi models come before the RTL. One models the messages: two core pairs
and the fewest lines and entries at which requests collide, with every
unexpected message an error. The other models the pipeline cycle by cycle with
its tables and the four rules of section 3.2, with acks arriving in any cycle.
They check ownership, data, order and deadlock, and run by ``make model``.

9.2 Benches
-----------

A SystemVerilog reference model drives two self-checking benches. The slice
bench checks every response, snoop and data-array command in the order in which
the slice emits them, and measures ``slice_lookups_per_kcycle`` (saturated slice,
at least 500) and ``lookup_latency_max`` (at most 6) at the slice ports. The
cluster bench's workload run presents two requests a cycle, one on each port,
for 40,000 cycles, prints ``accepts_per_kcycle`` (at least 2000) over the last
20,000, once most allocations spill from full victim buffers, and
gives the activity for power. Its mesh model returns every credit after the
mesh stop's loop (*Jawfish-SF cluster interface*, section 2.4).

The workload's opcodes are 50% ReadShared, 20% ReadUnique, 10% CleanUnique, 10%
Evict and 10% WriteBack over uniformly hashed random lines, and every grant's
CompAck returns within 8 cycles. Each port's response channel carries exactly
its own request rate. Its two ack channels carry about 0.8 CompAck a cycle
between them, and as many InvAcks again once every allocation spills from a
full victim buffer (section 10.5), up to about 0.8 flit a cycle each. A lookup
sends at most one data-array command. ReadShared, ReadUnique, a CleanUnique
that is taken as ReadUnique and a WriteBack whose pair is present send one, so
at most 0.9 of the lookups do, and each data-array channel carries at most
0.45 flit a cycle, plus the WriteMem commits of InvAckDirty answers, which
back-invalidations seldom need.
Snoops come from shared lines and spills. Random lines seldom share, but once
the directory is full every allocation spills, so each slice sends about 0.2
back-invalidation a cycle and each snoop channel, which serves two slices,
about 0.4 flit a cycle. A second run sends one
ReadShared hit a cycle on each port over uniformly hashed lines, which loads
each data-array channel the most (0.5 flit a cycle), and must also reach
2000. A run with every line in one half, over 2,000 cycles, is recorded
with its figure: each port then sends all its requests to four slices, so the
half's two data-array channels on that port must each carry one flit a cycle,
and random imbalance between them holds the figure below 2000. A longer
stream of ReadShared hits on 1,500 lines of one half, one a cycle on each port,
with CompAcks 1 to 3 cycles after the response and mesh-stop credits after 5
cycles (interface, section 2.4) with 8 entries, reads 1,947 accepts per 1,000
cycles over 10,000 cycles from cycle 100, and 1,937 and 1,939 in its last two
quarters (``+test=hits +seed=8 +compack=3 +dac_lines=1500 +dac_window=10000
+mesh_depth=8``).

9.3 Own checks
--------------

Alarm latency to each slice's gate, flat timing in all eight placed contexts,
scan shift through every chain, a four-state simulation of control outputs after
reset, the Vt mix, utilization and the keep-out are checked by the project's own
scripts.

10 Changes after the first layouts
==================================

The first layouts of both levels (runs S9 and C3) and a second review of the
plan (case SR-5) led to the changes of this section. Each names its reason.

10.1 Sizes
----------

``VB_DEPTH`` is 12, the lowest value of its range. Trial synthesis gave 36,890
cells per slice and 34,742 top-level cells, against estimates of 25,000 and
16,000. The difference is function (input and output buffers sized by their
credit loops, the pending table and the spine pipeline registers), so the sizes
are taken as about 37,000 per slice and about 36,000 for the top, about 332,000
cells for the cluster. The slice core at 56% starting utilization is
198.18 x 150.66 um, and the die is 829.4 x 379.9 um. The outline of each level
is fixed from here on.

Later RTL changes (section 10.2) grew the top. Sign-off counted 55,133
synthesized top-level cells with two ack channels for each port (run C6). The
15-entry mesh ingress request buffers add 7 entries to each of the four
ports, 1,232 flops at synthesis, and the flow's synthesis of run C8 gives
57,854 top-level cells.

10.2 RTL
--------

The RTL was frozen at commit 6e7ccb0. A later change needs a reason from a
report, a review or a failing test, named in its commit. The changes since are
the AHB slave's address phase in the first cycle after reset (case SR-6), one
snoop and one data-array channel for each slice row (case SR-5, section 4.2),
the ingress registers on the slices' ``ready`` (run C3: -245 ps from a slice's
``ready`` across 400 um into the far credit counter), the second reset
distribution level (run C3: -229 ps from the half's distribution register to its
far loads), the 8-entry ack buffer with a queue for each slice (case DR-13) and
the queues' depth of 4 (case SR-16), two ack channels for each mesh port with
a buffer and queues for each slice row (case SR-18, section 10.5), the request
buffer's and the egress
response buffers' selection of the oldest entry that can leave (case SR-15), the
egress registers on the slices' ``ready`` and the ingress registers on the
slices' request and ack credits (case SR-11), and the east half's first reset
distribution register as an instance of its own, ``u_rst_east`` (case SR-12).
The mesh ingress request buffer grows from 8 to 15 entries (case SR-18,
section 10.6). The slice's RTL does not change. The reset synchronizer's two stages and the
alarm catcher have asynchronous pins and stay off the scan chains.

10.3 Slice boundary
-------------------

Every slice port register is clocked from a short branch near the slice's
clock pin. Their latency is held within 20 ps of its mean, which is the
insertion delay that the slice's timing view publishes, at or under 200 ps at
SS. The top's tree reaches the slice pins by wire, balanced to that figure, so
registers on both sides of a slice boundary see the same mean arrival within
25 ps at SS. The slice's view carries the real load of each input pin, and the
top buffers every net into a slice pin so that its transition is within what
the slice's constraints assume. A far-half request bus that misses the top's
share of the period after buffering gets one register for each slice column.
The cluster is placed and routed against the views of the routed slice, whose
obstructions cover all of its metal up to M6.

10.4 Power
----------

The routed slice draws 72.1 mW at TT with the workload's activity and the top
19.4 mW, about 0.6 W for the cluster or 1.9 W/mm2, and the IR check of run C3
ran at 672 mW, so the top's grid is designed for that load against its 2.0%
share. The drop is first reported by layer and by via at the worst slice pin.
Every M9 strap is kept, with M8 tying the straps between bumps to those under
the pads, and each stack onto a slice's M6 pin is built from several M7 pieces
within the deck's maximum width, so that the via count stays. The slice may add
M6 supply straps where its drop lies.

The report on run C3's database put most of the drop in M9 (35.5 mV of 55.0 mV
on VDD) and in the slices' own M6 pins (36.3 mV of 48.7 mV on VSS), since M8
stopped at the spine and the M9 straps without a bump over them carried their
current along the die. The via stacks took 3 to 6%. M8 therefore covers the
whole die, 1.7 um straps every 5.4 um for each net, tied to every M9 strap,
and M7 straps of 0.544 um join every slice pin to the M8 strap above it. On a
copy of C3's database this grid drops 1.78% (VDD) and 1.83% (VSS) at the top,
2.51% and 2.57% with the slice's share, and no supply shape exceeds the deck's
maximum width (record G1), so the split of 1.0% and 2.0% stands.

10.5 Ack channels
-----------------

Every grant stays open until the requester's CompAck, so a port's acks number
about 0.8 a cycle in the workload and 1.0 for ReadShared hits. Once the victim
buffers are full, every allocation that spills sends a back-invalidation, and
its InvAck and InvAckDirty answers add 0.18 to 0.27 ack a cycle to each port
(case SR-15, measured over the workload's last 5,000 cycles). That is more than
the one flit a cycle that one ack channel carries, so CompAcks queue in the
mesh stop, grants stay open, the pending tables' reservation holds S0 and the
cluster accepts 1,993 requests per 1,000 cycles, falling further in longer
runs (case SR-18). Each mesh port therefore has two ack channels, channel 0 for acks to the
north-row slices and channel 1 for the south row, as the snoop and data-array
channels are split (interface, sections 2.1 and 2.2). Each carries about 0.5
flit a cycle early in the workload, and about 0.8 once the directory is full and
every allocation spills, when a port's acks reach 1.6 a cycle. Each ingress holds an
8-entry ack buffer for each channel, the mesh loop at one flit a cycle, with a
4-entry queue for each slice of the row behind it and one ack bus to the row.
Every line of a slice has the same hash bit 2, so acks of one port to one slice
take one channel and keep their arrival order. An ack on the wrong row's channel
is dropped at the ingress and flagged in a status register. The slice does not change. The ports grow by
82 pins an edge, to 658 on each of the west and east edges.

10.6 Ingress request buffer
---------------------------

With two ack channels a port, the workload still accepted 1,998 requests per
1,000 cycles over its last 20,000 cycles (case SR-18). In every lost cycle an
ingress held 8 requests, all for one far slice, and had no credit left for
it, so the mesh stop had no request credit. Once the victim buffers are full,
a slice's S0 waits up to 7 cycles for the pending table's reservation or for
its bank slot, where it waited up to 3 before (cluster testbench, workload,
seed 1). A far slice's 8-entry input covers only its 8-cycle loop, so during
such waits its credits stop and its share of the port's requests, one in
eight on average, collects in the ingress. The loss builds up over many
waits, not one: the ingress fills only after a far slice has fallen behind
its share for about 64 cycles.

Each ingress request buffer therefore holds 15 requests, the most that a
4-bit credit counter in the mesh stop can hold. The depth is empirical: the
7 entries above the loop cover about 56 more cycles in which one slice falls
behind its share. It does not remove the cause, a slice's lower rate while
its pending table is full of spills, and a stream of requests for one slice
at one a cycle can still lose accepts at any depth. The buffer keeps its
oldest-eligible selection, so requests for other slices pass those that wait.
The cluster returns 15 request credits on ``msP_req_credit`` at link-up. The
slices, their inputs and the ack path are unchanged. The top gains 7 entries
of 64 bits and 77 bits of age matrix in each ingress, about 1,100 flops.
