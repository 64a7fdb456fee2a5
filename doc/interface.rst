.. ==========================================================================
.. interface.rst: ports, flits, registers and ordering of the cluster
.. ==========================================================================

=====================================
Jawfish-SF cluster interface
=====================================

The cluster ``sf_cluster`` is the snoop filter for one sixth of the physical
address space of a 48-core processor. Its 24 core pairs (numbered 0 to 23) reach
it through two mesh stops, one on the west edge (port 0) and one on the east
edge (port 1). The hardened slice ``sf_slice`` is placed eight times inside it.
This document gives everything that is visible at the ports and registers of
both levels. Internal structure, sizes and the floorplan are in the plan
(*Jawfish-SF cluster plan*).

1 Conventions
=============

1.1 Clock, reset and channels
-----------------------------

Every port is synchronous to the rising edge of ``clk`` except ``rst_n``, whose
assertion is asynchronous. A cycle is the time between two rising edges. A
signal is sampled at the rising edge that ends the cycle in which it is driven.

Every flit channel is a credited valid channel. The sender drives ``X_valid``
and ``X_flit`` from registers. A flit is transferred in every cycle in which
``X_valid`` is high, and the sender may drive ``X_valid`` high only while its
credit counter is above zero. The receiver pulses ``X_credit`` high for one
cycle, from a register, for each buffer entry that it frees. Credit counters are
zero after reset, and a receiver returns its full depth only after it is ready
and sees the sender's link signal (section 2.3). A receiver never drops a flit.

1.2 Addresses and core pairs
----------------------------

The physical address is 46 bits (``addr[45:0]``) and a line is 64 bytes, so the
line address is ``addr[45:6]`` (40 bits). Inside a slice, address bit 6 selects
the bank, bits 14:7 the set, and bits 45:15 form the 31-bit tag. A core pair is
named by a 5-bit number from 0 to 23. A presence vector has one bit for each
core pair, bit *n* for pair *n*.

The slice that owns a line is chosen by an XOR fold of ``addr[45:6]`` into three
bits. Bit *i* of the slice number is the XOR of every ``addr[j]`` with
``6 <= j <= 45`` and ``(j - 6) mod 3 = i``. Slices 0 to 3 form the north row and
4 to 7 the south row, each numbered from west to east. Slices 0, 1, 4 and 5 are
the west half, and slices 2, 3, 6 and 7 the east half.

2 Cluster ports
===============

2.1 Port list
-------------

The cluster ports are listed below by interface. Port 1 has the same ports as
port 0 with the prefix ``ms1_``.

============================= ===== ====== ===========================================
Port                          Dir   Width  Function
============================= ===== ====== ===========================================
``clk``                       in    1      fabric clock, 1.067 GHz
``rst_n``                     in    1      reset, active low, asynchronous assertion
``ms0_req_valid``             in    1      request flit valid
``ms0_req_flit``              in    80     request flit (section 3.1)
``ms0_req_credit``            out   1      request buffer entry freed
``ms0_ack0_valid``            in    1      ack flit valid, north-row slices
``ms0_ack0_flit``             in    80     ack flit (section 3.2), bits 79:48 ignored
``ms0_ack0_credit``           out   1      ack buffer entry freed
``ms0_ack1_valid``            in    1      ack flit valid, south-row slices
``ms0_ack1_flit``             in    80     ack flit, bits 79:48 ignored
``ms0_ack1_credit``           out   1      ack buffer entry freed
``ms0_rsp_valid``             out   1      response flit valid
``ms0_rsp_flit``              out   80     response flit (section 3.3)
``ms0_rsp_credit``            in    1      response credit from the mesh stop
``ms0_snp0_valid``            out   1      snoop flit valid, north-row slices
``ms0_snp0_flit``             out   80     snoop flit (section 3.4)
``ms0_snp0_credit``           in    1      snoop credit from the mesh stop
``ms0_snp1_valid``            out   1      snoop flit valid, south-row slices
``ms0_snp1_flit``             out   80     snoop flit
``ms0_snp1_credit``           in    1      snoop credit from the mesh stop
``ms0_dac0_valid``            out   1      data-array command valid, north-row slices
``ms0_dac0_flit``             out   80     data-array command (section 3.5)
``ms0_dac0_credit``           in    1      data-array command credit
``ms0_dac1_valid``            out   1      data-array command valid, south-row slices
``ms0_dac1_flit``             out   80     data-array command
``ms0_dac1_credit``           in    1      data-array command credit
``ms0_up``                    out   1      cluster side of the link is counting credits
``ms0_peer_up``               in    1      mesh stop side of the link is counting credits
``ahb_hsel``                  in    1      AHB-Lite slave select
``ahb_haddr``                 in    32     address, bits 11:0 decoded
``ahb_htrans``                in    2      transfer type
``ahb_hwrite``                in    1      write
``ahb_hsize``                 in    3      size, only word (2) is accepted
``ahb_hburst``                in    3      burst, not decoded
``ahb_hprot``                 in    4      protection, not decoded
``ahb_hwdata``                in    32     write data
``ahb_hready``                in    1      bus ready
``ahb_hrdata``                out   32     read data
``ahb_hreadyout``             out   1      slave ready
``ahb_hresp``                 out   1      response, 1 is ERROR
``scan_en``                   in    1      scan shift enable
``test_mode``                 in    1      test mode, bypasses the reset synchronizer
``scan_in``                   in    36     scan chain inputs
``scan_out``                  out   36     scan chain outputs
============================= ===== ====== ===========================================

