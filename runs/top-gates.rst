==============================================================================
Top clock tree and the slot table's clock gates: T-Y19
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
            SLVT (467), the tree's wires on M6 and M7 from global route on,                           routed
            the tree built on M6's values, no distance kept between cells                             repair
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

5. Next
=======

- Split each mask gate of the slot table in the RTL, one gate for each pair of
  map banks: the lines of a bank pair share ``line[2:1]``, so each of a slot's
  four gates would drive the 36 written, pending and dirty bits of its bank
  pair's lines beside that pair, with an enable from 20 clears in place of 80.
  The equivalence check then compares the RTL's own gates.
- Clear the north strip's east end for the clock's M6 and M7 wires, and bring
  detailed routing back to T-Y18's time, which CI's time limit needs.
