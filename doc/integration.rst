==============================================================================
Gozo-CBR integration notes
==============================================================================

Gozo-CBR is the constant-buffer snapshot ring of the graphics front end. It
takes buffer updates from the command processor on its west edge, serves
constant fetches to the shader front end on its east edge, and has a register
ring stop on its south edge. The block is a hardened top level, ``cbr_top``, of
714.366 um by 357.210 um in ASAP7. It holds four placed copies of one partition,
``cbr_part``, of 261.738 um by 122.580 um, and it runs at 1.35 GHz. The ports
and their behaviour are specified in the interface specification.

1. Clocks and resets
====================

The block needs the clocks below. The names are those of the constraints.
``clk`` must run during a core reset and ``ring_clk`` during a ring reset.

============  ===========  ============  ========================================
Clock         Frequency    Port          Modes
============  ===========  ============  ========================================
``clk``       1.35 GHz     ``clk``       functional (func)
``scan_clk``  100 MHz      ``clk``       shift, with ``scan_en`` = 1
``ring_clk``  100 MHz      ``ring_clk``  both modes, asynchronous to ``clk``
                                         and ``scan_clk``
============  ===========  ============  ========================================

Uncertainty is 22 ps for setup and 8 ps for hold on every clock. Both resets
are active low and may be asserted asynchronously. They are synchronized inside
the block, and their inputs are bounded by a maximum delay of 740.7 ps. The
resets are independent and may overlap in any order. Their lengths and effects
are listed below.

==============  ==============  ===========================================
Reset           Minimum length  Effect
==============  ==============  ===========================================
``rst_n``       16 cycles of    resets the core and the four partitions.
                ``clk``         Every version, storage line, draw and
                                request in flight is forgotten. The readys
                                are low in reset and rise within 64 cycles
                                after it.
``ring_rst_n``  4 cycles of     resets the ring stop and its side of the
                ``ring_clk``    crossings. The core is not affected.
==============  ==============  ===========================================

A done given during a core reset is not taken, and a done after the reset for a
draw begun before it is dropped and counted in ``DROPPED``. No message is
passed on the ring while the ring stop is in reset. The partitions take the
synchronized core reset from the top as a registered input ``rst_n``, timed
like their other inputs.

The clock reaches the partitions' registers through the top's tree and then
each partition's own tree from its ``clk`` pin. The arrival at register clock
pins in the flat timing of the hand-off (top T-Y22 with partition R10) is given
below, earliest early to latest late. The east partitions, ``u_part1`` and
``u_part3``, are clocked about 40 ps later than the west ones by two buffers at
their clock pins.

==========  ==================  ==================  ==================
Corner      Top registers       Partition           Partition alone
                                registers, flat     (from its pin)
==========  ==================  ==================  ==================
SS          481.2 to 637.6 ps   496.3 to 680.4 ps   186.7 to 271.9 ps
FF          326.1 to 432.7 ps   332.9 to 463.6 ps   114.5 to 169.8 ps
==========  ==================  ==================  ==================

2. Obligations of the neighbours
================================

2.1 Command processor
---------------------

The command processor drives the update and draw-begin ports, both with a
valid and ready handshake. An update and a begin that transfer on one edge are
ordered update first. A begin of a draw number still in flight is held until
that draw's done, and later begins wait behind it, so the done must follow.

2.2 Shader front end
--------------------

The shader front end drives the two fetch ports and the draw done. It must keep
the rules below.

1. A fetch names only a version that a draw in flight has bound, as reported on
   ``drw_bind_version``, and is offered no earlier than the cycle after that
   draw's ``drw_bind_valid``.
2. A draw's done may follow the transfer of the draw's last fetch request, and
   every fetch of the draw must transfer at an earlier edge than its done.
3. A done names a draw in flight. It is never refused, and a done of any other
   draw number is dropped and counted.
4. A return is valid for one cycle and has no ready, so it is taken in its
   arrival cycle.

Returns on one port come in request order. Without contention a return is
registered at the eleventh edge counting the request's transfer edge, which is
the limit. Two fetches for one partition in one cycle take turns, so such
traffic gets one line a cycle.

2.3 Register ring
-----------------