Chains 4s to 4s+3 pass through slice *s*, and chains 32 to 35 hold the top
level's own registers. ``scan_en`` and ``test_mode`` must be low in functional
operation.

2.2 Steering
------------

A request that enters by port *p* goes to the slice that owns its line, and its
response returns by port *p*. An ack goes to the slice that owns its line by the
same hash. The mesh stop sends it on ack channel 0 when that slice is in the
north row (bit 2 of the slice number is 0) and on ack channel 1 when it is in
the south row. The ingress compares bit 2 of the hash with the channel. An
ack sent on the other row's channel is dropped at the ingress, its buffer entry
is credited as usual, and bit 1 (port 0) or bit 2 (port 1) of ``ALARMS`` is
set, since the grant or back-invalidation that it was meant to close stays
open (section 6.2). Snoops and data-array commands of the west half leave by port 0, and
those of the east half by port 1. Channel 0 of each kind carries those of the
half's north-row slices (0 and 1 on port 0, 2 and 3 on port 1), and channel 1
those of its south-row slices (4 and 5 on port 0, 6 and 7 on port 1).

A CompAck or InvAck that is at a mesh port in cycle *c* reaches its slice in
cycle *c* + 4, or *c* + 5 in the other port's half, when no earlier ack of its
row waits in that port's ingress and the ingress holds an ack credit of the
slice. It has then taken effect for every lookup whose S2 falls in cycle
*c* + 8 (*c* + 9 in the other half) or later (section 4.5). Earlier acks and a
slice without credit delay it further.

The order of flits is kept in these cases and in no other:

* requests of one port to one slice are looked up in arrival order unless one of
  them is parked (section 5.4);
* responses of one slice to one port leave in the order of their lookups;
* snoops of one slice leave in lookup order, and so do its data-array commands;
* acks of one port to one slice are taken by the slice in arrival order.

The order between different slices, between a slice's responses on different
ports, and between acks that enter by different ports, is free. Because every
line is owned by exactly one slice, all commands for one line leave in order by
one port.

2.3 Link-up and credits across a reset
--------------------------------------

``msP_up`` is a register of the egress. It is low while the egress's own
distribution register holds it in reset, and is loaded high at the first edge
after that register releases, which is the third edge after the cluster's reset
synchronizer releases, once the cluster's senders count credits. With the edges
of ``clk`` after ``rst_n`` rises numbered from 1 (section 6.1), that is edge 5,
or edge 3 in ``test_mode``, which bypasses the synchronizer. The cluster returns
its full request depth (15) on ``msP_req_credit`` and its full ack depth (8)
on each of ``msP_ack0_credit`` and ``msP_ack1_credit``, one pulse a cycle, only after every slice is ready and
``msP_peer_up`` is high. Before that it pulses no credit. If every slice is
ready by cycle *p* - 1, a rise of ``msP_peer_up`` in cycle *p* gives the first
credit pulses in cycle *p* + 2. Each channel keeps a count of the
credits that it owes, set to its depth at link-up and raised by one for each
freed entry, and pulses one a cycle while the count is above zero, so a
credit for an entry freed during the first pulses follows them. The mesh stop must
return its response, snoop and data-array depths only after it sees ``msP_up``
high. A reset of the cluster clears every credit counter on both sides, since
the mesh stops' channel ends share ``rst_n``. ``msP_peer_up`` may rise at any
time after the cluster's reset releases, and must not fall outside a reset. A
slice is ready 256 cycles after its reset releases (section 5.7), so the first
request and ack credit pulses start at edge 264 at the earliest (edge 262 in
``test_mode``).

