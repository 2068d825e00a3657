==============================================================================
Top return stage, port buffers and the price of area
==============================================================================

1. Starting point
=================

The sign-off timing of T-X3 missed setup by 39 ps on 432 ends. Most of them were
return data from ``u_part0`` and ``u_part1`` into the crossbar's input registers,
after 384 ps of partition clock-to-output and 495 ps of wire and repeaters across
the east column. The next classes were update data into ``u_part3`` and
``u_part1`` (-25 ps and -24 ps, about 350 ends), the crossbar's return registers
to the fetch return ports (-18 ps), and the count queue's read lines into
``u_part2`` (-43 ps, 7 ends). These figures come from a timing session of the top
alone on T-X3's final netlist and parasitics.

The trials below ran the flow from the floorplan to global route at 4 threads,
each changing what its row says. T-Y5 repeated T-X3's flow on T-X3's netlist and
gave T-X3's figures exactly.

2. Return stage
===============

Commit 4841515 gave each return bus a gated register stage in the crossbar, which
the fetch path's limit of 11 edges allowed. The stage registers were held in boxes
along each bus's path (T-Y0 halfway, T-Y1 west of the east column, T-Y6 beside the
crossbar band and against the strips' outer edges) or left free (T-Y2). The
netlist with the stage also came out of synthesis with 2,731 more inverters and a
different mapping of the rest (924 fewer OA331 and 920 more AO221 cells, among
others).

Every placement of that netlist missed by far more than the frozen netlist's. Its
worst paths were not the return buses but update issue and slot table logic
whose units the boxes or the free stage registers had pushed apart, for example
``u_update_issue.first_slots[34]`` into ``u_update_issue.read_entries[40]``
(-185.9 ps in T-Y6), 125 um apart through twelve cells. The placement repair
reported that it took a miss of over a tenth of the period for out of reach and
gave up early (RSZ-9960), with five times the cells' area free (RSZ-9933).

3. Price of area
================

Priced at 20 or 30 (``area_per_period``), the repairs went on. On the frozen
netlist this met setup after placement and halved the miss at global route. On the
netlist with the stage it helped too, but stayed behind. Commit 9b524c8 took the
stage out again, and commit dfcdb88 set the price to 30 for the top.

The table gives each trial after detailed placement (P), the clock tree (C) and
global route (G): setup at the slow corner, TNS at global route, hold at the fast
corner at global route, and overflow.

=====  ======================================  ========  ========  ========  ============  ========  ========
Run    Change                                  P ps      C ps      G ps      G TNS ps      G hold    Overflow
=====  ======================================  ========  ========  ========  ============  ========  ========
T-Y5   T-X3's flow and netlist                 -8.7      -22.9     -178.8    -121,825      +2.4      5
T-Y4   T-Y5, port buffers kept                 -21.0     -40.6     -116.3    -73,378       -23.9     1
T-Y0   stage, halfway boxes, port buffers,     -210.7    -81.9     -463.1    -289,970      -116.7    181
       partition clock delays
T-Y1   T-Y0, boxes west of the east column     -152.8    -147.3    -229.9    -412,430      -6.1      7
T-Y2   T-Y0, no boxes                          -133.4    -199.0    -205.7    -184,831      -63.1     6
T-Y6   T-Y0, boxes beside the band             -185.9    -171.1    -435.5    -1,402,577    -178.5    58
T-Y7   T-Y6, area at 20                        -62.2     -109.6    -357.3    -892,113      -203.5    637
T-Y8   T-Y0, area at 20                        -163.6    -244.1    stopped   -             -         -
T-Y10  T-Y2, area at 20                        -120.2    stopped   -         -             -         -
T-Y11  T-Y6, area at 30                        -7.1      -86.1     -113.3    -47,872       -89.7     5
T-Y9   frozen netlist, port buffers,           +14.8     -23.3     -80.8     -15,700       -7.7      2
       partition clock delays, area at 20
