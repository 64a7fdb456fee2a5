.. ==========================================================================
.. slice_budgets.rst: slice port budgets, written by scripts/slice_budgets.tcl
.. ==========================================================================

=====================================
Jawfish-SF slice port budgets
=====================================

The slice's constraints give the top a share of every boundary path, counted
from the mean arrival of the rising clock at the slice's registers. The timing
views publish that arrival as the earliest and latest insertion delay from the
slice's clock pin, and the mean lies between them.

The published insertion delay is given below in ps.

====== ======== ======== ========
Corner Earliest Latest   Midpoint
====== ======== ======== ========
SS        166.9    297.1    232.0
FF        107.5    216.7    162.1
====== ======== ======== ========

The periods are 937 ps in functional mode and 10000 ps in scan shift. Every
input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives 10 fF. An input delay is
the time from the mean clock arrival to the driver's input that the top may
take, and an output delay the time from the slice pin to the next mean
arrival that the top needs. The transition of an input is the one that the
driver gives into the pin at SS, which the top must not exceed. The
transition of an output is the slice's own into the load at SS. A range
spans the bits of a bus.

The budgets of every port are listed below in ps.

=============== === ==== ============== =============== ============ ===============
Port            Dir Bits Func max / min Shift max / min Pin cap (fF) Transition (ps)
=============== === ==== ============== =============== ============ ===============
``ack0_credit`` out 1    562 / 0        6000 / 0        --           88.7
``ack0_valid``  in  1    562 / 0        6000 / 0        4.6          38.5
``ack1_credit`` out 1    562 / 0        6000 / 0        --           65.3
``ack1_valid``  in  1    562 / 0        6000 / 0        5.9          47.0
``alarm``       in  1    562 / 0        6000 / 0        2.2          21.6
``cfg_bias``    in  1    562 / 0        6000 / 0        0.9          12.9
``clk``         in  1    -- / --        -- / --         2.6          24.3
``dac_credit``  in  1    562 / 0        6000 / 0        13.0         97.2
``dac_valid``   out 1    562 / 0        6000 / 0        --           94.7
``evt_backinv`` out 1    562 / 0        6000 / 0        --           63.8
``evt_lookup``  out 1    562 / 0        6000 / 0        --           63.4
``evt_miss``    out 1    562 / 0        6000 / 0        --           88.8
``evt_parity``  out 1    562 / 0        6000 / 0        --           75.1
``in0_credit``  out 1    562 / 0        6000 / 0        --           68.7
``in0_valid``   in  1    562 / 0        6000 / 0        2.9          26.8
``in1_credit``  out 1    562 / 0        6000 / 0        --           63.6
``in1_valid``   in  1    562 / 0        6000 / 0        8.9          68.5
``ready``       out 1    562 / 0        6000 / 0        --           64.5
``rsp_credit``  in  1    562 / 0        6000 / 0        0.8          12.2
``rsp_port``    out 1    562 / 0        6000 / 0        --           63.7
``rsp_valid``   out 1    562 / 0        6000 / 0        --           64.1
``rst_n``       in  1    562 / 0        6000 / 0        0.8          12.5
``scan_en``     in  1    562 / 0        6000 / 0        1.0          14.1
``snp_credit``  in  1    562 / 0        6000 / 0        3.3          29.3
``snp_valid``   out 1    562 / 0        6000 / 0        --           64.1
``test_mode``   in  1    562 / 0        6000 / 0        0.0          8.1
``ack0_flit``   in  48   562 / 0        6000 / 0        5.5          44.3
``ack1_flit``   in  48   562 / 0        6000 / 0        5.7          46.2
``dac_flit``    out 80   562 / 0        6000 / 0        --           165.8
``in0_flit``    in  80   562 / 0        6000 / 0        5.4          43.5
``in1_flit``    in  80   562 / 0        6000 / 0        4.3          36.0
``rsp_flit``    out 80   562 / 0        6000 / 0        --           90.3
``scan_in``     in  4    562 / 0        6000 / 0        0.9          13.2
``scan_out``    out 4    562 / 0        6000 / 0        --           142.3
``snp_flit``    out 80   562 / 0        6000 / 0        --           100.2
=============== === ==== ============== =============== ============ ===============
