.. ==========================================================================
.. C3_views_and_alarm.rst: sensor alarm timing and the views of S9 and C3
.. ==========================================================================

=====================================
Alarm bound and timing views (S9, C3)
=====================================

1 Alarm bound
=============

Every session on the cluster warns about the SDC's bound from the sensor's
alarm:

::

  [WARNING STA-1554] .../sf_cluster_func.sdc line 116, 'u_sensor/alarm' is not a valid start point.

The warning was read as the bound being dropped. It is not. OpenSTA gives it
for every ``-from`` pin that is neither an input port nor a clock pin (a
flop's ``QN`` draws it too), and still starts the path delay at the pin and
breaks the paths through it. The final report of C3 and sign-off's SS report
both time the routed alarm wire against 300 ps. What the view lacked was a
driver: with no arc the pin was an ideal source, with no transition and no
load delay.

The sensor's views now give the alarm an arc from the droop threshold, with
the code outputs' driver and no intrinsic delay. A session on sign-off's
netlist and SS parasitics of C3 (``report_checks -from u_sensor/alarm``)
gave the figures below.

=================== ============ ============
Figure              Before       After
=================== ============ ============
Slew at the pin     0.0 ps       23.2 ps
Arrival at SETN     18.4 ps      26.3 ps
Slack against 300   295.2 ps     287.0 ps
Threshold paths     none         none (broken by the bound)
=================== ============ ============

The warning stays, since no view can make an output pin a clock pin.

2 Timing views against the databases
====================================

``make check-views`` times each routed database in the session that writes
its views and compares every figure of the view. On S9 and C3 it gave the
worst errors below.

=========== ======== ========== ======== ======== ======== ============
Level       Corner   Pin cap    Clock    Setup    Hold     Outputs
=========== ======== ========== ======== ======== ======== ============
sf_slice    SS       0.000 fF   0.0 ps   0.0 ps   0.0 ps   44.3 ps
sf_slice    FF       0.000 fF   0.0 ps   0.0 ps   0.0 ps   23.7 ps
sf_cluster  SS       0.000 fF   84.4 ps  rst_n    0.0 ps   143.9 ps
sf_cluster  FF       0.000 fF   37.0 ps  rst_n    0.0 ps   74.3 ps
=========== ======== ========== ======== ======== ======== ============

Capacitances, setup and hold match exactly once derates and uncertainty are
left out, as the writer leaves them out. The clock-to-output arcs do not
match the latest arrival at the constraints' load either with or without
derates, and at FF the earliest arrival lies up to 46.2 ps (slice) and
85.4 ps (cluster) before the arc that the level above times hold with. The
cluster's view gives ``rst_n`` a setup arc (-411.8 ps at SS) for its 937 ps
bound. Both levels stand in ``signoff/pending``.

The slice was read from the copy of S9's results and its committed views,
and the cluster from C3's base results and views. The TT figures and the
faults (a wrong capacitance, the SS view read at FF) are in
``build/checks``. Why the writer's output arcs differ has not been found.
