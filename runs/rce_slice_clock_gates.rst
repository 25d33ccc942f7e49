Slice: larger clock gates and a lower core
==========================================

Sign-off's power check of release 1.0 put 2.07 mW of the slice's 2.89 mW beside its register files
into the clock network. ``make clock-tree-report`` on the release layout showed where it went:

* Synthesis had made 719 clock gates of up to six registers each, and 716 of them shared their
  enable with other gates. The 64 enables of the slice drove 719 gates, 105 of them on the age
  matrix's enable alone.
* The free-running tree charged 2,676 fF every cycle. The gates' clock pins were 1,484 fF of it
  (2.06 fF each), the register files' clock pins 500 fF, the ungated flops 79 fF and the wire 425 fF.
* Every gate had a tree of its own, a BUFx16f root and mostly one BUFx2 behind it: 317 BUFx16f and
  539 BUFx2 behind gates, against 141 buffers on the free-running part.

Fix
---

Synthesis now puts up to 64 registers behind a gate. With 64 the tree builder gives a gate a root
and one level of leaves, two levels as before, so the gate's clock pin sits where it did and its
enable keeps its timing. A limit of 1,024 gave 69 gates, but the age matrix's single gate then
needed a deeper tree, and synthesis's estimate missed the consume-to-free path into that gate's
enable by 114 ps. The limit of 64 gave 88 gates, and synthesis's cell count fell from 14,046 to
13,144 (sign-off's size check).

The routed slice then filled 49.2% of its core, below the floorplan check's 50% and the
specification's 52%. The core lost two 2.16 um steps of height, to 110.592 x 95.04 um, and the
routed slice fills 51.63% of it. The peer row and the macros' pin channels are unchanged.

Result
------

Release 1.0 against the whole sign-off run of the working tree at commit 92a0280 (layout of commit
17ed994, SIGNOFF PASS, figures recorded), with ``make level-shares`` and ``make clock-tree-report``
on the same layout:

=============================================  ===============  ===============
slice                                          1.0              1.1
=============================================  ===============  ===============
clock gates                                    719              88
gated flops                                    96.0%            96.2%
free-running capacitance (SS)                  2,675.9 fF       1,053.5 fF
of it, gate clock pins                         1,483.7 fF       181.6 fF
tree buffers, free-running and gated           141 and 859      67 and 166
routed clock wire                              8,721 um         10,172 um
cells                                          17,908           16,615
die                                            114.048 x        114.048 x
                                               103.68 um        99.36 um
utilization                                    51.84%           51.63%
hold buffers, share of cell area               4.60%            6.00%
setup slack, SS                                +74.6 ps         +147.5 ps
hold slack, FF                                 +12.0 ps         +11.6 ps
clock skew at the flops, SS                    18.6 ps          30.0 ps
power, workload run at TT                      14.49 mW         13.20 mW
clock network                                  2.07 mW          0.81 mW
flops                                          0.44 mW          0.43 mW
logic                                          0.39 mW          0.36 mW
leakage                                        0.007 mW         0.004 mW
register files (fixed)                         11.60 mW         11.60 mW
=============================================  ===============  ===============

In 1.0 the worst setup path ended at the enable of the age matrix's gates, a net that drove 105
gate pins; the same enable now drives 10, and the worst path lies elsewhere (filter to peer write
enable). More of the clock wire is behind gates, where it switches only when a gate opens. What
remains of the free-running load is led by the register files' clock pins (500 fF, 25 fF a pin in
their views), which no change of the tree can lower. The hold buffers grew by 336 cells; where
they went was not analysed.

At SS ten buffer outputs on the register files' clock branch show up to 62.7 ps of transition, as
they did in 1.0 (62.3 ps). The flops' and macros' clock pins stay under 60 ps, and sign-off's slew
check at TT read 41.6 ps at most.