The ring stop owns addresses ``0x0C00`` to ``0x0C0F``. It takes one message a
ring cycle and passes it on one cycle later. Status registers are copies
sampled at least once in 16 ring cycles, and a write to ``INJECT`` or
``CONTROL`` reaches the core within 16 ring cycles.

3. Pins and port budgets
========================

The pins are placed by edge, and the budgets count from the mean clock arrival
at the block's registers. Every input is timed with a ``BUFx4_ASAP7_75t_R``
driver and every output with a 10 fF load. In shift mode every port has 4 ns
each way.

===============  =====  ============================================  ===========
Interface        Edge   Ports                                         Budget
===============  =====  ============================================  ===========
update           west   ``upd_*``                                     330 ps in
                                                                      and out
draw begin       west   ``drw_begin_*``                               300 ps in
                                                                      and out
draw done        east   ``drw_done_*``                                300 ps in
bind             east   ``drw_bind_*``                                300 ps out
fetch requests   east   ``fch0_req_*``, ``fch1_req_*``                480 ps in
                                                                      and out
fetch returns    east   ``fch0_ret_*``, ``fch1_ret_*``                480 ps out
register ring    south  ``ring_in_*``, ``ring_out_*``                 4 ns in and
                                                                      out
clocks, resets   south  ``clk``, ``rst_n``, ``ring_clk``,             resets
                        ``ring_rst_n``                                740.7 ps
                                                                      max delay
scan             south  ``scan_en``, ``scan_in[39:0]``,               shift only
                        ``scan_out[39:0]``
===============  =====  ============================================  ===========

The fetch request and return pins sit at the middle of the east edge. Their
budgets leave about 260 ps of the cycle inside the block, so every one of these
ports is registered at the pin. In functional mode the scan ports carry nothing,
but each chain's last register still reaches its scan output, so they get all
but 100 ps of the cycle there.

4. Scan
=======

The block has 40 scan chains on ``scan_in[39:0]`` and ``scan_out[39:0]``, shifted
at 100 MHz with ``scan_en`` = 1. Chains ``8p+8`` to ``8p+15`` run through
partition ``p`` and chains 0 to 7 are the top's own. The ring stop's registers form a
chain of their own on ``ring_clk``, so ``ring_clk`` must run during shift. No
chain crosses clock domains. The chain lengths are recorded in runs/.

5. Partition port budgets
=========================

Every partition port is registered at its pin on both sides, so each channel
between the levels is one register-to-register cycle, split between the top's
wire and the partition's pin logic. The partition's constraints give the
outside 60% of the cycle on every input and output and keep 40% for the
partition's pin buffers and wire. The delays count from the mean clock arrival
at the partition's registers, which the constraints place at the register
clock pin nearest that mean, at each corner. The least delay is 0, so hold at
the pin registers is closed inside the partition.

The budgets of each mode are listed below.

=======  ============  =========  ============  ============  ==============
Mode     Clock         Period     Outside, max  Outside, min  Partition side
=======  ============  =========  ============  ============  ==============
func     ``clk``       740.7 ps   444.4 ps      0 ps          296.3 ps
shift    ``scan_clk``  10 ns      4 ns          0 ps          6 ns
=======  ============  =========  ============  ============  ==============

The budgets apply to every port but ``clk``, which carries the clock. The ports
are grouped by interface below, with their bit counts at ``LANES`` = 2.

===============  ===============================================  ====  ====
Interface        Ports                                            In    Out
===============  ===============================================  ====  ====
clock            ``clk``                                          1
reset            ``rst_n``                                        1
scan             ``scan_en``, ``scan_in[7:0]``,                   9     8
                 ``scan_out[7:0]``
fetch read       ``fq_valid``, ``fq_port``, ``fq_entry[15:0]``    18
fetch return     ``fr_valid``, ``fr_port``, ``fr_data[511:0]``,         515
                 ``fr_err``
lane slots       ``lb_busy[1:0]``                                       2
merge            ``mq_valid``, ``mq_line``, ``mq_new``,           620   2
                 ``mq_entry``, ``mq_full``, ``mq_data``,
                 ``mq_be``, ``mq_flip``, ``mq_ready[1:0]``
counts           ``ri_valid``, ``ri_op``, ``ri_line``,            29
                 ``rd_valid``, ``rd_entry``
