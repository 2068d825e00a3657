==============================================================================
Top clock tree and the slot table's clock gates: T-Y19 to T-Y22
==============================================================================

1. Cause
========

T-Y18 (runs/port-mends.rst) missed setup at SS in its final stage by 37.5 ps,
and sign-off's timing checks by group read -38.25 ps on 41 ends. The ends were
of three kinds:

- 28 fetch request inputs into ``u_fetch_port0`` and ``u_fetch_port1``.
- 9 clock gate enables, eight of them of the slot table's mask gates
  (``u_slot_table.g_slot[s].u_gate``).
- 4 paths across the partition boundary and one into ``u_map_ctrl``.

The fetch request inputs have a maximum input delay of 480 ps and a minimum of
0, counted from a register at the mean clock arrival. The 5% derates take a
tenth of the clock latency from such a path at setup (reference late, capture
early, no common path credited to a port) and again at hold at FF, where the
hold buffers that make it up cost about twice their delay at SS. The tree of
T-Y18, whose cells stand at most 60 um apart, had a mean latency of about
715 ps at SS against 514 ps on T-Y17, and the fetch request paths lost about
50 ps to it. On T-Y19a (below), the capture registers were also clocked 24 ps
after the mean at SS and 28 ps after it at FF; in a session of the top alone,
the path from ``fch1_req_version[3]`` held nine hold buffers and missed setup by
27.8 ps, and the final stage's worst fetch request path missed by 36.0 ps.

Each mask gate of the slot table drives 144 registers (the slot's written,
pending and dirty bits), which stand beside the map banks over 245 to 261 um
of the east column. The tree clocked each gate about 200 ps, five levels,
before its registers, and its enable, which ends in the OR of the slot's 80
pending and dirty clears, lost that time.

2. Trials
=========

Every trial starts from T-Y18's placement (the placed database of the flow of
commit 8098101) and runs the clock tree stage and the stages after it.

==========  ==============================================================  ===========  ===========  ===========
Run         Change against T-Y18                                            Tree, SS     Global       Last stage
                                                                            latency      route        reached
==========  ==============================================================  ===========  ===========  ===========
T-Y18       (the cells of the tree at most 60 um apart)                     469-726 ps   -101.3 ps    -37.5 ps,
                                                                                                      final
T-Y19a      every clock gate whose registers spread over 70 um split (46    453-708 ps   -101.9 ps    -36.0 ps,
            gates, 96 copies); gates under 30 ps of enable slack to SLVT                              final
            (567)
T-Y19d      the slot table's gates alone split (24 copies); gates under     n/r          -112.6 ps    stopped in
            10 ps to SLVT (342); the 26 fetch request registers that the                              detailed
            tree clocked after the mean one level up the tree                                         route
T-Y19e      as T-Y19d without the split                                     n/r          stopped      -
T-Y19       the slot table's gates split (24 copies), gates under 10 ps to  298-537 ps   -80.6 ps     -15.5 ps,
            SLVT (467), the tree's wires on M6 and M7 from global route                               routed
            on, the tree built on M6's values, no distance kept between                               repair
            cells
T-Y19c      as T-Y19, but only the tree's trunk nets on M6 and M7 (a        as T-Y19     -146.6 ps    global
            setting of the router's own), the leaf nets on M4 to M7                                   route
T-Y19f      as T-Y19 without the split                                      327-787 ps   -303.8 ps    global
                                                                                                      route
==========  ==============================================================  ===========  ===========  ===========

Latencies are those that the tree builder reports for ``clk``. T-Y19a took the
slot table's enables from -37.5 ps to -8.5 ps, but the fetch request inputs
stayed at -36 ps and SLVT rose to 42.7% of the top's cells, so the split alone
does not close the top. T-Y19d moved the 26 fetch request registers that the
tree clocked later than the mean by one level, 30 to 45 ps earlier at SS; it
was stopped once T-Y19 had shown the shorter tree. T-Y19f shows that the
shorter tree needs the split: without it the mask gates' branches set the tree's
latency (787 ps) and global route read -303.8 ps.

3. T-Y19
========

T-Y19's tree reached the registers 170 to 190 ps earlier than T-Y18's at SS, and
its clock stage read setup -8.7 ps (T-Y18 -63.8 ps) with 108,088 cells. Global
route read -80.6 ps with 17 tracks over, at the strips' outer corners beside the
east column; the fetch request inputs were no longer among the worst ends. After
detailed routing the worst ends were the tracker SRAM's reads (-116.0 ps) and
the partition returns into the crossbar, and hold at FF missed by 25.2 ps on
scan inputs between the line pools and the update issue's commands. The
routed repair (stage 9_eco) then took the top to:

