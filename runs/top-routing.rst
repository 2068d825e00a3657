==============================================================================
Placement repair, pin-edge straps and the routed top
==============================================================================

1. Setup
========

Runs P4 to T-U start from the RTL of commit 4b4d3ea, which did not change in
them. R9 and T-V are the build of the frozen RTL (section 8).
Each level was built from synthesis in ``build/cbr_part`` and ``build/cbr_top``
at 4 threads, and the partition views that the top reads were written from the
partition built in the same run. Figures are the flow's own, at the slow corner
for setup and at the worse of the slow and fast corners for hold, on placement
wires up to the clock tree, on global routes at global route and on extracted
wires after detailed routing.

2. Placement repair (runs P4 and T-R)
=====================================

In the CI placement of commit bcc9fc4 the top's setup repair reported -38.1 ps
before legalization, and the stage ended at -88.7 ps after it. Legalization moved
cells by up to 63.5 um, most of them repair buffers that global placement had left
over the partitions and the SRAMs, and the worst path then ran through six weak
repeaters between ``u_part1/st_free[4]`` and the status sum:

::

    191.0  191.0 ^ u_part1/st_free[4] (cbr_part)
    128.4  417.9 v rebuffer28528/Y (BUFx2_ASAP7_75t_L)
    149.0  566.9 ^ rebuffer7127/Y (INVx1_ASAP7_75t_SL)
    115.4  682.3 ^ rebuffer7124/Y (BUFx2_ASAP7_75t_L)
    -88.7   slack (VIOLATED)

The detailed placement stage now repairs setup a second time on the legal
placement and legalizes again, and setup repair may swap pins and rebuild cones
at every stage. Two trials on the same global placement (``build/top_exp``)
separated the two changes:

===================================  =========  =========
Trial                                WNS ps     TNS ps
===================================  =========  =========
as before (CI-T)                     -88.7      -2,822
second repair, pins kept             -36.3      -94
second repair, pins and cones free   -16.7      -16.7
===================================  =========  =========

Both changes were kept. With the partition placed the same way (P4, +16.9 ps)
and its views taken into the top, the top placed at -32.5 ps (T-R), within the
-37 ps target.

3. Routed top with the new placement (run T-R)
==============================================

T-R went on through the clock tree, global and detailed routing. Global route
ended with 4 tracks of overflow and setup at -178.6 ps, detailed routing with
784 router violations, setup at -146.2 ps and hold at -11.0 ps (FF). Of the 743
markers that the router's report lists, 450 lay on the first M4 tracks above
the north partitions' pin edge (y = 306.7 um), mostly end-of-line keep-outs
between the top's own wires, and 210 at the north-east corner of ``u_part1``. The
south partitions' pin edges, laid out the same way, had few.

The difference is the supply grid. An M6 strap pair of the top lay 0.2 um above
the north pin edge, and the M5 straps of the strip ended on it:

::

    M6 288  4.29 306.963 707.322 306.963     (pin edge at 306.62)
    M5 120 123.15 306.819 123.15 352.373

so the wires from the partitions' M5 pins had to drop to M4 on the few tracks
between the pins and the strap. At the south pin edge the nearest pair stood
2.2 um away.

4. Straps clear of the pin edges (run T-S)
==========================================

The grid script now sets the M6 strap offset from the partition placements, at
the phase of the 5.4 um pitch that lies furthest from every pin edge. It chose
3.969 um, 1.07 um of phase from each edge, and since the pairs inside a
partition's outline are cut, the nearest pair outside stands 3.7 um off. Nothing
else changed.

==============================  ===========  ===========
Figure                          T-R          T-S
==============================  ===========  ===========
placed setup                    -32.5 ps     -14.9 ps
global-route setup              -178.6 ps    -116.7 ps
global-route overflow           4            11
detailed-route setup            -146.2 ps    -136.5 ps
hold (worse corner)             -11.0 ps     -12.5 ps
router violations               784          46
clock slew                      84.5 ps      55.4 ps
cells                           127,096      130,593
==============================  ===========  ===========

5. Routed repair on T-R
=======================

The place-and-route tool's own repair of a routed layout (extraction, setup and
hold repair and rerouting, three rounds, 5 ps hold margin) was tried on the routed
T-R database. In 763 s it changed setup from -146.2 to -146.2 ps and hold from
-11.0 to -11.0 ps, and the violations fell from 784 to 577; its log reported
the wires as too crowded for more than a few changes a round. It was not taken
into the flow.

6. What limits T-S
==================

The worst setup ends of T-S are the fetch request inputs, such as
``fch0_req_version[5]`` into ``u_fetch_port0.port_request[11]``, with 14 hold
buffers (about 290 ps at SS) between the port and its register. The port
delays count from the registers' mean clock arrival (567 ps at SS), and the
fetch port registers are clocked at about 600 ps. Hold repair inserted 11,030
buffers at the clock tree stage, where 6,949 ends missed hold on the placement's
clock, and more at global route, so that buffers of several stages add up on
such inputs. Register clock arrivals after detailed routing spread as below.

===============  =========
Arrival (ps)     Registers
===============  =========
125 to 150       267
300 to 500       104
500 to 550       1,729
550 to 600       17,098
600 to 625       2,367
===============  =========

The 267 early registers are the ``ring_clk`` domain.

7. Hold repair only on the routes (run T-U)
===========================================

T-U left out the clock tree stage's hold repair, to see whether buffers of
several stages added up. It did not help. With no hold repair, the clock tree
stage ended at -52.0 ps hold at SS and -62.9 ps at FF, and global route then
found 7,501 ends missing hold and inserted 24,135 buffers (T-S: 11,030 at the
tree and 636 at global route), to end at -138.4 ps setup and -54.5 ps hold. The
run was stopped there. At the tree stage of T-U the 3,000 worst hold ends were
grouped by start and end as below.

=====================================  =====
Start and end                          Ends
=====================================  =====
``upd_data`` to ``u_ingress``          2,461
``upd_be`` to ``u_ingress``            445
fetch request ports to fetch ports     27
register to register, all units        about 70
=====================================  =====

The hold need is real, and it sits at the input ports. The ingress entry
registers stand behind their clock gates, whose branches end at 600 to 625 ps,
and they are the latest registers of the top, while the port delays count from
the mean arrival of about 567 ps with a least input delay of 0. Balancing the
gated branches of the port registers against the rest of the tree, or clocking
those registers without a gate, is the next step. The routed top is not signed
off, and its open items stand in signoff/pending.

8. Frozen RTL (runs R9 and T-V)
===============================

The lane scheduler and the count queue changed last (commits 80f8828 and
82a506a), and the RTL was then frozen. R9 and T-V are the CI build of commit
fdf6f47 from a clean clone, with the flow of T-S. The partition routed at +13.4
ps setup and +6.5 ps hold (FF) with no router violations, and its whole sign-off
run passed 25 checks with mutants open (runs/signoff/cbr_part.txt). The top
placed at -32.5 ps, and after detailed routing stood at -147.0 ps setup,
-22.9 ps hold (FF), 7 router violations and 7 tracks of global-route overflow.
Its worst setup paths are the update data from the update issue to the
partitions across the strips (``u_update_issue.mq_data[352]`` to ``u_part3``)
and the slot table's versions to the version allocator. Three clock pins reach
146.2 ps of slew.
