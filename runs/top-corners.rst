==============================================================================
Top router markers at the strips' outer corners
==============================================================================

1. What the routed tops showed
==============================

T-V ended with 7 router markers and T-W2 with 20, all shorts and spacing faults
between two signal nets. They stand within 1 um of the outer corners of the east
partitions: below the south-east corner of ``u_part3`` (x = 591.2 to 592.3 um,
y = 49.0 to 49.9 um) and above the north-east corner of ``u_part1`` (x = 591.2 to
592.1 um, y = 307.0 to 308.3 um). The whole sign-off run of T-W2 found the same
places as 8 shorts in its layout-versus-layout trace. Global route overflowed
there too: 7 of the 8 overflowing gcells of T-W2 lie within 2 um of the
south-east corner of ``u_part3`` (capacity 21 to 34 tracks, one or two over).

The strips carry the east-west wires between the partitions' pin edges and the
east column, and the column's wires run north and south past the partitions'
east edges. At the corner the turning wires meet the escapes of the partition's
last pins, and the placer had packed 60 to 90 cells into each 5 by 5 um bin
beside the corner. In the routed repair the router's exact solver gave up on
those windows ("without answer" on 44 to 53 of them): there was no legal
solution in the room left.

2. Trials
=========

Each trial runs the flow from the floorplan (or, for the capacity trials, from
the clock tree of T-W2) through global route at 4 threads, on the partition
views of R9. Figures are the global route stage's own report: setup at the slow
corner, hold at the fast one, and the overflow in tracks. The baseline repeats
T-W2's stages and its figures exactly.

=====  ============================================================  ========  =======  ========
Trial  Change                                                        Setup ps  Hold ps  Overflow
=====  ============================================================  ========  =======  ========
p0     none (T-W2)                                                   -136.8    +1.1     8
e1     capacity 0.3 lower on M2 to M7 within 4 um of all 8 corners   -148.9    +1.6     424
e2     capacity 0.5 lower on M2 to M7 within 8 um of all 8 corners   -165.7    -42.5    567
p1     soft blockage 12 by 6 um at all 8 strip corners               -140.7    -16.5    1
p2     soft blockage 24 by 10 um at all 8 strip corners              -232.3    -32.8    3
p3     soft blockage 12 by 6 um at the 4 outer corners               -146.0    +2.8     5
p4     soft blockage 16 by 8 um at the 4 outer corners               -121.1    +1.0     1
=====  ============================================================  ========  =======  ========

Lower capacity at the corners only moved the demand into the gcells around them
(e1, e2). Blockages at the inner corners, on the cross channel's mouths, also
moved the clock tree, whose root stands at the south edge's middle: its latency
rose by about 120 ps and hold at the fast corner failed (p1, p2). A hard
blockage stopped the legalizer's check on the taps and end caps under it, so the
blockages are soft: global placement keeps cells out, and legalization and
repair may still use the room.

3. Taken into the flow
======================

The flow takes p4 (commit 7970d8f): a soft blockage 16 um wide and 8 um deep,
centred on each of the four outer corners, on the strip's side. Its one
overflowing gcell straddles the south-east corner of ``u_part3`` itself. Whether
the router clears the corners is decided only by detailed routing, in run T-X
below.

4. Run T-X: the corners and the new grid through the routed repair
===================================================================

T-X is the flow of commit 7970d8f (corner blockages and the grid of
runs/top-grid.rst) with the hold buffer removal of commit fbfb099 in the
routed repair, on the R9 partition, at 4 threads. Beside the corners the
legalized placement holds 14 to 28 cells in each 5 by 5 um bin, where T-W2 had
61 to 86. The grid moved the clock tree and the repairs as much as the trials
above moved each other: at global route setup read -178.8 ps with 5 tracks of
overflow (p4, on the old grid: -121.1 ps and 1), four of them in the north strip
30 um west of the north-east corner of ``u_part1``.

Detailed routing then closed with no marker at all, for the first time at the
top: the router's count fell to 0 in its 25th pass, where T-V stood at 259 after
16 passes. Setup was -119.8 ps (T-W: -203.3 ps), hold +3.0 ps.

The routed repair then took setup to -40.3 ps and TNS to -2,462 ps (T-W2:
-44.5 ps and -9,144 ps) with hold at +0.2 ps, and removed 52 hold buffers on
failing setup paths. But its reroutes brought markers back: the first round's
reroute of 8,316 nets closed at 0, while the second round's 2,785 nets left 728,
and two further calls from the router's own wires left 130, in the north strip
from x = 550 to 600 um and at the south-east corner of ``u_part3``.

5. Rerouting the markers' nets
==============================

On a copy of that database, a further call from the existing wires took the 130
markers to 74. Taking the 145 nets named by the markers out, with an incremental
global route for new guides, and routing them again took them to 0 in one call.

The first way into the flow (commit 3316f5a) did the same inside the routed
repair's session, in place of its two further calls, right after the second
round had left 728 markers. That run (T-X2) diverged: 523 nets rerouted gave
2,995 markers, and three more calls of about 1,600 nets each ended at 3,081,
with setup at -81.8 ps and hold at -0.7 ps. Only the trial's conditions are
known to work, so the flow now keeps the repair as it ran in T-X and reroutes
the markers' nets in a stage of its own, ``9_reroute``, on the saved repair
database (commit 976daac). Its run on the T-X repair is T-X3, in section 6.

6. Run T-X3: the reroute stage on the T-X repair
================================================

T-X3 is the flow of commit 976daac. Its stages up to the routed repair are
those of T-X, and the repair's database is that of T-X1 (the repair script is
the same). The reroute stage took the 145 nets of the 130 markers out and
routed them again in one call of 11 minutes, which closed every marker. The
final stage reads:

==========================  ==========  ==========
Figure                      T-W2        T-X3
==========================  ==========  ==========
setup at SS                 -44.5 ps    -43.1 ps
TNS at SS                   -9,144 ps   -8,186 ps
hold at FF                  +4.5 ps     +0.2 ps
clock slew                  57.3 ps     57.1 ps
router markers              20          0
global-route overflow       8           5
cells                       130,286     131,968
SLVT share                  n/r         28.9%
==========================  ==========  ==========

The worst setup paths now run from ``u_part0`` and ``u_part1`` into the
crossbar's input registers and from the crossbar to the fetch return outputs,
across the east column. Flat timing across both levels reads -43.7 ps at 651
ends (T-W2: -37.1 ps at 568), with hold met at both corners (+0.2 ps at FF).
The netlist is proved equivalent to the RTL, and the scan shift simulation
passes all 40 chains.

The sign-off command's checks, run on T-X3 by group (runs/signoff/cbr_top_tx3.txt),
found no marker, open or short in its routing check (1,984 s, where the T-W2
whole run's routing check was still running after 3 hours) and no short in its
layout-versus-layout trace, and DRC passed. Two faults are new: 5 pins over the
slew limit, at a buffer that the repair's design-rule step added and whose input
net its reroutes left long, and the fetch request valid inputs of both ports,
which reach an AND gate with no port buffer. The placed design had that buffer;
the clock tree stage's repair put a hold buffer in its place, and the global
route stage's setup repair removed that one. Sign-off also finds hold 2.2 ps
short at FF on one scan shift path into the crossbar, where the flow's own
timing read +0.2 ps: the routed repair pads hold with no margin. These are the
next changes: port buffers kept out of buffer removal, a slew repair after the
reroutes, and a hold margin in the routed repair.
