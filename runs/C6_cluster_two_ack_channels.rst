.. ==========================================================================
.. C6_cluster_two_ack_channels.rst: the cluster with two ack channels a port
.. ==========================================================================

=====================================
Cluster with two ack channels (C6)
=====================================

Run C6 takes the cluster from synthesis to detailed routing with the RTL of
commit c07a4f5 (two ack channels for each mesh port, review case SR-18),
against the committed views of the ECO'd slice of run S12 (``views/sf_slice``,
unchanged by the slew ECO of record S12), on 8 threads. Three changes to the
flow came with it (commit dc76197):

- the pins of the new channels, 658 on each mesh edge at two M4 tracks;
- a buffer of its own at the head of the register branch of the clock tree,
  since in C5 the slices' registers ran 46 ps behind the top's at SS in flat
  timing, about one buffer's delay;
- routing blockages on M2 to M6 outside the spine, so that the scan and
  AHB-Lite nets from the south edge cross a slice on M7. In C5 the router
  took them along the south margin and up a channel between slices on M2
  and M3, up to 363 um of thin metal (``scan_in[20]``: 190 um of M2 and
  164 um of M3), which gave their pins up to 1.43 ns of slew and the AHB-Lite
  inputs 100 ps of setup miss.

1 Global routing
================

The first attempt blocked the south and north margins as well, and global
routing ended in overflow:

::

  Total          8274146       1903356           23.00%            11 /  6 / 9846
  [ERROR GRT-0116] Global routing finished with congestion.

The congestion report named only the port nets, each with a horizontal
segment inside a lower slice or its margin where no horizontal layer is
free (``capacity:0 usage:1``). Pins that stand under one of a slice's M7
supply straps have no free M7 track above them and must step sideways to
the next one, which only a horizontal layer in the margin allows. The
second attempt (commit after dc76197) blocks M2 to M6 only in the channels
and beside the slice rows, found from the placed slices, and keeps the
margins open for those steps. It routed with no overflow:

::

  Total          9423311       1893775           20.10%             0 /  0 /  0