free lines       ``fl_valid``, ``fl_line[8:0]``,                  2     10
                 ``fl_ready[1:0]``
status           ``st_corrected``, ``st_uncorrectable``,                17
                 ``st_lost``, ``st_free``
total                                                             680   554
===============  ===============================================  ====  ====

The top's constraints set no delay at the partition's pins. The top times each
partition by its timing view, whose arcs hold the partition's side, and the
flat timing across both levels checks the sum of both sides on every channel.
On the hand-off's layouts (top T-Y22 with partition R10) flat timing misses
setup at SS by 8.9 ps on 22 ends. 21 of them are the top's fetch request ports,
where the top alone meets setup (+4.4 ps on its ports), since these ports count
their delays from the flat mean clock arrival, 573.2 ps at SS against 561.4 ps
for the top alone. Across the boundary the worst path, from ``scan_in[12]`` into
a scan input of ``u_part0``, misses by 6.5 ps (+6.8 ps into the partitions in
the top alone). Setup is met inside the partitions by 22.9 ps. Hold is met flat
in both modes, by 8.7 ps at SS and by 1.4 ps at FF. On T-Y20 flat setup missed
by 20.6 ps on 46 ends. The flat sessions read
``constraints/cbr_flat.sdc`` (section 7.2).

6. Supply
=========

6.1 Feed points
---------------

The block has one supply, ``VDD`` and ``VSS``, at 0.70 V typical (0.63 V at SS,
0.77 V at FF). The top's grid is an M8 and M9 mesh of 2.0 um straps every
10 um over M7 straps, which land on each partition's M6 straps at every
crossing. The partition's supply pins are its M5 and M6 straps over its whole
area, so each partition is fed through the top's M7 straps across its whole
area.

The top is fed at bumps on its M9 straps. The power grid stage places them by
the rule below and writes them beside the top's database as the supply sources
that the sign-off drop analysis reads (``supply_sources.toml``).

=======================  =====================================================
Item                     Rule
=======================  =====================================================
layer                    M9
pitch along a strap      50 um
columns                  the first strap of the rail at least 50 um east of
                         the last column
``VSS`` against ``VDD``  half a pitch (25 um) apart in both directions
feed points a bump       three, 6 um apart along the strap, for a 16 um pad
=======================  =====================================================

On the 714.366 um by 357.210 um outline the rule gives 15 columns of 7 ``VDD``
bumps and 14 columns of 6 ``VSS`` bumps, so 105 and 84 bumps with 315 and 252
feed points. The drop figures below hold for a package whose bumps meet the
straps at these points.

6.2 Drop shares
---------------

The static drop limit of 3% a rail is shared between the levels, since their
drops add. The shares and the measured drops are listed below, at the typical
corner where sign-off judges the drop. The top's figures are those of T-Y22 over
R10, with the instance powers of T-Y22's whole sign-off run (549.6 mW in all).
T-Y20 read the same figures.

=========  =====  ========  ==========================  ========================
Level      Share  At 0.70V  Measured                    Run
=========  =====  ========  ==========================  ========================
partition  1%     7 mV      0.76% ``VDD``, 0.80%        R10, whole sign-off run
                            ``VSS``
top        2%     14 mV     1.71% ``VDD`` (12.0 mV),    T-Y22, spread drop check
                            2.44% ``VSS`` (17.1 mV)
both       3%     21 mV     2.51% ``VDD``, 3.24%        sum of R10 and T-Y22
                            ``VSS``
=========  =====  ========  ==========================  ========================

The partition's share runs from its M6 pins to its cells, and the top's from
the feed points to the partitions' M6 pins and the top's own cells. The
sign-off drop analysis of the top loads each partition at one point at its
centre, and on T-Y22 it read 5.97% on ``VDD`` and 6.09% on ``VSS``. The spread
drop check (``make ir-spread``) feeds each partition over all its supply pin
vias and stands in for it. The difference stays listed as a limitation of the
sign-off tool. On T-Y22 the top misses its share on ``VSS`` at the tracker SRAMs
(17.1 mV at ``u_tracker.u_slots_high``), on the grid whose check read 1.87% on
T-Y17, and the sum misses the 3% limit. This stands open in
``signoff/pending``.

7. Hand-off views
=================

7.1 Building
------------

