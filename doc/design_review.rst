.. ==========================================================================
.. design_review.rst: faults found in the plan and their cover
.. ==========================================================================

=====================================
Jawfish-SF design review
=====================================

1 Scope
=======

The plan was read against the requirements by working concrete cases through
it (area and pin counts, timing budgets across boundaries and corners, clock
and power plans, and the design's own hazards). A second reading of the plan
added the cases SR-1 to SR-6, and a reading of the changes after the first
layouts the cases SR-7 to SR-14 (section 3). Every fault below is fixed in the specification
as it now stands, except where the fix column says that it is open. The last
column
names the test or run that shows the failing case passing. Bench runs are named
by their plusargs (``sf_slice_tb`` or ``sf_cluster_tb`` with ``+test=NAME``).

2 Findings
==========

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 6 34 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Cover
   * - DR-1
     - high
     - Lookup A allocates way 0 of a set, reads at E1 and writes at E6. Lookup B
       to the same line issues four cycles later and reads at E5, so it sees
       neither A's S4 word nor its write. B misses again and overwrites A's
       presence vector, and a sharer is lost.
     - A second bypass source, the word written at the previous edge, held for
       one cycle. With bank slots the sources are the S4 word and that held
       word, S4 first (plan, section 3.2).
     - Pipeline model; ``sf_slice_tb +test=bypass`` (same-set pairs on one bank
       2, 4 and 6 cycles apart).
   * - DR-2
     - high
     - Requests A (bank 0) and B (bank 1) enter on ``in0`` and ``in1`` at E0.
       With one issue every two cycles per slice, B issues at cycle 2 and leaves
       at E7.
     - Issue by bank: each bank has a slot every other cycle, and the slice
       issues up to one lookup a cycle.
     - ``sf_slice_tb +test=workload`` latency probe; ``lookup_latency_max`` at
       most 6.
   * - DR-3
     - high
     - A stream on one bank that starts after an odd gap meets the write of the
       lookup three ahead and waits at every lookup, giving 333 lookups per
       1,000 cycles.
     - Fixed slot parity for each bank from a free-running toggle, so reads and
       writes of a bank fall on different parities.
     - ``sf_slice_tb +test=workload`` one-bank saturation after an odd gap;
       ``slice_lookups_per_kcycle`` at least 500.
   * - DR-4
     - high
     - Requests and acks share one flit a cycle per port. With 0.2 to 0.25 acks
       per request a port accepts at most 0.83 requests a cycle.
     - A separate 48-bit ack bus from each port and two ack inputs per slice.
       Acks take no lookup slot.
     - ``sf_cluster_tb +test=workload`` with acks flowing;
       ``accepts_per_kcycle`` at least 2000.
   * - DR-5
     - high
     - A miss that evicts a dirty victim sent a fill and an evict. At 20% such
       misses a half needs 1.2 data-array flits a cycle.
     - At most one data-array command per lookup. Replace carries the new line
       and the victim's tag.
     - ``sf_cluster_tb +test=victim`` and ``+test=workload``, which check one
       command per lookup.
   * - DR-6
     - high
     - Every slice's response channel ran to both egresses, so about 860 wires
       crossed the keep-out against 729 tracks in two 10 um corridors.
     - Each half merges its far-port responses into one stream. With acks,
       about 480 wires cross on 874 tracks in two 12 um corridors.
     - Cluster global route of run C3: no overflow on any layer, the
       corridors included (M4 at 26% and M6 at 11% of their tracks over the
       die). The congestion picture is not yet made.
   * - DR-7
     - high
     - Distribution and keep-out registers on the alarm path gave 6 cycles from
       the alarm to the east slices' gates.
     - The synchronizer's second stage drives the eight slices' alarm inputs
       directly. The alarm is exempt from the keep-out register rule.
     - Alarm latency script with the alarm edge swept across the cycle, and flat
       timing of the alarm wire (not yet run).
   * - DR-8
     - high
     - An alarm high from 0.2 to 0.6 ns after an edge is never sampled, and no
       slice stops.
     - A non-scan flop with asynchronous set catches the alarm and clears once
       the synchronizer has seen it and the alarm is low.
     - ``sf_cluster_tb +test=alarm`` sub-cycle pulse.
   * - DR-9
     - high
     - The mesh stop's channel end leaves reset two cycles before the cluster's
       egress counters. Its credits land in a counter still in reset and are
       lost, and the response channel never sends.
     - Link signals ``msP_up`` and ``msP_peer_up`` and the slice's ``ready``. A
       receiver returns credits only after it sees the sender's link signal.
     - ``sf_cluster_tb +test=reset`` with the peer released earlier and later
       than the cluster, credits audited.
   * - DR-10
     - high
     - Lookup L to line X finds X's back-invalidation entry in S2 in the cycle
       in which the last ack frees it. L parks after the completion and never
       wakes.
     - A parked request is eligible in every cycle in which no open entry holds
       its line.
     - Pipeline model with acks in any cycle; ``sf_slice_tb +test=park``.
   * - DR-11
     - medium
     - A slice whose responses go to the far port has a credit loop of at least
       5 cycles through two spine registers. Two buffer entries give 0.40
       responses a cycle against the 0.50 that a saturated bank needs.
     - Every buffer as deep as its credit loop times its rate; 6 entries for the
       crossing stream (plan, section 2.2).
     - ``sf_cluster_tb +test=far``; each slice at least 500 per 1,000 cycles.
   * - SR-1
     - high
     - Pairs 3 and 7 share X. Pair 7 sends ReadUnique. The snoop to pair 3 and
       the response to pair 7 leave together, and nothing tells pair 7 when
       pair 3 has invalidated its copy, so pair 7 writes while pair 3 still
       reads.
     - The response names the snooped pairs (``snooped``), the snoop names the
       requester, and snooped pairs answer the requester, which uses the line
       only after every answer (interface, section 4.3).
     - Message model; ``sf_slice_tb +test=park`` (ReadUnique and CleanUnique
       of a line shared by pairs 3 and 7, whose reads stay parked until the
       CompAck), and the ``snooped`` field and the snoop's requester fields in
       every run.
   * - SR-2
     - high
     - Slice 0's victim buffer is full and X is its oldest entry. Pair 9 reads
       X by port 1, and the next lookup spills X, whose snoop leaves by port 0
       and reaches pair 9 before the response. Pair 9 acks with no copy and
       then installs X, which nothing tracks.
     - Every grant is answered with CompAck. Until it arrives the line is parked
       against, never snooped, and its victim-buffer entry is locked against
       spills (interface, section 4.3).
     - Message model; ``sf_slice_tb +test=victim`` (the oldest entry read by
       port 1 with a spilling miss one and three cycles behind, and a
       ReadUnique of the line parked until the CompAck) and ``+test=park``.
   * - SR-3
     - high
     - Pair 5 holds X dirty, tracked only in the victim buffer. Its WriteBack is
       parked behind a spill of X. An early ack lets a ReadShared from pair 9
       read stale memory, and a late one deadlocks against the WriteBack.
     - InvAckDirty makes the slice commit the pair's data by WriteMem before the
       entry closes. The crossed WriteBack then gets CompStale and writes
       nothing (interface, section 4.4).
     - Message model; ``sf_slice_tb +test=victim`` (WriteBack crossing a
       back-invalidation with InvAckDirty held and sent at once: the WriteMem
       goes ahead of the read's command, and the WriteBack gets CompStale and
       writes nothing).
   * - SR-4
     - high
     - Pair 3 owns X, the oldest entry of a full victim buffer. Pair 9 reads X,
       which snoops pair 3, and the next spill snoops pairs 3 and 9. Pair 3's
       answer to the first snoop clears its bit of the back-invalidation, pair
       9's answer frees the entry, and a parked ReadUnique of pair 12 is granted
       while pair 3 still holds a readable copy.
     - Answers to ordinary snoops go to the requester, never to the slice. An
       ack carries its kind, and a CompAck matches only a grant entry, an
       InvAck or InvAckDirty only a back-invalidation entry. The grant's lock
       also keeps the spill away until every answer has reached the requester
       (interface, sections 3.2, 4.3 and 4.5).
     - Message model; ``sf_slice_tb +test=victim`` (CompAcks of pairs 3 and 9
       and a reserved ack of pair 3 during the back-invalidation, ReadUnique
       of pair 12 parked until pair 3's InvAck) and ``+test=errors`` (InvAck
       and InvAckDirty of the grantee against its open grant).
   * - SR-5
     - medium
     - Both ports send one ReadShared a cycle, every one a hit, to lines of
       slices 0, 1, 4 and 5. Each hit sends a Read on ``ms0_dac``, which
       carries one flit a cycle, so the west half needs two commands a cycle.
       Its slices' data-array queues fill, the reservation stops issue, and
       the cluster accepts 995 requests per 1,000 cycles. Hits on uniformly
       hashed lines load each channel to one command a cycle on average, and
       the halves' random imbalance gives 1,915 to 1,925 per 1,000 cycles
       over 20,000 cycles (six seeds, ``+dac_window=20000 +dac_lines=2000``)
       and 1,960 in the run's own 2,000 cycles.
     - One snoop and one data-array channel for each slice row of a half
       (``msP_snp0``, ``msP_snp1``, ``msP_dac0``, ``msP_dac1``), so each
       carries at most 0.5 command a cycle on uniformly hashed hits (plan,
       sections 4.2 and 10.2; interface, section 2.1). Traffic that a hash
       sends to one half alone is bounded by that half's two channels, as
       traffic to one slice is by its lookup rate, and is recorded as a figure.
     - ``sf_cluster_tb +test=hits``, figures ``dac_uniform_accepts_per_kcycle``
       (20,000 cycles, sign-off goal of 2,000) and ``dac_west_accepts_per_kcycle``.
       With the row channels no data-array channel runs out of credit, and the
       run reads 2,000 after SR-15 and SR-16.
   * - SR-6
     - high
     - ``rst_n`` rises, and in that cycle the master presents a NONSEQ write to
       THRESH. No data phase of this slave is open, so the default slave drives
       HREADY high and the address phase ends at the first edge, while the
       synchronized reset still holds the slave's flops. They miss it,
       ``ahb_hreadyout`` rises with nothing pending, and the write completes
       with OKAY and is lost. A bench that ties HREADY to HREADYOUT holds the
       address phase and passes.
     - The data-phase registers (pending, write, legal) have no reset and load
       at every edge at which HREADY is high, so the IDLE bus clears them in
       reset. A recorded transfer waits until the slave's logic runs, at edge 5
       after ``rst_n`` rises since the second reset level (SR-7). The raw ``rst_n`` still reaches only the
       synchronizer and the two AHB outputs (interface, section 6.1; plan,
       section 5.2).
     - ``sf_cluster_tb +test=ahb`` with HREADY from a default slave (writes at
       edges 1 and 2, a read and an ERROR at edge 1, each read back) and
       ``+test=reset`` (write at edge 1 after a reset in mid-traffic).
   * - FP-1
     - medium
     - The first synthesis gave 6,285 um2 of slice cells against the 3,500 um2
       that sized the 182 x 145 um slice, so the slice would start at 69%
       utilization, and a core raised to 56% makes the die 1.82 to 1.
     - ``VB_DEPTH`` set to 12, nearest the 25,000-cell estimate, and the core
       height derived again from the synthesized area: 600 rows (162.0 um),
       giving a 763.7 x 402.3 um die, 1.90 to 1. The SRAM pin channels were later
       widened to 16.1 um, which gives a 198.18 x 150.66 um core and a
       829.4 x 379.9 um die, 2.18 to 1 (plan, section 6).
     - ``check_floorplan.tcl`` (starting utilization, SRAM row, aspect,
       channels) on the placed slice and cluster.

3 Review of the changes after the first layouts
===============================================

The changes of the plan's section 10 were read against the requirements in the
same way, by one reading that had no part in them. Together with two faults
found in the measured records of runs S9 and C3 (DR-12, DR-13), the findings
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 6 34 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-12
     - high
     - The top's static IR drop against its 2.0% share: run C3's grid drops
       8.73% (VDD) and 7.73% (VSS), 3.70% and 3.49% with 1.6 um M8 straps over
       the slices. Even unlimited M8 leaves about 1.9% and 2.5%, so the rest
       lies in M9, the via stacks and the M7 landings on the slices' M6 pins,
       whose full-width landings also break the deck's maximum widths. The
       check ran at 672 mW, not the 0.6 W planned.
     - The drop is reported by layer and by via at the worst slice pin, and
       the grid designed from that report: every M9 strap kept and tied
       through M8, stacks onto the slices' M6 pins built from several M7
       pieces within the maximum width so that the via count stays (plan,
       section 10.4).
     - ``make ir-drop`` on the routed cluster, by rail, with the report by
       layer and via (on a copy of run C3's database: 1.78% and 1.83% at
       the top, record G1), ``make check-grid-widths``; sign-off's grid, ir
       and drc checks once a cluster run has the grid.
   * - DR-13
     - high
     - Every grant returns a CompAck, so a port's ack channel carries 0.8 flit
       a cycle in the workload and 1.0 for ReadShared hits. A 4-entry ack
       buffer over an 8-cycle mesh credit loop carries 0.5 a cycle, the
       pending tables fill and accepts fall to about 1,250 (workload) and
       1,000 (hits) per 1,000 cycles. The bench passed only because its mesh
       model returned credits in under 5 cycles. One ack queue also blocks
       every slice behind one that has no credits.
     - An 8-entry ack buffer, with a 2-entry queue for each slice behind it,
       and the bench's mesh model returning credits after the mesh stop's
       loop, which the interface states (plan, sections 2.2 and 4.2;
       interface, section 2.4).
     - ``sf_cluster_tb +test=workload`` and ``+test=hits`` with the real loop,
       each at least 2,000 per 1,000 cycles (workload 1,993: open, SR-15;
       hits 2,000);
       ``+test=acks_overtake`` (its first phase), one slice out of ack credits while acks for others flow
       (passes, and fails on a copy of the RTL with 1-entry queues).
   * - SR-7
     - high
     - With the second reset level the AHB slave's logic runs from edge 5
       after ``rst_n`` rises, not edge 4, so a bench written from the old
       numbers fails the first-cycle access of SR-6.
     - The interface gives edges 5 and 6 (edge 3 in ``test_mode``), and states
       which register ``msP_up`` follows (interface, sections 2.3 and 6.1).
     - ``sf_cluster_tb +test=ahb`` and ``+test=reset``.
   * - SR-8
     - medium
     - Seven acks in a row for one far-half slice: four use its credits, two
       fill its queue and the seventh holds the ack buffer's head, so acks for
       other slices wait about two cycles while the bus idles. At 1.0 ack a
       cycle such a run of acks is expected a few times in 20,000 cycles.
     - No change: about a dozen lost cycles in 20,000 is under 0.1% of the
       rate. The uniformly hashed hit run with the real loop measures it, and
       the queues are made deeper if it misses 2,000. It read 1,999 after
       SR-15, and the queues hold 4 acks since SR-16.
     - ``sf_cluster_tb +test=hits`` (its ack channels carry 0.98 flit a cycle
       and return every credit within 6 cycles).
   * - SR-9
     - medium
     - With a 6-cycle mesh-stop loop, a freed entry is credited at *t* + 1,
       its flit reaches the input register at *t* + 8 and the buffer at
       *t* + 9, so 8 entries carry 8/9 of a flit a cycle, about 1,778 accepts
       per 1,000 cycles.
     - The mesh stop's half of the loop is 5 cycles, so the whole loop is 8,
       and the interface counts the loop cycle by cycle (section 2.4).
     - ``sf_cluster_tb +test=workload`` with the real loop.
   * - SR-10
     - medium
     - The mesh stop's receive depths were not given. A mesh model that
       returns 4 response credits caps each response channel at 0.5 flit a
       cycle, about 1,000 accepts per 1,000 cycles.
     - The mesh stop holds at least 8 entries for each output channel, against
       an 8-cycle loop counted port to port (interface, section 2.4).
     - The bench's mesh model at that depth in every run.
   * - SR-11
     - medium
     - The registered ``ready`` at the ingress leaves other same-cycle wires
       across the half: each egress reads its slices' ``ready`` before it
       returns credits, and slice 1's request and ack credits reach the west
       ingress's counters over about 400 um in the top's 0.562 ns share.
     - Each egress registers its slices' ``ready`` as well, and each ingress
       registers the slices' request and ack credits. The loops grow to 6
       cycles (near half) and 8 (far half), which the slices' 8-entry request
       inputs carry at one flit a cycle and their 4-entry ack inputs at 0.67
       and 0.5 (plan, section 4.2).
     - ``sf_cluster_tb +test=workload`` and ``+test=far`` (far-half rates);
       flat timing of the cluster.
   * - SR-12
     - low
     - With the reset synchronizer and both first-level registers west of the
       keep-out, the east half's reset passes a spine register as well, so the
       east slices start a cycle later and ``ms1_up`` rises a cycle after
       ``ms0_up``, unlike the single timeline of the plan.
     - The east first-level register is placed east of the keep-out and is
       that path's spine register (plan, sections 4.1, 4.2 and 5.2).
     - ``sf_cluster_tb +test=reset`` (link-up of both ports); the cluster's
       floorplan script.
   * - SR-13
     - low
     - The plan counted 0.4 data-array command a cycle per channel in the
       workload, but a CleanUnique taken as ReadUnique sends one too, and
       commits add WriteMem: 0.9 of the lookups, 0.45 a cycle.
     - The plan gives 0.45 plus commits (section 9.2).
     - ``sf_cluster_tb +test=workload``.
   * - SR-14
     - low
     - The plan cited the wrong interface section for the mesh stop's loop, and
       gave the die height before its rounding to rows.
     - Citation corrected; 379.89 um given with its rounding (section 6.2).
     - None needed.

   * - SR-15
     - medium
     - Found by the cluster bench with the real loop, not by the reading. A
       port held its requests in arrival order, and its 8-entry request
       buffer over an 8-cycle loop loses an accept for every cycle in which
       it sends nothing. With the head waiting for a slice's credit, hits of
       both ports on every slice held an entry 3.17 cycles on average (at
       most 40), and the cluster accepted 1,961 per 1,000 cycles over 20,000
       cycles (1,990 in the workload, 1,737 with every line in one half).
     - The request buffer sends the oldest request whose slice holds a
       credit (plan, section 4.2), which the interface allows because only
       requests of one port to one slice keep their order (interface,
       section 2.2). The figures rise to 1,992 in the workload, 1,970 on
       uniform hits and 1,759 in one half, and the slice rate to the far
       port stays at 543. Open: a cycle without a send now needs every
       buffered request to wait on a slice without credits. On uniform hits
       an entry is still held 3.11 cycles on average (at most 19), and the
       response channel idles in 15 cycles per 1,000 with 16 or more
       requests open, so the slices most likely run out of credits because
       their responses do not leave. Each egress keeps one response buffer
       per slice for both ports, so a far-port response at its head holds
       back the own-port responses behind it while the crossing stream has
       no credit. That buffer is the next candidate. Each egress now keeps
       one 4-entry buffer per slice with a head for each port, the oldest
       response for the own port and the oldest for the far port, which can
       leave in the same cycle (plan, section 4.2). Responses of one slice to
       one port keep their lookup order, which is all that the interface
       asks (section 2.2). Synthesis of one egress (yosys, ASAP7 RVT cells)
       goes from 2,244 to 2,333 um2. Uniform hits rise to 1,999, the
       response channel no longer idles with 16 or more requests open, and
       the rest of that loss is the ack path (SR-16). The workload stays at 1,992, since it
       sends each slice's requests by one port only and never mixes ports in
       one buffer. After SR-16 it reads 1,993, with 2,000, 1,999, 2,000 and
       1,973 in the quarters of the window. Request entries are still held
       up to 10 cycles for want of slice credits, while every ack buffer
       entry leaves in the minimum 3 cycles and 4,395 of 32,255 CompAcks wait
       past 8 cycles for mesh ack credits. ``+seed=2`` and ``+seed=3`` read
       1,987 and 1,994, and in all three seeds the whole loss lies in the last quarter
       (1,973, 1,951 and 1,979). The cause was measured in a diagnostic build
       kept outside the repository, a copy of the bench with a monitor that
       reads the ingress and slice state, so the figures below come from no
       committed run. In seed 1 every one of the 133 lost accepts follows a
       cycle in which an ingress held requests and none of their slices had a
       credit (137 such cycles, 136 in the last quarter), and 131 of them
       follow S0 stalls on the pending table's reservation in the slice of the
       oldest request. The output queues, the replay buffer and the alarm never
       held S0. The victim buffers fill between about 10,000 and 17,000 cycles
       into the window, and the cluster's back-invalidations rise from 101 per
       1,000 cycles in the third quarter to 372 in the last. Their InvAck and
       InvAckDirty answers add 184 flits per 1,000 cycles to each port's ack
       channel in the last quarter (270 and 238 in the last 1,000 cycles), on
       top of about 800 CompAcks. In the last 1,000 cycles each ack channel
       carries exactly 1,000 flits and has no credit in any cycle, so CompAcks
       queue in the mesh stop and grants stay open. In a cycle in which the
       reservation holds S0 the table holds 9.7 grants and 3.1 spills on
       average, the slice input then fills, and the ingress runs out of that
       slice's credits. The offered ack load exceeds the one flit a cycle that
       a port carries, so the loss grows with the window (1,874 over 30,000
       cycles, 1,582 in its last quarter). Seeds 2 and 3 show the same chain
       (231 of 243 and 96 of 102 blocked cycles on the reservation). No change
       to the top alone can remove it, because the ack links are full. A
       16-entry request buffer in each ingress reads 1,994, 1,992 and 1,993
       (1,877 over 30,000 cycles) for 363 um2 and 713 flops more per ingress
       (yosys, ASAP7 RVT cells, 1,328 to 1,691 um2, timing not measured), so it
       is not proposed. With ``cfg_bias`` low, its reset value, the cluster's
       back-invalidations fall to 95 per 1,000 cycles in the last quarter, each
       ack channel carries about 810 flits per 1,000 cycles over the window,
       and the workload reads 1,999, 2,000 and 1,999. The remaining loss is one
       accept in seeds 1 and 3, in a cycle whose slice had no resource stall
       (its head waited for its bank slot), and the truncated figure shows it
       as 1,999. The candidate fix lies in the plan, not in the RTL. Either the
       workload runs at the reset bias, or the ack budget (plan, sections 2.2
       and 9.2) counts the InvAcks of full victim buffers. With ``cfg_bias``
       high those InvAcks and the CompAcks of two accepts a cycle need more
       than one ack flit a cycle on each port.
     - ``sf_cluster_tb +test=workload`` (listed miss, 1,993); ``+test=hits``
       (2,000 on uniform hits, 1,920 in one half); ``+test=far`` (543); every
       other cluster run passes, including the ordering checks of
       ``+test=random``.
   * - SR-16
     - medium
     - The case of SR-8, measured with a cycle model of the ingress ack
       path that is not kept in the repository. The ack buffer's head moves
       only into its slice's 2-entry queue, and a slice returns 4 ack
       credits to each port. At one ack a
       cycle a run of acks for one slice fills its queue while its credits
       come back, and the head then holds acks for every other slice. The
       model lost about 12.6 ack slots per port in 20,000 cycles (about 0.5
       with 4-entry queues, none with 6). At 1.0 ack a cycle a lost slot is
       never made up, so CompAcks fall behind, grants stay open and the
       slices run out of request credits. On uniform hits after SR-15 the
       bench held ack buffer entries up to 4 cycles against the minimum of 3
       (6 before), and read 1,999 accepts per 1,000 cycles.
     - Each queue holds 4 acks, as many as the slice's ack credits for the
       port (plan, sections 2.2 and 4.2). Uniform hits read 2,000, and no
       ack buffer entry is held past 3 cycles in either throughput run.
       Synthesis of one ingress (yosys, ASAP7 RVT cells) goes from 972 to
       1,328 um2 and from 2,126 to 2,910 flops.
     - ``sf_cluster_tb +test=hits`` (2,000); ``+test=acks_overtake`` (first phase, one slice out of
       ack credits while acks for others flow); ``+test=workload``.
   * - SR-17
     - low
     - The request buffer's oldest-first pick differs from a head-only buffer
       only in a cycle in which a slice's credit counter for the port is at
       zero. Under uniform hashing a port sends about one request in eight to
       each slice, against 8 credits and a loop of 6 to 8 cycles, so the
       workload and hit runs rarely reach that state, and no run shows a
       request for one slice overtaking a request that waits for another.
     - No change to the design. A directed run now holds one slice for each
       port, once from the near half and once from the far half. Its CompAcks
       are withheld, so its reservation stops S0 after 15 grants, its 8-entry
       input for the port fills, and two more requests for it stay in the
       ingress buffer. Two more follow among 160 reads for the other seven
       slices. Every one of those reads is answered within 100 cycles (at
       most 20 in the run) while the held slice answers nothing, and the port
       gets back every request credit except the four of the waiting
       requests. Once the CompAcks go, the held slice answers the port in
       arrival order, and the reference model agrees with every response.
     - ``sf_cluster_tb +test=acks_overtake`` (second phase; passes, and fails with
       ``+overtake_waiting=8``, where the held slice's requests fill the
       ingress buffer and the later reads are not accepted, and on a copy of
       the bench that expects two of the held requests the other way round).
   * - SR-18
     - medium
     - Found by a fresh review of the change to two ack channels for each
       mesh port (plan, section 10.5). The ack load had been taken from the
       first 20,000 cycles of the workload, before the directory is full.
       With random lines almost every request allocates, so the share of
       allocations that spill from a full victim buffer rises from about 24%
       at cycle 15,000 to 52% at 20,000 and 99% at 40,000, and a port's acks
       reach 0.8 CompAck and 0.8 InvAck a cycle. Each ack channel then
       carries about 0.8 flit a cycle, not 0.5, each snoop channel about 0.4,
       and the pending table holds a grant and a back-invalidation for each
       allocation. Three smaller faults came with it: an ack sent on the
       other row's channel would reach a slice that does not own its line
       and be dropped there without trace, leaving its grant open; the list
       of RTL changes since the freeze left the change out; and the corridor
       table counted 480 wires where the slice credits, ready signals and
       events already add 40.
     - Two ack channels for each port, one for each slice row, with an
       8-entry buffer, four queues and an ack bus for each row in each
       ingress (plan, sections 2.2, 4.2 and 10.5). The loads are given for a
       full directory (plan, section 9.2). The workload run lasts 40,000
       cycles and its figure is read over the last 20,000. The ingress drops
       an ack whose hash bit 2 does not match its channel and sets a bit in
       ``ALARMS`` (interface, sections 2.2 and 6.2). The corridor table
       counts 588 wires, 67% of the 874 tracks.
     - ``sf_cluster_tb +test=workload`` (40,000 cycles) and ``+test=hits``;
       the ack phase of ``+test=acks_overtake`` with acks on the wrong
       row's channel. On the RTL of commit 6be4901 the ack channels carry
       659 to 675 flits per 1,000 cycles each in the workload, and 65 of
       64,058 CompAcks wait for mesh ack credits. The workload reads 1,998
       over its last 20,000 cycles (listed miss; 1,999, 2,000, 1,996 and
       1,998 in its quarters, 1,997 with ``+seed=2``), hits 2,000. The
       remaining loss is no longer the ack path: in the lost cycles a port
       had no request credit, since the ingress held a request entry up to
       7 cycles instead of 3 once the victim buffers were full, and the
       8-entry request buffer exactly covers its 8-cycle loop. Its cause was
       measured on a diagnostic build kept outside the repository, so these
       figures come from no committed run. Every lost accept is a cycle in
       which an ingress held requests only for one far slice (1, 2, 5 or 6
       for the workload's port mapping) with no credit left. A far slice's
       8-entry request input exactly covers its 8-cycle loop, so any hold of
       its S0 in a burst empties the port's credits: in seed 1 the pending
       table's reservation held it in 27 of the 28 cases within the 8 cycles
       before (7.9 grants and 4.5 spills open on average), besides bank-slot
       waits that the order of interface section 2.2 allows no request to
       pass. A 16-entry slice request input with 16 credits read 2,000 in
       seeds 1 to 8 and over 80,000 cycles, with no lost cycle (yosys: the
       slice +8.1% area, +932 flops). A 16-entry ingress buffer read 2,000 as
       well but only absorbed the lost cycles, and a 24-entry pending table
       still lost accepts in two seeds. The remaining loss is taken up by
       case SR-19.
   * - SR-19
     - medium
     - Found by two fresh reviews of the fix for the remaining loss of
       SR-18. The first fix, 16-entry slice request inputs, raises the
       slice's starting utilization from 56.0% to about 57.5% in its fixed
       outline, against the 56% target with one point of tolerance. The
       second, a 15-entry ingress request buffer, was first derived as the
       8-cycle loop plus one 7-cycle wait of a far slice's S0. The review
       showed that the loss builds up over many waits: a slice's share of a
       port's requests is one in eight, so the ingress fills only after the
       slice has fallen behind for about 64 cycles, a stream of requests for
       one slice can lose accepts at any depth, and the depth only delays the
       loss. It also asked for the cell estimate and for the figures to come
       from the repository's RTL.
     - The ingress request buffer holds 15 requests, stated as an empirical
       depth with what it covers and what it does not, and the cluster
       returns 15 request credits at link-up (plan, sections 2.2, 4.2 and
       10.6; interface, sections 2.3 and 2.4). The slice is unchanged. Its
       cause, a slice's lower rate while its pending table is full of
       spills, stays, and a longer workload still loses accepts.
     - ``sf_cluster_tb +test=workload`` and ``+test=hits`` on the RTL of
       commit f150c01. On a build of the same RTL with the bench's check of
       the link-up credits left at 8, the workload read 2,000 in seeds 1 to
       8 (40,000 accepts in each last 20,000 cycles), and over 80,000 cycles
       1,999 in seeds 1 and 2 (79,999 accepts in the last 40,000). Uniform
       hits read 2,000. 12-entry slice inputs read 1,999 in seeds 1 and 2.
       With the repository's bench for 15 credits (merge 15dd2cd) the
       workload reads 1,999 in seed 1 (39,999 accepts), 2,000 in seed 2 and
       1,999 in seed 3, and stays a listed miss; uniform hits read 2,000.
       The cell estimate is in the plan, section 10.1 (run C8).

4 Protocol model cases
======================

Each rule that the Murphi models decided is broken on purpose by one case
under ``tests/cases`` (``make model`` shows each failing), and each has a
directed bench test. The table gives the case and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Case
     - Rule
     - Bench run
   * - data_until_answer
     - A pair keeps WriteBack, InvAckDirty and SnpShared data until the data
       array takes it.
     - ``sf_slice_tb +test=park`` (Comp and GrantSharedFwd ahead of their
       Write), ``+test=victim`` (CompStale ahead of WriteMem), and the held
       data check in every run
   * - evict_drops
     - An evicted writable copy still answers snoops.
     - ``sf_slice_tb +test=park`` (SnpShared and SnpUnique crossing an Evict)
   * - forward_clean
     - A SnpUnique answer carries the line's dirtiness.
     - ``sf_slice_tb +test=park`` (the GrantUniqueFwd requester writes back)
   * - spill_granted
     - A spill never takes an entry with an open grant.
     - ``sf_slice_tb +test=victim`` (grant on the oldest entry)
   * - snooped_omitted
     - A grant that invalidates other sharers names them in ``snooped``, and
       the requester uses the line only after their answers.
     - ``sf_slice_tb +test=park`` (ReadUnique and CleanUnique of a line shared
       by pairs 3 and 7)
   * - dirty_uncommitted
     - An InvAckDirty issues its WriteMem before the entry closes.
     - ``sf_slice_tb +test=victim`` (WriteBack crossing a back-invalidation,
       ReadShared after the commit)
   * - snoop_waits
     - A pair never holds a snoop behind its own request.
     - ``sf_slice_tb +test=victim`` (WriteBack and CleanUnique crossing a
       back-invalidation)
   * - no_held_word
     - The bypass keeps the word written at the previous edge.
     - ``sf_slice_tb +test=bypass``
   * - held_first
     - The S4 word wins over the held word.
     - ``sf_slice_tb +test=bypass`` (three misses two cycles apart)
   * - no_forward
     - A lookup forwards from the lookup one cycle ahead.
     - ``sf_slice_tb +test=victim`` (a read one cycle behind its line's spill
       parks)
   * - no_slots
     - Each bank issues in its own slot.
     - ``sf_slice_tb +test=workload`` (one-bank rate) and ``+test=bypass``
   * - wake_on_close
     - A parked request is eligible every cycle.
     - ``sf_slice_tb +test=park`` (ack sweep)
   * - wake_after_park
     - A grant closing in or after the table search wakes the parked request.
     - ``sf_slice_tb +test=park`` (CompAck swept from 2 cycles before to 9
       after the miss)
   * - commit_reserves
     - Commits are not counted in the reservation.
     - ``sf_slice_tb +test=victim`` (a commit leaves with all 16 pending
       entries open)
