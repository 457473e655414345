==========
 Run table
==========

Each row is one run of the flow that decided something, and its record
gives the cause and the fix. Slack and TNS are at the slow corner in the
``func`` mode with 5% OCV and 27 ps of setup uncertainty. Before the clock
tree they use ideal clocks and placement parasitics, so they are estimates,
and hold is the worst hold slack under the same conditions (S5 at the fast
corner, S6 onwards at the slow corner, since ``flow/report_placed.tcl`` loads
the slow views only). From the clock tree on, slack uses the propagated
clock, and in routed runs the extracted SPEF, with hold the worst of SS and
FF.
Runs S3 and S4 came from scratch folders with one synthesis setting changed.
Runs C1 and C4 are ``make signoff`` from an empty build folder. The C rows
give the slice's sign-off figures, and the top of run C4 is T19. The U rows
are the rounding unorm ECO on the routed slice of C4 (U3 on S12), and U1
was not signed off. S12, U3 and T24 were built from an empty build folder
on a new machine. T24's clock tree row is timed on placement wires after
the second balancing, where every group is early by the drift that it
gains on the routes, so it overstates the misses (record top_route_6).
T25 starts from T24's placement. Its clock tree row still times the scan
enable paths, which the routing stage leaves out since sign-off holds
``scan_en`` constant. T25U is T25 with the rounding ECO slice of U3 (record
top_route_7). S13, U4 and T26 were built from an empty build folder on a
new machine. T26E's row is the timing ECO stage's own figure after its
repair, before its routing. T26F is the ECO stage again on T26, repaired
with both slices' views, and T26FU the same top with the rounding ECO
slice (record top_route_9). T26G is T26F's routing run again with the
database written before the extraction, and T26GU the same top with the
rounding ECO slice, of which only the slack was signed off. T26H is the
ECO stage again on T26 with a setup margin of 12 ps, and T26HU the same top
with the rounding ECO slice (record top_route_10). Run C6 is ``make
signoff`` from an empty build folder on a new machine, whose slice, top and
rounding top rebuilt S13, T26H and T26HU with the same figures.

