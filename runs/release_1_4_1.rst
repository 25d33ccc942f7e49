Releases 1.2.1 and 1.4.1
========================

``make release`` ran with the default thread counts on a clean clone of commit 0319bf0, with
``build/`` a link to an empty folder, and passed in 4 h 2 min (14,509 s). It rebuilt releases 1.2, 1.3 and 1.4
from synthesis to GDS and checked their final DEF and GDS against ``runs/release_1_2_layouts.sha256``,
``runs/release_1_3_layouts.sha256`` and ``runs/release_1_4_layouts.sha256``, built both ECO'd tops on
them, resynthesized the patched RTL of both grades, ran the sign-off command under the release bars on
``rce_slice``, ``rce_top_eco3``, ``rce_slice_1ghz`` and ``rce_top_1ghz_eco3``, one after another, and
then ran every check of the project's own on both ECO'd tops (``ECO3_OWN_CHECKS`` and
``ECO3G_OWN_CHECKS``)::

    rce_top_eco1/final.gds: OK
    rce_top_1ghz_eco2/final.gds: OK
    eco3: 4 spare cells used, 16 nets gain or lose a pin
    SIGNOFF PASS rce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rce_top_eco3: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rce_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rce_top_1ghz_eco3: 31 passed; not applicable: antenna, rebuilt, faults
    eco3-signoff: every level and check of releases 1.2.1 and 1.4.1 passed
    EXIT 0 after 14509 s

The sign-off runs took 29 min (``rce_slice``), 49 min (``rce_top_eco3``), 30 min (``rce_slice_1ghz``)
and 65 min (``rce_top_1ghz_eco3``). Both ECO'd tops' final DEF and GDS and both resynthesized netlists
equal, byte for byte, those of the working build from which the figures were recorded
(``rce_top_eco3``: DEF ``2b47b51b...``, GDS ``0365dbc7...``; ``rce_top_1ghz_eco3``: DEF
``adc53937...``, GDS ``799a9fc3...``).

A first release run, of commit a07d1ad in a clone outside the project's usual parent folder, was
stopped after its first sign-off run: there the lock check found no locked copy to compare and was
not applicable. The run above was made in a clone where the lock check compares and passes (3 of 3
items at each level).

Sign-off of the ECO'd tops
--------------------------

Goals, record and frozen checks passed at both tops. From the reports::

    rce_top_eco3:      cells_added 5 (at most 5), cells_removed 0, cells_moved 0, nets_rerouted 11 (at most 11)
    rce_top_1ghz_eco3: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 16 (at most 16)
    rce_top_eco3:      goals 7 of 7, record 17 of 17, frozen 5 of 5, equiv 6 of 6, drc 3 of 3
    rce_top_1ghz_eco3: goals 8 of 8, record 17 of 17, frozen 10 of 10, equiv 6 of 6, drc 3 of 3

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (sign-off, level alone)
     - ``rce_slice`` / ``rce_slice_1ghz``
     - ``rce_top_eco3``
     - ``rce_top_1ghz_eco3``
   * - setup slack SS
     - +147.53 / +57.02 ps
     - +116.64 ps
     - +69.19 ps
   * - hold slack FF
     - +11.61 / +13.25 ps
     - +11.15 ps
     - +13.53 ps
   * - power (workload at TT)
     - 13.20 / 14.71 mW
     - 112.07 mW
     - 124.61 mW
   * - static IR drop
     - 0.36% / 0.48%
     - 0.37%
     - 0.42%

Every figure equals the one recorded in ``runs/signoff.csv``. The mutant check passed at both tops
with the survivors of the earlier releases (top mutants 10, 11, 21, 90, 101 and 102), which the
project's proofs settle on the patched RTL; sign-off's own equivalence attempt on them was ended by
the machine's memory (yosys -9) without failing the check, as before.

Own checks
----------

Every check of the project's own passed on both ECO'd tops, first at 900 MHz, then at 1 GHz::

    PASS func slow: setup 118.3 ps, hold 32.5 ps            (flat, 900 MHz)
    PASS func fast: setup 338.1 ps, hold 11.9 ps
    PASS shift fast: setup 1042.8 ps, hold 11.9 ps
    eco3_paths.tcl fails the top of release 1.2, which lacks the new cell
    PASS func slow: taps within 8.4 ps, 38593 registers clocked, clock tree targets met, no top slew limit, no slice slew limit
    PASS func slow: 2472 slice pins within the budgets of constraints/rce_slice.func.sdc
    rce_top: 18 targets met, 0 missed
    rce_top scan shift: 18 passed, 0 failed
    rce_top xcheck: 4 passed, 0 failed
    mutant-proofs: 11 proofs pass
    rce_top_eco3: GDS identical on rewrite
    PASS func slow: setup 57.3 ps, hold 35.5 ps             (flat, 1 GHz)
    PASS func fast: setup 249.3 ps, hold 13.5 ps
    PASS shift fast: setup 895.5 ps, hold 13.5 ps
    eco3_paths.tcl fails the top of release 1.4, where the spares that ECO 3 uses carry no path
    PASS func slow: taps within 8.2 ps, 38809 registers clocked, clock tree targets met, top slew within 70.0 ps, slice slew within 70.0 ps
    rce_top: 22 targets met, 0 missed
    check_floorplan.py fails the ECO'd top when every spare of region column 0 is used
    level-shares: both levels meet every target
    mutant-proofs: 11 proofs pass
    rce_top_1ghz_eco3: GDS identical on rewrite
    result: PASS                                            (GDS against release 1.4: M2 to M7, V1 to V6 differ)
    gds_layer_diff.py fails a moved buffer and an M8 shape, passes an M3 shape and the file itself, stops on a missing file
    def_splice.py refuses a routed DEF in which a net outside its list is wired

The clock checks passed at every corner in both modes, the scan shift and four-state reset checks at
both levels, and the twelve four-state bench runs of each grade's patched testbench. The hand-off
manifests list 32 files at 900 MHz and 34 at 1 GHz (with the spare lists). The worst hold through an ECO 3 cell is
at the toggle's gate at FF: +16.9 ps at 900 MHz and +22.2 ps at 1 GHz.

Not run in the release: the self-tests of the flat-timing, clock, slice-budget and 900 MHz floorplan
checks and of the GDS merge, and the slice's equivalence proof, whose scripts ECO 3 does not change,
and whole sign-off runs of ``rce_top``, ``rce_top_eco1``, ``rce_top_1ghz`` and ``rce_top_1ghz_eco2``,
the starts of the ECO, which these releases do not ship. CI is not part of the release run.