- setup -15.5 ps at SS, TNS -29.5 ps, on ``u_part0`` into
  ``u_crossbar.g_input[0].data[3]``; the next ends at -4.4 ps
  (``u_update_issue.stage_slot[2]`` into ``u_map_ctrl.stage_read_q``),
  -4.1 ps (update data into ``u_part1``), -2.2 ps, -1.1 ps (a mask gate's
  enable) and -1.0 ps (``fch1_req_line[5]``)
- hold -0.7 ps at FF on one map bank's SRAM data input
- 152,644 um2 of cells, 121,833 cells, 24.3% of them SLVT (T-Y18: 36.6%)
- a worst clock pin of 58.2 ps
- 18 router markers: 16 where the north strip meets the east column, beside
  ``u_part1`` (x 571 to 593 um, y 307 to 320 um), and 2 at the south strip's
  east end

Its reroute stage then routed the markers' nets again, in calls of detailed
routing of about eight minutes each. The 25 calls each left 16 to 79 markers,
those of the last at the north strip's east end, and the stage was stopped after
106 minutes. Detailed routing and the routed repair had taken 45 minutes each,
against 29 and 20 on T-Y18, on a machine that ran three other layouts beside
them.

4. Equivalence
==============

The project's equivalence check (make equivalence-cbr_top, the job of CI) does
not decide T-Y19:

- On T-Y19's routed-repair database it ended undecided after 889 s of its
  1,200 s, with no relation found between the registers. Run again with six
  threads and 3,000 s, it ended undecided after about 855 s and named the 24
  gate copies as registers without partner. The checker takes each clock gate for
  a register; its keys for copied gates (``cloned_gates``, ``clock_gates``)
  change nothing under free registers, which the top's job needs for the x of
  its ingress (``golden_x: dont_care``).
- On T-Y19a it ended undecided after 993 s, with 5,296 registers without
  partner, those behind the 96 copies.
- A step that merged each copy back into its gate for the check, where the
  copy's clock, enable and scan enable come from the gate's nets through buffers,
  was tried on T-Y19 and stopped: the routed repair had given the copies'
  enables logic of their own (the enable of ``g_slot[2]``'s third copy comes from
  another net than the gate's).

T-Y18's top passed the same check in CI. T-Y19 is therefore not the top of this
revision, and the top's settings set none of its changes; the flow keeps the
split, the SLVT swap of gates and the clock's own routing layers as settings that
no level sets (flow/cts.tcl, flow/global_route.tcl).

5. T-Y20: the mask gates split in the RTL
=========================================

Commit e452dc2 clocks each slot's written, pending and dirty bits by four
gates, one for each pair of map banks (``line[2:1]``): each gate drives the 36
bits of its pair's 16 lines and 4 map words, and its enable gathers their 20
clears. The top's function checks on it passed (27 of 30 mutants caught, 17 of
20 controls), and the equivalence check passed on its global-route netlist and
on T-Y20's final one, since the gates are the RTL's own.

Every trial below synthesizes and places that RTL once, with T-Y19's tree
settings (the tree's wires on M6 and M7 from global route on, built on M6's
values, no distance kept between its cells, gates under 10 ps of enable slack
to SLVT), and runs the clock tree stage and the stages after it. T-Y20f and
T-Y20g changed the global route stage alone, on T-Y20-0's tree.

==========  ==============================================================  ===========  ===========  ===========
Run         Change against T-Y20-0                                          Clock tree   Global       Last stage
                                                                            stage        route        reached
==========  ==============================================================  ===========  ===========  ===========
T-Y20-0     (none)                                                          -0.2 ps      -126.4 ps,   -69.8 ps,
                                                                                         10 over      reroute
T-Y20c      the cells of the tree at most 100 um apart                      +1.4 ps      -159.5 ps,   global
                                                                                         16 over      route
T-Y20d      the cells of the tree at most 150 um apart                      -7.0 ps,     -            clock tree
                                                                            hold -128.5
T-Y20e      the cells of the tree at most 60 um apart                       -55.2 ps     -146.5 ps,   global
                                                                                         5 over       route
