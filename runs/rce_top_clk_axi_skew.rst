Top: clk_axi skew
=================

The specification limits flat skew to 100 ps for every clock. On the top signed off at 220e39f the
452 ``clk_axi`` flops spread over 103.5 ps at SS, and the clock check passed because it judged skew on
``clk`` alone. The check now judges every clock, and failed on that layout::

    MISS  func slow skew: 103.5 ps over the clk_axi registers, limit 100.0
    FAIL func slow: 1 clock targets missed

Cause
-----

The arrivals were split in two groups. Below the divider's gate the tree builder balanced one net
whose sinks were both flops (184, the AXI data and address registers and the context enables) and
the clock gates of the AXI registers with load enables. A flop behind such a gate comes after the
gate's own delay and the tree behind it, so the 268 gated flops arrived about 80 ps after the
ungated ones::

    clk_axi arrival midpoints by percentile: 0%=427.2, 25%=435.1, 50%=496.0, 75%=507.0, 100%=530.7
         427.2 u_axi_regs.axi_rdata[10]$_DFFE_PP_/CLK
         530.7 u_axi_regs.op_base[16]$_DFFE_PP_/CLK

Fix
---

The H-tree script gives the divider's output two roots, ``clk_axi_registers`` for the ungated loads
and ``clk_axi_gates`` for the gates, each a BUFx16f beside the divider. After the local trees are
built, the faster root takes BUFx4 delay cells until its mean flop arrival meets the slower one's,
and only then is the whole divider branch balanced against the column roots as before. Nothing on
the ``clk`` side changed. The clock tree stage printed::

    htree: clk_axi_gates_buffer mean 444.3 ps after 0 delay buffers (clk_axi target 444.3 ps)
    htree: clk_axi_registers_buffer mean 449.0 ps after 3 delay buffers (clk_axi target 444.3 ps)
    htree: clk_divider_buffer mean 508.9 ps after 1 delay buffers

Result
------

``make clock-check`` and ``make flat-timing`` on the routed top of commit 6a47b50 (with the slice of
the same commit), function mode, extracted:

==============================  ============  ============
figure (SS)                     220e39f       6a47b50
==============================  ============  ============
``clk_axi`` skew                103.5 ps      36.0 ps
``clk_axi`` insertion           574.6 ps      533.8 ps
``clk`` skew                    54.5 ps       61.8 ps
``clk`` insertion               544.7 ps      543.4 ps
tap arrival spread              1.9 ps        4.9 ps
flat setup, func SS             +91.7 ps      +68.3 ps
flat hold, func FF              +2.4 ps       +2.6 ps
==============================  ============  ============

At TT and FF the ``clk_axi`` skew is 25.2 and 20.1 ps. The ``clk`` figures moved with the rest of the
top, whose slice outline, chains and RTL changed in the same commits, and the ``clk`` insertion stays
inside the 595 ps limit. The layout had not been through the whole sign-off command when this was
written; the release run gives its figures.
