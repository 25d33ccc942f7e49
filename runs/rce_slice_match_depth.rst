Slice: size against the match array depth
=========================================

The plan sets ``MATCH_DEPTH`` within 24 to 36 entries after the first synthesis,
to bring the slice nearest 24,000 placed cells. The slice was synthesized at 24,
32 and 36 entries from a copy of the package in the build folder, and placed at
32 and 36 with the same flow.

Result
------

Every allowed depth stays far below 24,000 cells, because the slice has about
3,750 flops at 32 entries where the plan counted about 4,400, and the logic
between them is shallow. The nearest depth is 36.

=============  ==================  =========  ============  ================
MATCH_DEPTH    synthesized cells   registers  placed cells  setup WNS, SS
=============  ==================  =========  ============  ================
24             9,901               3,072      not placed
32             12,058              3,748      12,963        +89.5 ps
36             13,786              4,343      14,754        +70.9 ps
=============  ==================  =========  ============  ================

At 36 entries the outline grows to a core of 103.680 x 97.200 um, since it is
sized from the netlist.

Not checked
-----------

The 24-entry netlist was not placed. Cell counts after the clock tree and hold
repair are not known yet.
