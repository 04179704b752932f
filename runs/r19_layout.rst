..
   ----------------------------------------------------------------------------
   r19_layout.rst
   Run record: first layouts of the repaired detection
   ----------------------------------------------------------------------------

#######################################################################
R19 First layouts of the repaired detection
#######################################################################

The detection change of run record R18 changes the RTL, so its layout starts
from synthesis. Each try below is one `make signoff` in a fresh clone with an
empty HOME at eight threads, run beside the sign-off's bench and mutant
checks. None reached global routing, so no figure here is routed or
extracted, and no layout of this RTL is signed off.

1 Tries
=======

=======  =======  =====================================  ==============================================
Run      Commit   Stage reached                          Result
=======  =======  =====================================  ==============================================
rel_20a  0cd088b  floorplan (2_2_floorplan_macro)        FLW-0924: the correlator and estimator regions
                                                         do not fit the band at a density of 0.48
rel_20b  ab3d0b0  tree step (4_1_cts), stopped after it  -0.119 ns after the stage's repair, 3 endpoints
rel_20   916a71c  global routing (5_1_grt) at the stop    +0.002 ns after the tree step's repair
=======  =======  =====================================  ==============================================

rel_20a's synthesis covered 47.5% of the core with the macros, and its
correlator needed 602,980 um2 of cells at the floorplan, so at 48% density
its region and the estimation region were wider than the band. The final
form of R18 brought the synthesis to 45.92% of the core.

2 rel_20b
=========

The regions were 1,732 um (correlator), 1,012 um (estimation) and 421 um
(control) wide, holding 37,590, 27,786 and 4,139 cells. The floorplan and
scan check on its placement passed every item, with the synthesized cells
and macros at 45.92% of the core and the placed ones at 49.8%, and `make
signoff-early` on the placed database passed its exceptions, constrained,
sdc and placement checks.

At the tree step the flow's trees put the latest core_clk pin at 3.370 ns
against the tree builder's aim of 3.413 ns (FLW-0956, placement
parasitics), the same figure as rel_17's tree step. The stage's repair
started from -1.101 ns on 41 endpoints and ended at -0.119 ns on three, all
at u_corr/u_track/scale_acc, whose cycle held the 32 x 4 digit multiply of
the window threshold and a 48-bit add. It inserted 401 hold buffers. The
digit product now has a register of its own (commit 916a71c), and rel_20b
was stopped so that rel_20 could start from that commit.

3 rel_20
========

rel_20 started at 19:53 UTC on 2026-12-29. Its regions were 1,714 um,
1,012 um and 439 um wide, holding 36,927, 27,756 and 4,139 cells, and its
synthesis covers 45.84% of the core with the macros. Global placement took
1,147 s and the tree step 1,065 s at eight threads. At the tree step the
latest core_clk pin was at 3.350 ns against the tree builder's aim of 3.433
ns (FLW-0956, placement parasitics), and the stage's repair ended at
+0.002 ns of setup slack with no violating endpoint (the worst at
u_corr/u_track/scale_digit_product) after inserting 529 hold buffers. rel_20
was in its global routing stage when the session's runs stopped, so its
global route, detailed route, make eco, views, sign-off and own checks have
not run. If its folder survives, `make signoff NUM_CORES=8` in the clone
continues from the first stage whose result is missing.