2.4 Mesh stop credit loop
-------------------------

The mesh stop's half of every credit loop is 5 cycles in each direction. A
credit that the cluster pulses in cycle *t* lets the mesh stop send a flit that
reaches the cluster's port in cycle *t* + 5 at the earliest, and a flit that the
cluster sends in cycle *t* frees a mesh-stop entry whose credit reaches the
cluster in cycle *t* + 5 at the earliest. The mesh stop counts up to 15
request credits and 8 ack credits for each of the cluster's input channels.
The mesh stop holds at least 8
and at most 15 entries for each of the cluster's output channels, since each
channel has a credit counter of its own that counts up to 15.

With the cluster's credit register and input register, a request or ack buffer
entry that is freed in cycle *t* is credited in cycle *t* + 1, its next flit is
at the port in cycle *t* + 6 and in the input register in cycle *t* + 7, and it
is written at the end of that cycle, so the entry is refilled after 8 cycles and
the 8-entry ack buffers carry one flit a cycle. The 15-entry request buffer
carries one flit a cycle from empty through one wait of up to 7 cycles in
which a single slice returns no credit. On an output
channel, a flit that is at the port in cycle *t* returns its credit at the port
in cycle *t* + 5. The egress registers that credit, counts it at the end of
cycle *t* + 6 and selects a flit on it in cycle *t* + 7, and that flit is at
the port in cycle *t* + 8. A credit therefore goes round in 8 cycles, and 8
mesh-stop entries carry one flit a cycle on every output channel. The mesh stop
may take longer, and then the cluster's rate falls with it.

3 Flits
=======

3.1 Request
-----------

The request flit layout is given below. Bits 79:62 are ignored.

========= ======= ===========================================================
Bits      Field   Meaning
========= ======= ===========================================================
45:0      addr    physical address; bits 5:0 are ignored
48:46     opcode  0 ReadShared, 1 ReadUnique, 2 CleanUnique, 3 Evict, 4 WriteBack; 5 to 7 reserved
53:49     pair    requesting core pair, 0 to 23
61:54     txn     transaction number of the requester, returned in the response
========= ======= ===========================================================

ReadShared asks for a readable copy. ReadUnique asks for a writable copy with
data. CleanUnique asks to upgrade a shared copy to a writable one. Evict says
that a clean copy was dropped. WriteBack says that a dirty copy is being
returned, and its data follows on the mesh to the data array when a data-array
command names the pair.

3.2 Ack
-------

The ack flit is 48 bits inside the cluster and 80 bits at the mesh ports, where
bits 79:48 are ignored.

========= ======= ===========================================================
Bits      Field   Meaning
========= ======= ===========================================================
39:0      line    line address ``addr[45:6]``
44:40     pair    core pair that sends the ack
46:45     kind    0 CompAck, 1 InvAck, 2 InvAckDirty, 3 reserved (dropped)
47        --      ignored
========= ======= ===========================================================

CompAck says that a grant has arrived and that the requester's transaction is
complete (section 4.3). InvAck and InvAckDirty answer a back-invalidation.
InvAckDirty says that the pair held the line dirty and sends its data to the
data array once the slice names it in a WriteMem command.

3.3 Response
------------

The response flit layout is given below.

========= ======== ===========================================================
Bits      Field    Meaning
========= ======== ===========================================================
39:0      line     line address of the request
44:40     pair     requesting core pair
52:45     txn      the request's transaction number
55:53     kind     response kind, table below
79:56     snooped  pairs that were snooped for this request and answer the requester
========= ======== ===========================================================

The response kinds are given below. Kinds 0 to 4 are grants, and every grant
must be answered with a CompAck.