T-Y20f      every clock net given a longest length of 1.5 times its pins'   as T-Y20-0   -147.4 ps,   global
            half perimeter plus 10 um at global route (a setting of the                  11 over      route
            router's own), so that clock nets route first
T-Y20g      the clock repaired once more after global route's last          as T-Y20-0   -140.7 ps,   global
            incremental pass                                                             10 over      route
T-Y20a      sink clusters at most 30 um across                              +0.9 ps      -193.3 ps,   global
                                                                                         7 over       route
T-Y20       sink clusters at most 50 um across                              -0.3 ps      -65.3 ps,    -9.2 ps,
                                                                                         5 over       final
T-Y20b      sink clusters at most 70 um across                              -2.1 ps      -72.0 ps,    global
                                                                                         22 over      route
==========  ==============================================================  ===========  ===========  ===========

T-Y20-0's clock stage met setup, but global route read -126.4 ps, with hold
-68.4 ps at FF and a worst clock pin of 220.3 ps. The router's own estimate of
the tree on the first routes read 70.6 ps of slew; the incremental pass that
routes the repair's changes moved the nets around its congestion, clock nets
among them. The worst pin was the clock of map bank 0's buffer gate, on a leaf
whose BUFx16f stood at x 569 um, y 309 um in the north strip, with two tracker
gates 100 um away beside it: the route ran round ``u_part1``'s corner. Giving
clock nets a longest length (T-Y20f) or repairing the tree again after the pass
(T-Y20g) left the pin at 208 and 225 ps, since the tree's own estimate on the
routes saw 63 ps there. T-Y20-0's detailed routing then read -62.9 ps with no
marker, but the routed repair was taken back in each round, as it ended worse
than it began, and the reroute stage ended at -69.8 ps on 14 hold buffers of the
fetch request inputs (runs/port-mends.rst's reference conflict).

A span limit on the sink clusters keeps such far pins off one leaf. At 50 um
(T-Y20) the worst clock pin at global route read 138.3 ps (23 pins over 60 ps,
against 86), and global route -65.3 ps. The stages after it:

===============  ===========  ===========  ===========  ========  ======  =======
Stage            Setup, SS    TNS          Hold, FF     Markers   SLVT    Worst
                                                                          clock pin
===============  ===========  ===========  ===========  ========  ======  =======
clock tree       -0.3 ps      -0.3 ps      -18.0 ps     -         35.4%   72.6 ps
global route     -65.3 ps     -5,423.2 ps  -15.9 ps     -         35.5%   138.3 ps
detailed route   -70.9 ps     -1,867.1 ps  -6.4 ps      0         35.5%   63.9 ps
routed repair    -17.1 ps     -187.6 ps    +1.7 ps      0         34.8%   58.0 ps
reroute, final   -9.2 ps      -20.8 ps     +2.6 ps      0         35.9%   58.0 ps
===============  ===========  ===========  ===========  ========  ======  =======

Its tree reaches the registers at 350.2 to 678.7 ps at SS (T-Y18: 504.5 to
845.6 ps). The final stage has 153,309 um2 of cells, 123,067 cells and no port
without its buffer. Its four failing ends are fetch request inputs:
``fch0_req_valid`` -9.2 ps, ``fch1_req_line[3]`` -8.3 ps,
``fch0_req_version[3]`` -2.6 ps and ``fch1_req_version[3]`` -0.8 ps. The path
of ``fch0_req_valid`` counts from a slot-table register clocked at 598.9 ps,
passes four hold buffers and an AND3, and ends at an RVT register clocked at
525.4 ps whose setup takes 28.3 ps. Detailed routing took 31 minutes and the
routed repair 33, beside three other layouts; the reroute stage took 5 minutes.
The clusters of 30 um made the tree's leaves short of drivers (62 pins over 60
ps after the tree), and those of 70 um left 22 tracks over.

The top's whole sign-off run on T-Y20 (runs/signoff/cbr_top_ty20.txt) ended
SIGNOFF FAIL with 25 checks passed, DRC, LVS, routing, electrical and mutants
(27 of 30) among them. Slack reads setup -13.4 ps at SS on 19 ends (15 fetch
request inputs) with hold +2.7 ps at FF. The clocks check fails on the port skew
at SS, 45.1 ps against 37.0 ps on 35 of 5,243 port registers, the worst
``u_ingress.g_entry[4].slot[1]`` at 533.0 ps against a mean of 578.1 ps,
which is the mean over all 20,928 register clock pins of ``clk``, not over the
port registers alone (section 6). The levels check fails because the partition's report predates
commit e452dc2. The drop analysis reads 5.97% and 6.09% with the partitions
loaded at one point, and the spread drop check 1.71% on VDD and 2.44% on VSS
for the top.

6. T-Y21 and T-Y22: the balance stage
=====================================

The clocks check of T-Y20's whole run compares each of the 5,243 registers on
port paths with the mean clock arrival over all 20,928 register clock pins of
``clk``, at each corner, against 5% of the period (37.0 ps). Read from that
run's own clock sinks (``timing/func/CORNER/sta.tsv``), the port registers
spread from -45.1 ps to +37.5 ps at SS: 23 early and 12 late over the limit. The
early ones were the update ingress of entry 4 (9 registers on three BUFx4 leaves
under a BUFx4 at the second level of ``u_ingress.g_entry[4].u_gate``'s branch)
and of entry 3 (159 registers under ``clkbuf_2_1__f__023971_``, 28 to 37 ps
early by the flow's extraction). The late ones were the crossbar's return
registers, behind the RVT port gates ``u_crossbar.u_port0_gate`` and
``u_port1_gate`` and four levels of buffers, up to 40 ps late by the flow's
extraction. The flow's own extraction reads the deviations within 3 ps of
sign-off's, but puts the mean 16 ps earlier.

The stage ``9_balance`` (flow/balance.tcl), between the reroute and the final
stage, works on the routed database:

- a branch whose port registers all come over 28 ps early at some corner, and
  stay over 18 ps early at every corner, gets one RVT BUFx2 at the input of its
  highest buffer that holds only such registers (four branches on T-Y20's
  database: ``clkbuf_2_1__f__023971_`` and the three leaves of entry 4);
- a late port register's clock gate, where RVT or LVT, takes its SLVT twin,
  which keeps the footprint and the tree's wires (both crossbar port gates);
- hold ends that this leaves under the margin get delay buffers (29, the scan
  steps from entry 2 into entry 3 among them);
- input paths under 6 ps of setup take SLVT in every cell (T-Y22, below);
- SLVT logic cells with 100 ps of setup slack on every path take their LVT twin
  until SLVT is at 34.5% of the cells (1,686 cells on T-Y22).

A first try (T-Y21a) made the late leaf buffers one size stronger instead of
swapping the gates. The resized cells' nets were routed again off the tree's
layers, ``clkbuf_3_3__f__024517_`` took 71.2 ps in place of 50 ps, and the
latest port register came at +46.0 ps; the scan step into the delayed entry 3
missed hold by 9.7 ps at SS. The stage now sets the tree's layers before its
incremental route, resizes nothing in the tree, and buffers the hold ends.

Port registers against the mean over all registers, by the flow's extraction
on T-Y20's rerouted database and after the stage:

==========  ==================  ==================  =====================
Corner      Before              After               Over 37.0 ps, before
                                                    and after
==========  ==================  ==================  =====================
SS          -45.5 to +40.3 ps   -26.9 to +26.6 ps   90, 0
FF          -36.1 to +28.0 ps   -26.4 to +22.9 ps   0, 0
==========  ==================  ==================  =====================

T-Y21 (commit e8cd2af, the stage without the input paths) ended at -10.3 ps at
SS (TNS -25.4 ps) with hold +1.7 ps at FF and 34.5% SLVT; its flat timing over
R10 read -20.7 ps on 27 ends and hold +1.3 ps, and the equivalence check passed
on its final netlist. Its whole sign-off run was stopped after 30 minutes, once
T-Y22 was ready.

The fetch request inputs have 260 ps between their input delay and the clock
edge. The 5% derates take a tenth of the clock latency from them, since the
reference register's latency counts late and the capture register's early, with
no common path credited to a port; at FF the same tenth goes to hold, and each
delay cell that makes it up costs about twice its delay at SS. On T-Y21 the four
failing paths still held RVT and LVT hold buffers, an RVT port buffer
(34.6 ps at SS on ``fch1_req_line[3]``) and an RVT capture register
(``u_fetch_port0.port_valid``, 28.3 ps of setup at SS against about 13 ps on
SLVT), since the reroute stage's SLVT swap puts a cell back wherever hold on
it is under the margin, even where the swap does not lower it. In a session of
the top alone on T-Y21, ``port_valid``'s register on SLVT read +3.2 ps of setup
at SS in place of -7.4 ps, with hold +2.4 ps in place of +1.4 ps at FF.

The stage's input path step (T-Y22, commit 6102a77) takes every cell of a path
under 6 ps to SLVT, takes out the hold buffers whose own hold slack stays 1 ps
over a margin of 2 ps at FF, and adds SLVT BUFx2 delay buffers at the end until
hold is back at 2 ps; the margin is that of T-Y20's worst fetch request input,
which sign-off read at +2.7 ps at FF against the flow's +2.6 ps. Nine paths
changed, among them:

===================================  ===========  ===========  ============================
End                                  Setup, SS    Hold, FF     Change
===================================  ===========  ===========  ============================
``u_fetch_port0.port_valid``         -9.0 to      2.5 to       3 cells to SLVT, 1 buffer
                                     +4.6 ps      6.2 ps
``u_fetch_port1.port_request[3]``    -8.1 to      6.3 to       3 cells to SLVT, 1 buffer
                                     +4.4 ps      7.1 ps
``u_fetch_port0.port_request[9]``    -2.4 to      7.3 to       2 cells to SLVT, 1 buffer
                                     +6.8 ps      9.0 ps
``u_fetch_port1.port_request[9]``    -0.6 to      7.3 to       3 cells to SLVT
                                     +19.1 ps     2.1 ps
``u_fetch_port1.port_request[1]``    +1.5 to      12.1 to      1 hold buffer out
                                     +18.1 ps     3.5 ps
===================================  ===========  ===========  ============================

Fifteen more fetch request paths, at +3.4 to +5.5 ps, had nothing to change:
their cells were SLVT already, and a hold buffer out would leave them under the
margin. T-Y22's final stage reads +1.5 ps at SS and hold +1.1 ps at FF, no
router marker, 34.5% SLVT, 123,099 cells and 153,311 um2; its spread of port
registers is that of the table above.

T-Y22's whole sign-off run (runs/signoff/cbr_top_ty22.txt) started at 01:47 UTC
on 2026-12-28 and ended after 4 h 12 min with SIGNOFF FAIL, 25 checks passed,
DRC, LVS, routing, electrical, crossings, sdc and mutants (27 of 30) among them.
The levels check passed on the partition's report of the same day and fails only
on its pending row, which the run read at its start. The clocks check misses on
one register, ``u_ring.u_core.u_corrected.count[16]``, 38.1 ps before the mean
at SS against 37.0 ps; by the run's own clock arrivals every other port
register lies between -29.4 and +24.5 ps at SS (T-Y20: 35 registers over). The
drop analysis reads 5.97% and 6.09% with each partition at one point, as before.
Slack passes hold (+0.3 ps at FF, on ``fch1_req_version[3]``, which the flow read
at +2.1 ps) and misses setup at SS by 10.2 ps on 10 ends, -34.1 ps in all
(T-Y20: -13.4 ps on 19 ends, -78.6 ps):

===================================================  ==========
End                                                  Setup, SS
===================================================  ==========
``u_line_pools.g_pool[1].count[2]`` to               -10.2 ps
``u_update_issue.mq_valid[2]``
``scan_in[12]`` to ``u_part0/scan_in[4]``            -8.6 ps
``u_update_issue.mq_data[420]`` to ``u_part3``       -8.2 ps
six fetch request inputs                             -2.1 to
                                                     -0.4 ps
``u_update_issue.mq_data[494]`` to ``u_part3``       -0.2 ps
===================================================  ==========

The flow's final stage reads all ten at +1.5 ps or more. A session of the top
alone that reads the sign-off run's own parasitics (``parasitics/SS.spef``)
gives sign-off's figures within 0.3 ps, and shows where the flow's extraction
differs: the line-pool path's launch clock passes ``clkbuf_3_2_0_clk``, on
the upper tree net ``clknet_2_0_0_clk``. Sign-off's extraction gives that net
62.7 fF, lumped in 25 resistors, where the flow's gives 58.6 fF in 130, and the
stage takes 94.6 ps against 82.8 ps;
the launch comes 25 ps later against a capture 5 ps later, and the path reads
-10.0 ps against +19.5 ps. The fetch request inputs differ by about 5 ps, as on
T-Y20.

7. Next
=======

- The port skew: one register, ``u_ring.u_core.u_corrected.count[16]``,
  reads -38.1 ps at SS in sign-off's clock arrivals, where the flow's
  extraction read -26.7 ps, inside the balance stage's 28 ps bar. Judged with
  sign-off's parasitics, or with a bar of about 24 ps, the stage would delay
  the branch of ``u_ring.u_core.u_corrected.u_count_gate``.
- The slack left: the flow's extraction reads the tree's long upper nets
  faster than sign-off's. An ECO round on the sign-off run's own parasitics, as
  the sign-off command's closing notes describe (read the run's SPEF, repair,
  route the changes), would judge the last ends as sign-off does; running the
  sign-off parasitics check inside the flow would serve the balance stage too.
- The spread drop check's VSS miss at the tracker SRAMs: 17.1 mV on T-Y20 and
  T-Y22, with the SRAM at 3.76 mW by the whole run's power. The check's point for
  the SRAM is its first VSS pin, on the macro's south edge; VDD reads 9.4 mV there.
- Hold at FF on the fetch request inputs is thin in sign-off (+0.3 ps), with
  the port windows' margin of 2 ps in the flow.
