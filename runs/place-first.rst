==============================================================================
First placement of both levels at 740.7 ps
==============================================================================

1. Setup
========

Both levels were synthesized from the full RTL and taken through floorplan,
power grid, scan flop swap, global placement with scan stitching, and detailed
placement with repair. Timing is at the slow corner with ideal clocks and
placement parasitics. The RTL changed between some of these runs, so the top's
comparisons are indicative rather than controlled.

2. Results
==========

The runs that decided something are listed below.

===========  ==============================  ========  ========  ======  =======  =====  =====
Run          Change                          WNS ps    TNS ps    Hold    Cells    Util.  SLVT
===========  ==============================  ========  ========  ======  =======  =====  =====
P1           partition, scan enable timed    -129.2    -106,096  18.3    51,975   67.1%  n/a
P2           scan enable free in the flow    -4.9      -4.9      15.0    51,975   67.1%  4.7%
P3           later partition RTL             +9.0      0         14.9    52,060   67.1%  5.3%
T-A          top, no regions                 -327.7    -44,523   20.3    85,248   59.9%  21.0%
T-B          update side fenced west         -578.5    -399,161  22.8    98,037   60.3%  30.6%
T-C          only the ingress fenced west    -497.2    -502,828  18.4    86,350   59.9%  24.1%
T-D          fetch side fenced east column   -621.1    -72,441   24.5    93,074   60.1%  25.0%
T-E          fetch ports and crossbar band   -258.0    -17,100   24.4    87,687   60.0%  19.5%
T-F          T-E, later RTL                  -302.7    -14,876   24.3    86,848   60.0%  21.0%
===========  ==============================  ========  ========  ======  =======  =====  =====

3. Diagnosis
============

In P1 the scan enable carried its 444 ps port budget into about 6,000 register
inputs through the scan muxes, which made false setup misses in functional
timing. The flow now leaves ``scan_en`` free and the sign-off modes hold it by
case analysis, which closed the partition (P2, P3).

The fences of T-B to T-D made the top worse, because the placer wants the slot
table beside the map controller, which reads its rows for every map write. A
30 um band at the middle of the east edge for the fetch ports and crossbar
(T-E) cut the fetch return misses from 505 endpoints to about 10, and was kept.

The remaining top misses come from the RTL. The worst path runs from the update
lookup pointer in the ingress to the entry, pending and written lookups of the
update issue, with about 20 logic levels and five repeaters across the column.
The synchronized core reset also fans out from one flip-flop to about 17,000
synchronous resets. Both need pipeline stages in the RTL.

4. Not checked
==============

Clock trees, routing, hold after the tree, and the other corners were not run
here.
