Slice: age-matrix clock gating and outline
==========================================

Two changes to the slice after the sign-off of 220e39f: its age matrix was put behind clock gates,
and its die was narrowed into the outline goal that the limits gained at RTL freeze.

Age matrix
----------

The match array's age matrix (630 flops at depth 36) loads only when a posted receive is inserted,
but synthesis gave it no clock gate. Each bit was written under its own condition (the new entry is
either of its pair, or neither), so no two bits shared an enable::

    [SEQ-011] module rce_slice: 614 clock gates for 3620 bits, ... no gate for 644 bits in small sets

The RTL now computes the whole next matrix and loads it under the one enable ``insert_fire``, with
the same value for every bit. Synthesis then gates it, about six flops to a gate::

    [SEQ-011] module rce_slice: 719 clock gates for 4250 bits, ... no gate for 14 bits in small sets

The slice's testbench runs, its mutant draw and its equivalence proof passed on the change
(``signoff run signoff/rce_slice.toml --only lock,design,bench,mutants`` and the whole run below).
The draw of the all-modules set changed with the text and has one new survivor, 23
(``!allocate[low]`` stuck at 1 in ``older_next``), which is taken up in the mutant records. The top's
draw was run again too and has the same six survivors as before.

Outline
-------

The limits now hold the slice's die to 11,830 um². The signed-off die was 114.912 x 103.68 um
(11,914 um²). The core stays 110.592 x 99.36 um, since the routed cells fill 51.8% of it against the
52% limit, and the east and west margins go from 2.16 to 1.728 um (four 0.432 um steps, so the pins
stay on the top's tracks). The die is 114.048 x 103.68 um, 11,824.5 um².

Figures
-------

Whole sign-off run of the slice on commit 6a47b50 against the run at 220e39f. The run failed only
its record check, whose figures were then renewed with ``--record``.

=============================  ===============  ===============
figure                         220e39f          6a47b50
=============================  ===============  ===============
die                            11,914.1 um²     11,824.5 um²
gated flops                    3,620 of 4,425   4,250 of 4,425
clock gates                    614              719
placed cells                   17,973           17,908
utilization (routed)           51.67%           51.84%
setup slack, SS                +135.4 ps        +74.6 ps
hold slack, FF                 +11.4 ps         +12.0 ps
power, workload run (TT)       15.19 mW         14.49 mW
of which sequential            1.09 mW          0.44 mW
of which clock tree            2.12 mW          2.07 mW
register files (fixed)         11.60 mW         11.60 mW
mutants caught, all draw       30 of 30         29 of 30
=============================  ===============  ===============

The power figures are sign-off's for the workload run and rest on the register files' fixed 1.2 and
1.0 mW, so they are estimates. Without the register files the slice's power fell from 3.59 to
2.89 mW. Setup slack fell because the gates' enables now sit on the path from the filter's consume
register through the free-entry search (68 ps at the flow's final stage, beside the filter loop's
67.8 ps); the paths of the earlier worst case, the result outputs, are unchanged.
