Spine: registers with load enables and no clock gate
====================================================

In release 1.0 the spine had 74.8% of its 3,080 flops behind a clock gate. The egress's status
counters (396 flops), the copy of a count held for an AXI read (32), the header ingress's route
register (86) and the AXI and context-table registers behind the divider's gate alone (184) are all
written with load enables in the RTL, but synthesis gave them no gate. Its log counted only the
registers that it did gate::

    [SEQ-011] module rce_top: 394 clock gates for 2119 bits, of which 0 keep a multiplexer;
    no gate for 69 bits in small sets and 0 with a late or untimed enable

Cause
-----

Each group's enable reads a register of the other clock. The counters' enables and sums read
``count_hold`` and ``count_clear``, and the held copy loads on ``count_request``, which are
``clk_axi`` registers in the AXI register block. The route register loads when the op port waits,
and the op port's wait term reads the AXI request combinationally. The AXI registers and the
context table, on ``clk_axi``, load on terms that come from ``clk`` registers. Synthesis gives no
load-enable gate to a register whose enable reads a register of another clock, and the
constraints define ``clk_axi`` as a clock of its own on the divider's gate.

Scratch syntheses of the 1.0 RTL and constraints, with one change each, located it:

=====================================================  ======================  ===============
synthesis run                                          gates for bits          status counters
=====================================================  ======================  ===============
1.0 as released                                        394 for 2,119           0 of 396 gated
egress alone, one clock, inputs at 100 ps              97 for 529              gated
top, ``count_hold`` and ``count_clear`` tied low       466 for 2,513           gated
top, clock period 2,000 ps                             394 for 2,119           0 of 396
top, reset port exceptions removed                     394 for 2,119           0 of 396
top, ``clk_axi`` not defined                           489 for 2,631           gated
=====================================================  ======================  ===============

Tying the ``clk_axi`` inputs of the egress low gated its counters, but not the held copy, whose
enable still read ``count_request``. A longer clock and the removal of the only exceptions changed
nothing, so neither late enables nor timing exceptions were the reason.

Fix
---

Synthesis now reads the top's functional constraints with ``clk_axi_as_gated_clk`` set. In that
branch the divider's output is not a clock of its own, so its registers count as ``clk`` behind a
gate. Paths inside the AXI block are then timed at the ``clk`` period, which is stricter than their
own, and the AXI port delays are restated against ``clk``: the 1,200 ps budget leaves 1,022 ps of the
2,222 ps ``clk_axi`` period inside the block, which is an 89 ps delay against a 1,111 ps period.
Layout, sign-off and flat timing read the constraints without the setting, so ``clk_axi`` and
``axi_clk`` are unchanged there. The spine's gates take up to 16 registers each (next run record).

=============================================  =============  =============
synthesis of the spine                         1.0            91f4443
=============================================  =============  =============
clock gates                                    394            236
bits behind load-enable gates                  2,119          2,737
cells                                          10,912         9,936
slack by synthesis's estimate                  +5 ps          +10 ps
=============================================  =============  =============

``make level-shares`` on the routed top of commit 549b26e reports 91.4% of the spine's flops
behind a gate (2,737 behind load-enable gates, 78 behind the divider's gate alone), against 74.8%.
The groups still ungated and their causes are listed in the specification, section "Clock gating".

The context table's 64 enable bits stay behind the divider's gate alone. Each context has its own
one-bit enable, and a gate's clock pin (2.06 fF for ICGx1 in the slow Liberty) loads the
free-running tree more than a flop's (0.45 fF for SDFHx1), so a gate pays from about five registers. Synthesis left these sets alone for that
reason.
