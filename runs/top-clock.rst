==============================================================================
Top clock tree, routed repair and supply drop
==============================================================================

1. Setup
========

The trials of sections 2 and 3 start from the placement of run T-V (the CI build
of the frozen RTL, commit fdf6f47) and run the clock tree and global route stages
of the flow at 4 threads, with the views of the routed partition R9. Only the
option under trial changed. Figures are the flow's own stage reports: setup at
the slow corner, hold at the fast one, and the clock latency over the register
and SRAM clock pins with derates. Section 4 uses the routed database of T-V and
the power of its whole sign-off run.

2. Skew limit of the tree builder
=================================

The tree builder's log of T-V said that it keeps about 61 ps back for what cells,
legalization and routing add to the tree, and that the limit of 30 ps therefore
left it no room:

::

    [INFO CTS-0911] The tree is balanced: 61 ps are kept back for what cells,
    legalizing and routing may add ... which takes up the limit of 30 ps.
    A limit of about 71 ps leaves room.
    [WARNING CTS-0927] clk reaches a clock gate or divider 291.6 ps before its
    last register.
    [INFO CTS-0901]  Latency 366.0 - 621.8 ps, skew 255.7 ps

Without room it padded every branch to the latest clock gate. The worst setup
path of T-V shows the result: the update data register behind the merge gate is
clocked at 640.6 ps, after 17 tree buffers, while the partition's clock pin is
reached at 372 ps. A measurement of the register clock arrivals right after the
tree (before any repair, placement wires) gave these figures.

===================  ==========  ==========  ==========  ==========================
Tree skew limit      Mean        5 to 95 %   Largest     Port registers over 30 ps
===================  ==========  ==========  ==========  ==========================
30 ps (T-V)          642.7 ps    619.8 to    698.9 ps    616 of 5,233
                                 671.1 ps
70 ps                549.3 ps    527.0 to    591.9 ps    34 of 5,233
                                 567.7 ps
===================  ==========  ==========  ==========  ==========================

The port registers are those behind the data inputs and ahead of the data
outputs, and the offset is from the mean arrival, against which the port
budgets count. The trials then went on through global route.

==========================  ==========  ============  ========  ========  ==============
Trial                       Setup ps    TNS ps        Hold ps   Overflow  Clock slew ps
==========================  ==========  ============  ========  ========  ==============
30 ps (T-V)                 -166.9      -145,001      -22.8     7         149.1 (9 pins)
70 ps                       -136.8      -77,868       +1.1      8         96.2 (7 pins)
100 ps                      -248.5      -212,971      -53.5     9         75.5 (37 pins)
70 ps, clock gates x3 SLVT  -150.3      -112,596      -55.0     3         75.7 (4 pins)
70 ps, wide late nets       -162.1      -94,615       +1.1      10        96.2 (7 pins)
70 ps, high effort          -149.4      -113,127      +1.0      18        88.3 (5 pins)
70 ps, skew on purpose      -136.8      -77,868       +1.1      8         96.2 (7 pins)
==========================  ==========  ============  ========  ========  ==============

The limit of 70 ps, which the builder itself proposed, was taken into the flow for
the top (``clock_tree_skew``); the later stages still hold the tree to 30 ps.
Stronger clock gates, wide wires for late nets and the higher repair effort each
lost setup against it, and skew on purpose (``-may_skew`` and ``-useful_skew`` of
60 ps) changed nothing. The partition keeps its tree, since it met timing.

The clock pins over 60 ps at global route are clock gate inputs on two leaf nets
whose drivers are already the strongest buffer, in the north strip (the tracker's
queue and begin gates, up to 97.4 ps) and beside the slot table (65.1 ps).

3. What limits setup at the top
===============================

Two kinds of path stay at -137 ps after global route with the new tree: update
data from the update issue to the partitions, and return data from the partitions
to the crossbar. Both cross the strips. The worst update path runs 390 um from the
channel between the west partitions to the north pin edge of ``u_part1`` and
takes 565 ps in eleven small buffers and inverters, with 12 to 19 fF on each
stage for 35 to 48 um. Its nets in the strip run on M2 and M3 for much of their
length:

::

    net15925   M2 45.6 um   M3 31.4 um   M4 21.7 um   M5 14.8 um
    net64532   M2 38.8 um   M3 39.9 um   M4 18.8 um   M5  9.7 um

The strips hold few cells (under 15% of their rows), but each 50 um strip carries
the update data of two partitions and the return data of two, some 2,200 nets
east to west, while M4 and M6 give about 740 tracks there. The partitions close
M2 to M6 over their outlines and signals end at M7, so the strips are the only
east-west way. The placement estimate takes an average layer and underrates
these wires by about half, so repair before routing leaves them weak.

4. Supply drop at the top
=========================

The whole sign-off run of T-V reported 9.94% on VDD and 9.91% on VSS, at the
centres of ``u_part0`` and ``u_part1``. Its solver takes the partition as one load
at its centre. The currents that it wrote show this: of the 144 mA of
``u_part1``, 85 mA enter the partition's supply pins through the vias of the one
M7 strap nearest the centre (x = 459.4 um), and the straps 10.8 um to either side
take 14 and 20 mA. The place-and-route tool's solver, on the same grid, feeds the
same partition evenly through all 552 vias of its pins (2 to 6 mA a strap).

