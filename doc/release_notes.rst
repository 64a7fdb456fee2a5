.. ==========================================================================
.. release_notes.rst: what release 1.0 holds, its figures and what is open
.. ==========================================================================

==========================
Jawfish-SF release 1.0
==========================

Release 1.0 is the snoop filter cluster ``sf_cluster`` as the commit
tagged ``v1.0`` builds it: eight hardened slices ``sf_slice``, the two
mesh-stop ports, the AHB-Lite configuration slave and the droop and thermal
sensor's black box, on ASAP7 for 1.067 GHz at SS, 0.63 V, 100 C.

**It is not signed off.** The sign-off command's verdict on the release
build is not SIGNOFF PASS at either level; every open item is listed below
with its figure, and in ``signoff/pending``.

1 How it was built
==================

The tag ``v1.0`` stands on commit 690e0a9 of branch ``release-1.0``:
commit 752caee with one fix to the views script. A clone of 752caee with an
empty build folder was built by ``make`` (8 threads a stage), the clone was
moved to 690e0a9 when the cluster's views stopped on FLW-0947 (no flow
stage depends on that script), and both levels were signed off in it with
``--release`` and, in runs of their own, with ``--record``; the own checks
were run by ``make own-checks``. The record ``runs/release_1.0.rst`` gives
every step, including the points where the run was stopped and resumed.

The main branch has moved on since: the fixes listed in section 5 are
measured but not part of this build.

2 What the release holds
========================

``make`` writes the hand-off folder ``build/handoff`` from the final
databases:

- ``sf_cluster/``: the merged GDS (the slices' layout inside; the SRAMs'
  and the sensor's cells empty, their layouts come from their own
  suppliers), the final netlist, the abstract LEF, Liberty views at SS, TT
  and FF, SPEF at SS and FF from sign-off's extraction, and the SDC of the
  functional and scan-shift modes;
- ``sf_slice/``: the slice's abstract LEF, Liberty views at SS, TT and FF
  and its two SDC files;
- ``droop_sensor/``: the sensor's LEF, Liberty views at SS, TT and FF, its
  simulation model and stimulus;
- ``integration.rst`` (the chip team's datasheet) and
  ``slice_budgets.rst`` (the slice's port budgets).

3 Figures
=========

From the release run's sign-off at SS unless named (slice S17e, cluster
C12e); ``runs/signoff.csv`` holds the recorded figures.

=================================== ======================== ========================
Item                                Slice (S17e)             Cluster (C12e)
=================================== ======================== ========================
Verdict                             SIGNOFF FAIL, 27 pass    SIGNOFF FAIL, 18 pass  
Setup / hold, every mode and corner +4.32 ps / +5.09 ps      -4.3 ps on 4 endpoints /
                                                             +6.8 ps
Slew over 320 ps at SS              5 pins, up to 322.1 ps   6 pins, up to 361.6 ps
Routing markers                     9                        1
LVS, DRC, equivalence               pass                     pass                    
Cells                               46,953 routed            52,613 by sign-off's
                                                             count; 72,769 routed
Power (TT)                          70.7 mW                  not judged (workload)
Workload accepts per 1,000 cycles   --                       1,999 (required 2,000)
=================================== ======================== ========================

Flat timing of both levels (``make flat-timing``): functional SS setup
-4.3 ps on the same 4 endpoints as sign-off, functional FF clean, scan
shift met with 2 endpoints untimed; hold into the slices at least
+10.1 ps at FF. The alarm wire to every slice meets with at least
150.4 ps of setup slack; the keep-out holds no cell and only the grid; all
36 scan chains shift.

4 Open items
============

Each has a row in ``signoff/pending`` with its figure and run.

- Cluster setup: -4.3 ps on 4 endpoints from ``ahb_haddr`` into
  ``u_config/count_select``.
- Cluster slew: 6 south-edge AHB-Lite input pins up to 361.6 ps.
- Cluster routing: one M3 marker at the corner of the sensor keep-out.
- Cluster size: 52,613 cells against sign-off's ceiling of 48,000.
- Cluster throughput: the workload run reads 1,999 accepts per 1,000
  cycles against 2,000, and with it sign-off cannot judge the cluster's
  mutants, coverage, power and IR drop.
- Slice: 5 slew pins up to 322.1 ps and 9 spacing markers beside the clock
  trunks, both from the ECO stage of this build.
- The slice views committed for CI differ from the views that the release
  build wrote (sign-off's rebuilt check).
- The views' output arcs differ from the routed databases (check-views).
- IR drop at the estimated load (the project's check, since sign-off's
  needs the workload run): VDD 2.33% at the top against its 2.0% share,
  3.06% with the slice against 3%.

5 Fixed after the release build
===============================

On the main branch after 690e0a9, each measured on a copy of a routed
database, none yet through a build from a clean checkout:

- 9affc17: the ECO stage reads the wires back through a DEF with each
  wide segment as a rectangle, so the router keeps 72 nm from the slice's
  clock trunks. S16e3 (this stage on S16's routed base): SIGNOFF PASS,
  29 checks.
- 8e03357: port nets across a slice row keep two free M7 tracks on each
  side. On a copy of C10e, slew misses 5 to 1.
