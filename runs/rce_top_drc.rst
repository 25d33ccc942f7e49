Top: design rule check
======================

Sign-off's ``drc`` check streams the top's GDS, with the kit's cells and the
slice's own GDS, and runs the flow's KLayout deck on a draw of 10 um windows:
236 of the die's 1,176, the densest first. Each window is written with every
shape that touches it or a 0.6 um margin around it, whole, and only markers
that touch the window itself are judged. Rules that stock blocks also break are
counted apart and not judged.

Earlier markers
---------------

The earlier markers were read from the deck's own reports in the window
folders of whole runs, which list every marker of the written area, not only
those that sign-off judges. They showed GCUT.AUX.1, M4.W.5 and M5.W.5 on 24 nm
edges, M2.A.1, and thousands of markers with an empty rule name. None of them
is a fault of the layout:

- The deck writes rule M1.S.2 with a blank name. Sign-off reads the blank name
  as M1.S.2, which stock blocks break too.
- The GCUT.AUX.1, M4.W.5, M5.W.5 and M2.A.1 markers all lie in the margin of
  their window. There the shapes of a cell that touch the margin are written
  and its neighbour's are not, so a cell's gate cut at its edge has no gate
  under it, and the end of a wire or a pin patch stands alone. For example, the
  gate cut at x 307.368 to 307.422 um, y 118.103 to 118.147 um, is shared by a
  BUFx3 and an AND4x1 that abut there, and each cell's gate lies under it in
  the full GDS. The window it came from starts at x 308.016 um.

The decap cells that were taken out of the fill list were therefore not the
cause of GCUT.AUX.1. The markers came back with filler cells alone, in the same
places at window margins.

Each marker of the run's folders was held against its window, found from the
gates and diffusion written into the window's GDS:

=================================  ========  ===========================  =========
Window folder                      windows   raw markers, judged rules    in window
=================================  ========  ===========================  =========
last whole run (02:04 to 02:13)    15        GCUT.AUX.1 107, M2.A.1 5,    0
                                             M4.W.5 4
run of 03:00, layout of 02:46      141       GCUT.AUX.1 425, M5.W.5 14,   0
                                             M2.A.1 12, M4.W.5 8
=================================  ========  ===========================  =========

Run of 03:00
------------

``signoff run signoff/rce_top.toml --only drc --out build/signoff/top_drc
-j 4`` on the GDS built after the grid change (``runs/rce_top_ir.rst``). It
runs about four windows a minute, so the whole draw takes about an hour.

It had finished 141 of its 236 windows, the densest ones, at 03:31, and its verdict was not yet out. In those windows the deck found no
marker inside a window beyond the stock rules, so nothing was changed for DRC.
The run's verdict and ``drc/violations.txt`` will be in
``build/signoff/top_drc``. Since ``signoff/pending`` still holds the row
``rce_top:drc``, a clean run will end as a failure that asks for the row's
removal.

Not checked
-----------

The remaining 95 windows of the draw had not run when this was written, and
the 940 windows that the draw leaves out are not checked. The count of
markers inside their windows is this record's own reading of the deck's
reports, not sign-off's verdict.