T-Y12  T-Y9, area at 30                        +6.1      -31.0     -70.4     -7,920        +1.0      0
=====  ======================================  ========  ========  ========  ============  ========  ========

T-Y12 is the flow of commit dfcdb88. It went on to detailed routing, the routed
repair and the reroute; its final figures are in section 4.

4. Routed repair
================

T-Y12 went on through detailed routing (-71.4 ps, no marker) and the routed
repair to -46.8 ps with TNS -1,154 ps on 130 ends. Its worst ends were slot gate
enables fed from a map bank's buffer registers:

::

    -46.8  u_map_ctrl.g_bank[4].u_bank.buffer_half  ->  u_slot_table.g_slot[6].u_gate.u_icg
    -15.8  fch1_req_line[0]                          ->  u_fetch_port1.port_request[0]
    -14.9  u_crossbar.fch0_ret_data[*]                ->  fch0_ret_data[*]   (43 ends)

The map bank's buffer gate had a clock pin 4.2 ps over the slew aim of 60 ps after
detailed routing. The routed repair's two rounds each put a clock buffer behind its
leaf buffer, 93 ps of latency in all, so the gate's registers launched that much
later. Commit 3a0a291 feeds such a buffer from the net that feeds the leaf buffer
instead, and ends the reroute stage with the place-and-route tool's own repair on
the final wires, which repairs setup, hold and the limits in rounds that route
their changes and are undone when they lose.

The table gives the stages of the three runs from T-Y12's detailed route. T-Y12R
is T-Y12 with both changes, T-Y12M adds a setup margin of 20 ps to the last repair
(commit 04cfbde), and T-Y13 is the whole flow of commit 04cfbde run by make from
synthesis, which repeated T-Y12M exactly.

=======  ==========================  ========  ===========  =========  ========
Run      Stage                       WNS ps    TNS ps       Hold ps    Markers
=======  ==========================  ========  ===========  =========  ========
T-Y12    routed repair               -46.8     -1,154       +1.7       0
T-Y12R   routed repair               -15.4     -29.8        +1.6       0
T-Y12R   final                       -1.3      -1.3         +1.6       0
T-Y12M   final                       -1.1      -1.5         +1.4       0
T-Y13    final                       -1.1      -1.5         +1.4       0
=======  ==========================  ========  ===========  =========  ========

T-Y13 has 131,335 cells (T-X3: 131,968), of which 26,039 are hold buffers (T-X3:
22,626), no global-route overflow (5), no router marker, clock slew 58.3 ps at the
clock pins and no port without a buffer. The two ends left in the flow are fetch
request inputs into the port registers of ``u_fetch_port1`` and ``u_fetch_port0``,
which carry seven to nine hold buffers each.

5. Against sign-off
===================

The sign-off command's timing check on T-Y12R (``--only slack,electrical``) read
setup 10 to 24 ps worse than the flow on five ends: update data into ``u_part3``
(-14.4 ps) and four fetch request inputs (-10.8 to -12.3 ps). Sign-off counts the
port delays from a register at the mean clock arrival of its own, one corner at a
time. At the slow corner it chose ``u_retire.g_part[0].word1[59]``, clocked at 561.1
ps, where the flow, with both corners in one session, counts from
``u_ingress.g_entry[2].data[256]`` at 537.6 ps. The fetch request inputs arrive
23.5 ps later at sign-off, and their hold buffers, which the flow's fast-corner
reading of the same register asks for, leave no room for that. The slew limit was
met at every pin (worst 294 ps of 320).

6. Port reference and spare hold
================================

Every stage reads the constraints right after loading its database, before any
wire is loaded, and the sign-off helper then picks the reference register of the
port delays from the clock tree's cell delays alone. On T-Y13's final database the
flow's session chose ``u_ingress.g_entry[2].data[256]``. With the extracted wires
loaded first, the same session picks ``u_slot_table.g_slot[0].dirty[9]``, and the
flow's choice sits 9.0 ps before the mean at the slow corner and 11.7 ps before it
at the fast one. Hold repair at the fast corner padded every input port by about
that much.

