.. ==========================================================================
.. S10_slice_clock_tree.rst: the slice's own clock tree and its route
.. ==========================================================================

===================================
Slice clock tree (S10)
===================================

The plan's section 10.3 asks that every slice port register hang on a short
branch from the clock pin, within 20 ps of its mean latency, with that mean
at or under 200 ps at SS and published in the slice's timing view. Run S9's
tree put every register at 334 to 397 ps (mean 363 ps at SS, sign-off's
figure). Run S10 builds the tree by script from the placed database of S9
with the RTL unchanged, and routes it.

1 Cause
=======

A clock path of S9 through a port register, with the SPEF of the routed
database, shows where the 363 ps went:

::

     2    8.5   69.0   32.5   32.5 ^ clk (in)
     1    2.2   13.4   34.0  994.9 ^ delaybuf_30_clk/Y (BUFx24_ASAP7_75t_L)
     ...                           (seven delay buffers, 23 ps each)
     1    2.5   11.3   22.9 1156.1 ^ clkbuf_regs_0_clk/Y (BUFx24_ASAP7_75t_L)
     2   14.5   18.9   25.6 1181.7 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
    13   62.5   50.7   40.3 1222.1 ^ clkbuf_1_0_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
    12   11.3   20.7   67.0 1289.1 ^ clkbuf_leaf_26_clk_regs/Y (BUFx24_ASAP7_75t_L)

Of the 8,699 registers, 8,292 sit behind 116 clock gates, and the largest
gates drive 713, 520 and 333 registers spread across the whole slice
(192 x 62 um for ``u_lookup/u_s3_gate``). The tree builder gave each such gate
three buffer levels of its own, reached the gates through an H-tree of five
levels, and then delayed the 407 ungated registers by seven delay buffers
(175 ps) to match. Every register paid for the deepest gate.

2 Experiments at the clock tree
===============================

Each experiment ran the clock-tree stage of the flow on S9's placed database
(4 threads), and its latencies were read at SS with placement parasitics. The
figures are the registers' latency at SS (the clock port driven by the SDC's
BUFx2) and the flow's own figures after its repair.

===== ============================================== ============ ============= ==========
Run   Tree                                           All (mean)   Port (range)  Buffers
===== ============================================== ============ ============= ==========
CE0   tree builder, as S9                            366.4        339 to 395    1,658
CE1   gates copied for 32 registers in 40 um         314.1        307 to 351    2,136
CE2   CE1 and gate clusters of 16 in 50 um           305.5        288 to 329    2,007
CE4   own tree, ICGx5 gates, BUFx12f leaves          226.9        192 to 236
CE5   CE4 with BUFx4 leaves, regions over 80 um      226.9        207 to 255
CE6   CE5 with the SRAMs on leaf buffers             241.7        214 to 253
===== ============================================== ============ ============= ==========

The tree builder's H-tree keeps its levels however the gates are grouped, so
the tree is built by ``flow/sf_slice/cts_pre.tcl`` and the tree builder is
left only the clock port's net (``CTS_ARGS = -clk_nets clk``), whose one sink
is the root buffer. The script copies each clock gate for every group of at
most 24 of its registers within 30 um and places the copy among them
(ICGx5, about 20 fF), groups the ungated registers under BUFx4 leaves and the
two SRAMs of each pin channel under a BUFx12f, and drives every gate and leaf
from region buffers (40 pins within 80 um), eight trunk buffers and a root
buffer beside the clock pin. Every register is then four cells from the pin.
With the SRAMs on the tree builder's leaf nets, as in S9, they were clocked
about 120 ps after the registers that write them at FF and missed hold by
70 ps (CE5), so they hang on the tree at the registers' depth.

3 Route
=======

The first routing of this tree named each buffer's net like the buffer
(``clock_leaf_19``), and the SPEF reader took the net's nodes
(``clock_leaf_19:141``) for pins of that instance and dropped them
(``STA-1652 ... pin clock_leaf_19:141 not found``), so the clock nets lost
most of their resistance and the tree read 123 to 179 ps. The buffers were
renamed (``clock_leaf_buffer_19``) and the run repeated from the clock tree.
Its detailed routing ended clean after six iterations in about 25 minutes
(8 threads), against 1 h 44 min for S9:

::

  [INFO DRT-0195] Start 0th optimization iteration.
  [INFO DRT-0199]   Number of violations = 18411.
  [INFO DRT-0195] Start 6th stubborn tiles iteration.
  [INFO DRT-0199]   Number of violations = 0.

