Release 1.2
===========

``make release`` ran with the default thread counts (8 at both levels) on a clean clone of commit
42f08b8, with ``build/`` a link to an empty folder, in 3 h 25 min. It rebuilt both levels from synthesis
to GDS, ran the sign-off command on each under the release bars, built ECO 1 on the routed top and
signed it off under the same bars, and then ran every check of the project's own, with its self-test,
on both levels and on the ECO'd top.

Base levels unchanged
---------------------

The base levels were rebuilt with the new thread defaults, and their final DEF and GDS equal release
1.1's byte for byte (release 1.1's from its release run on a clean clone of 9c0756b)::

    78f3ca589d68ec6ce3e68494ff51eee684ec50e9a6ea21f3fab9ed8abe1f29ff  rce_slice/final.def
    58ae2d5888c40c03b6b4166061939937cdf6f4c305a9027a0c8bd7749284a1a0  rce_slice/final.gds
    7e38b91ce95f25ca40fb4bd8b9d84d7c40ecb548fb11f9aa8a54d6a4390c2d3c  rce_top/final.def
    ee65367dad858421153963e518936f2f66f95f316c1553aa67b35442e237fc5c  rce_top/final.gds

The ECO'd top's final DEF and GDS equal those of the working build whose figures ``runs/signoff.csv``
records::

    8e363c93b84ed6c0626b5397915eb6746a91e9e754552cdf9e3859f5c54bbd4e  rce_top_eco1/final.def
    563194e7bc00a0b7b9e75afb793b4f289f4b725acb2af806428c07a02d55330b  rce_top_eco1/final.gds

Sign-off
--------

::

    SIGNOFF PASS rce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rce_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Every report carries ``"release": true`` and an empty list of checks not run. Excerpts of the ECO'd
top's report, whose figures lay within the record check's 2% of ``runs/signoff.csv``::

    PASS  frozen       5 of 5 items passed, 76 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  slack        36 of 36 items passed, 259 s
    PASS  power        3 of 3 items passed, 570 s
    PASS  ir           2 of 2 items passed, 770 s
    PASS  mutants      2 of 2 items passed, 2780 s
    PASS  drc          3 of 3 items passed, 3394 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s

==================================  ==================  ==================  ==================
figure                              ``rce_slice``       ``rce_top``         ``rce_top_eco1``
==================================  ==================  ==================  ==================
setup slack, SS                     +147.5 ps           +117.2 ps           +117.2 ps
hold slack, FF                      +11.6 ps            +11.2 ps            +11.2 ps
power, workload run (TT)            13.20 mW            112.07 mW           112.07 mW
mutants, all / control draw         100% / 95%          90% / 85%           90% / 85%
coverage, lines / branches          99.0% / 98.9%       99.5% / 99.5%       99.5% / 99.5%
cells added / removed / moved                                               13 / 0 / 0
nets rerouted                                                               34
DRC and router markers              0                   0                   0
==================================  ==================  ==================  ==================

Checks of the project's own
---------------------------

Every check of the project's own passed with its self-test, first on both base levels and then on the
ECO'd top with the release 1.1 slices::

    PASS func slow: setup 119.0 ps, hold 31.9 ps
    PASS func fast: setup 338.4 ps, hold 11.9 ps
    PASS shift slow: setup 977.3 ps, hold 23.2 ps
    PASS shift fast: setup 1042.8 ps, hold 11.9 ps
    PASS func  fast u_axi_regs.reading$_DFFE_PP_/SI              setup   2104.6 ps, hold     13.1 ps
    eco_paths.tcl fails the top of release 1.1 on the missing register
    PASS func slow: taps within 6.6 ps, clock tree targets met
    ok    balance: 16 chains of 2405 to 2406 flops with their slice chains, within 1.0% of the mean 2405.1; a load takes 2406 shift cycles
    level-shares: both levels meet every target
    rce_top scan shift: 18 passed, 0 failed
    rce_top xcheck: 4 passed, 0 failed
    manifest: build/rce_top_eco1/handoff/manifest.tsv, 32 files, 613.1 MB, commit 42f08b89b7f0
    mutant-proofs: 11 proofs pass
    signoff: every level and check passed

The ECO's flat timing, clock figures and level shares equal those of release 1.1 but for one more
register on ``clk_axi`` (453) and one more flop on chain 2. The hold buffers stay at 6.64% of the
top's cell area. The mutant proofs passed on the RTL of release 1.1 and on the patched RTL.

Continuous integration (``.ci/run`` with an empty HOME) passed on a clean clone of 42f08b8 in 14 min 15 s,
89 s of it in the ECO's source and bench checks.