``make handoff`` builds the views below into build/handoff/ from the final
databases of both levels, from a clean checkout through every flow stage. It
runs flat timing across both levels (``make flat-timing``) and copies its
reports, checks every view (section 7.3) and writes a manifest with the size
and SHA-256 digest of each file (``manifest.tsv``). To build the set from the
databases that stand, without letting make rebuild older stages, each layout
file is named to make as old: ``make handoff $(make -s handoff-hold)``. Every
view also depends on a list of the sizes and times of its level's final files
(``work/LEVEL.inputs``), so a view of an earlier layout is made again even
while the layouts are held.
``make handoff-case`` plants faults in copies of the set, and every check must
fail them.

The set described here was built on 2026-12-28 with the layouts held, from
partition run R10 and top run T-Y22 (the flow of commit 6102a77).

7.2 Contents
------------

The set holds the views below, with the sizes of the R10 and T-Y22 set.

==============================  =========================  =================================  ========
File                            View                       Made by                            Size
==============================  =========================  =================================  ========
``gds/cbr_part.gds``            partition layout           the flow's stream of the final     94 MB
                                                           DEF with the kit's cell layouts
``gds/cbr_top.gds``             top layout, with the       the same, with the partition's     554 MB
                                partition placed four      GDS in each placement
                                times
``lef/cbr_part.lef``            partition abstract         abstract of the placed partition,  0.2 MB
                                                           M1 to M6 blocked over the outline
``lib/cbr_part_CORNER.lib``     partition timing at SS,    timing model of the routed and     3.3 to
                                TT and FF                  extracted partition, one session   3.4 MB
                                                           a corner, with no input driver     each
``netlist/LEVEL.v``             netlist of each level      the final stage of each level      11 MB,
                                                                                              134 MB
``spef/LEVEL_CORNER.spef``      parasitics of each level   extraction of the final database   57 MB,
                                at SS, TT and FF           with the kit's rules, one session  162 MB
                                                           a corner                           each
``sdc/LEVEL.MODE.sdc``          effective constraints of   the timing tool on the final       0.6 to
                                each level in func and     database at SS, from the           0.8 MB
                                shift                      committed constraints
``constraints/LEVEL.MODE.sdc``  constraints as committed   copies                             6.2 kB
                                                                                              at most
``constraints/cbr_flat.sdc``    partition SRAM derates     copy                               0.9 kB
                                for flat timing
``budgets/cbr_part.MODE.txt``   partition port budgets,    read from the effective            98 kB
                                one row a port             constraints                        each
``timing/flat/``                flat timing reports        ``make flat-timing``               0.7 MB
``timing/verdicts.txt``         verdicts of that run       the same                           3 kB
``checks/``                     results of the checks      section 7.3                        5 kB
``manifest.tsv``                file list, sizes, digests  the hand-off script                6 kB
==============================  =========================  =================================  ========

The committed constraints source the sign-off helper, which places the port
delays at the mean clock arrival. The effective constraints name instead the
register clock pin that the helper chose at SS, so they can be read without it.
The top's netlist and constraints name the partition as the cell ``cbr_part``,
so a top session needs the partition's timing view or its netlist. A session
that times the partitions by their netlists reads ``cbr_flat.sdc`` after the
top's constraints of the mode, so that the partitions' SRAMs get the derates of
section 8 as in the partition's own sign-off. The partition's timing views
carry those derates already.

The kit has one set of extraction rules for every corner. Each corner's
session extracts the same parasitics, so the three files of a level are the
same extraction under each corner's name, and the manifest gives them equal
digests. Flat timing reads the same parasitics at both of its corners.

The flat timing reports of each mode and corner are ``flat_MODE_CORNER.txt``
(figures), ``.rpt`` (worst paths, those across the boundary first) and
``.compare`` (flat against each level alone), with the sessions of each level
alone beside them (``part_*`` and ``top_*``).

7.3 Checks
----------

Every view is checked before the manifest lists it. The checks and their
results on the R10 and T-Y22 set are listed below.

=============  =============================================  ==========================
Check          What is compared                               Result on R10 and T-Y22
=============  =============================================  ==========================
read-back      netlist, SS parasitics and effective           equal in all 4 sessions
               constraints of each level and mode, read in a  (top func: setup +4.36,
               new session, against the final database with   hold +12.31 ps, 3
               the committed constraints: worst and total     endpoints bounded by
               slack, drivers without parasitics,             ``set_max_delay`` alone)
               unconstrained endpoints
