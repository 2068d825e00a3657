==============================================================================
First clock trees and routes of both levels
==============================================================================

1. Setup
========

Both levels were taken from detailed placement through the clock tree, timing
repair, global route and, where global routing left no overflow, detailed route,
fill and the GDS. Each run started from a clean build folder of its own
(``build/pd_work``, ``build/pd_top1``, ``build/pd_top2`` and two copies of the
checkout for trials). The partition netlist was the same in all partition runs.
The top RTL changed between the top runs, so the top comparisons below are
indicative. The figures are the flow's own, at the slow corner for setup and the
worse corner for hold, on placement wires for the clock tree stage, global routes
for global route and extracted wires after detailed route. The run table is in
the run list beside this record.

2. Partition
============

Run R1 took the partition from the placement of P3 to a routed, extracted and
streamed layout. The first attempt stopped at fill with ``DPL-0050 No fillers
found for RVTN``: fill was offered in LVT alone, and gaps next to RVT or SLVT
cells need fill of their own threshold implant. All three flavours are offered now.

The clock tree of the earlier session hung each SRAM's clock pin on two BUFx12
placed two levels up its nearest leaf. That loaded upper nets driven by BUFx4
cells, and at global route the clock pin of ``u_input.u_fetch_gate`` saw 117 ps
and 35 register pins were over the 60 ps limit:

::

    SLEW u_input.u_fetch_gate.u_icg/CLK ICGx1_ASAP7_75t_R 117.0  net clknet_leaf_5_clk
    SLEW g_lane[0].u_lane.decoded_data[324]$_DFF_P_/CLK SDFHx2_ASAP7_75t_R 67.4

Each SRAM now takes the place of a leaf buffer: one BUFx8 at the pin, fed from the
net that feeds the nearest leaf buffer, so the SRAM clock passes as many buffers
as that of its registers. The tree aims at 45 ps (three quarters of the limit),
since the global-route wires came out about a fifth heavier than the placement
estimate, and clock nets over the aim get a stronger driver after the tree.

The table below compares the earlier session's tree (at global route) with R1.

=======================  ==============  ===========
Figure                   Earlier tree    R1
=======================  ==============  ===========
Worst clock slew, GR     116.6 ps        52.2 ps
Pins over 60 ps, GR      35              0
Worst clock slew, final  not routed      46.1 ps
Setup WNS, final         not routed      +6.5 ps
Hold WNS (FF), final     not routed      +3.6 ps
Router markers           not routed      0
=======================  ==============  ===========

A sign-off run of groups timing and layout on R1 (``build/pd_signoff_part_try``)
passed placement, grid, routing, macros, parasitics, electrical, slack (36 of 36),
corners, clocks (10 of 10), sdc, constrained and exceptions, with setup slack
+13.8 ps and hold slack +3.8 ps. Power and drop did not run: the bench, which is
the top's, needed a model of ``fakeram7_64x28`` in the partition's configuration,
and on the next try its workload test failed on the top RTL, which was being
changed at the time.

2.1 SRAM clocks on the wrong branch (R3, R4)
--------------------------------------------

R2 and R3 changed only the clock slew repair at global route (every clock net over
the 45 ps aim in R2, only those over the 60 ps limit in R3). The sign-off run on R3
(``build/pd_signoff_part``, first try) then failed equivalence and the workload:

::

    FAIL  equiv  fail macros: 9 of 1406 macro inputs differ from the synthesised netlist:
                 g_lane[1].u_lane.u_check.u_macro/clk, g_lane[1].u_lane.g_data[2].u_data.u_macro/clk, ...
    ERROR power  the workload test=workload fails on the final netlist: BENCH FAIL fch1 draw 10
                 slot 0 version 0 line 34: word 0 is 0000000000000000, expected e504142a08f7c592

