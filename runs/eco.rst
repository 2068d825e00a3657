==============================================================================
Partition ECO: fetch fence beside the count register file
==============================================================================

1. Change
=========

System validation found a storage line freed and granted again while a fetch of
it was still in flight. The fix keeps a line whose count reaches zero out of the
free bitmap until every fetch that reached the partition's pin register no later
than its last decrement has left the return pin register. It lies in the
partition's count pipeline (``cbr_count``): the zero detection is registered
with its line and a mark of the fetches taken so far, and a four-entry fence
holds the line until the count of returns reaches that mark. Returns are
counted on a copy of the return pin register's valid, which the return mux gives
as its next value (``return_next``), so the pin's own register keeps its load.
The registers that feed the bitmap keep their names, so the bitmap's logic is
unchanged. No port is added, and a line now enters the bitmap at least two edges
later than before.

The RTL and bench changes are the patches ``eco/cbr_part_rtl.patch`` and
``eco/cbr_part_tb.patch`` against the frozen ``rtl/`` and ``tb/``, which make
applies to copies in ``build/cbr_part_eco`` (``make eco-sources``; a hunk that
does not apply exactly fails the rule). The edited copies stand in ``eco/src``,
and ``make eco-patch`` merges them with the present tree and writes the patches.
The frozen RTL, flow scripts and database stay as they were, so make still
rebuilds run R9.

2. Race case
============

The bench gains ``+test=free_race``. Lane 0 of partition 1 is filled to its last
line by three rounds of updates held by draws and a fourth round, and the line of
one slot is then replaced in a new version, so that the version that a holder
draw binds is the only reference of one storage line. An update that needs a new
line of that lane is queued and waits. The holder fetches that line two to five
times, the other port keeps partition 1 busy with 32 fetches of other lines, and
the holder's done follows on the edge after its last fetch. The retire frees the
line, it is granted at once to the waiting update, and the update rewrites it.
Every fetch must return the line as it was at the holder's bind, and a later
draw reads the rewritten line. Four trials, each after a core reset, vary the
port and the number of fetches. The case runs alone as ``+test=free_race`` and
at the end of ``+test=races``, since the locked limits allow twelve listed bench
runs.

The case was run on the frozen RTL with the bench patch alone
(``make eco-race-pre``) and on the ECO (``make eco-race``), in the simulator,
seed 1, with a probe (``FREE_RACE_PROBE``) that prints the events of the lane by
cycle. Both runs end with ``BENCH PASS``: the frozen design does not fail the
case. The events of trial 0 are listed below, in the probe's cycles. Storage line
190 is the raced line.

==============================================  ==========  =====
Event                                           Before      ECO
==============================================  ==========  =====
done transferred                                1333        1333
raced fetches at the partition's pin register   1335, 1337  same
raced fetches' sub-bank reads                   1335, 1337  same
raced fetches returned at ``fch0``              1342, 1344  same
decrement of line 190 at the pin register       1349        1349
line 190 into the bitmap                        1351        1355
grant of line 190                               1354        1358
merge into line 190 at the pin register         1358        1362
sub-bank write of line 190                      1376        1380
==============================================  ==========  =====

The frozen design does not fail because the top fences the retire. The top
starts a retire only after every fetch accepted before the done has read the
map, and the retire's decrements then take the in-order queue behind the
fetches, so the decrement of the raced line reached the partition 12 cycles
after the last raced fetch, 5 cycles after that fetch had already returned at
the port. From the decrement, the grant, the top's pool, the update and the
merge take another 27 cycles before the line is written, against at most four
edges from a fetch's pin register to its return. So with the present top a line
can be freed only after the fetches of the retired version have left the
partition, and the case cannot reach the race that system validation saw. The
fence now guarantees the order inside the partition itself: in trial 0 line 190 entered
the bitmap four edges later than before, two of them the fence's own registers
and two waiting for the return of a fetch of another line that reached the pin
register on the decrement's edge. The case stays in the bench
as a directed run of the free, grant and rewrite under fetch traffic.

3. Bench
========

The ECO's design file for sign-off is the partition's own with the RTL and bench
paths moved into the patched copy, so it lists the same twelve runs (the free race
runs inside ``races``). ``make eco-bench`` runs those twelve and ``free_race``
alone in the simulator on the ECO's copy: all 13 end with ``BENCH PASS``, and the
fence's assertion (no fifth waiting line) never fired. The sign-off command runs
the listed twelve in its own simulator (section 7).

4. Layout
=========

