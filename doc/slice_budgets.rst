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
SS        171.2    287.1    229.1
FF        120.6    204.3    162.4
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
``ack0_credit`` out 1    562 / 0        6000 / 0        --           71.6
``ack0_valid``  in  1    562 / 0        6000 / 0        3.7          31.8
``ack1_credit`` out 1    562 / 0        6000 / 0        --           63.7
``ack1_valid``  in  1    562 / 0        6000 / 0        4.1          34.7
``alarm``       in  1    562 / 0        6000 / 0        1.8          18.9
``cfg_bias``    in  1    562 / 0        6000 / 0        0.8          12.4
``clk``         in  1    -- / --        -- / --         2.5          24.0
``dac_credit``  in  1    562 / 0        6000 / 0        4.4          36.6
``dac_valid``   out 1    562 / 0        6000 / 0        --           66.6
``evt_backinv`` out 1    562 / 0        6000 / 0        --           63.2
``evt_lookup``  out 1    562 / 0        6000 / 0        --           63.6
``evt_miss``    out 1    562 / 0        6000 / 0        --           62.7
``evt_parity``  out 1    562 / 0        6000 / 0        --           63.2
``in0_credit``  out 1    562 / 0        6000 / 0        --           63.5
``in0_valid``   in  1    562 / 0        6000 / 0        5.3          43.4
``in1_credit``  out 1    562 / 0        6000 / 0        --           64.5
``in1_valid``   in  1    562 / 0        6000 / 0        6.3          50.2
``ready``       out 1    562 / 0        6000 / 0        --           64.2
``rsp_credit``  in  1    562 / 0        6000 / 0        7.8          60.9
``rsp_port``    out 1    562 / 0        6000 / 0        --           62.8
``rsp_valid``   out 1    562 / 0        6000 / 0        --           80.3
``rst_n``       in  1    562 / 0        6000 / 0        0.8          12.4
``scan_en``     in  1    562 / 0        6000 / 0        0.8          12.5
``snp_credit``  in  1    562 / 0        6000 / 0        1.4          16.3
``snp_valid``   out 1    562 / 0        6000 / 0        --           63.2
``test_mode``   in  1    562 / 0        6000 / 0        0.0          8.1
``ack0_flit``   in  48   562 / 0        6000 / 0        2.3          22.4
``ack1_flit``   in  48   562 / 0        6000 / 0        1.6          18.1
``dac_flit``    out 80   562 / 0        6000 / 0        --           158.6
``in0_flit``    in  80   562 / 0        6000 / 0        5.0          41.3
``in1_flit``    in  80   562 / 0        6000 / 0        4.1          34.7
``rsp_flit``    out 80   562 / 0        6000 / 0        --           98.4
``scan_in``     in  4    562 / 0        6000 / 0        0.9          13.4
``scan_out``    out 4    562 / 0        6000 / 0        --           131.0
``snp_flit``    out 80   562 / 0        6000 / 0        --           92.0
=============== === ==== ============== =============== ============ ===============