The SRAM clock pins had been hung on the nearest leaf buffer of any branch of the
tree, and 9 of the 11 SRAMs had landed behind other units' clock gates, so their
writes were lost whenever those gates were shut. The flow's own equivalence check
had been run at detailed placement only, before the tree. Each SRAM now takes a
leaf of the branch that its pin was on before the tree (the ungated clock here),
and the equivalence check runs on the last stage that the flow reached. R4's routed
netlist was proved equal to the RTL.

R4 then missed setup by 25 ps and hold by 35 ps: the ungated leaves lie up to 64 um
from the SRAM pins, and the clock repairs on the global routes ran after the timing
repair, so their changes to the branches went unrepaired. An ICGx1 before a
BUFx16f took 113 ps. In R5 the clock is repaired first (the tree evened out, nets
over the limit given stronger drivers, clock gates sized among ICGx1 to ICGx5) and
setup and hold after it.

=========================  ======  ======  ======
Figure                     R3      R4      R5
=========================  ======  ======  ======
SRAMs on their own clock   2/11    11/11   11/11
Setup WNS, final (ps)      +10.7   -25.3   +18.2
Hold WNS, final (ps)       +3.8    -35.3   +5.7
Clock slew, final (ps)     46.9    46.9    45.8
Equivalence, final         fails   passes  passes
=========================  ======  ======  ======

2.2 Static drop in the partition (R5, R6)
-----------------------------------------

The whole sign-off run on R5 failed the drop limit of 1% at the count register file:

::

    FAIL  ir  drop/VDD: 1.5149 % (at most 1), 10.6 mV at u_count.u_counts.u_macro (130.653, 93.168)
              drop/VSS: 1.3883 % (at most 1), 9.72 mV at u_count.u_counts.u_macro (130.653, 93.168)