==== ================ ===============================================================
Kind Name             Meaning
==== ================ ===============================================================
0    GrantShared      shared copy, data from the data array
1    GrantSharedFwd   shared copy, data from the one pair in ``snooped``
2    GrantUnique      writable copy, data from the data array
3    GrantUniqueFwd   writable copy, data from the one pair in ``snooped``
4    GrantUpgrade     writable copy, no data (the requester keeps its shared copy)
5    Comp             Evict or WriteBack done
6    CompStale        WriteBack whose data must be dropped, because a back-invalidation took it
7    CompError        reserved opcode or pair above 23; nothing changed
==== ================ ===============================================================

3.4 Snoop
---------

The snoop flit layout is given below.

========= ======== ===========================================================
Bits      Field    Meaning
========= ======== ===========================================================
39:0      line     line address
63:40     target   presence vector of the pairs to snoop
65:64     kind     snoop kind, table below
70:66     pair     requesting core pair (0 for a back-invalidation)
78:71     txn      the request's transaction number (0 for a back-invalidation)
79        home     1 for a back-invalidation, whose answers come to the slice
========= ======== ===========================================================

The snoop kinds are given below.

==== ================ ===============================================================
Kind Name             What each target pair does
==== ================ ===============================================================
0    SnpShared        keeps a shared copy and sends the line to the requester and to the data array
1    SnpUnique        invalidates and sends the line to the requester
2    SnpInvalidate    invalidates and answers the requester without data
3    SnpBackInv       invalidates and answers the slice with InvAck, or InvAckDirty if dirty
==== ================ ===============================================================

3.5 Data-array command
----------------------

The data-array command goes to the last-level cache's data array of the slice.
Its layout depends on bit 79 (``replace``).

========= ============ ===========================================================
Bits      Field        Meaning
========= ============ ===========================================================
79        replace      1 for Replace, else 0
78:76     way          way of the set that the command uses
75:71     pair         core pair that receives or sends the data
70:31     line         line address
30:0      victim tag   with replace = 1: tag of the line whose data is evicted
30:28     op           with replace = 0: operation, table below; bits 27:0 are 0
========= ============ ===========================================================

The operations are given below. ``way`` is 0 for ReadMem and WriteMem.

======= ========= ================================================================
Op      Name      Action of the data array
======= ========= ================================================================
0       Read      sends the line from the way to the pair
1       Fill      reads the line from memory into the way and sends it to the pair
2       Write     writes the pair's data into the way
3       ReadMem   reads the line from memory and sends it to the pair
4       WriteMem  writes the pair's data to memory
Replace Replace   writes the way's data to memory as line {victim tag, set, bank}, then fills as Fill
======= ========= ================================================================

The data array executes the commands of one slice in order.

4 Coherence protocol
====================

4.1 Directory entries
---------------------

Each slice tracks lines in its tag arrays (8 ways per set) and in its victim
buffer of directory-only entries. An entry holds a state, a presence vector and,
in the tag arrays, a cached flag that says the data array holds the line. A
line is in at most one place. The states are I (no core copy), S (one or more
shared copies) and U (one pair, the owner, holds the line writable, clean or
dirty). A tag-array entry is free when its state is I and it is not cached. A
victim-buffer entry is freed when its presence vector becomes empty.

4.2 Lookup outcomes
-------------------

A lookup finds its line in a way (W), in the victim buffer (V) or nowhere
(miss). P is the requester and Q another pair. "Data" gives the data-array
command: Read if cached, else Fill, which sets the cached flag; in the victim
buffer it is always ReadMem. The table below gives the outcome of every request
that is not parked.