The stage (``flow/eco_patch.py``, ``flow/eco_change.tcl``) starts from R9's
``build/cbr_part/10_final.odb``. The patched RTL is synthesized with the flow's
own synthesis step. The two netlists are compared by simulating both from the
same random register, macro and port values (2,048 patterns): 85 register inputs
differ, the 75 of the fence's new registers and the ten of ``free_valid`` and
``free_line``. Their cones, 257 cells back to registers, the register file's
outputs and ports, are copied into the database under new names. The 75 new
registers become scan flip-flops on three new clock leaves beside a kept leaf,
take the scan enable of a kept register's buffered net, and extend scan chain 6
ahead of its output buffer. Six cells left without a load are removed.

The new cells are placed in the free area beside the count register file's pins,
after 1,899 fill and decap cells nearest to them (166.1 um2, three times the new
cells' 55.3 um2) are taken out. The kept cells are locked while the placement is
made legal, and repair touches only new cells and nets (a first trial that let
it touch kept ones padded 494 of them on estimated wires). New paths are
repaired with 15 ps of setup and of hold in hand, and the nets of the registers
whose inputs changed are open to that repair too. The nets of 465 new, resized or
moved cells (648 nets) are routed again, fill goes back into the gaps, and detailed routing
ends with no marker after two further calls (2,135 and 1,828 markers after the
first two, most where more nets than tracks met around x = 117 um, y = 94 um
beside the new cells). The partition's own final, stream and view stages then run
on ``build/cbr_part_eco``. That layout is run E1.

The kept-instance check (``make eco-kept``) compares the placed instances of the
two DEFs by name, master and location.

::

    eco_kept: start 134089 placed instances (62404 logic cells), ECO 134110
    eco_kept: 42 moved, 0 resized, 1905 removed, 1926 added
    eco_kept: logic cells kept 62370 of 62404, 99.95%
    PASS  eco_kept: 132142 of 134089 placed instances keep master and location, 98.55% (at least 97%)

The removed instances are the 1,899 fill and decap cells and the six dead cells.
The legalizer still moved 42 locked instances, 28 cells and 14 fill cells, by at
most 0.76 um, all within the free area. Its planted case (``make eco-kept-case``)
moves every 25th instance of the start one site and fails at 96.15%.

5. Timing before and after
==========================

The flow's final reports of the two layouts give the figures below, on extracted
wires, at the slow corner for setup and at both corners for hold.

=========================  ==============  ==============
Figure                     R9              ECO (E1)
=========================  ==============  ==============
setup WNS, SS              +13.4 ps        +15.0 ps
hold WNS, SS / FF          +14.7 / +6.5    +15.8 / +4.0
cells                      62,385          62,769
cell area                  21,819 um2      21,878 um2
clock slew                 47.1 ps         47.1 ps
clock latency SS           201.3-284.4 ps  201.9-304.4 ps
``fr_valid`` clock to out  345.3 ps        356.0 ps
router markers             0               0
=========================  ==============  ==============

The clock-to-output figure is the SS timing view's first table entry for
``fr_valid``. Earlier layouts of the stage decided three
changes. All 74 new registers on one leaf reached 85 ps of clock slew on 74 pins,
so they share three leaves. The fence first counted returns on the ``fr_valid``
register itself: the setup margin fell to 4.8 ps at that output port, the timing
view's clock-to-output grew to 405.5 ps, and the top on those views missed setup
by 41.8 ps into the crossbar's input gates, so the fence now counts a copy of that
register, loaded from the same next value. A hold margin of 5 ps on the new paths
left a new reset path into the return count at -3.4 ps at FF on extracted wires,
so new paths take 15 ps. With the kept nets closed to repair, the scan input of
``free_valid``, whose nets were routed again, missed hold at FF by 0.3 ps in
sign-off, so the changed registers' nets are open to it now.

6. Equivalence
==============

``make equivalence-cbr_part_eco`` proves the ECO's final netlist equal to the
patched RTL with the project's equivalence target.

It ended with exit 0 on the final layout of section 5:

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode
    replace, with registers free (not paired one to one), assuming inputs held at
    constants: scan_en=0

Its synthesis of the patched RTL equals ``build/cbr_part_eco/1_synth.v``, so it
gave no note that the layout is older than the RTL. The sign-off command's own
``equiv`` and ``rtl`` checks also passed (section 7).

7. Sign-off
===========

``signoff run signoff/cbr_part_eco.toml -j 4 --out build/signoff/cbr_part_eco``
judges the ECO with the partition's locked limits and a frozen start (R9's DEF:
outline, pins, pin order and ports).