The register file is 8.4 um wide and met only one or two of the core grid's M5
straps, which stand 5.4 um apart; the worst standard cell dropped 5.4 mV (0.77%).
In R6 the SRAMs have M5 straps of their own every 2.16 um, joined to their M4 rails
below and the M6 straps above. At 99.6 mW (82.8 mW of it the SRAMs' stated power)
the drop fell to 0.72% (5.07 mV). R6 then missed hold by 3.8 ps at the fast corner
on one path, from ``scan_in[0]`` to the first register of chain 0, which the flow's
5 ps hold margin did not cover after detailed routing.

=====================  ===========  ===========
Figure                 R5           R6
=====================  ===========  ===========
Drop, VDD              1.51%        0.72%
Setup slack, sign-off  +13.8 ps     +23.8 ps
Hold slack, sign-off   +3.8 ps      -3.8 ps
=====================  ===========  ===========

R7 repaired hold with 10 ps in hand in place of 5 ps. The flow's own figure after
detailed routing got no better (-3.4 ps at the fast corner, -3.3 ps at the slow one,
against -2.5 ps in R6), for 778 more cells, so the margin went back to 5 ps and R6
stayed the partition in sign-off. The short path is to be repaired on the routed
layout, or its port budget looked at.

3. Top
======

3.1 Buffers against crosstalk (T-G, T-H)
------------------------------------------

In T-G the repair at global route added 40,815 buffers to 36,050 nets, and the
incremental route that followed was left with 64,940 tracks of overflow:

::

    [INFO RSZ-9972] Found 25832 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 40815 buffers in 36050 nets.

The router's repair sharpens every net into or over a hardened block against
crosstalk, which no limit of the project asks for. It is switched off in the tool
layer, and T-H added 1,396 buffers, with 46 tracks of overflow left.

3.2 Congestion in the east column (T-I, T-J)
----------------------------------------------

With a later top RTL (T-I) the global route overflowed by 6,716 tracks, the east
column asked for up to 148% of its tracks, and detours took the clock latency to
1.5 ns. Routability-driven placement (T-J) brought the overflow to 56 tracks and
the setup TNS from -4.3 ns x 1000 to -175 ns x 1000 at the same RTL.

3.3 Layer adjustments and the crossbar band (T-K, T-L, T-M)
-------------------------------------------------------------

The congestion map of T-J showed the remaining overflow in the strips, which
carry the east-west wires on M4 and M6, and in the crossbar band at the east
edge. Keeping all tracks of M4, M6 and M7 (T-K) left 6 tracks; a band of 40 um in
place of 30 um (T-L, later RTL) left 3. Both together with the repair of clock
slew on the routes (T-M, later RTL again) left 41 tracks, most of them in a bar
at the lower end of the fetch pins. The fetch pins now take 64% of the east edge,
and the band as much.

3.4 Routing the top (T-N to T-Q)
--------------------------------

With the later RTL the global route ended 6, 2 and 3 tracks over in T-N, T-O and
T-P, never at zero. T-P was let through to detailed routing (``OVERFLOW_LIMIT=10``)
to get a routed top for the GDS and for sign-off. The router stopped after 7 rounds
with 739 markers (323 end-of-line keep-out, 167 metal spacing, 119 end-of-line
spacing, 65 shorts), most of them within 25 um above the north partitions' pin
edges, where 1,234 pins a partition meet the cells of the strip:

::

    [WARNING DRT-9910] 739 violations are left after 7 rounds; this call does not close the route.
    [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move.

T-Q keeps a band of 5 um free of cells along each partition's pin edge, on the R6
partition. It did not help: 811 markers were left (357 end-of-line keep-out, 173
metal spacing, 140 end-of-line spacing, 70 shorts), 270 of them within 25 um of the
east ends of the partitions, on M2 and M4 beside the supply straps:

::

    Corner Spacing | srcs: net:VDD net:net7151 | bbox = (587.6570, 314.2920) - (587.6900, 314.3040) on Layer M4
    Lef58EolKeepOut M2   62 markers between x = 575 and 600 um, in the strips

The cause is not found yet. The band also removed the taps of its rows, and the
early sign-off of a later placement failed its tap rule (``tapped_rows: 2.4409 %
(at most 2)``), so it was taken out of the flow again. T-Q is still the top that was
run through sign-off, since it stands on the signed-off partition; the present
flow builds the top as T-P was built.

3.5 Timing
----------

The top's remaining setup misses come from the RTL and from the clock structure
that the partition's insertion delay forces on it. The partition's registers see
the clock about 230 ps after its pin (its slow view's clock tree path), so the
top's tree delays its own registers to about 550 ps. Clock gates near the root
see the clock up to 360 ps earlier, and an enable that comes from an input port
through logic then misses its gating check by the same amount:

::

    Startpoint: upd_valid (input port clocked by clk)
    Endpoint: u_ingress.g_entry[3].u_gate.u_icg (rising clock gating-check end-point clocked by clk)
      558.9  clock latency of the mean register (input delay counts from it)
      330.0  input external delay
      910.8  clock at the gate's CLK, a period later
     -579.3  slack (VIOLATED)

In T-G the misses by unit at the clock tree stage were led by ``u_ingress`` (81
ends, worst -263 ps beside the gates), ``u_crossbar`` (74), ``u_map_ctrl`` (56),
``u_update_issue`` (19 ends, -293 ps) and the slot table's gates (18 ends,
-299 ps).

4. Sign-off runs
================

The whole sign-off run of the partition on R6 (``build/pd_signoff_part``) ended
``SIGNOFF FAIL cbr_part (not signed off): 25 passed; failed: mutants, slack,
record``. Slack failed on the one hold path above; mutants (19 of 30 caught) is the
testbench's; record needs a first ``--record`` run. Drop, DRC, LVS, routing,
clocks, equivalence and the bench passed.

The whole run of the top on T-Q (``build/pd_signoff_top``) was started at 18:11
and had not ended at the hand-off. By then lock, size, structure, placement, design,
grid, equiv and coverage had passed, and crossings had failed on 200 crossings
with no ``[[crossing]]`` entry (the reset synchronizers and the ring handshakes),
whose drafts it left in its ``crossings`` folder.

5. Not checked
==============

The top's clock slew at the typical corner, its drop at the bumps and its DRC are
not known yet. Flat timing across the levels was not run. The partition's hold
repair after detailed routing is open, and the top's global route never reached
zero overflow.