.. list-table::
   :header-rows: 1
   :widths: 12 20 18 18 20 12

   * - Request
     - Found
     - Response
     - Snoop
     - Data-array command
     - New entry
   * - ReadShared
     - miss
     - GrantShared
     - none
     - Fill or Replace (section 5.5)
     - S {P}, cached
   * - ReadShared
     - W or V, P present
     - GrantShared, or GrantUnique if U
     - none
     - data
     - unchanged
   * - ReadShared
     - W or V, state I or S
     - GrantShared
     - none
     - data
     - S, add P
   * - ReadShared
     - W or V, U owned by Q
     - GrantSharedFwd {Q}
     - SnpShared to Q
     - W: Write from Q, sets cached; V: WriteMem from Q
     - S {P, Q}
   * - ReadUnique
     - miss
     - GrantUnique
     - none
     - Fill or Replace
     - U {P}, cached
   * - ReadUnique
     - W or V, P present and U
     - GrantUnique
     - none
     - data
     - unchanged
   * - ReadUnique
     - W or V, state I or S
     - GrantUnique {others}
     - SnpInvalidate to the others if any
     - data
     - U {P}
   * - ReadUnique
     - W or V, U owned by Q
     - GrantUniqueFwd {Q}
     - SnpUnique to Q
     - none
     - U {P}
   * - CleanUnique
     - W or V, P present, state S
     - GrantUpgrade {others}
     - SnpInvalidate to the others if any
     - none
     - U {P}
   * - CleanUnique
     - W or V, P present, state U
     - GrantUpgrade
     - none
     - none
     - unchanged
   * - CleanUnique
     - otherwise
     - as ReadUnique
     - as ReadUnique
     - as ReadUnique
     - as ReadUnique
   * - Evict
     - W or V, P present
     - Comp
     - none
     - none
     - remove P (note 1)
   * - Evict
     - otherwise
     - Comp
     - none
     - none
     - unchanged
   * - WriteBack
     - W, P present
     - Comp
     - none
     - Write from P, sets cached
     - remove P (note 1)
   * - WriteBack
     - V, P present
     - Comp
     - none
     - WriteMem from P
     - remove P (note 1)
   * - WriteBack
     - otherwise
     - CompStale
     - none
     - none
     - unchanged
   * - reserved
     - any
     - CompError
     - none
     - none
     - unchanged

Note 1: when P is removed, the state becomes I if no pair is left, and S if
others are left. A tag-array entry in state I that is not cached is freed, and
a victim-buffer entry with no pair left is freed.

The ``snooped`` field of a response names every pair that was sent a SnpShared,
SnpUnique or SnpInvalidate for this request, and is 0 otherwise. A lookup that
finds its line in a way, or allocates a way, sets that entry's age (section
5.5).

4.3 Grants and CompAck
----------------------

Every grant (response kinds 0 to 4) opens a pending entry in the slice for the
line, which closes when the requester's CompAck arrives. The requester sends
CompAck once it holds the response, its data and every answer of the pairs in
``snooped``. While the entry is open, every request to the line is parked, the
line is never snooped, and its directory entry is never moved to or out of the
victim buffer. So a snoop of a line can never overtake a grant of it.

4.4 Back-invalidation
---------------------

When the victim buffer must take an entry and is full, its oldest entry whose
line has no open grant is spilled. The spill opens a pending entry for the line
with the entry's presence vector and sends one SnpBackInv with that vector as
target. Each target pair answers with InvAck, or with InvAckDirty when it holds
the line dirty. An InvAck clears the pair's bit. An InvAckDirty makes the slice
issue a WriteMem command from that pair, and the pair's bit is cleared when the
command is issued. The place of that WriteMem among the slice's data-array
commands for other lines is free. The entry closes when its vector is empty.
Requests to the line are parked until then, so a read that follows a dirty
back-invalidation always reaches memory after the WriteMem.

A pair that has a WriteBack outstanding answers a back-invalidation of that line
with InvAckDirty. Its WriteBack is parked until the entry closes, then finds the
pair absent and is answered with CompStale, so the data is written once.

4.5 Rules for the core pairs
----------------------------

The cluster relies on these rules, which the testbenches keep:

* a pair has at most one request outstanding for a line;
* it answers every snoop exactly once and never waits for a request of its own
  that is still outstanding, since that request may be parked behind the very
  entry that the answer closes;
* it answers from the copy that it holds, or from the data of its outstanding
  WriteBack or Evict;
* it keeps the data of a WriteBack, an InvAckDirty or a SnpShared answer until
  the data array has taken it, which can be after the Comp or CompStale;
* its answer to SnpUnique says whether the line was dirty, and a requester
  granted GrantUniqueFwd holds the line dirty if it was and returns it by
  WriteBack, because neither the data array nor memory was written;
