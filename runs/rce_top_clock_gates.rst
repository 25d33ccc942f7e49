Top: clock gates of the spine and their trees
=============================================

``make clock-tree-report`` on the release 1.0 top read 323 gates on ``clk`` with 5.7 flops each on
average, and 78 on ``clk_axi`` with 3.4. The local trees give every gated net a BUFx12f root, so
401 BUFx12f cells sat behind gates, and the spine's free-running ``clk`` net charged 2,130 fF a
cycle, 374 fF of it the gates' clock pins. With the ungated groups now gated (run record "Spine:
registers with load enables and no clock gate"), synthesis at its own gate size would have made 508
gates. Four layouts, each taken to the routed top and judged by ``make clock-check`` and ``make
flat-timing``, set the gate size and the gates' places.

Gates of up to 64 registers
---------------------------

With the slice's limit of 64 registers a gate, synthesis made 137 gates, and the clock check
failed::

    MISS  func slow skew: 104.9 ps over the clk registers, limit 100.0
         402.9 g_column[0].u_station.hdr_data_out[61]$_DFFE_PP_/CLK
         507.8 g_column[3].u_merge.res_data_out[57]$_DFFE_PP_/CLK

The H-tree script balances the mean arrival of each column root, but the tree builder builds each
gated net alone and does not balance them against each other. A gate of 64 result bits spread over
a column got a deep tree, and a copy of a gate with a few registers a shallow one, so the spread
grew with the gates' size. Flat hold at FF also fell to +1.6 ps, below release 1.0's +2.6 ps,
because the tree and routed repairs padded hold only to a margin of -0.1 ps.

Gates of up to 16 registers and a hold margin
---------------------------------------------

The spine's gates were limited to 16 registers, which synthesis met with 236 gates, about as many
registers a gate as the column trees' leaves drive. Both repairs got a hold margin. At 6 ps the
hold buffers took 7.63% of the top's cell area, against the 8% limit, so the margin is 3 ps. With
the slice's lower core (run record "Slice: larger clock gates and a lower core") the clock check
failed again, this time on ``clk_axi``::

    MISS  func slow skew: 102.2 ps over the clk_axi registers, limit 100.0
         537.7 u_axi_regs.count_select[2]$_DFFE_PP_/CLK

The counter select's gate stood at x = 122.5 um, near the logic of its enable, while its four
registers were at x = 283 um, so its tree was three BUFx12f deep.

Gates at their registers
------------------------

The H-tree script now moves every spine gate to the middle of its registers before the local trees
are built (copies of a gate already went there). Detailed placement legalises them with the tree
buffers.

=========================================  ==========  ===========  ===========  ===========
routed top, SS unless noted                1.0         64 a gate    16 a gate    at registers
=========================================  ==========  ===========  ===========  ===========
commit                                     9bf1a38     scratch      scratch      549b26e
clock gates (level shares, copies in)      402         --           270          271
``clk`` flat skew                          61.8 ps     104.9 ps     61.3 ps      46.8 ps
``clk`` insertion                          543.4 ps    549.5 ps     532.6 ps     507.4 ps
``clk_axi`` flat skew                      36.0 ps     53.9 ps      55.1 ps      31.1 ps
``clk_axi`` insertion                      533.8 ps    556.6 ps     542.5 ps     509.2 ps
flat setup, func SS                        +68.3 ps    +121.8 ps    +97.3 ps     +119.0 ps
flat hold, func FF                         +2.6 ps     +1.6 ps      +12.4 ps     +11.9 ps
hold buffers, share of cell area           4.73%       --           7.63%        6.64%
=========================================  ==========  ===========  ===========  ===========

The "16 a gate" column is the layout with the 6 ps hold margin and the slice's 1.0 core, and the
clock check that failed on ``clk_axi`` is left out of the table. The top's own tree at the last
layout (``make clock-tree-report``, SS):

==========================================  ============  ============
``clk``, spine                              1.0           549b26e
==========================================  ============  ============
clock gates                                 323           181
flops behind gates                          1,851         2,363
free-running flops                          809           297
BUFx12f behind gates                        323           181
free-running capacitance                    2,130.3 fF    1,449.1 fF
of it, gate clock pins                      666.5 fF      373.5 fF
==========================================  ============  ============

Each local tree still has a BUFx12f root, also where a gate drives a few registers. Sign-off's
power check put these roots at 0.54 mW of the top's 6.49 mW (the instance table of the check's
run on commit 549b26e). A smaller root was not tried.

At SS the report finds 36 buffer inputs of ``clk`` over 60 ps of transition (81.8 ps at the input of
an H-tree quarter buffer, after the long M7 span) and 2 outputs (61.8 ps), and on ``clk_axi`` the
buffer that drives the ``axi_clk`` port gives 75.8 ps. Release 1.0 had 51 inputs and 7 outputs over
60 ps, up to 91.6 ps, and 92.6 ps at the ``axi_clk`` buffer. The flops', gates' and slices' clock
pins and the gates' outputs stay at 47.7 ps or less, and sign-off's slew check, which reads the registers' clock pins at TT,
passed at both releases.
