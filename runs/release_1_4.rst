Release 1.4
===========

``make release`` ran with the default thread counts on a clean clone of commit 58a7b95, with ``build/``
a link to an empty folder, and passed in 1 h 48 min (6,504 s). It rebuilt release 1.3's slice and top
from synthesis to GDS and checked their final DEF and GDS against ``runs/release_1_3_layouts.sha256``,
built the ECO'd top on them, resynthesized the patched RTL, ran the sign-off command on
``rce_slice_1ghz`` and ``rce_top_1ghz_eco2`` under the release bars, ran every check of the project's
own on the ECO'd top, and rebuilt release 1.2's layouts against their checksums::

    rce_slice_1ghz/final.def: OK
    rce_slice_1ghz/final.gds: OK
    rce_top_1ghz/final.def: OK
    rce_top_1ghz/final.gds: OK
    eco2: 13 spare cells used, 31 nets gain or lose a pin
    SIGNOFF PASS rce_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rce_top_1ghz_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    eco2-signoff: both levels and every check passed
    eco2-release: release 1.4 signed off on release 1.3's layouts, release 1.2 rebuilt unchanged
    EXIT 0 after 6504 s

An earlier release run, on a clean clone of commit 03accb3 (1 h 46 min), gave the same sign-off
results but failed in one step of its own checks, ``eco2-paths`` and its self-test. The recipe ran
the timer sessions outside the grade's settings, so they looked for the base slice's netlist, which a
clean clone builds only later, and would have timed the 1,111 ps period::

    FAIL func fast: build/rce_slice/final.v is missing
    eco2-signoff: failed: eco2-paths eco2-paths-selftest
    EXIT 2 after 6386 s

Commit 6cd7dcc runs the sessions under the grade's settings, and the run of 58a7b95 passed them. The
commits between 6cd7dcc and 58a7b95 change documents only.

The ECO'd top's final DEF (``9daf3eef...``), GDS (``55ff6831...``) and equivalence netlist equal those
of the working build that recorded the figures, byte for byte.

Sign-off of the ECO'd top
-------------------------

Goals (8 of 8) and the record check (17 of 17) passed in both runs. From the report of the run of
58a7b95::

    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 31 (goal 31)
    setup_slack_ns=0.069195 hold_slack_ns=0.013434 power_mw=124.61
    PASS  frozen       10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed

The mutant check passed with release 1.3's survivors (top mutants 10, 11, 21, 90, 101 and 102), which
the project's proofs settle on the patched RTL (``make eco2-mutant-proofs``). Sign-off's own
equivalence attempt on them was again ended by the machine's memory (yosys -9) without failing the
check.

Own checks
----------

Every other check of the project's own passed in the release run::

    PASS func slow: setup 57.4 ps, hold 35.4 ps
    PASS func fast: setup 248.7 ps, hold 13.5 ps
    PASS shift slow: setup 791.8 ps, hold 35.4 ps
    PASS shift fast: setup 895.5 ps, hold 13.5 ps
    PASS func slow: taps within 8.2 ps, 38809 registers clocked, clock tree targets met, top slew within 70.0 ps, slice slew within 70.0 ps
    PASS func slow: 2472 slice pins within the budgets of constraints/rce_slice.func.sdc
    rce_top: 22 targets met, 0 missed
    check_floorplan.py fails the ECO'd top when every spare of region column 0 is used
    level-shares: both levels meet every target
    rce_top scan shift: 18 passed, 0 failed
    rce_top xcheck: 4 passed, 0 failed
    mutant-proofs: 11 proofs pass
    rce_top_1ghz_eco2: GDS identical on rewrite
    result: PASS
    gds_layer_diff.py fails a moved buffer and an M8 shape, passes an M3 shape and the file itself, stops on a missing file
    def_splice.py refuses a routed DEF in which a net outside its list is wired

The clock check passed at every corner in both modes, the twelve four-state bench runs of the patched
testbench passed, and the hand-off manifest listed 34 files. Release 1.2's six final DEF and GDS
matched ``runs/release_1_2_layouts.sha256``. After the fix, in the release's build::

    PASS func  slow axi_wvalid           setup    151.8 ps (to u_axi_regs.state[0]$_DFFE_PP_/D)
    eco2_paths.tcl fails the top of release 1.3, where the used spares carry no path

Not run in the release: the clock check's self-test and the flat-timing self-test, whose scripts ECO 2
does not change (they ran in the release of 1.3), and a whole sign-off of ``rce_top_1ghz``, which
release 1.4 does not ship.