The table gives the mean clock arrival of the top's registers in three sessions
of T-Y13's final database, each with both corners loaded.

==========================================  ========  ========
Session                                     SS ps     FF ps
==========================================  ========  ========
Constraints read before any wire            267.8     170.1
Flow's own extraction, then constraints     514.3     342.4
Sign-off's parasitics, then constraints     525.7     354.4
==========================================  ========  ========

The flow's extraction reads the clock about 2% faster than sign-off's, which
stays open. Port registers lie within 33.3 ps of sign-off's mean at every corner
(bound 37.0 ps), counted by a session on sign-off's own parasitics.

Sign-off's timing of T-Y13 at each corner alone gave the fetch request inputs
-15.4 ps of setup at SS and at least +10.3 ps of hold at FF, through six to eight
hold buffers each. A buffer costs about 2.2 times its fast-corner delay at the slow
corner, so the hold that the fast corner had to spare was worth over 20 ps there.

Two changes followed:

- Routed stages extract their wires before they read the constraints, as
  sign-off does (``reference_on_wires`` in the top's settings).
- The reroute stage takes hold buffers off failing setup paths from input ports
  after the routed repair, where the hold slack through a buffer stays above the
  routed hold margin with the buffer's own delay taken off, and routes the joined
  nets again.

T-Y14 loaded wires before the constraints in every stage behind the tree. It
left one track of overflow at global route, at (576.3, 320.9) um in the fetch
column, and ended at -21.2 ps on partition returns into the crossbar and slot gate
enables. The fetch request inputs read -19.5 ps there with +16.9 ps of hold
through six hold buffers. The removal step, run on T-Y14's routed repair, took 12
hold buffers off and cleared the fetch inputs, but not the rest. T-Y15 changes
only the routed stages, so it repeats T-Y13 through detailed routing.

=======  =====================  ========  ========  =========  ========  =========  ==============
Run      Stage                  WNS ps    TNS ps    Hold ps    Overflow  Markers    Clock slew ps
=======  =====================  ========  ========  =========  ========  =========  ==============
T-Y13    routed repair (eco)    -15.4     -29.8     +1.6       0         0          58.3
T-Y13    final                  -1.1      -1.5      +1.4       0         0          58.3
T-Y14    global route           -77.9     -5,782    +0.5       1         -          147.3
T-Y14    final                  -21.2     -590.9    +1.8       1         0          60.5 (3 pins)
T-Y15    routed repair (eco)    -3.1      -4.1      +1.7       0         0          n/r
T-Y15    final                  +0.7      0         +1.7       0         0          60.9 (1 pin)
=======  =====================  ========  ========  =========  ========  =========  ==============

In T-Y15 the repair rounds of the ECO stage took 63 and then 12 spare hold buffers
off failing setup paths, and the new removal step found no failing port path
left. T-Y15 has 130,580 cells, of which 25,414 are hold buffers (T-Y13: 131,335 and
26,039). One clock pin reads 60.9 ps of slew at the slow corner.

Sign-off's timing check on T-Y15 (``--only slack,electrical``,
runs/signoff/cbr_top_ty15.txt) passed the electrical check and read the fetch
request inputs as met. Two ends were left, each short by less than a picosecond:

::

    setup SS       -0.72 ps  u_part2/fr_data[167]  ->  u_crossbar.g_input[2].data[167]
    hold  FF       -0.06 ps  u_map_ctrl.g_bank[1].u_bank.write_flip[0]  ->  u_sram.u_macro/wd_in[10]
                             (both modes)

