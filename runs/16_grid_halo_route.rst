..
   ---------------------------------------------------------------------------
   16_grid_halo_route.rst : the grid's macro halo narrowed everywhere (failed)
   ---------------------------------------------------------------------------

============================================
Run 16: a narrower macro halo in the grid
============================================

Run 15 failed the static IR drop of VDD by 0.06 points at the west end of row
808, whose rail was fed from one side only, 12.4 um from its nearest via
stack, because the M5 strap at x 318.06 um stopped at the block map SRAM's
halo 0.5 um short of the row. Commit 88cfdbf narrowed the grid's halo round
every macro from the placement halo of 2.0 um to 1.0 um in y, and added to
the grid stage a check that no M2 rail end lies further than one strap pitch
(10.8 um) from its nearest M2-M3 via stack. The layout of this run is R15.

1. The rail-end check
=====================

The check was run on the R14 floorplan with the old halo and failed on one
rail end; with the new halo it passed.

=================  ======================================  ==================
Halo in y          Rail ends over 10.8 um                  Worst rail end
=================  ======================================  ==================
2.0 um (R14)       1, VDD, y 220.59 um, x 316.44 um,       12.42 um
                   12.42 um
1.0 um (88cfdbf)   0                                       VDD 5.4 um,
                                                           VSS 10.53 um
=================  ======================================  ==================

2. The flow
===========

``make signoff`` ran on a clean clone of commit c2e7938. Placement was byte for
byte that of R14 apart from the new via definitions, but the narrower halo
moved every macro's straps, about 645 lines of the special nets in the DEF.
Detailed routing did not converge: the marker counts of R14 reached zero by
about the sixteenth iteration, while this run stayed between 180 and 250
markers up to the twenty-third, all in the congested centre of the band round
x 267 to 275 um and y 96 to 117 um, not beside the changed straps. The route
stage ended with 36 markers and failed at extraction on 25 shorts, so no
sign-off check ran.

3. What followed
================

The halo is now narrowed only round the macros that cut a strap short of a
rail (commit ed53b3f): the grid stage builds the grid with the placement
halo, runs the rail-end check, and builds it again with a 1.0 um halo in y
round the macros beside the rail ends that failed. On the R14 floorplan only
the grid of the block map SRAM ``g_macro[3]`` changes, by one strap extended
to y 220.61 um and one via stack. The route stage also routes the nets of any
marker left after detailed routing again, held to a length, for up to three
rounds (commit dac4e90). Run 17 gives the result.

No figure of this run's routing beyond the marker counts of its log was
measured, and the log and database are not kept.