The table gives the routed slice against S9, at SS for setup and latency and
at FF for hold, from the flow's final report and the SPEF of each database.

=============================== ============== ==============
Item                            S9             S10
=============================== ============== ==============
Register latency, mean          363 ps         255 ps
Register latency, range         334 to 397 ps  218 to 289 ps
Input-port registers            339 to 395 ps  229 to 273 ps
Within 20 ps of their mean      (not counted)  1,319 of 1,324
Setup WNS, TNS                  -45.5, -3.2 ns -58.9, -2.8 ns
Setup endpoints                 221            166
Hold WNS                        -1.4 ps        -23.5 ps (55)
Cells, utilization              40,292, 61.3%  40,095, 60.5%
=============================== ============== ==============

The mean latency misses the plan's 200 ps by 55 ps. The trunk stage takes
about 110 ps, mostly on its wire of about 100 um to its region buffers, so
the next step is repeaters on the trunks or more trunks.

The hold misses are SRAM write-data pins, whose clock the routed tree
delivers 68 ps after their registers' at FF (the SRAM needs 50 ps of hold).
The setup misses are the lookup's S2 to S3 paths, as in S9: a high-fanout
select from ``s2_from_s4`` through three buffer levels, with 45 to 67 ps of
wire on each, into the track candidates.

4 ECO
=====

``make slice-eco`` (``flow/sf_slice/eco.tcl``) reads the routed database
with its SPEF at each corner and swaps Vt flavours on the setup paths, with a
5 ps margin. ASAP7 gives every drive strength of a function one footprint, so
a swap can pick a wider cell, as it did on S10's worst path (AND3x1 to
AND3x2); such a cell is put back at its own width in the fastest flavour and
held there, and the swaps run again. 302 cells changed flavour, none changed
width (checked cell by cell against the base database), so the routing
stands.

The script's second part, hold and slew repair by buffers with the changed
nets routed again, stopped twice in detailed routing:

::

  [ERROR DRT-1231] Pin u_ingress/u_in0/g_entry\[5\].data\[29\]$_DFF_P_/D does not have access point
  [ERROR DRT-1231] Pin u_pending/valid\[2\]$_SDFF_PP0_/SE does not have access point

The first time only the nets of the 181 new cells were routed again; the
second time the nets of every cell within 1 um of them as well (6,990 nets),
and detailed routing reached 1,287 violations before it stopped. That part is
switched off in the script (``eco_buffers``) until its routing recovers from
a pin without access, so the 55 SRAM write-data hold misses stay. A trial
copy of the script (not committed) padded the new cells by a site on each
side and, after each stop, took the wires off every net within 1.5 um of a
pin without access points and routed again. The second attempt stopped on
the same D pin, with 2,136 pins then reported without access, so the cause
is where the new buffer stands, not the neighbours' wires; the trial was
stopped. Checking pin access before routing and moving the cell that blocks
it is the next step.

The first two databases of the ECO were unusable. In the first (S10e),
the global router's incremental session, which the swaps need to run at
all, took the wires off the 901 nets of the swapped cells, which sign-off's
lvs and parasitics checks found (``901 of 41394 nets open``). The second
(S10f) had the swaps written into a copy of the routed DEF, which kept every
wire, but the database read back from it timed the SRAM pins' nets with no
wire delay (0.0 ps into ``wd_in[17]``) and gave +54.4 ps setup and -78.5 ps
hold.

The ECO now runs in two sessions (S10g). ``eco.tcl`` chooses the swaps as
before and lists each cell with its base and new master in
``6_eco_swaps.txt``, and its own database is discarded.
``flow/sf_slice/eco_apply.tcl`` then reads the routed base in a fresh
session, with neither the resizer nor the global router loaded, and makes
every swap with odb's ``swapMaster``. It stops on a new master of another
size or with other pin names, on a pin that changes net, and on a net whose
detailed wire is missing or differs in length or entry count afterwards:

::

  [INFO FLW-0967] ECO: 302 swaps listed in 6_eco_swaps.txt.
  [INFO FLW-0978] ECO: 302 swaps made, wires of 41341 nets unchanged.

The 302 swaps are 173 RVT and 129 LVT cells to SLVT, three of them held at
their own width. The SPEF that the final report extracts from this database
differs from the base's only in the names of the 302 masters, so the SRAM
pin nets keep their wire delay. The five setup misses left are clock-gating
checks from the ``in0_valid`` port to the enables of entry 6's clock gates
(``u_ingress/u_in0/g_entry[6].u_gate.u_icg*/ENA``), which no swap reached;
sign-off reads the same path at +1.9 ps.