* it sends Evict only for a clean copy and WriteBack only for a dirty one;
* it never sends ReadShared or ReadUnique for a line that it holds dirty;
* it sends every InvAck or InvAckDirty, and every CompAck, by either port, on
  the ack channel of the row of the slice that owns the line (section 2.2).

A pair never holds a granted but incomplete transaction when a snoop of that
line reaches it, because the slice snoops a line only after the CompAck of its
last grant.

A CompAck matches only the grant entry of its line, and an InvAck or
InvAckDirty only the back-invalidation entry of its line. An ack presented to a
slice in cycle *c* has taken effect for every lookup whose S2 falls in cycle
*c* + 4 or later. An ack that matches
no such entry, or whose pair bit is already clear, is dropped.

5 Slice
=======

5.1 Slice ports
---------------

The slice ports are listed below. Every input is registered inside the slice
before use, and every output is driven from a register.

===================== ===== ====== =============================================
Port                  Dir   Width  Function
===================== ===== ====== =============================================
``clk``               in    1      fabric clock
``rst_n``             in    1      synchronous reset, active low
``in0_valid``         in    1      request from port 0 valid
``in0_flit``          in    80     request flit
``in0_credit``        out   1      request buffer entry freed (depth 8)
``in1_valid``         in    1      request from port 1 valid
``in1_flit``          in    80     request flit
``in1_credit``        out   1      request buffer entry freed (depth 8)
``ack0_valid``        in    1      ack from port 0 valid
``ack0_flit``         in    48     ack flit
``ack0_credit``       out   1      ack buffer entry freed (depth 8)
``ack1_valid``        in    1      ack from port 1 valid
``ack1_flit``         in    48     ack flit
``ack1_credit``       out   1      ack buffer entry freed (depth 8)
``rsp_valid``         out   1      response valid
``rsp_flit``          out   80     response flit
``rsp_port``          out   1      port by which the response returns
``rsp_credit``        in    1      response credit
``snp_valid``         out   1      snoop valid
``snp_flit``          out   80     snoop flit
``snp_credit``        in    1      snoop credit
``dac_valid``         out   1      data-array command valid
``dac_flit``          out   80     data-array command
``dac_credit``        in    1      data-array command credit
``alarm``             in    1      droop alarm, synchronous to ``clk``
``ready``             out   1      SRAM initialization done
``cfg_bias``          in    1      replacement bias (section 5.5)
``evt_lookup``        out   1      pulse: a request was looked up and answered
``evt_miss``          out   1      pulse: a request allocated a way
``evt_backinv``       out   1      pulse: a victim-buffer entry was spilled
``evt_parity``        out   1      pulse: a lookup found one or more ways with bad parity
``scan_en``           in    1      scan shift enable
``test_mode``         in    1      test mode
``scan_in``           in    4      scan chain inputs
``scan_out``          out   4      scan chain outputs
===================== ===== ====== =============================================

The slice returns request and ack credits, and the top returns response, snoop
and data-array credits to a slice, only after that slice's ``ready`` is high.
The slice pulses its initial credits, one per cycle, starting in the cycle
after ``ready`` rises. On each of ``rsp_credit``, ``snp_credit`` and
``dac_credit`` the top may return at most 7 credits more than the flits that
the slice has sent, which is as far as the slice counts. The cluster returns 4
on each.

5.2 Latency
-----------

A request that arrives at an idle slice is captured by the slice's input
register at edge E0. Its response is loaded into the slice's output register at
edge E5, or at E6 when it waits one cycle for its bank slot, so it leaves at most
6 cycles after it enters. At the ports, a request presented with ``in0_valid``
in cycle *c* gives ``rsp_valid`` in cycle *c* + 6 or *c* + 7. The bound holds
when the request does not wait behind another lookup to its own bank (a bank
conflict), is not parked, the response, snoop and data-array channels have
credit, and at most 8 pending entries are open. Note that the reservation (plan,
section 3.2) holds a request in S0 while more are open, which at the cluster's
rate of 0.25 lookups a cycle per slice needs entries open longer than 32 cycles
on average, or 20 cycles once every allocation also opens a back-invalidation
entry (0.4 entries a cycle, with full victim buffers). The
figure ``lookup_latency_max`` is the number of edges from E0 to the edge that
loads the output register, so it is ``rsp`` cycle minus request cycle minus one.

5.3 Throughput
--------------

