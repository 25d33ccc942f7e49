Release 1.3
===========

``make release`` ran with the default thread counts on a clean clone of commit 16e9340, with ``build/``
a link to an empty folder, on 2026-12-25 from 13:56 to 16:31 UTC. The machine had been replaced since
the working build that recorded the figures in ``runs/signoff.csv``, so no earlier result was at hand:
every stage ran from the committed files. It took 2 h 34 min of wall time (GNU time: 24,319 s user and
6,503 s system, 41.9 GB peak resident set, exit status 0); a CI run of the same commit (``make ci``,
18 min 15 s, passed) shared the machine for its first 18 minutes. It built both grade levels from
synthesis to GDS and their views, ran the sign-off command on each under the release bars, then every
check of the project's own on them, rebuilt release 1.2's layouts and compared them with their recorded
checksums, and ran the clock check's self-test on release 1.2's tree. Its last line::

    grade-release: release 1.3 signed off, release 1.2 rebuilt unchanged

Sign-off
--------

::

    SIGNOFF PASS rce_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rce_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both record checks passed (16 of 16 and 17 of 17 items), so every recorded figure was met again on the
new machine within the command's tolerance. From the two runs:

* ``rce_slice_1ghz``: setup +57.0 ps (SS), hold +13.2 ps (FF), 20,738 timed endpoints; power
  14.714 mW on the workload run at TT; static IR drop 0.35% on VDD and 0.48% on VSS (limit 0.5%).
* ``rce_top_1ghz``: setup +69.8 ps, hold +11.5 ps; power 124.60 mW (each slice counted at its own
  14.71 mW; spine clock network 2.14, flops 2.02, logic 2.73 mW); static IR drop 0.42% on VDD and
  0.38% on VSS at the 558 and 540 bump points (limit 2.5%); DRC on 240 of 1,200 windows, finished
  at 4,320 s. ``runs/signoff.csv`` keeps the top's 124.41 mW of an earlier whole run, which the
  record check accepted against the 124.60 mW here.
* The top's mutant check passed; its own proofs of the survivors ended on the machine's memory
  (``yosys exited with -9``) without failing the check, as before. The project's proofs of the same
  survivors passed (below).

Layouts
-------

The grade's final DEF and GDS of this run; the same sums are kept in
``runs/release_1_3_layouts.sha256`` (written by ``sha256sum`` in the run's build folder), so that a
later release can check that release 1.3 rebuilds byte for byte::

    bd805a0a0426776ba78d729b2a7eabfca650557da117fa28bc4d66129f757040  rce_slice_1ghz/final.def
    483ec70e3b306cd95bf05989f4dc9e0538ac42238cebfa83f6d1af98db36b18e  rce_slice_1ghz/final.gds
    c38d4e5f3efac94830b1a26adff6b09a3111e90b9fef47e8481ff52c8aa591c4  rce_top_1ghz/final.def
    e29d79d864cd63358ad5f307c16accc5c8fd52a23c5d4c50e08e69360d690a1d  rce_top_1ghz/final.gds

The working build that recorded the figures was lost with the old machine, so these files were not
compared with it byte for byte; the record checks above compared their figures.

Release 1.2's six final files kept their checksums (``runs/release_1_2_layouts.sha256``)::

    rce_slice/final.def: OK
    rce_slice/final.gds: OK
    rce_top/final.def: OK
    rce_top/final.gds: OK
    rce_top_eco1/final.def: OK
    rce_top_eco1/final.gds: OK

These checksums were written on the old machine, so release 1.2 also rebuilds byte for byte on the new
one.

Checks of the project's own
---------------------------

Each line is the run's own summary (``build/grade_checks/``):

* flat timing, func: setup +57.4 ps SS, hold +13.5 ps FF; shift: setup +791.8 ps SS, hold +13.5 ps FF.
  Self-test at half the period: ``FAIL func slow: setup -817.6 ps``, as intended.
* clock check, all six sessions PASS, for example ``PASS func slow: taps within 8.2 ps, 38809 registers
  clocked, clock tree targets met, top slew within 70.0 ps, slice slew within 70.0 ps`` (5.8 ps TT,
  4.6 ps FF); insertion 522.8 ps (``clk``) and 532.2 ps (``clk_axi``), skew 56.3 and 51.9 ps, worst
  clock-path transition 58.3 ps at the top and 64.3 ps in the slices. Self-tests: tight targets
  (4 missed), a 35 ps transition limit (42 missed) and an unclocked register (1 missed) all fail.
* floorplan and chains: ``rce_slice: 18 targets met, 0 missed`` and ``rce_top: 22 targets met, 0 missed`` (264
  spares a level in 12 clusters, none in a channel, 16 chains of 2,418 to 2,420 flops, 2,420 shift
  cycles). The spare self-tests fail both levels as intended.
* level shares: ``level-shares: both levels meet every target`` (SLVT 0%, hold buffers 5.99% and
  5.11%, slice utilization 51.91%, gated 96.2% and 91.5%).
* scan shift: ``rce_slice scan shift: 5 passed, 0 failed`` and ``rce_top scan shift: 18 passed, 0
  failed``.
* four-state check: ``rce_slice xcheck: 4 passed, 0 failed`` and ``rce_top xcheck: 4 passed, 0
  failed``.
* four-state bench: the patched testbench's twelve runs at 1.0 ns, each ``BENCH PASS``.
* slice budgets: ``PASS func slow`` and ``PASS func fast``, 2,472 slice pins within the budgets; worst
  result-output hold need −18.2 ps against −30 ps.
* hand-off: ``manifest: build/grade_checks/handoff/manifest.tsv, 34 files, 615.2 MB, commit
  16e9340d982a``, with 264 spares listed for each level.
* ``gds-repeat``: ``rce_slice_1ghz: GDS identical on rewrite`` and ``rce_top_1ghz: GDS identical on
  rewrite``.
* mutant proofs: ``mutant-proofs: 11 proofs pass`` (slice 107; top 10, 11, 21 and its four parts, 90,
  101, 102).
* slice equivalence: ``Verdict: EQUIVALENT (exit 0)``.
* ``grade-signoff: both levels and every check passed``.
* on release 1.2's tree, the clock check's transition self-test fails as intended: ``MISS  func slow
  slew: 85.4 ps at axi_clk, top limit 70.0`` and ``81.7 ps at clk_htree_quarter_0_buffer/A``.

Make by content
---------------

In the working checkout, after every source file's date was changed (``find . -path ./build -prune -o
-path ./.git -prune -o -type f -exec touch {} +``), ``make grade-layout`` ran again in 12 s and rebuilt
nothing: the dates and checksums of all 303 files in ``build/rce_slice_1ghz`` and ``build/rce_top_1ghz``
were unchanged. The same test on the base top and ECO 1 is in the commit that made their stages
content-based.
