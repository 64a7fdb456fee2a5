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
SS        283.8    418.4    351.1
FF        177.5    280.4    228.9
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
``ack0_credit`` out 1    562 / 0        6000 / 0        --           72.7
``ack0_valid``  in  1    562 / 0        6000 / 0        3.3          29.2
``ack1_credit`` out 1    562 / 0        6000 / 0        --           64.1
``ack1_valid``  in  1    562 / 0        6000 / 0        4.5          38.0
``alarm``       in  1    562 / 0        6000 / 0        2.9          26.4
``cfg_bias``    in  1    562 / 0        6000 / 0        0.8          12.5
``clk``         in  1    -- / --        -- / --         8.5          65.2
``dac_credit``  in  1    562 / 0        6000 / 0        11.2         84.6
``dac_valid``   out 1    562 / 0        6000 / 0        --           65.8
``evt_backinv`` out 1    562 / 0        6000 / 0        --           63.0
``evt_lookup``  out 1    562 / 0        6000 / 0        --           63.6
``evt_miss``    out 1    562 / 0        6000 / 0        --           62.9
``evt_parity``  out 1    562 / 0        6000 / 0        --           63.4
``in0_credit``  out 1    562 / 0        6000 / 0        --           64.1
``in0_valid``   in  1    562 / 0        6000 / 0        6.7          52.7
``in1_credit``  out 1    562 / 0        6000 / 0        --           64.6
``in1_valid``   in  1    562 / 0        6000 / 0        7.8          60.4
``ready``       out 1    562 / 0        6000 / 0        --           64.5
``rsp_credit``  in  1    562 / 0        6000 / 0        8.4          65.0
``rsp_port``    out 1    562 / 0        6000 / 0        --           63.0
``rsp_valid``   out 1    562 / 0        6000 / 0        --           80.1
``rst_n``       in  1    562 / 0        6000 / 0        0.7          11.9
``scan_en``     in  1    562 / 0        6000 / 0        0.8          12.5
``snp_credit``  in  1    562 / 0        6000 / 0        2.3          22.3
``snp_valid``   out 1    562 / 0        6000 / 0        --           64.0
``test_mode``   in  1    562 / 0        6000 / 0        0.0          8.1
``ack0_flit``   in  48   562 / 0        6000 / 0        2.8          25.6
``ack1_flit``   in  48   562 / 0        6000 / 0        1.6          18.0
``dac_flit``    out 80   562 / 0        6000 / 0        --           158.6
``in0_flit``    in  80   562 / 0        6000 / 0        6.2          49.1
``in1_flit``    in  80   562 / 0        6000 / 0        3.9          33.2
``rsp_flit``    out 80   562 / 0        6000 / 0        --           96.4
``scan_in``     in  4    562 / 0        6000 / 0        0.9          13.1
``scan_out``    out 4    562 / 0        6000 / 0        --           137.7
``snp_flit``    out 80   562 / 0        6000 / 0        --           84.0
=============== === ==== ============== =============== ============ ===============