Each check of ``eco_apply.tcl`` was seen to fail once on a bad input: a
swap from AND3x1 to AND3x2 (``FLW-0973``), a wire destroyed after the swaps
(``FLW-0976``) and one replaced by an empty wire (``FLW-0977``).

The table gives the flow's final report of each database (SPEF extracted
from it, SS for setup and FF for hold).

=============================== ============== ============== ==============
Item                            S10            S10e           S10g
=============================== ============== ============== ==============
Setup WNS, TNS                  -58.9, -2.8 ns +8.6 ps, 0     -2.4, -6.6 ps
Setup endpoints                 166            0              5
Hold WNS (endpoints)            -23.5 ps (55)  -23.3 ps (63)  -23.5 ps (55)
SLVT share                      1.2%           2.0%           2.0%
Nets open at sign-off lvs       0              901            0
=============================== ============== ============== ==============

5 Sign-off
==========

``signoff run signoff/sf_slice.toml`` on the routed base of S10 (commit
5d43e2e's configuration with ``-D final=...base``, since made the default)
ended with 26 checks passing, slack and clocks open on their pending rows,
and record failing until ``--record`` renewed the figures:

::

  PASS  electrical   13 of 13 items passed
  OPEN  slack        33 of 36 items passed
        fail setup/func/SS: -0.05887 ns (at least 0), u_lookup/s4_way[0]$_DFF_P_/QN to u_lookup/s3_presence[9]$_DFF_P_/D; 161 of 19145 endpoints miss
        fail hold/func/FF: -0.023486 ns (at least 0), u_tags/pending_word[96]$_SDFF_PP0_/QN to u_tags/g_bank[0].g_sram[2].u_sram/u_ram/wd_in[96]; 55 of 19145 endpoints miss
  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  OPEN  clocks       8 of 10 items passed
        fail slew/func/TT: 66.457 ps (at most 60), u_pending/g_entry[6].entry_vector[6]$_DFF_P_/CLK; 44 of 8699 pins over
  PASS  drc          3 of 3 items passed

The port-skew item of clocks passes with the new tree. Against S9's
sign-off, electrical (169 slew pins) now passes, and hold moved from the
input ports (-0.6 ps) to the SRAM write-data pins (-23.5 ps).

The ECO database of S10g was judged with ``-D final=`` set to the eco
results, in two partial runs (``--only slack,lvs,parasitics,routing`` and
``--only electrical,clocks,placement,drc,equiv``). Setup now passes in both
modes at every corner, at +1.9 ps on the ``in0_valid`` clock-gating path at
SS, and the rest matches the base:

::

  PASS  lvs          7 of 7 items passed
  PASS  parasitics   3 of 3 items passed
  OPEN  slack        34 of 36 items passed
        fail hold/func/FF: -0.023486 ns (at least 0), u_tags/pending_word[96]$_SDFF_PP0_/QN to u_tags/g_bank[0].g_sram[2].u_sram/u_ram/wd_in[96]; 55 of 19145 endpoints miss
        fail hold/shift/FF: -0.023486 ns (at least 0), ...; 55 of 19145 endpoints miss
  PASS  routing      6 of 6 items passed
  PASS  placement    4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  electrical   13 of 13 items passed
  OPEN  clocks       8 of 10 items passed
        fail slew/func/TT: 66.457 ps (at most 60), u_pending/g_entry[6].entry_vector[6]$_DFF_P_/CLK; 44 of 8699 pins over
  PASS  drc          3 of 3 items passed

The drc run covered 68 of the die's 336 windows. Bench, gatesim, power,
ir and the other checks were not run on this database, and the slice's
final database, views and pending rows are still those of the routed base.

6 Next
======

- Clock: repeaters on the trunks, or more trunks, to bring the mean to 200 ps;
  gate copies of fewer registers where the slew at TT exceeds 60 ps; the
  SRAM leaf buffers one level earlier, which also removes the SRAM hold
  misses.
- ECO: buffer insertion that checks pin access before routing, and the
  slice's final database, views and sign-off moved to the ECO variant.
- Setup: the ``s2_from_s4`` select fans out through three buffer levels with
  45 to 67 ps of wire each; its buffering is the place to look.