=====  =====  ==================  ========  ========  =========  ========  ====  =========  =============
run    level  stage reached       WNS (ps)  TNS (ns)  hold (ps)  overflow  DRC   die (um2)  record
=====  =====  ==================  ========  ========  =========  ========  ====  =========  =============
S1     slice  placement           -326.6    -82.8     n/a        n/a       n/a   n/a        slice_place_1
S2     slice  placement           -330.8    -62.1     n/a        n/a       n/a   n/a        slice_place_1
S3     slice  placement           -306.8    -63.1     n/a        n/a       n/a   n/a        slice_place_1
S4     slice  placement           -341.3    -64.2     n/a        n/a       n/a   n/a        slice_place_1
S5     slice  placement           -197.3    -4.57     +4.2       n/a       n/a   10,905     slice_place_1
S6     slice  placement           -82.9     -19.98    +20.0      n/a       n/a   11,253     slice_place_2
S7     slice  placement, repair   -0.26     -0.0003   +19.8      n/a       n/a   11,310     slice_place_2
S8     slice  placement, repair   -1.98     -0.0062   +19.7      n/a       n/a   11,310     slice_place_2
S9     slice  GDS                 -1.50     -0.0022   +7.27      0         0     11,310     slice_route_1
S10    slice  GDS, timing ECO     +2.24     0.00      +6.07      0         0     11,310     slice_eco_1
T5     top    placement, repair   -59.7     -2.94     n/a        n/a       n/a   n/a        top_place_1
T7     top    placement, repair   0.00      0.00      +13.8      n/a       n/a   149,213    top_place_1
T11    top    clock tree          n/a       n/a       n/a        n/a       n/a   149,213    top_route_1
T12    top    clock tree, fail    -97.6     n/a       -52.6      n/a       n/a   149,213    top_route_1
T13    top    global route        -189.4    -102.5    n/a        0         n/a   149,213    top_route_1
T14    top    global route, stop  -257.3    -569.4    -242.8     0         n/a   149,213    top_route_2
T15    top    global route        -137.6    -203.5    +0.11      0         n/a   149,213    top_route_2
T15    top    GDS, sign-off       -86.75    -64.11    -33.5      0         fail  149,210    top_route_3
C1     slice  GDS, sign-off       +6.1      0.00      +6.1       0         0     11,310     release_1
C3     slice  GDS, sign-off       +6.1      0.00      +6.1       0         0     11,310     release_1
T18    top    clock tree, open    n/a       n/a       n/a        n/a       n/a   149,210    top_route_3
C4     slice  GDS, sign-off       +6.1      0.00      +6.1       0         0     11,310     top_route_4
T19    top    global route        -59.6     -17.8     +10.0      0         n/a   149,212    top_route_4
T19    top    GDS, sign-off       -73.2     -12.27    -27.8      0         pass  149,212    top_route_4
T20    top    global route        -89.1     -35.1     +10.0      0         n/a   149,212    top_route_4
U1     slice  GDS, unorm dry run  n/a       n/a       n/a        0         n/a   11,310     unorm_eco_1
U2     slice  GDS, unorm ECO      +4.60     0.00      +7.31      0         pass  11,310     unorm_eco_1
S11    slice  sign-off            +6.1      0.00      +6.1       0         0     11,310     top_route_5
T21    top    clock tree, lost    n/a       n/a       n/a        n/a       n/a   149,212    top_route_5
T22    top    clock tree, stop    -71.2     -44.90    n/a        n/a       n/a   149,212    top_route_5
T23    top    placement           -8.87     n/a       n/a        n/a       n/a   149,212    top_route_5
E1     top    ECO repair, T19     -34.0     -3.64     +5.0       n/a       n/a   149,212    top_route_5
S12    slice  GDS, sign-off       +6.1      0.00      +6.1       0         0     11,310     top_route_6
U3     slice  GDS, unorm ECO      +4.60     0.00      +7.31      0         pass  11,310     top_route_6
T24    top    placement           -8.87     -0.05     -18.1      n/a       n/a   149,212    top_route_6
T24    top    clock tree          -493.5    -413.9    -587.5     n/a       n/a   149,212    top_route_6
T24    top    global route, stop  -226.4    -339.5    -94.0      1,238     n/a   149,212    top_route_6
T25    top    clock tree          -90.9     -68.87    -80.7      n/a       n/a   149,212    top_route_7
T25    top    global route        -98.1     -15.67    +5.45      1,228     n/a   149,212    top_route_7
T25    top    GDS, sign-off       -35.7     -3.42     -9.1       0         pass  149,212    top_route_7
T25U   top    unorm, sign-off     -48.3     -8.57     -9.1       0         pass  149,212    top_route_7
S13    slice  GDS, sign-off       +6.1      0.00      +6.1       0         0     11,310     top_route_8
U4     slice  GDS, unorm ECO      +4.60     0.00      +7.31      0         n/a   11,310     top_route_8
T26    top    global route        -16.7     -0.46     +10.0      1,168     n/a   149,212    top_route_8
T26    top    GDS, sign-off       -7.8      -0.01     -9.1       0         pass  149,212    top_route_8
T26E   top    ECO repair          +8.4      0.00      +5.0       n/a       n/a   149,212    top_route_8
T26F   top    ECO, sign-off       +4.9      0.00      +5.1       n/a       fail  149,212    top_route_9
T26FU  top    unorm, slack only   -1.7      -0.004    +5.1       n/a       n/a   149,212    top_route_9
T26G   top    ECO, sign-off       +4.9      0.00      +5.1       n/a       pass  149,212    top_route_9
T26GU  top    unorm, slack only   -1.7      -0.004    +5.1       n/a       n/a   149,212    top_route_9
T26H   top    ECO, sign-off       +9.5      0.00      +5.1       n/a       pass  149,212    top_route_10
T26HU  top    unorm, sign-off     +4.3      0.00      +5.1       n/a       pass  149,212    top_route_10
C6     slice  GDS, sign-off       +6.1      0.00      +6.1       0         0     11,310     release_1
C6     top    ECO, sign-off       +9.5      0.00      +5.1       n/a       pass  149,212    release_1
C6U    top    unorm, sign-off     +4.3      0.00      +5.1       n/a       pass  149,212    release_1
=====  =====  ==================  ========  ========  =========  ========  ====  =========  =============