The first runs through seven SLVT inverters and buffers into an RVT register whose
setup time, 43.6 ps, follows the 82 ps slew at its input. The second runs from an
RVT register through one full adder into the SRAM, which asks for 50 ps of hold,
and the routed repair had left it at +1.7 ps in the flow. The reroute stage now
ends with two more steps (commit d9a3282). Cells on paths with under 10 ps of
setup, the capturing register included, take the SLVT cell of the same footprint
where the path gains and hold keeps its margin, which needs no new wires. Each hold
end under the routed margin with setup to spare gets a buffer beside its pin, and
only those buffers move in legalization. On T-Y15's ECO stage this made T-Y16: 22
cells on SLVT and one delay buffer, at ``wd_in[10]`` of map bank 1.

=======  =====================  ========  ========  =========  ========  =========  ==============
Run      Stage                  WNS ps    TNS ps    Hold ps    Overflow  Markers    Clock slew ps
=======  =====================  ========  ========  =========  ========  =========  ==============
T-Y16    final                  +1.4      0         +3.0       0         0          60.9 (1 pin)
=======  =====================  ========  ========  =========  ========  =========  ==============

The pin over 60 ps is the clock pin of map bank 2's buffer gate
(``u_map_ctrl.g_bank[2].u_bank.u_buffer_gate.u_icg/CLK``), at the slow corner.

Flat timing of T-Y16 with the R9 partitions (``make flat-timing``) meets hold in
every mode and corner (+1.3 ps at FF, where T-Y13 read -0.5 ps). Setup at SS
misses by 19.3 ps on 116 ends behind the top's ports, the worst of them fetch
request inputs (T-Y13: -35.6 ps on 804 ends),
because flat timing counts the port delays from the mean arrival over the
partitions' registers too (536.9 ps, against 514.4 ps for the top's own). The top
alone reads +1.9 ps on the same netlist, and paths across the boundary +13.2 ps.

7. Whole run of T-Y16
=====================

The top's whole sign-off run on T-Y16 (runs/signoff/cbr_top.txt) ran alone on 4
cores beside a few short checks. Its timing check found one end short:

::

    setup SS  -0.72 ps  u_part2/fr_data[167]  ->  u_crossbar.g_input[2].data[167]   (RVT register)

Hold now passes at every corner and in both modes, and the fetch request inputs
meet setup. The failing end is the same as on T-Y15. The flow reads it at +21.6
ps, so the SLVT step, which looked only at paths under 10 ps, left it alone. The
flow and sign-off differ by up to 22 ps on these long returns from the partitions.
The routes are seven inverters and buffers long across the east column, and the
flow's extraction reads the clock about 2% faster, as in section 6.

T-Y17 raises the step's margin to 25 ps (commit e829c17). From T-Y16's ECO stage,
1,284 cells then take their SLVT twin, among them the capturing register of the
failing end, whose path goes from +21.6 to +38.0 ps in the flow. The wires and the
placement are those of T-Y16. T-Y17 reads setup +1.5 ps, hold +3.0 ps at FF, SLVT
32.4% (limit 35%) and the same clock slew.

=======  =====================  ========  ========  =========  ========  =========  ==============
Run      Stage                  WNS ps    TNS ps    Hold ps    Overflow  Markers    Clock slew ps
=======  =====================  ========  ========  =========  ========  =========  ==============
T-Y17    final                  +1.5      0         +3.0       0         0          60.9 (1 pin)
=======  =====================  ========  ========  =========  ========  =========  ==============

Sign-off's timing check on T-Y17 alone (``--only slack``,
runs/signoff/cbr_top_ty17.txt) passed all 36 items, with setup +0.24 ps at SS
(update data into ``u_part3``) and hold +1.25 ps at FF. Flat timing of T-Y17
meets hold everywhere (+1.4 ps at FF) and misses setup by 21.1 ps at SS on 31
ends behind the fetch request ports, against the flat mean as in section 6. The
rest of the whole run was made on T-Y16 only; T-Y17's other checks are to be
repeated in its own whole run.

8. Flat setup at the fetch request ports
========================================

