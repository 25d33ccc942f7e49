Release 1.1
===========

``make release THREADS=8 TOP_THREADS=8`` ran on a clean clone of commit 9c0756b, with ``build/`` a
link to an empty folder, in 2 h 8 min. It rebuilt both levels from synthesis to GDS, ran the sign-off
command on each level under the release bars (``--release``) and then every check of the project's
own with its self-test. The thread counts are those of the working build from which the figures in
``runs/signoff.csv`` were recorded, and the rebuilt final DEFs and GDS of both levels were equal byte
for byte to that build's.

Sign-off
--------

::

    SIGNOFF PASS rce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and an empty list of checks not run. Excerpts of the top's
report::

    PASS  slack        36 of 36 items passed, 271 s
    PASS  ir           2 of 2 items passed, 1510 s
    PASS  mutants      2 of 2 items passed, 3379 s
    PASS  drc          3 of 3 items passed, 4056 s
            note: the deck ran on 240 of the die's 1200 windows; --seed draws others
            note: 245172 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s

==================================  ==================  ==================
figure                              ``rce_slice``       ``rce_top``
==================================  ==================  ==================
setup slack, SS                     +147.5 ps           +117.2 ps
hold slack, FF                      +11.6 ps            +11.2 ps
die                                 11,331.8 um²        114,915.5 um²
power, workload run (TT)            13.20 mW            112.07 mW
clock network / flops / logic       0.81 / 0.43 /       2.19 / 1.83 /
                                    0.36 mW             2.46 mW
static IR drop, VDD / VSS           0.32% / 0.36%       0.37% / 0.32%
mutants, all / control draw         100% / 95%          90% / 85%
coverage, lines / branches          99.0% / 98.9%       99.5% / 99.5%
DRC and router markers              0                   0
==================================  ==================  ==================

The top's power counts each slice at the 13.20 mW of the slice's own run. The mutant draws and their
survivors are those of release 1.0, since the RTL did not change; the mutant proofs settle the
survivors.

Checks of the project's own
---------------------------

Every check of the project's own passed with its self-test in that run except the four-state
self-test, whose slice case could not build its bad netlist::

    gate u_peer._0354_ ahead of u_peer.ready_q$_SDFFE_PP0P_ reads the reset on 0 pins
    FAIL xcheck selftest, slice, ready register without reset: the control check did not fail
    signoff: failed: xcheck-selftest

The self-test ties the reset input of the gate ahead of the ready register to its inactive level.
In the release 1.1 netlist synthesis reads the reset two gates ahead of that register, so the script
found no gate to cut and the simulation never ran. Commit 768c3ea makes it search the register's
whole logic cone, changing nothing else, and ``make xcheck-selftest`` then passed in the same clone
on the same netlists::

    cut: u_peer.ready_q$_SDFFE_PP0P_ behind ready loses its reset, AND2x2_ASAP7_75t_R u_peer._0314_ pin A tied to 1'b1
    cut: u_peer.ready_q$_SDFFE_PP0P_ behind ready loses its reset, OR2x2_ASAP7_75t_R u_peer._0308_ pin B tied to 1'b0
    PASS xcheck selftest, slice, ready register without reset: rce_slice controls: 4 control outputs known from edge 1 after release: ready is x at edge 1 after release (H), 799 unknown samples on ready

The four-state check itself passed at both levels in the release run.

Flat timing, function and shift modes, both levels with extracted parasitics::

    PASS func slow: setup 119.0 ps, hold 31.9 ps
    PASS func fast: setup 338.4 ps, hold 11.9 ps
    PASS shift slow: setup 977.3 ps, hold 23.2 ps
    PASS shift fast: setup 1042.8 ps, hold 11.9 ps

Boundary summary of each slice, function mode, SS (worst slack of the paths through its pins, ps)::

    slice                      in setup      in hold    out setup     out hold
    g_slice[0].u_slice            142.7        175.5        299.1        113.7
    g_slice[1].u_slice            156.7        170.7        208.5        160.2
    g_slice[2].u_slice            119.0        190.8        221.6        117.3
    g_slice[3].u_slice            140.8        228.7        226.8        131.5
    g_slice[4].u_slice            148.7        175.3        314.6        110.6
    g_slice[5].u_slice            155.5        171.0        290.0        121.8
    g_slice[6].u_slice            157.6        185.1        322.4         95.3
    g_slice[7].u_slice            139.7        221.5        299.0         98.4

Clock check, function mode::

    clk registers 38028 insertion 507.4 ps (limit 595.0), skew 46.8 ps      SS
    clk_axi registers 452 insertion 509.2 ps (limit 714.0), skew 31.1 ps    SS
    PASS func slow: taps within 6.6 ps, clock tree targets met
    PASS func typical: taps within 6.3 ps, clock tree targets met
    PASS func fast: taps within 5.7 ps, clock tree targets met

Level shares: slice 96.2% of flops gated behind 88 gates, 51.63% utilization, hold buffers 6.00% of
cell area; spine 91.4% gated behind 271 gates, hold buffers 6.64%; no SLVT at either level. Scan: 16
top chains of 2,405 flops with two lockup latches each, and four slice chains of 1,106 or 1,107
flops, all shifted through in simulation. Every slice pin lay within its port budgets at SS and FF.
``make gds-repeat`` printed ``GDS identical on rewrite`` at both levels, the manifest lists 32 files
of 612.9 MB made at commit 9c0756b, and ``make mutant-proofs`` passed 11 proofs with every bad miter
of the self-test failing.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of commit 9c0756b in 12 min 22 s.
