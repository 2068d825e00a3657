==============================================================================
Layouts after the port-rule mends: partition R10, top T-Y18
==============================================================================

1. Change
=========

The RTL of both levels changed after release 1.2. The partition takes the
fetch fence of the ECO from synthesis on, its lane scheduler lets an offered
merge read write at the first fitting slot five to seven edges after it, and
its write-combining buffer gives a fetch lookup the parent's read row while an
entry resolves. The top takes a new version of a slot once the slot's dirty map
words are read into their banks' write registers, gives an injection to the
first update accepted after its INJECT write, holds the core's write receiver
while ``ring_rst_n`` is low, and reads the status registers as zero in every
ring cycle of a core reset. Both levels were therefore laid out again from
synthesis with the flow of release 1.2, and the flow was changed where the new
netlists showed a cause. Flat timing also reads ``constraints/cbr_flat.sdc``,
which derates the partitions' SRAMs.

2. Partition
============

Run R10-0 took the fence alone (commit 28a7671). Its clock tree came out with
five levels in place of seven, and 14 clock pins over 60 ps at the final stage
(86.9 ps at a trunk buffer's input), setup -24.0 ps on an input path padded
with seven hold buffers, and one port without a buffer. Run R10a took every
partition mend (commit 28b4c0b) and met setup and hold, but a setup repair had
put two inverters in place of the buffer of ``mq_data[474]``. The partition
now keeps its port buffers through every repair, as the top does, and R10
(commit 03a0de4) passes every figure of the stage gate.

==========  =========  =========  ==========  =======  =====  ========  ======
Run         Setup, SS  Hold, FF   Clock slew  Cells    Ports  Area um2  Commit
                                              without
                                              buffer
==========  =========  =========  ==========  =======  =====  ========  ======
R9          +13.4 ps   +6.5 ps    47.1 ps     62,385   0      21,819    fdf6f47
R10-0       -24.0 ps   -0.3 ps    83.2 ps     61,643   1      21,834    28a7671
R10a        +0.2 ps    +5.5 ps    45.6 ps     59,885   1      21,661    28b4c0b
R10         +2.0 ps    +3.7 ps    46.0 ps     60,666   0      21,721    03a0de4
==========  =========  =========  ==========  =======  =====  ========  ======

R10's whole sign-off run ended SIGNOFF PASS with 28 checks passed, setup
+10.0 ps and hold +4.4 ps (runs/signoff/cbr_part.txt). Its outline is
32,130 um2, against 32,084 um2 for R9, since the floorplan follows the
synthesized area.

3. Top
======

Run T-Y18-0 took the mended top RTL with the flow of release 1.2. Placement
met setup (+13.1 ps, T-Y17 +6.1 ps), but global route read -337.0 ps with
TNS -506,795 ps and 5 tracks over, against -70.4 ps on T-Y17. The worst path
needed a period of 1,005 ps, from ``u_update_issue.stage_pools`` to a clock
gate of the slot table. The clock was the cause. With the routes, the tree's
upper nets had 160 to 380 ps of slew: one BUFx16f drove two or three buffers
130 to 240 um away around the partitions, and the root buffer's input from
the clock port read 380 ps (214 ps on T-Y17). The clock reached the registers
150 ps later than the tree had been built for. Nets of 60 to 75 um read 90 to
120 ps.

The tree builder was then given a longest distance between the cells of the
tree (``clock_buffer_distance``). It reports that the distance cannot be kept
everywhere (cells up to 127 um apart), but the upper nets are cut. Two
distances were tried, each from T-Y18-0's placement.

===========  ========  =============  ========  =========  ========  =======
Run          Distance  Global route   Overflow  Detailed   Final     Hold FF
                       setup                    route
===========  ========  =============  ========  =========  ========  =======
T-Y17        none      -70.4 ps       0         -71.4 ps   +1.5 ps   +3.0 ps
T-Y18-0      none      -337.0 ps      5         (stopped)  -         -
T-Y18        60 um     -101.3 ps      5         -94.3 ps   -37.5 ps  +2.6 ps
T-Y18b       100 um    -111.6 ps      9         -76.7 ps   -44.5 ps  +4.2 ps
===========  ========  =============  ========  =========  ========  =======

T-Y18b's figure is that of its reroute stage. T-Y18 is the top of this
revision. Its final stage reads setup -37.5 ps at SS (TNS -1,192.1 ps), hold
+2.6 ps at FF, no router marker, a worst clock pin of 53.4 ps, and 130,455
cells. The failing ends are the enables of the slot table's clock gates, which
the tree reaches about 260 ps before the registers, from ``u_retire``,
``u_map_ctrl.cancel_valid`` and the map banks' buffer slots, and the fetch
request inputs into ``u_fetch_port0`` and ``u_fetch_port1``. The worst path of
the routed repair's stage is::

    Startpoint: u_retire.g_part[1].words[0]$_DFF_P_
    Endpoint: u_slot_table.g_slot[2].u_gate.u_icg
     764.1 ^ u_retire.g_part[1].words[0]$_DFF_P_/CLK
    1240.8 v u_slot_table.g_slot[2].u_gate.u_icg/ENA
    1241.3 ^ u_slot_table.g_slot[2].u_gate.u_icg/CLK (next edge)
     -43.3 slack (VIOLATED)

The routed repair also took the output buffer of ``scan_out[13]`` for two
inverters, so one port has no buffer. These misses, and the overflow, stand in
signoff/pending. The clock gates of the slot table are the next work: their
enables arrive late because the gates sit high in the tree, and a gate placed
lower, or its enable registered a cycle earlier, would give those paths back
the tree's latency.

4. Flat timing and hand-off
===========================

Flat timing of T-Y18 over R10, with the partitions' SRAMs derated, misses
setup at SS by 51.4 ps on 44 of 126,345 ends and meets hold (+6.7 ps at SS,
+3.5 ps at FF). The shift mode meets both.

=====================  ========  =========  ==========  ==============
Paths, func SS setup   Flat      Top alone  Part alone  Flat - alone
=====================  ========  =========  ==========  ==============
top registers          -37.5 ps  -37.5 ps   -           0.0 ps
top ports              -51.4 ps  -38.6 ps   -           -12.8 ps
across the boundary    -23.6 ps  -22.8 ps   +6.3 ps     -0.8 ps
inside a partition     +22.9 ps  -          +22.9 ps    0.0 ps
=====================  ========  =========  ==========  ==============

The derates were checked on T-Y17 over R9: one SRAM read's clock-to-output
went from 228.9 to 239.8 ps late and from 207.1 to 196.2 ps early with
``constraints/cbr_flat.sdc`` read, and the worst flat figures stayed at
-21.1 ps setup and +1.4 ps hold at FF, since no SRAM path was among them.

The hand-off set of R10 and T-Y18 passes every check of the integration notes,
section 7.3, with flat setup open. All 40 scan chains of T-Y18 shift. The
layout metrics report 36.6% SLVT cells at the top alone, over the 35% of the Vt
mix (19.6% with the partitions), and a worst clock-tree pin of 206.3 ps at SS at
the root buffer's input from the clock port. The constraints set no clock-path
slew limit, so that figure is reported only. At register, gate and SRAM clock
pins the final stage reads 53.4 ps.

5. Not done
===========

The top's whole sign-off run was not made on T-Y18. Its slack and electrical
checks were run by group (runs/signoff/cbr_top_ty18.txt): electrical passes,
and slack fails on setup alone (-38.25 ps at SS on 41 ends, hold met at every
corner). The clocks, sdc and constrained checks of that run had not ended when
this record was written. The flow's
detailed routing of the top took 32 minutes on T-Y18, against 12 on T-Y17,
because of the overflow.
