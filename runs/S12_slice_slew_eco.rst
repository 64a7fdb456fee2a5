.. ==========================================================================
.. S12_slice_slew_eco.rst: slew repair on the routed slice by ECO
.. ==========================================================================

===================================
Slice slew ECO (S12e2 to S12e4)
===================================

After its Vt swaps, the routed slice of run S12 (S12e) failed sign-off's
electrical check alone: 13 pins over the 320 ps slew limit at SS, up to
329.5 ps, and 2 at FF at 320.2 ps. The 13 SS pins are loads of one select
net in the ingress, ``u_ingress/u_in1/net9484``, 57 loads over 39 um driven
by a BUFx5 in SLVT already. The swaps keep every wire, so no swap could fix
it. ``flow/sf_slice/eco_repair.tcl`` now follows the swaps in the ECO stage:
it repairs the driver of every net with a pin within a margin of the limit,
legalizes the changed cells with every other cell locked, takes the wires
off their nets and those of the cells within 1 um, and routes again.

1 Attempts
==========

Each attempt ran the whole ECO stage (``make slice-eco``, 8 threads, about
20 minutes, 14 of them in detailed routing). In every one the router stopped
once on a pin of an untouched net (``DRT-1231``), and routed clean after that
net lost its wires too:

::

  [ERROR DRT-1231] Pin u_ingress/u_in0/g_entry\[5\].data\[29\]$_DFF_P_/D does not have access point
  [INFO FLW-0999] ECO repair: attempt 1 stopped on DRT-1231, 1 more nets lose their wires.

S12e2 widened each driver until its pins fell 5% below the limit on the
base's extraction: BUFx5 to BUFx8 on the ingress net, BUFx6f to BUFx16f on
``u_lookup/net9324`` (28 loads over 58 um) and BUFx5 to BUFx6f on a net of
the other ingress. Sign-off passed SS, but ``u_lookup/net9324``, routed
again, read 327.5 ps at FF on 5 pins, where the flow's own extraction read
about 301 ps. Its slew is set by the wire, not by the driver.

S12e3 took a 10% margin and, on nets spread over more than 30 um, gave the
farther half of the loads to a copy of the driver fed from the driver's
input. Six nets were changed, and the input nets of the copies were routed
again. One of them, ``u_lookup/net9325``, lies on the lookup's S2 to S3 paths
and came back with 50 ps of wire delay: setup -13.3 ps on 3 endpoints.

S12e4 (the committed script) keeps the 5% margin and hangs a buffer on the
output net of a spread net, near the farther half of its loads, so that
input nets keep their wires. Three nets were changed and 204 nets routed
again.

S12e5 also routed again the clock nets with a non-default rule that pass
within 5 um of a changed cell (three of them), to clear the spacing markers
of section 2. The three clock nets came back on new tracks, and the skew
moved: setup -10.7 ps on 68 endpoints and hold -7.0 ps on 55. That change
was taken back.

==========  =========  ==========  ==========  ======================================
Run         Cells      Setup (ps)  Hold (ps)   Slew at sign-off
==========  =========  ==========  ==========  ======================================
S12e        48,590     +4.7        +3.6        SS 13 pins up to 329.5; FF 2 at 320.2
S12e2       48,590     +2.6        +3.1        SS pass; FF 5 pins up to 327.5
S12e3       48,595     -13.3       +3.0        not run
S12e4       48,593     +3.6        +3.0        pass at SS, TT and FF
S12e5       48,593     -10.7       -7.0        not run
==========  =========  ==========  ==========  ======================================

Setup and hold are the flow's figures at SS and FF after the final
extraction. The slice's views did not change in any attempt, since every
changed cell lies inside the slice.

2 Sign-off of S12e4
===================

``signoff run signoff/sf_slice.toml -j 8`` on the database of S12e4 passed
electrical at every corner and mode, and with it slack (36 items), clocks,
power, ir, bench, coverage, lvs, equiv, macros and the rest that had run
when it was stopped for the next attempt. Routing failed on 8 spacing
markers that the ECO made:

::

  FAIL  routing      5 of 7 items passed, 1756 s
        fail rules/Metal_Spacing/M4: 7 in .../routing/violations.txt: clock_root_0 and
        u_ingress/u_in0/net9501 at 32.739 13.716 um, clock_trunk_0 and
        u_ingress/u_in0/g_entry[6].u_gate.gated_clk_part3 at 26.577 13.428 um, ...
        fail rules/Metal_Spacing/M5: 1 in .../routing/violations.txt: clock_trunk_7 and net11080

Each marker pairs a net that the ECO routed again with a clock net that it
kept, whose wires are wide by the clock's non-default rule. The router's own
check read 0 violations, so it kept those wide wires as if they had the
default width. Routing the clock nets again (S12e5) costs their skew, so the
next attempt is to keep new wires away from them: route again only what must
be, or give the router the clock's rule for the kept wires.

3 S12e6: ECO wires kept clear of the clock
==========================================

eco_repair.tcl (commit 8acb000) gives every net that it routes again the
non-default rule eco_clearance, 72 nm from all metal on M4 to M6, while the
router runs, and takes it off afterwards. Clock nets, found by a CLK pin
among their loads, are left out of the neighbours whose wires are ripped up,
so they keep their tracks and their skew.

==========  =========  ==========  ==========  ======================
Run         Cells      Setup (ps)  Hold (ps)   Routing markers (DRT)
==========  =========  ==========  ==========  ======================
S12e4       48,593     +3.6        +3.0        0 (sign-off: 8)
S12e6       48,593     +2.9        +3.0        0
==========  =========  ==========  ==========  ======================

The views in views/sf_slice were written from S12e6 with the abstract that
obstructs M1 to M6 over the whole outline (commit 8acb000). A sign-off run
with --record on S12e6 had passed lock, design, bench, slack (36 of 36),
electrical, ir and coverage when the machine running it was replaced, before
routing and drc reported. Its database went with the machine, so S12e6 has
no full sign-off. The next slice run (S14) is made by the committed flow,
which since commit 1348d47 also reorders the scan chains after the clock
tree.