Each bank starts a lookup at most once every two cycles, on its own slot, and
the slice starts at most one lookup a cycle. While every grant's CompAck
returns within 16 cycles of its response and the outputs have credit, a stream
on one bank is answered at one response every two cycles (500 per 1,000
cycles), and a stream spread over both banks at no less than that rate and at
most one a cycle.

5.4 Parking and replay
----------------------

A request whose line has an open pending entry, or that cannot find a way or
victim-buffer entry to replace, makes no change and is parked in an 8-entry
replay buffer. It sends nothing. A request with a reserved opcode or a pair
above 23 is never parked and is answered with CompError at once. A request
parked on a pending entry is eligible again in every cycle in which no open
pending entry holds its line. A request
parked for lack of a replaceable entry is tried again after a grant completes
in or after the cycle of its table search.
Parked requests go before new ones, oldest first, and a request that parks
again keeps its age. The order among requests to one line, parked or new, is
free.

When a CompAck is presented to the slice in cycle *c*, the oldest request that
it wakes, parked on its grant or for lack of a way, is answered on
``rsp_valid`` by cycle *c* + 9 unless it parks again. This holds while no commit
or older parked request takes its bank slot and the reservation and the
outputs let S0 issue.

5.5 Replacement and ages
------------------------

A miss by ReadShared, ReadUnique or CleanUnique allocates a way of its set. A
free way is taken first, the lowest-numbered one. Otherwise two candidates are
formed among the ways whose line has no open grant: the data victim, the oldest
cached way in state I, and the tracking victim, the oldest way with one or more
pairs present. With ``cfg_bias`` low the data victim is chosen if one exists,
else the tracking victim. With ``cfg_bias`` high the tracking victim is chosen if
one exists, else the data victim. If neither exists the request is parked.
``cfg_bias`` may change at any time. A lookup uses the value of ``cfg_bias`` in
the cycle before its S3, which the slice registers at the end of that cycle.

Evicting data sends Replace with the victim's tag. Evicting tracking moves the
victim's state and presence vector into the victim buffer, and sends Replace if
the victim was cached, else Fill. When the victim buffer is full, its oldest
entry whose line has no open grant is spilled first (section 4.4). If every
entry has an open grant, the request is parked.

Ages are 5-bit epochs. Each bank keeps a count of the requests looked up on it
and answered, CompError included (parked requests and WriteMem commits are not
counted). Its epoch
is that count divided by 16, modulo 32, and a lookup uses the value that counts
only the lookups before it. A lookup that finds its line in a way, or allocates
one, writes the current epoch as the entry's age. The oldest way is the one with
the largest (epoch - age) modulo 32, and the lowest-numbered way among equals.
The oldest victim-buffer entry is the one inserted first.

5.6 Alarm gate
--------------

The slice registers ``alarm``. While that register is high, the slice starts no
new request from ``in0`` or ``in1``. Parked requests, WriteMem commits and acks
continue, so work in flight completes, and the input buffers stop returning
credits once full.

5.7 Reset
---------

The slice registers ``rst_n`` once and resets its logic synchronously from that
register, so ``rst_n`` must be low at one or more rising edges of ``clk``. The
outputs are low from the second edge after ``rst_n`` falls until ``ready``
rises and credits are returned. After reset the slice writes every word of its
eight SRAMs with a free entry (256 cycles), then raises ``ready``. With the
edges of ``clk`` after ``rst_n`` rises numbered from 1, as in section 6.1,
``ready`` rises at edge 257. The parity bit makes the count of ones in an
entry even, so an all-zero word is two free entries with good parity. A way whose
parity fails is treated as free, and ``evt_parity`` pulses.

6 Configuration registers
=========================

6.1 Transfers
-------------

The AHB-Lite slave accepts word transfers at addresses whose bits 11:0 lie in
the map below, and decodes no other address bit. A write completes with no wait
state. A read has one wait state. A transfer to an unmapped address, or with
``ahb_hsize`` other than 2, gets the two-cycle ERROR response and changes
nothing. A write to a read-only register is ignored with an OKAY response. IDLE
and BUSY transfers get a zero-wait OKAY response. Once its logic runs, the slave
holds ``ahb_hreadyout`` high in every cycle in which it has no data phase of
its own.

