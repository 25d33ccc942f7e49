Slice: equivalence without an answer on an out-of-range read
============================================================

After the package moved to 36 match entries, the equivalence check of the
placed slice ran 421 s and ended with no answer (exit 2) instead of passing in
a few seconds. Its diagnosis found no relation between the registers and named
the peer macros' write pins among the points that differ.

Cause
-----

The descriptor store read its four extra entries (words 32 to 35, in flops) as
``extra_q[read_index_q - 32]``. The 6-bit difference can pass the end of the
four entries, which the RTL leaves undefined, and synthesis warned of it. The
reference holds an unknown there, the netlist one value, and the check could
relate neither the registers around the read nor the descriptor macro's pins.

Fix
---

The RTL version that followed reads the extra entries by comparing the index
with each entry, so no read leaves the array. It was the only slice file that
changed between the two runs. The check then passed again, in 6 s, on the same
job, which still asks that the netlist agree with every value that an unknown
of the reference could take. The job's time limit went from 1800 s
to 300 s, so that a check without an answer stops well inside CI's time.

=====================  ==================  ==================
Run                    out-of-range read   guarded read
=====================  ==================  ==================
placed netlist         no answer, 421 s    passes, 6 s
=====================  ==================  ==================

A check of the old synthesized netlist was also tried, but against a reference
already made from the guarded RTL, so its result (no answer after 388 s) tells
nothing and is not counted.