A first start stopped in its netlist checks (``rtl``, ``structure``,
``crossings``): a new clock leaf buffer and its net had the same name, which the
netlist reader refuses, so the nets are named apart now. The first whole run then
failed ``design`` on the bench list (13 runs, at most 12), so the
free race moved into ``races``. It also failed ``parasitics`` on 156 nets
(``scan_en``, the new clock leaves and the fence's nets) and could not run
``power`` and ``ir``: the new registers had been created with plain brackets in
their names, while the database holds the netlist's names with escaped brackets,
so the extracted parasitics named pins that the netlist did not have. The stage
now escapes them. Its other checks passed, timing among them.

The next run, on the layout with escaped names, passed ``parasitics``,
``power``, ``ir``, ``slack`` and ``electrical``, but its ``bench``, ``routing`` and
``drc`` steps stopped on outputs that were written empty within one minute of
each other, as when a disk is full. The disk held 34 GB free when it was looked
at minutes later, so the cause was not confirmed. The run was stopped and started
again, and the next one passed every check but ``record``, which wants the
configuration's row in the sign-off record (a run with ``--record``). A run with
``--record`` then ended SIGNOFF PASS, but on the layout whose fence counted returns
on the ``fr_valid`` register (section 5). On the layout with the copy, the run
failed ``slack`` on one hold end at FF (the scan input of ``free_valid``, -0.3 ps),
which the stage now repairs.

The last run, on the layout of section 5, with ``--record`` (its 15 figures are
the ``cbr_part_eco`` rows of the sign-off record), took 1,905 s and ended:

::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        15 of 15 items passed
    PASS  mutants      2 of 2 items passed
    figures: ... setup_slack_ns=0.019754 hold_slack_ns=0.000883 timed_endpoints=41772 ...
    SIGNOFF PASS cbr_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup has 19.8 ps (R9: 14.3 ps) and hold 0.9 ps (R9: 5.7 ps) at sign-off. The
hold figure is the ECO's weakest: it is met, with less in hand than R9 had.

8. Top on the ECO partition
===========================

``make eco-top`` (``flow/eco_top.tcl``) reads the top's routed database, takes
the ECO partition's timing views (the abstract is unchanged) and extracts it. It
repairs and routes again only if an end fails by more than 1 ps worse than the
start's own final report at that corner, and writes ``build/cbr_top_eco``. It was
run on the present ``build/cbr_top/10_final.odb``, which it only reads:

::

    ECO top: SS setup -1.1 ps on the start's views, -1.1 ps on the ECO's
    ECO top: SS hold 11.8 ps on the start's views, 11.8 ps on the ECO's
    ECO top: FF setup 95.8 ps on the start's views, 95.8 ps on the ECO's
    ECO top: FF hold 1.4 ps on the start's views, 1.4 ps on the ECO's
    ECO top: no end fails worse than before, so the routed top is kept as it is

TNS at SS moved from -1.5 to -1.6 ps. The -1.1 ps is the top's own miss at its
start. On the first views of the ECO (fence on the ``fr_valid`` register) the
same stage read -51.1 ps at SS, and repaired 44 cells (section 5).

9. Hand-off
===========

``make handoff HANDOFF_ECO=1``, built with the layouts held
(``make handoff HANDOFF_ECO=1 $(make -s handoff-hold)``), first failed its
read-back of the partition. The hand-off netlist, SS parasitics and effective
constraints, read in a new session, gave these lines:

::

    FAIL  handoff/cbr_part/func/SS/setup  -79.23 read back, 15.00 from the database
    FAIL  handoff/cbr_part/func/SS/partial  445 read back, 0 from the database
    FAIL  handoff/cbr_part/func/SS/annotation  445 drivers partly without parasitics

The netlist in the set was a copy made at 19:23 from an earlier layout of the
stage, three hours before the layout of section 5, while its parasitics and
constraints came from the final database. The parasitics named more than a
thousand pins and nets of the final layout (``eco_c113/A`` and ``eco_q74``, for
example) that the copy did not have. Make's ``-o``, which holds the layouts,
takes a held database as older than anything made from it, so the old copy
counted as up to date. The first build of the set had kept the SS parasitics of
that layout in the same way, which the views check caught (TT and FF differed
from SS). The final database
itself is sound: its own netlist, read back with the same parasitics and
constraints, gives every figure again, so the ECO needs no new run.

Each level now has a list of its final files with their sizes and times
(``work/LEVEL.inputs`` in the set), rewritten only when one of them changes, and
every view depends on it. A failed check also removes its earlier verdicts, which
had left the read-back of the earlier layout (setup +4.53 ps, passed) in the set.
``make handoff-inputs-case`` plants an earlier netlist under the hold. Make must
copy the netlist again, and the makefile without the lists kept it and failed
the case.

The read-back of the partition in functional mode is compared below. The build
before the fix stopped at that check. After the fix the other three sessions
(partition shift, top func and top shift) read back every figure as well.

========================  ========  ==========  ==========
Figure                    Database  Before fix  After fix
========================  ========  ==========  ==========
setup WNS, SS             +15.00    -79.23      +15.00
setup TNS, SS             0.00      -87.58      0.00
hold WNS, SS              +15.79    +15.79      +15.79
drivers unannotated       529       541         529
drivers partly annotated  0         445         0
========================  ========  ==========  ==========

The whole set was built again in 4 minutes and every check passed. Flat timing on
the ECO layouts misses setup at SS by 36.6 ps on 849 ends and hold at FF by
1.6 ps on one count input into ``u_part3``, both listed in ``signoff/pending``.

10. Open
========

- The top is not judged: ``signoff/cbr_top_eco.toml`` is written and reads the
  ECO partition's views, GDS and sign-off run, and ``signoff validate`` accepts
  it, but no sign-off run of it was made, and the top's own miss stands. (As of
  this section; sections 12 and 13 give the top ECO's whole runs.)
- The free race does not fail on the frozen design (section 2), so the bench has
  no case that shows the fence's effect at the ports; the fence's assertion and
  the probe's cycles are what show it.
- Hold at sign-off has 0.9 ps in hand.
- Flat timing across both levels misses as listed in section 9.

11. Top T-Y17 on the ECO partition
==================================

T-Y17 put 1,284 cells of T-Y16 on their SLVT twin (runs/top-stage.rst), so the
top's ECO stage and both hand-off sets were made again from it on 2026-12-26.
``make eco-top`` also ran the partition's ECO stages again, whose inputs make
took as newer; the partition's final DEF came out with the same MD5 digest as
before (``5ddb7d74``), so E1 stands as it was. The top's ECO stage printed:

::

    ECO top: SS setup 1.5 ps on the start's views, 0.3 ps on the ECO's
    ECO top: SS hold 5.4 ps on the start's views, 5.4 ps on the ECO's
    ECO top: FF setup 102.1 ps on the start's views, 102.1 ps on the ECO's
    ECO top: FF hold 3.0 ps on the start's views, 3.0 ps on the ECO's
    ECO top: no end fails worse than before, so the routed top is kept as it is

The whole ``make eco-top`` took 10 minutes. Both hand-off sets were then built
with the layouts held, in 4 minutes each, and every check of both passed. Flat
timing figures:

===============================  ===============  ===============
Figure                           T-Y17 with R9    T-Y17 with E1
===============================  ===============  ===============
setup, func, SS (all ends)       -21.1 ps, 31     -22.2 ps, 31
                                 ends             ends
setup across the boundary, SS    +13.2 ps         +1.7 ps
setup inside the partitions, SS  +25.8 ps         +15.0 ps
hold, func, FF                   +1.4 ps          +0.5 ps
hold, func, SS                   +5.4 ps          +5.4 ps
setup, shift, SS                 +472.9 ps        +472.9 ps
===============================  ===============  ===============

Every failing end in both sets is a path from a top port into the fetch ports'
registers (``fch1_req_version[1]`` worst), counted from the flat mean clock
arrival, as in signoff/pending. Across the boundary the ECO's worst path is the
partition's ``fr_valid`` register into a crossbar clock gate's enable
(``u_part0/u_return.fr_valid`` to ``u_crossbar.g_input[0].u_gate.u_icg/ENA``):
the path keeps 1.7 ps. Inside the ECO partition flat setup keeps 15.0 ps, as in
its own read-back (+15.00 ps).

12. Sign-off of the top's ECO
=============================

The whole run of ``signoff/cbr_top_eco.toml`` on the ECO top of section 11 (with
the ECO partition's views, GDS and sign-off report) was started at 11:16 UTC on
2026-12-26 with ``-j 5 --record``. Its frozen check stopped at once:

::

    ERROR frozen       0 of 1 items passed, 373 s
            error run: frozen.start is the final layout itself

The ECO changes only the partition, and the top's ECO stage repaired nothing, so
``build/cbr_top_eco/10_final.def`` is byte for byte the pre-ECO top's DEF (MD5
``d427124a`` for both). The configuration's ``[frozen]`` table names the pre-ECO
top as its start, as the ECO's rules ask, and the command will not judge a layout
against itself. The check stands in ``signoff/pending`` under a 'tool:' row, and
``make eco-top-frozen`` (scripts/eco_top_frozen.py) stands in for it. It compares
the two DEFs' design name, die area and rows, and each pin's net, direction, use,
shapes and place:

::

    PASS  eco_top_frozen/outline/design  kept
    PASS  eco_top_frozen/outline/die area  kept
    PASS  eco_top_frozen/outline/rows  kept
    PASS  eco_top_frozen/ports  1910 pins in the start, 0 missing, 0 added, 0 with another net, direction or use
    PASS  eco_top_frozen/pins  0 pins with other shapes or places
    NOTE  eco_top_frozen  the two DEFs are identical (MD5 d427124a and d427124a)

``make eco-top-frozen-case`` moves the clock pin one track in a copy, and the
check fails it on the pins. The drop analysis of the ECO top has the top's
'tool:' row. ``make ir-spread-eco``, from the power of this run and the ECO
partition's run, reads the top's own drop at 1.600% on ``VDD`` and 1.871% on
``VSS`` and the sum with the ECO partition's 0.870% at 2.470% and 2.741%, and
passes.

The run ended after 3 hours 29 minutes with ``SIGNOFF FAIL cbr_top_eco (not
signed off): 28 passed; failed: frozen, levels``. Slack passed all 36 items (setup
+0.469 ps, hold +1.25 ps), and DRC, LVS, routing, clocks, electrical and sdc
passed. Two checks failed:

- frozen, as above. The pending 'tool:' row was written after this run had
  started, and the run had read the list at its start, so the check failed; the
  next run, with the row in the list, reported it OPEN (section 13).
- levels: ``cbr_part: no run of its own has judged this GDS``. ``make eco-top``
  of section 11 also streamed the ECO partition's GDS again. Its DEF came out
  the same, but the new GDS file is not the one that E1's whole run judged. The
  partition ECO's whole run must be repeated on the present GDS, and then the
  top's. This was not done in this session.

Because the partition's report was not taken, this run counted no power for the
four partitions (power 154.0 mW in all, against 551.8 mW in the top's own run).
Its drop analysis therefore passed with the partitions unloaded. That pass says
nothing about the drop, and ``make ir-spread-eco`` remains the figure for it.

13. Both ECO runs again, on one GDS
===================================

The partition ECO's whole run was repeated on the GDS that ``make eco-top``
streamed on 2026-12-26 (MD5 ``4c051fb4``), started at 15:31 UTC with
``signoff run signoff/cbr_part_eco.toml -j 5 --record``. It ended after 1,719 s
with ``SIGNOFF PASS cbr_part_eco: 29 passed`` (setup +19.8 ps, hold +0.9 ps,
frozen 4 of 4, power 99.8 mW); excerpt in runs/signoff/cbr_part_eco.txt. Its
figures equal the ones recorded before, so runs/signoff.csv did not change. No
make target has streamed the ECO partition since.

The frozen check of the top's ECO was tried once more with the start named as
the database that the top's ECO stage reads (``build/cbr_top/10_final.odb``
instead of its DEF), in a copy of the configuration run with ``--only frozen``.
The command's own layout tool cannot read that database::

    ERROR frozen       0 of 1 items passed, 196 s
            error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

So the start stays the DEF, and the 'tool:' row and ``make eco-top-frozen``
stand as in section 12.

The top ECO's whole run was started again at 16:11 UTC with ``-j 5 --record``,
after the partition's run had ended, and ended after 12,086 s (3 hours 21
minutes) with ``SIGNOFF OPEN cbr_top_eco (not signed off): 28 passed; open:
frozen, ir`` (runs/signoff/cbr_top_eco.txt):

- Slack passed all 36 items (setup +0.469 ps, hold +1.25 ps), as in the run of
  11:16, and levels passed on E1's run of 15:31.
- frozen: the same error as in section 12, now open under its 'tool:' row.
- ir: with the four partitions' power counted (553.1 mW in all) the drop
  analysis reads 6.07% on ``VDD`` (42.5 mV at the centre of ``u_part0``) and
  5.85% on ``VSS``, the one-point loading of the top's row. ``make
  ir-spread-eco`` run again from this run's power gave the same figures as
  before: top 1.600% and 1.871%, both levels 2.470% and 2.741%, passing.
- DRC, LVS, routing, clocks, electrical, sdc, constrained, exceptions, power,
  macros, grid and the function checks passed.

A release run of the partition ECO (``--release``, in a folder of its own) was
made beside the top's run, on the same GDS, and ended after 2,241 s with
``SIGNOFF PASS cbr_part_eco: 30 passed``, its recorded figures compared and
equal (runs/signoff/cbr_part_eco_release.txt).
