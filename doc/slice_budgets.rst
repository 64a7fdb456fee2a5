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
SS        166.8    273.7    220.3
FF        114.5    188.3    151.4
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
``ack0_credit`` out 1    562 / 0        6000 / 0        --           71.3
``ack0_valid``  in  1    562 / 0        6000 / 0        3.0          27.5
``ack1_credit`` out 1    562 / 0        6000 / 0        --           63.9
``ack1_valid``  in  1    562 / 0        6000 / 0        5.2          42.7
``alarm``       in  1    562 / 0        6000 / 0        1.7          18.6
``cfg_bias``    in  1    562 / 0        6000 / 0        0.8          12.5
``clk``         in  1    -- / --        -- / --         2.5          24.1
``dac_credit``  in  1    562 / 0        6000 / 0        4.6          38.4
``dac_valid``   out 1    562 / 0        6000 / 0        --           66.5
``evt_backinv`` out 1    562 / 0        6000 / 0        --           62.8
``evt_lookup``  out 1    562 / 0        6000 / 0        --           63.1
``evt_miss``    out 1    562 / 0        6000 / 0        --           62.7
``evt_parity``  out 1    562 / 0        6000 / 0        --           63.4
``in0_credit``  out 1    562 / 0        6000 / 0        --           63.4
``in0_valid``   in  1    562 / 0        6000 / 0        6.1          48.6
``in1_credit``  out 1    562 / 0        6000 / 0        --           64.6
``in1_valid``   in  1    562 / 0        6000 / 0        6.7          52.7
``ready``       out 1    562 / 0        6000 / 0        --           64.7
``rsp_credit``  in  1    562 / 0        6000 / 0        7.4          57.9
``rsp_port``    out 1    562 / 0        6000 / 0        --           62.6
``rsp_valid``   out 1    562 / 0        6000 / 0        --           80.0
``rst_n``       in  1    562 / 0        6000 / 0        0.8          12.5
``scan_en``     in  1    562 / 0        6000 / 0        0.7          11.7
``snp_credit``  in  1    562 / 0        6000 / 0        1.5          17.3
``snp_valid``   out 1    562 / 0        6000 / 0        --           63.8
``test_mode``   in  1    562 / 0        6000 / 0        0.0          8.1
``ack0_flit``   in  48   562 / 0        6000 / 0        2.4          23.1
``ack1_flit``   in  48   562 / 0        6000 / 0        1.6          17.9
``dac_flit``    out 80   562 / 0        6000 / 0        --           161.5
``in0_flit``    in  80   562 / 0        6000 / 0        5.6          44.9
``in1_flit``    in  80   562 / 0        6000 / 0        3.6          31.5
``rsp_flit``    out 80   562 / 0        6000 / 0        --           97.2
``scan_in``     in  4    562 / 0        6000 / 0        0.9          12.9
``scan_out``    out 4    562 / 0        6000 / 0        --           176.6
``snp_flit``    out 80   562 / 0        6000 / 0        --           85.5
=============== === ==== ============== =============== ============ ===============
