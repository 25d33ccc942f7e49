Slice: power grid strap pitch
=============================

The slice's share of the static IR drop is 0.5% of the supply. Before routing,
the placed slice was analyzed by the layout tool's power grid solver at the
typical corner, with 0.2 of the clock rate as input activity, the plan's macro
powers (1.2 mW for each 128x64 register file, 1.0 mW for the others) in place of
the views' own, and sources spread along the M6 supply pins. This is a probe
and not sign-off's figure, which comes from the workload and the routed slice.

Cause
-----

With the kit's strap pitch of 5.4 um on M5 the worst drop was 5.9 mV (0.84%), at
cells in the pin channels beside the peer row (x 63 um, y 30.5 um). The drop is
set by the M1 and M2 rails between M5 straps: they are 18 nm wide, and each
channel row is fed from only a few straps.

Fix
---

The M5 straps now stand 2.16 um apart, with the same width. A first change to
2.7 um read 0.35% at 32 match entries, but 0.48% once the slice had grown to 36
entries and a dense group of cells stood in the pin channel of banks 4 and 5
(x 65 um, y 23 um). Where the straps fall against the short channel rows
matters as much as their number: 2.16 um, a whole number of rows and of sites,
read 0.22%. Wider straps at the old pitch (0.216 um, the next width that the
technology allows) helped less, because the rails between the straps stay as
long, and halving the M6 pitch moved the drop by only a few hundredths.

At 32 match entries:

================================  ==========  ==========
Grid                              worst drop  share
================================  ==========  ==========
M5 5.4 um, M6 5.4 um              5.90 mV     0.84%
M5 5.4 um 0.216 wide, M6 5.4 um   4.9 mV      0.70%
M5 2.7 um, M6 5.4 um              2.42 mV     0.35%
M5 2.7 um, M6 2.7 um              2.29 mV     0.33%
================================  ==========  ==========

At 36 match entries:

================================  ==========  ==========
Grid                              worst drop  share
================================  ==========  ==========
M5 2.7 um, M6 5.4 um              3.35 mV     0.48%
M5 2.7 um 0.216 wide, M6 5.4 um   2.7 mV      0.39%
M5 2.7 um, M6 2.7 um              3.0 mV      0.43%
M5 2.16 um, M6 5.4 um (kept)      1.5 mV      0.22%
M5 1.62 um, M6 5.4 um             1.3 mV      0.18%
================================  ==========  ==========

With the kept grid, the slice placed from the next RTL version read 1.47 mV
(0.21%). The grid does not move the placement. A global route of the placed slice with
the kept grid, run as a probe, used 16% of M5 and left 2 tracks of overflow,
the tightest area in the pin channel of banks 6 and 7 at 93%.

Not checked
-----------

Sign-off's own IR check needs the routed slice and the workload; the probe's
activity is a guess. Current density was not looked at.
