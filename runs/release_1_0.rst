Release 1.0
===========

``make release`` ran on a clean clone of commit 6b2abec, with ``build/`` a link to an empty folder. It
rebuilt both levels from synthesis to GDS, ran the sign-off command on each level under the release
bars (``--release``, under which nothing may be open), and then every check of the project's own with
its self-test. The rebuilt final DEFs and GDS of both levels were equal byte for byte to those of the
working build from which the figures in ``runs/signoff.csv`` were recorded.

Sign-off
--------

::

    SIGNOFF PASS rce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and an empty list of checks not run. Excerpts of the top's
report::

    PASS  slack        36 of 36 items passed, 460 s
    PASS  ir           2 of 2 items passed, 1118 s
    PASS  mutants      2 of 2 items passed, 4135 s
    PASS  drc          3 of 3 items passed, 4768 s
            note: the deck ran on 240 of the die's 1200 windows; --seed draws others
            note: 249554 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s

==============================  ================  ================
figure                          ``rce_slice``     ``rce_top``
==============================  ================  ================
setup slack, SS                 +74.6 ps          +112.0 ps
hold slack, FF                  +12.0 ps          +1.7 ps
die                             11,824.5 um²      119,226.5 um²
power, workload run (TT)        14.49 mW          123.76 mW
static IR drop, VDD / VSS       0.32% / 0.36%     0.38% / 0.34%
mutants, all / control draw     100% / 95%        90% / 85%
coverage, lines / branches      99.0% / 98.9%     99.5% / 99.5%
DRC and router markers          0                 0
==============================  ================  ================

The mutant check still lists its survivors (slice 107; top 10, 11, 21, 90, 101 and 102), which the
mutant proofs settle (run record "Top mutants, first run on the passing testbench", Third
follow-up). Power and IR drop are estimates, since the register files count at the specification's
fixed power.

Checks of the project's own
---------------------------

Every check of the project's own passed with its self-test in that run (flat timing, clock check,
floorplan check, level shares, scan shift, four-state reset check, slice budgets, hand-off manifest,
GDS repeat and GDS merge), except the mutant proofs, which failed before any proof ran::

    patch: **** Can't create file build/mutant_proofs/slice_107/src/fakeregfile_128x64_mutated.sv : Too many levels of symbolic links
    signoff: failed: mutant-proofs mutant-proofs-selftest

``patch`` refuses to write through a symbolic link, and the clone's ``build/`` is one. The proofs had
passed before in a build folder given by its real path. Commit a26ba6e gives them the build folder's
real path, changing nothing else, and ``make mutant-proofs mutant-proofs-selftest`` then passed in
the same clone on the same layouts::

    mutant-proofs: 7 proofs pass
    mutant-proofs-selftest: every bad miter fails

Flat timing, function and shift modes, both levels with extracted parasitics::

    PASS func slow: setup 68.3 ps, hold 18.3 ps
    PASS func fast: setup 316.6 ps, hold 2.6 ps
    PASS shift slow: setup 976.2 ps, hold 18.3 ps
    PASS shift fast: setup 1041.8 ps, hold 2.6 ps

Boundary summary of each slice, function mode, SS (worst slack of the paths through its pins, ps)::

    slice                      in setup      in hold    out setup     out hold
    g_slice[0].u_slice            128.1        200.2        254.5        113.9
    g_slice[1].u_slice            118.6        198.3        204.3         90.8
    g_slice[2].u_slice            135.4        196.1        309.0         86.9
    g_slice[3].u_slice            136.1        250.4        224.4        113.9
    g_slice[4].u_slice            132.2        182.1        303.2         87.0
    g_slice[5].u_slice            110.1        200.5        284.8         76.9
    g_slice[6].u_slice            135.0        201.2        320.5         75.6
    g_slice[7].u_slice            132.7        224.0        306.4        103.5

Clock check, function mode::

    clk registers 38028 insertion 543.4 ps (limit 595.0), skew 61.8 ps      SS
    clk_axi registers 452 insertion 533.8 ps (limit 714.0), skew 36.0 ps    SS
    PASS func slow: taps within 4.9 ps, clock tree targets met
    PASS func typical: taps within 5.0 ps, clock tree targets met
    PASS func fast: taps within 4.9 ps, clock tree targets met

Scan: 16 top chains of 2,405 flops with two lockup latches each, and four slice chains of 1,106 or
1,107 flops, all shifted through in simulation. ``make gds-repeat`` printed ``GDS identical on
rewrite`` at both levels, and the manifest lists 32 files of 630.1 MB made at commit 6b2abec.