abstract       size against the die of the final DEF, signal  262.116 x 122.580 um,
               pins against the netlist's ports, supply pins  1,234 pins, ``VDD`` and
                                                              ``VSS``
timing views   pins and directions against the netlist,       all three match, mean
               nominal voltage and temperature against the    clock-to-output SS 368.5,
               kit's cells of the corner, mean clock-to-      TT 269.7, FF 214.7 ps
               output falling from SS to TT to FF
parasitics     design name, and each corner's file against    equal
               SS's apart from the date line
budgets        a maximum and a minimum delay on every port    1,233 ports in each mode
               but the clock
GDS            one top cell each, outlines against the        all match, 4 placements
               abstract and die, the top's partition
               instances against its DEF placements, the
               partition cell in the top against the
               partition's GDS (shapes by layer, instances
               by cell)
flat timing    the run's verdicts and its reports present     func SS setup -8.9 ps
                                                              on 22 ends, open and
                                                              listed as pending, every
                                                              other verdict passes
=============  =============================================  ==========================

The planted case of ``make handoff-case`` removes a pin from the abstract,
puts the SS timing view under the TT name, doubles one net's capacitance in
the partition's TT parasitics, removes every output delay from the partition's
functional constraints and deletes one partition placement from the top's GDS.
Each of these fails its check. It also plants a netlist of an earlier layout,
with its list of final files, under the hold, and make must copy the netlist
again.

7.4 Not checked
---------------

The hand-off checks leave out the items below.

- DRC and LVS of the hand-off GDS. They are part of each level's sign-off run.
  R10 and T-Y22 passed both in their whole runs.
  The GDS check compares outlines, placements and counts, not geometry.
- The kit ships no layout for its SRAMs, so the GDS does not contain their
  contents.
- Pin shapes and layers of the abstract against the GDS. Pins are compared by
  name only.
- The timing views' arc values against the partition's own timing. Sign-off
  does not judge a block's Liberty against its layout either.
- The effective constraints at TT and FF. They are read back at SS only, and
  at FF the sign-off helper may choose another reference pin.
- Equivalence of the netlists with the RTL. It is proved by the equivalence
  targets of the flow, not by the hand-off.
- No abstract or timing model of the top is written. The top is handed off as
  layout, netlist, parasitics and constraints.

8. SRAM models
==============

The kit's SRAMs have Liberty views at the typical corner only. Sign-off derates
them by 10% at every corner, and every timing and power figure that rests on
them, the block's Liberty views included, is an estimate. The kit's simulation
models are unusable, so the project uses its own models of the four macro
types. The SRAM power used for the drop analysis is 4 mW for a 256x128, 2 mW for
a 256x64 and 1 mW for the others.

9. ECO
======

The partition keeps a zero-count line out of the free bitmap until the fetches
that reached it no later than its last decrement have returned (the plan,
section 17), so a draw's done may follow the transfer of the draw's last fetch
request (section 2.2). The fence was first made as an ECO on the routed
partition of release 1.1, with outline, pins and budgets fixed. Since release
1.3 the partition's RTL carries it and the partition is laid out with it from
synthesis, so the hand-off set of section 7 is the only one. The ECO's own set
and its flat timing are built from a checkout of commit 08b4f27 with
``make handoff HANDOFF_ECO=1``.

10. Known limitations
=====================

The full rates (two fetched lines and one partial-line update a cycle) hold
when traffic is spread evenly over partitions and lanes and a new version is
taken at most once in 64 cycles. Faster versions lower ``upd_ready``. With one
lane a partition, the rates hold only under even interleaving.

The reference counts, the draw tracker and the free bitmap carry no error code,
so an upset there is not detected. Line words and map entries are protected by
SEC-DED codes.

A poisoned line word decodes as uncorrectable only while it has no further
error. An error injection through ``INJECT`` on a word that the same merge
writes poisoned changes its syndrome to one check bit (single injection) or to
zero (double injection), so that word then reads as corrected or clean.

Status registers are sampled copies and can be up to 16 ring cycles old.
``CORRECTED`` and ``UNCORRECTABLE`` saturate.