The check ``make ir-spread`` (scripts/ir_spread.py) solves the top with that
tool, with the instance powers of the whole run, each partition at its own run's
power (99.4 mW), and adds the partition's own drop (0.87%). On T-V it gives:

==========  ==========  ==============  =========  ============================
Net         Top         Partition own   Total      Worst place
==========  ==========  ==============  =========  ============================
VDD         5.13%       0.87%           6.00%      tracker SRAM, 35.9 mV
VSS         5.71%       0.87%           6.58%      tracker SRAM, 40.0 mV
==========  ==========  ==============  =========  ============================

So the top misses 2% also with the partitions' current spread. Apart from the
tracker SRAMs the drop is 8 to 13 mV over most of the die (545 mW on 0.255 mm2,
2.1 W/mm2). In trials on the solver, M8 and M9 at a fifth of their resistance
took it to 4 to 9 mV, M5 and M6 at a fifth to 8 to 12 mV, and M7 at a fifth to 9
to 11 mV. M8 and M9 carry only the supply, and the tracker SRAMs (35.9 mV, 20.4 mV
with M5 and M6 at a fifth) need more of the grid at their pins. The planted case
(four times the power) fails both nets, and at a fifth of the power VDD passes
at 1.90%.

On T-W2, with the instance powers of its own whole run, the check reads 6.00% on
VDD and 6.57% on VSS. The kit's LEF allows M8 and M9 straps of 2 um at most. A
trial on a copy of the T-W2 database took the grid up again (the same
definitions, with M8 and M9 straps of 2.0 um every 10 um instead of 1.6 um every
25 um) and compared the supply shapes: M1 to M6 and the vias up to V6 stayed the
same, the M7 straps changed only at their ends (by up to 1.6 um at the die's
north and south edges), and M8, M9, V7 and V8 grew. The check then read 4.46% on
VDD and 4.64% on VSS, with 2 to 9 mV over the die and 25.1 mV at the tracker
SRAMs. That grid was not taken into the flow: its routing and DRC are unchecked,
and the tracker SRAMs and the rest of the grid would still miss 2%.

5. Routed top with the new tree (run T-W)
=========================================

T-W is the build of commit cb18f4d: the partition R9 and the top's stages up to
detailed placement as in T-V, then the clock tree with the 70 ps limit, global and
detailed routing. It took 3,789 s at 4 threads, 3,300 s of them in detailed
routing.

==============================  ===========  ===========
Figure                          T-V          T-W
==============================  ===========  ===========
global-route setup              -166.9 ps    -136.8 ps
global-route overflow           7            8
detailed-route setup            -147.0 ps    -203.3 ps
detailed-route TNS              -53,340 ps   -14,890 ps
hold, worse corner              -22.9 ps     +4.4 ps
router violations               7            13
clock slew                      146.2 ps     57.3 ps
cells                           133,972      129,953
==============================  ===========  ===========

Hold and the clock slew limit were met, and the failing setup total fell to a
quarter, but a few paths got worse. Each of them has one stage that takes 260 to
311 ps on the extracted wires (an INVx4 into the fetch arbiter, a BUFx3 from
``u_part1`` to the crossbar) after repair on the global routes had found them
fast enough. The port registers stood within 26.3 ps above and 30.6 ps below the
mean clock arrival at SS, inside the 37 ps of the port skew limit that T-V broke
(``u_ingress.pin_begin`` at +88 ps).

6. Repair on the routed top (runs T-W1 and T-W2)
================================================

The new stage ``9_eco`` extracts the routed top, repairs it and routes the nets of
the changed cells again. Unchanged cells are locked while the new and resized ones
are legalized, and the router goes on from the wires that stand. The first form
also buffered in setup repair: on T-W it inserted 4,086 buffers and resized 7,531
cells, which took the repair's own estimate only from -48.8 to -44.3 ps and left
22,816 nets to reroute, so it was stopped. Setup repair in the stage now only
sizes cells and swaps their threshold, and hold repair pads only the ends that
miss.

==============================  ===========  ===========  ===========
Figure                          T-W          T-W1         T-W2
==============================  ===========  ===========  ===========
rounds of repair                none         1            2
cells changed                   -            886          886 + 131
nets rerouted                   -            1,652        1,652 + 267
setup, SS                       -203.3 ps    -97.4 ps     -44.5 ps
TNS, SS                         -14,890 ps   -9,489 ps    -9,144 ps
hold, FF                        +4.4 ps      +4.5 ps      +4.5 ps
router violations               13           30           20
clock slew                      57.3 ps      57.3 ps      57.3 ps
==============================  ===========  ===========  ===========

The second round found the paths that the first reroute had left slow, such as
``u_part1/fr_data[100]`` into the crossbar (-97.4 ps in T-W1). The router left 30
markers after the first round and closed 10 more in its further calls. They lie
at the east corners of ``u_part1`` and ``u_part3`` (x = 591.6 um, at y = 49.8
and 307.4 um), where the strips meet the channel to the map column; the markers
of T-V stood at the same corners. T-W2 is the flow of commit 5339893.