The slave records the address phase of every transfer that ends with
``ahb_hready`` high, whether this slave or another one drives ``ahb_hready``,
and also while its logic is still held by the synchronized reset. A recorded
transfer is performed only once that logic runs.

While ``rst_n`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY. The
master must drive IDLE during reset, as AMBA requires, and ``ahb_hready`` must be
high at one or more edges of the reset, as it is when every slave on the bus is
in reset. A transfer whose data phase ends while ``rst_n`` is low has no lasting
effect, and its read data is undefined.

The edges of ``clk`` after ``rst_n`` rises are numbered from 1. The slave's
logic runs from edge 5 (edge 3 in ``test_mode``), and ``ahb_hreadyout`` is low
from the moment ``rst_n`` rises until that edge. A transfer whose address phase
ends at edge 1 or later, for example at edge 1 with ``ahb_hready`` driven high
by the default slave, waits until the logic runs and then completes like any
other transfer. A write then completes at the next edge (edge 6) with no
further wait state, and a read or an ERROR response one cycle later. Where
``ahb_hready`` is ``ahb_hreadyout`` alone, the address phase is held until
``ahb_hreadyout`` rises. A transfer whose data phase is open when ``rst_n``
rises is performed in the same way.

6.2 Register map
----------------

The registers are listed below. Counters wrap at 2^32.

=================== ======= ====== ============= ================================================
Offset              Name    Access Reset         Fields
=================== ======= ====== ============= ================================================
0x000               ID      RO     0x5346_0100   identification
0x004               CTRL    RW     0x0000_0000   [0] replacement bias, to every slice's ``cfg_bias``
0x008               STATUS  RO     --            [7:0] slice ready, [8] alarm (synchronized), [9] port 0 peer up, [10] port 1 peer up
0x00C               ALARMS  W1C    0x0000_0000   [0] alarm seen since last cleared, [1] ack on the wrong row's channel at port 0, [2] the same at port 1
0x010               THRESH  RW     0x03C0_0040   [7:0] droop threshold, [25:16] temperature threshold
0x014               TEMP    RO     0x0000_0000   [9:0] last temperature code
0x018               CLEAR   WO     --            write 1 to [0] to clear every counter; reads 0
0x100 + 16s + 4e    COUNT   RO     0x0000_0000   slice *s* (0 to 7), event *e*: 0 lookups, 1 misses, 2 back-invalidations, 3 parity errors
=================== ======= ====== ============= ================================================

Unused bits read 0. The temperature code is captured at every edge and is the
sensor's code of the previous cycle. The events of a lookup are counted no
later than the cycle in which its response is at the mesh port. A CLEAR write
therefore removes from the counters every lookup whose response is at a mesh
port in or before the last cycle of the write's data phase, and no lookup whose
request enters a mesh port in or after that cycle. Which side of the CLEAR any
other lookup falls on is free.

7 Where requests meet
=====================

The outcome, or the statement that the order is free, of each case in which two
requests or a request and an ack meet on one address or resource is given below.

======================================================= ==============================================================
Case                                                    Outcome
======================================================= ==============================================================
Same line from both ports                               One is looked up first, order free; the other is parked on
                                                        the first one's grant if it was granted, else looked up after it
Same line, same port, one pair after another            Looked up in arrival order, the second parked if the first was granted
Same set, different lines                               Looked up in issue order; the bypass (plan, section 3.2) gives
                                                        each the entry written by the ones before it
Request against the CompAck of its line                 Parked until the CompAck is taken; a CompAck taken in the
                                                        cycle of the table search wakes the request at once
Request against back-invalidation of its line           Parked until the last InvAck or WriteMem commit
WriteBack crossing a back-invalidation                  InvAckDirty commits the data; the WriteBack gets CompStale
Request against a spill in the lookup one cycle ahead   The spill wins; the request is parked on the new entry
Two spills in consecutive cycles                        Each takes a different victim-buffer entry, oldest first
Acks from both ports in one cycle                       Both are taken; they clear different bits or entries
Evict or WriteBack against an open grant of the line    Parked until the CompAck
Alarm rising during a lookup                            Lookups already started complete; requests not yet started wait
Configuration write of CTRL during traffic              Takes effect for a lookup from some cycle on; which lookup is free
======================================================= ==============================================================