Flat timing counts the top's port delays from the mean clock arrival over every
register, the partitions' included, which is 22.5 ps later at SS than the mean
over the top's own registers (536.9 against 514.4 ps; 13.4 ps later at FF). Paths
from the input ports then lose 22.5 ps of setup at SS, and gain hold at FF.
``make port-window`` (scripts/port_window.tcl and scripts/port_window.py, a report
and not a check) times the top alone on T-Y17 at SS and at FF, and lists for each
path from a fetch request input its setup at SS, its hold at FF and its hold
buffers. A hold buffer taken off gains its late delay at SS (15 to 29 ps) and
costs its early delay at FF (7 to 12 ps). The report asks whether taking buffers
off could give a path the 22.5 ps of setup that the flat reference takes while
hold at FF keeps the routed repair's 4 ps margin. Its lines on T-Y17
(2026-12-26), the first five and the summary:

::

    Flat reference later than the top's own at SS by 22.5 ps; hold margin 4.0 ps at FF
    port                 end                                 setup SS  hold FF  window buffers  best trade
    fch1_req_version[1]  u_fetch_port1.port_request[7]/D         +2.2    +10.3    12.5       6  0 off (short)
    fch1_req_version[3]  u_fetch_port1.port_request[9]/D         +2.9     +6.9     9.8       5  0 off (short)
    fch1_req_version[2]  u_fetch_port1.port_request[8]/D         +6.5    +12.2    18.7       7  0 off (short)
    fch1_req_version[4]  u_fetch_port1.port_request[10]/D        +6.5    +11.9    18.4       7  0 off (short)
    fch1_req_line[5]     u_fetch_port1.port_request[5]/D         +7.1    +12.8    19.9       7  0 off (short)
    27 paths short of the flat reference; 2 of them could meet it by taking hold buffers off
    with hold at FF kept at 4.0 ps or more

Setup at SS and hold at FF together leave these paths a window of 9.8 to 25.1 ps,
while the flat reference alone takes 22.5 ps of it. The hold buffers are needed:
at FF the paths keep 3.8 to 13.4 ps of hold with them. The input ports carry a
maximum delay of 0.48 ns and a minimum of 0 (the specification's port budgets),
and the port buffer chain's spread from FF to SS uses the rest of the window. Only
the two valid inputs could be traded into the flat reference. A later clock at
the capturing registers trades setup at SS against hold at FF at about 1.5 to 1
(the tree's mean insertion delay, 514.4 ps at SS against 342.4 ps at FF); by the
same sum over the report's figures it would bring one more path, and no other,
to the flat reference with 4 ps of hold. Neither was built. The flat setup row in
signoff/pending stays open with this cause: closing it needs the budgets of these
ports, or the reference that flat timing counts them from, to be settled in the
specification.

9. Whole run of T-Y17
=====================

The whole sign-off run of T-Y17 (``signoff run signoff/cbr_top.toml -j 5
--record``) started at 07:40 UTC on 2026-12-26 and ended after 3 hours 28 minutes,
with a peak of 28.8 GB. Only short checks ran beside it (the top's ECO stage, the
hand-off sets, scan shift and layout metrics). Its verdict:

::

    SIGNOFF OPEN cbr_top (not signed off): 28 passed; open: ir; not applicable:
    frozen, antenna, rebuilt, faults, record

Slack passed all 36 items (setup +0.237 ps, hold +1.25 ps), and clocks,
electrical, routing, DRC, LVS, sdc, constrained and exceptions passed; T-Y16's
run had not reached the last five. The drop analysis reads 6.05% on ``VDD`` and
5.83% on ``VSS`` with each partition loaded at one point, the same as on T-Y16,
and stays open under its 'tool:' row. ``make ir-spread`` on T-Y17, from the power
of this run (551.8 mW in all), reads the top's own drop at 1.586% and 1.871% and
the sum of both levels at 2.455% and 2.740%, and passes.

Most of the run's time went to the constraint audits of the two modes at SS
(func 08:52 to 09:37, shift 09:39 to about 10:20), each one timing session over
every port, and the routing check's strips, which waited for them. The excerpt is
runs/signoff/cbr_top.txt.
