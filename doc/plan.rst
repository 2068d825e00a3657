==============================================================================
Gozo-CBR plan
==============================================================================

Gozo-CBR keeps versions of the constant buffers that the graphics front end
binds to its draws. An update to a buffer that a draw in flight has bound gets a
new version instead of a stall. A version is a row of 64 line pointers in the
version map. An updated line gets fresh storage, merged byte-wise with the line
it replaces, and unchanged lines are shared by reference count. A version
retires when it has been superseded and the last draw that binds it is done,
and a line whose count reaches zero returns to the free bitmap.

The block runs at 1.35 GHz in ASAP7. It is one top level and one partition
placed four times, with 54 SRAMs and about 320,000 placed cells. This document
fixes the levels, clocks, memories, pipelines, floorplan, power grid and
budgets. The ports, registers and every observable outcome are specified in the
interface specification, and the targets are those of the Gozo-CBR block
implementation specification.

1. Levels and instances
=======================

The design has two levels, and the sign-off configurations and locked limits
use the names below.

=============  ============  ==============  ================================
Level          Module        Sign-off name   Instances
=============  ============  ==============  ================================
top            ``cbr_top``   ``cbr_top``     1
partition      ``cbr_part``  ``cbr_part``    ``u_part0`` to ``u_part3``
=============  ============  ==============  ================================

``cbr_part`` has one parameter, ``LANES`` (default 2, legal 1 or 2). It is set
by its default only, because a hardened block is instantiated without an
override.

Line ``l`` of every version is stored in partition ``l mod 4``, in lane
``(l / 4) mod 2`` of that partition (lane 0 when ``LANES`` = 1), and its map
entry lies in map bank ``l mod 8``. A bank therefore feeds exactly one lane, and
the top knows a fetch's partition and lane from the line number before it reads
the map.

2. Clocks, resets and modes
===========================

Three clocks are defined. The names are the SDC names.

============  ============  ===========  ========  =============================
Clock         Port          Modes        Period    Relation
============  ============  ===========  ========  =============================
``clk``       ``clk``       func         740.7 ps  main, 1.35 GHz at SS, 0.63 V,
                                                   100 C
``ring_clk``  ``ring_clk``  func, shift  10 ns     asynchronous to ``clk`` and
                                                   ``scan_clk``
``scan_clk``  ``clk``       shift        10 ns     asynchronous to ``ring_clk``
============  ============  ===========  ========  =============================

Uncertainty is 22 ps for setup and 8 ps for hold on every clock, and sign-off
adds a 5% derate on cells and nets (10% on the SRAMs, section 3). No virtual
clock is used. Port delays count from the mean clock arrival at the registers.

The two modes differ only in ``scan_en`` and in the clock on port ``clk``.

=========  ============  ==============================  =====================
Mode       ``scan_en``   Clocks                          Port budgets
=========  ============  ==============================  =====================
func       0             ``clk``, ``ring_clk``           section 12
shift      1             ``scan_clk``, ``ring_clk``      4 ns in and out
=========  ============  ==============================  =====================

Each clock domain has its own reset, asynchronous and active low at the pin.
The kit's scan flip-flops have no asynchronous reset, so every register is
reset synchronously from a reset synchronizer behind the project's wrapper. The
partitions take the core reset from the top as a registered input ``rst_n``.

==============  ============  ============  ================  ==================
Reset           Domain        Synchronizer  Minimum length    Clears
==============  ============  ============  ================  ==================
``rst_n``       core and the  3 stages at   16 cycles of      every version,
                partitions    the top       ``clk``           line, draw and
                                                              request in flight
``ring_rst_n``  ring stop     2 stages      4 cycles of       the ring stop and
                                            ``ring_clk``      its side of the
                                                              crossings
``ring_rst_n``  core side of  3 stages on   as above          the core's write
                the write     ``clk``                         receiver, held in
                handshake                                     reset
==============  ============  ============  ================  ==================

No port accepts a transfer while the logic behind it is in reset. The
interface specification, section 6, gives what each reset does at the ports.
The reset inputs and the crossings between the core and the ring stop are
bounded by a maximum delay of one core period (740.7 ps), and the crossings
use the project's two-stage synchronizer.

Clock gates are the kit's integrated clock gate behind the project's wrapper,
with ``SE`` tied to ``scan_en``. Each partition builds its own clock tree from
its ``clk`` pin. The top builds its tree to the partitions' measured insertion
delay, so the registers on both sides of every channel see the same clock
arrival. The two east partitions are then clocked about 44 ps later with two
buffers at their clock pins, since the update data from the west column reach
them with little time left while their outputs have 77 ps or more to give. The
insertion delays and skews are recorded in runs/.

The clock slew target of 60 ps at the slow corner applies to the clock pins of
registers, clock gates and SRAMs, where the slew sets the clock-to-output and
setup times that the timing budgets count. Inside the tree, buffer inputs may
reach a slower edge (86.1 ps at one tree pin of the partition, run R9), which
only adds to the insertion delay that the tree balances. There they are held to
the library limit of 320 ps, which the sign-off electrical check reads at every
pin. The constraints set no limit on clock paths.

3. Memories
===========

All 54 SRAMs at ``LANES`` = 2 are kit macros, each behind a wrapper module.

=================  =====================  =====================  =============  ============
Use                Macro                  Organization           Size (um)      Count
=================  =====================  =====================  =============  ============
version map        ``fakeram_256x64``     1RW, 256 x 64, no      16.72 x 42.00  8 at the top
                                          write mask
draw tracker       ``fakeram7_64x28``     1RW, 64 x 28           14.63 x 6.00   2 at the top
reference counts   ``fakeregfile_64x64``  1R1W, 64 x 64, bit     8.36 x 28.00   1 a
                                          write mask                            partition
line data          ``fakeram_256x128``    1RW, 256 x 128, no     16.72 x 84.00  4 a lane
                                          write mask
check bits         ``fakeram_256x64``     1RW, 256 x 64, no      16.72 x 42.00  1 a lane
                                          write mask
=================  =====================  =====================  =============  ============

Every macro has all its signal pins on its west edge (at R0) on M4, has its
supply pins as M4 stripes across its width, and blocks M1 to M4 over its area.

The layouts of the words are listed below. The bit positions are given in the
interface specification, section 9.

==================  ==========================================================
Memory              Layout
==================  ==========================================================
version map         four 16-bit entries a word. An entry is a valid bit, a
                    9-bit storage line ``{lane, row}`` and six check bits.
                    Bank ``b`` holds lines ``b``, ``b+8`` to ``b+56``, and
                    version ``v`` fills words ``2v`` and ``2v+1``.
draw tracker        one row a draw number, four 7-bit versions a row. The
                    first SRAM holds slots 0 to 3 and the second slots 4 to 7.
reference counts    eight 8-bit counts a word. Storage line ``n`` is field
                    ``n mod 8`` of word ``n / 8``.
line store          one storage line a row in all five SRAMs of its lane.
                    Data SRAM ``k`` holds words ``2k`` and ``2k+1``, and the
                    check SRAM the eight check bytes.
==================  ==========================================================

A newly taken line's count is written as 1 through the write mask, never
incremented, so a stale count after a reset does no harm. An invalid map entry
is a line never written, and a fetch of it returns zeros.

The kit's Liberty files for these macros are typical only, so sign-off derates
them by 10%, and every timing or power figure that rests on them is an
estimate. The kit's simulation models are unusable (two macros ship none, and
the fakeram models OR each write into the stored word), so the testbench uses
the project's own models of all four macro types.

4. Units
========

4.1 Top
-------

The top's units are arranged in two columns and a ring stop. The west column
holds the update side and the east column the fetch side (section 9).

=================  ======  =====================================================
Unit               Column  Function
=================  ======  =====================================================
ingress            west    update and draw-begin ports in arrival order, update
                           data buffer
slot table         west    for each slot the current version, bound flag,
                           written mask, pending-increment mask and the 64
                           entries of the current version in registers
version allocator  west    128-version free mask, in-flight draw mask
free-line pools    west    four granted line numbers for each lane of every
                           partition
update issue       west    merge commands with their data, count commands
map controller     east    eight bank arbiters, whole-word writes from the slot
                           rows, background row copies, retire reads
fetch ports        east    two request ports with two-entry skids, partition and
                           lane arbitration, in-order returns
crossbar           east    four partition return buses to the two port return
                           registers
draw tracker       east    tracker SRAMs, 7-bit binding count for each version,
                           128-bit retire mask, bind output
retire engine      east    reads a retired row, sends count decrements in order
                           with fetches
ring stop          south   registers in the ring domain, crossings to and from
                           the core
=================  ======  =====================================================

4.2 Partition
-------------

The partition contains the units below.

==================  ===========================================================
Unit                Function
==================  ===========================================================
command input       registers every channel at the pins, corrects map entries
reference counts    read-modify-write pipeline on the register file, zero
                    detection, frees
free bitmap         256 bits a lane, find-first, grants to the top's pools
lane (``LANES``)    sub-bank of five SRAMs, slot scheduler, three-entry
                    write-combining buffer, merge pipeline (read, decode,
                    merge, encode, write)
return mux          one 512-bit return bus with its port number and error flag
==================  ===========================================================

A lane does one operation a cycle. A fetch or a full-line write is one
operation, and a partial-line merge is two (a read and a write). Fetches come
first. A reading merge reads in a slot that no fetch takes, and both its write
and a write-only merge avoid the slots where the lane expects a fetch, eight
cycles after the last one. Only a merge that waited seven cycles reserves its
slots regardless. A lane writes in arrival order. The interface specification,
section 7.3, gives the exact slots.

5. Fetch path
=============

The fetch path takes 10 edges from the request port to the return port without
contention, against the limit of 11 in the Gozo-CBR block implementation
specification (Known risks). Edge ``n`` is the ``n``-th rising edge after the
request is presented, and the table gives the logic in the cycle before each
edge.

====  ===========================  ==============  =============================
Edge  Captured                     Where           Logic before the edge
====  ===========================  ==============  =============================
1     request at the port          east column,    input buffer and wire
      register                     at the pin
2     map bank address at the      east column     port arbitration, partition
      SRAM                                         and lane-slot check
3     selected raw entry at the    east column     map SRAM read, 32:1 entry
      partition channel register                   select
4     raw entry at the             partition       wire along the strip
      partition's pin register
5     corrected entry as the       partition       (16,10) correction, valid
      sub-bank address                             gating, lane select
6     raw line (576 bits)          partition,      sub-bank SRAM read
                                   beside the
                                   sub-bank
7     corrected line and error     partition       (72,64) correction,
      flag                                         write-combining buffer
                                                   bypass
8     line at the return pin       partition       lane return select
      register
9     line at the crossbar input   east column     wire along the strip and
      register                                     down the column
10    line at the return port      east column,    crossbar select by port
      register                     at the pin
====  ===========================  ==============  =============================

The top sends at most one fetch a cycle to a partition, so two fetches go ahead
together only when their lines lie in different partitions. A port that loses
waits in order in a two-entry skid, because its ready is registered. A fetch
also waits when its lane's slot is announced for a merge (rule 2).

6. Ordering rules
=================

An update and a draw begin are taken at the west edge in arrival order. The
update reads its inherited entry from the slot table's registers, takes a new
line from the pool of that line's lane, writes the new entry into the
registers, and writes the whole map word (four entries) from the registers to
its bank. Its merge command and data leave the west column together. Every map
write is a whole word taken from the registers, so the map needs no
read-modify-write.

The rules below keep every fetch correct. Rules 1, 5 and 7 and the poison
pattern (section 8) include the fixes of the second review (findings S1 to S4
of the design review) and of the protocol models (M1 and M2), and the Murphi
models check the rules.

1. The first update to a slot whose current version is bound takes a new
   version. The registers keep the row, an increment is sent for each valid
   entry, and the map controller copies the row's 16 words to the new version
   in the background on idle bank cycles, with a bounded wait. A word is read
   from the registers into its bank's write register, with the version's
   address, on the edge after its bank picks it, and is clean from that edge.
   An update that needs a new version waits until every word of the present
   version still dirty is read on the new version's edge at the latest, and
   until all of the present version's increments have been sent. It also
   waits in the cycle after the slot's own copy. The map controller registers
   the read condition a cycle ahead for each slot, and apart for the word of
   the slot's update of the last cycle. An idle bank with no other dirty word
   picks an update's word in the update's first cycle in the issue stage, so
   that the word is read with the update in it. An update to a line already
   written in the current version merges in place.
2. The partition announces each merge's write slot on ``lb_busy`` at least five
   cycles ahead, and also the read slot of a merge that waited seven cycles.
   The top sends no fetch into an announced slot. Any other merge read goes
   only in a slot that no fetch takes.
3. The write-combining buffer holds each line from its merge's arrival to its
   SRAM write, and serves fetches and later merges of that line.
4. A draw's bind is given only after every map word of the versions it binds is
   written and every merge issued before its begin is held in a
   write-combining buffer. For a version that its slot has left, the tracker
   holds the bind while a write register holds a word of a superseded version
   of that slot.
5. A superseded version is retired only after its successor's increments have
   been sent. Count commands to one partition are applied in arrival order. Each
   slot keeps a mask of the increments still to be sent, and an update that
   replaces a line whose increment is pending cancels the increment and sends
   no decrement.
6. Fetch reads and count decrements to one partition leave the east column
   through one in-order queue, so a partition sees every fetch that read the
   map before a decrement no later than the decrement itself.
7. A draw's done may be given only after all of its fetch returns. The
   partition's fetch fence relaxes this to allow a done right after the draw's
   last request (section 17). A retire starts only after every fetch accepted before the done has
   read the map. The slot's bound flag stays set until every fetch accepted
   before the done has returned, so that no later update merges in place into
   a line that such a fetch still reads.
8. A done never waits. It has priority at the tracker, and retired versions
   wait in the 128-bit retire mask. A begin of a draw number still in flight is
   held until its done, and a done of a draw not in flight is dropped and
   counted.

A line whose count reaches zero stays out of the bitmap until the fetches that
reached the partition no later than its last decrement have returned (section
17).

7. Rates
========

7.1 Fetches and merges
----------------------

The update port takes one update a cycle and each fetch port one fetch a
cycle, so the block must sustain two fetched lines and one partial-line merge a
cycle. Under even interleaving each lane receives one eighth of the traffic.
The demand on each shared resource at the full rates is derived below.

================================  =====  ============================  =====
Resource                          Count  Demand a cycle                Use
================================  =====  ============================  =====
lane slots, ``LANES`` = 2         8      2 fetches + 1 merge x 2 = 4   50%
lane slots, ``LANES`` = 1         4      4                             100%
partition fetch inputs            4      2                             50%
partition return buses            4      2                             50%
map banks                         8      2 reads + 1 write + 0.25      44%
                                         copy + 0.25 retire = 3.5
count write ports (a partition)   1      0.25 sets + 0.25 replaced     100%
                                         + 0.25 increments + 0.25
                                         decrements
================================  =====  ============================  =====

With one lane a partition the lanes are full, so the rates hold only under even
interleaving, as the Gozo-CBR block implementation specification states. Two
fetches to one partition give one line a cycle.

7.2 Count write budget
----------------------

Each partition's count register file takes one write a cycle, and this port
sets the rate of new versions. At one update a cycle a partition sees 0.25
updates a cycle. In the worst case each takes a new line, which costs a set of
the new line and a decrement of the replaced one, so 0.5 writes a cycle remain.
A new version costs each partition 16 increments (64 lines over four
partitions) and, at its retire, 16 decrements, so 32 writes. The remaining half
of the port therefore carries one new version in every 64 cycles (32 / 0.5).

The top's phase rule (the interface specification, section 7.5) reserves
one cycle in four for decrements from the retire engine and the other three for
the slot table's commands, which matches this split exactly (0.25 and 0.75).
The retire engine also takes any cycle that follows one in which no slot-table
command for that partition waited, so it drains faster when updates are light.
Faster new versions lower ``upd_ready`` until the counts catch up.

Updates that are spread evenly still reach one partition in bursts, for
example one to each of its lanes on consecutive cycles and a third soon after.
Each such update queues a set and a decrement, so each partition's count queue
holds eight commands and takes an update while at most six are queued. The
burst then waits in the queue, and the update port keeps its rate.

7.3 Map banks
-------------

A map bank serves fetch reads (0.25 a cycle), word writes of updates (at most
0.125), the two words of each new version's background copy (0.031 at one
version in 64 cycles) and the two words of each retire read (0.031). A bank is
therefore busy about 44% of cycles, which leaves idle cycles for the background
copies that rule 1 needs.

8. Error protection
===================

Line words and map entries carry SEC-DED codes of Hsiao form, defined in the
interface specification, section 9. The other stores carry no code.

=======================  ========  ====================  ========================
Store                    Code      Decoded at            Uncorrectable result
=======================  ========  ====================  ========================
line word                (72,64)   fetch edge 7, merge   fetch returns the error
                                   decode stage          flag, merge writes the
                                                         word poisoned
map entry                (16,10)   partition command     fetch returns the error
                                   input (fetch, merge,  flag, retire sends no
                                   retire decrement)     decrement (line lost)
reference counts         none
draw tracker             none
slot registers, bitmap   none
=======================  ========  ====================  ========================

A merge carries a poison flag for each word. A poisoned word is written with
its computed check bits XORed with ``0x03``. The syndrome is then ``0x03``,
which has weight 2 and always decodes as uncorrectable. The word is written
clean only when all eight of its bytes are enabled in the update. Map entries
are encoded at the top from the slot registers and corrected in the partition,
after R8 moved the correction out of fetch edge 3. The ``INJECT`` register
flips check bits of the next update's line words or map entry for the
error-injection tests.

9. Floorplan
============

9.1 Partition
-------------

The partition master is about 270 um by 125 um. Its outline is derived from its
planned contents at the starting utilization of 63% (standard cells and macros
over the core).

=============================  ===============================================
Item                           Area
=============================  ===============================================
eight 256x128 SRAMs            8 x 16.72 x 84.00 = 11,236 um2
two 256x64 SRAMs               2 x 16.72 x 42.00 = 1,404 um2
count register file            8.36 x 28.00 = 234 um2
standard cells                 65,000 x 0.13 = 8,450 um2
total                          21,324 um2
outline at 63%                 21,324 / 0.63 = 33,848 um2, 270 x 125 um
=============================  ===============================================

The mean cell area of 0.13 um2 assumes about 10,000 scan flip-flops of 0.36 um2
and logic cells of about 0.09 um2. Each lane registers about 4,000 bits (its
write-combining buffer of about 1,800 and four pipeline stages of about 550),
and the pin registers, the bitmap and the count pipeline add about 2,000. The width gives each
lane a 135 um half, which holds its five SRAMs (83.6 um together) with their
pin channels, and the height follows from the area. The measured cell count
and outline are recorded in runs/.

Lane 0 fills the west half and lane 1 the east half as its mirror image. Each
lane's SRAMs stand along the south edge. The four data SRAMs form two facing
pairs, one macro MY and one R0 with their pins toward a shared channel. The
check SRAM stands at the lane's inner end with its pins toward the middle. The
merge and fetch pipeline sits between the SRAMs and the pins. The count
register file and the free bitmap sit in the middle near the command pins, with
a spare-cell group and about 5% free area there for later changes.

All signal pins lie on the north edge, on M5. The merge pins are toward the
west end, the clock, reset, scan, count, free-line and status pins in the
middle, and the fetch, return, lane-slot and decrement pins toward the east
end. At ``LANES`` = 2 the
partition has 680 input and 554 output pins.

9.2 Top
-------

The top is a 2:1 rectangle of about 724 um by 362 um. The four partitions form
a 2 x 2 array with plain 12 um channels. Partitions use M1 to M6, so the top
crosses them only on M7, which is vertical. All east-west top traffic therefore
runs in a 50 um strip along the north edge and another along the south edge.

=========================  ====================================================
Dimension                  Derivation
=========================  ====================================================
array                      2 x 270 + 12 = 552 um wide, 2 x 125 + 12 = 262 um
                           high
height                     262 + 2 x 50 (strips) = 362 um
width                      2 x 362 = 724 um
columns                    724 - 552 = 172 um, of which the west column takes
                           40 um, the east column 100 um, the channels between
                           the columns and the array 2 x 12 um, and the edge
                           margins 2 x 4 um
=========================  ====================================================

The top's own cells (about 60,000 at about 0.15 um2, since the slot table alone
holds 8,192 register bits) and its ten SRAMs (5,793 um2) take about 15,000 um2,
about 40% of the two columns (36,680 um2). The outline is set by the partitions
and the strips, not by the top's cells.

The planned partition placements are listed below, with the lower-left corners
of their outlines.

============  ===========  ===========  ======================
Instance      Position     Orientation  Lower-left corner (um)
============  ===========  ===========  ======================
``u_part0``   north-west   R0           56, 187
``u_part1``   north-east   R0           338, 187
``u_part2``   south-west   MX           56, 50
``u_part3``   south-east   MX           338, 50
============  ===========  ===========  ======================

In this arrangement every partition's pin edge faces the strip of its row. Each
strip carries the merge commands to its two partitions, the west partition's
return bus to the east column, and the wires between the columns (map writes,
draw begins, version and line messages). The busiest cut lies between the two
partitions of a row. The partition channels alone give 1,198 wires there (622
merge and credit wires of the east partition, 515 return wires of the west
partition, and 61 count, free-line, fetch-read, lane-slot and decrement
wires), so the wires between the columns are shared between the two strips to
keep the cut near the plan's 1,230. A 50 um strip offers 1,041 M4 and 781 M6
tracks, or about 1,366 after the 25% global-route adjustment (M2 is left to
the cells).

The west column holds the ingress near the middle of the west edge, the slot
table, allocator, pools and update issue. The east column holds the eight map
SRAMs in two facing columns of four (MY and R0) in its middle, with the bank
arbiters and entry select in the channel between them. The crossbar and the
port registers sit east of the map at the middle of the east edge, where the
four return buses meet. The tracker SRAMs stand north of the map. The ring
stop sits at the middle of the south edge.

9.3 Pins
--------

The top's pins are placed by edge as below.

=======  =============================================  =====  =============
Edge     Interfaces                                     Pins   Layers
=======  =============================================  =====  =============
west     update, draw begin                             595    M4, M6
east     draw done, bind, fetch requests and returns    1,128  M4, M6
south    clocks, resets, register ring, scan            185    M5, M7
=======  =============================================  =====  =============

The fetch request and return pins are placed at the middle of the east edge,
beside the crossbar, because their registers must sit at the pins (section 16).

9.4 Outlines at RTL freeze
--------------------------

At RTL freeze the outlines are fixed as targets. The partition's follows from
its synthesized netlist at the specified 63% utilization, and the top's from
the partition and the strips and channels of section 9.2. The derivation is
given below, with the figures of the floorplan stage of the frozen RTL.

=================================  ============================================
Item                               Derivation
=================================  ============================================
partition standard cells           6,774 um2 after synthesis
partition macros                   12,874 um2 (eight 256x128 SRAMs, two 256x64
                                   SRAMs, the count register file)
partition core at 63%              19,648 / 0.63 = 31,187 um2 at the planned
                                   aspect, in whole sites and rows 31,258 um2
partition die                      core and a 1.08 um margin on each side:
                                   261.738 x 122.580 um, 32,084 um2
top height                         2 x 122.58 (partitions) + 12 (channel) +
                                   2 x 50 (strips) = 357.16 um, in whole rows
                                   357.21 um
top width                          twice the height, in whole sites: 714.366 um
top die                            714.366 x 357.210 um, 255,179 um2
=================================  ============================================

The top's die is smaller than the 724 x 362 um of section 9.2 because the
synthesized partition came out smaller than the planned 270 x 125 um. A later
change to either level keeps these outlines and closes inside them.

10. Routing layers
==================

The layers are assigned by level as below.

==========  ================================  =================================
Level       Signals                           Supply
==========  ================================  =================================
partition   M1 to M6, routed from M2          M1 and M2 rails, M5 and M6
                                              straps, supply pins on M5 and
                                              M6
top         M1 to M7, routed from M2, only    M1 and M2 rails, M5 and M6
            M7 over the partitions            straps in the columns and
                                              strips, M7 straps to the
                                              partitions' M6 pins, M8 and M9
                                              mesh
==========  ================================  =================================

The SRAMs' supply pins on M4 connect to the M5 straps above them. The top's two
tracker SRAMs, the densest loads of the die, get M5 and M6 straps of their own
at a 1.08 um pitch, joined to the M7 straps.

11. Power grid and IR drop
==========================

The static drop limit of 3% a rail is shared between the levels, since their
drops add. A partition may drop 1% from its M6 pins to its cells, and the top 2%
from the feed points on its M9 mesh to the partitions' M6 pins and its own
cells. Sign-off judges the drop at the typical corner, where 1% and 2% of the
0.70 V supply are 7 mV and 14 mV.

The SRAMs' power for the drop analysis is set as below, with the count and
total power at each level.

=====================  ==========  =================  ============
Macro                  Each        Partition          Top
=====================  ==========  =================  ============
256x128                4 mW        8, 32 mW
256x64                 2 mW        2, 4 mW            8, 16 mW
64x64 register file    1 mW        1, 1 mW
64x28                  1 mW                           2, 2 mW
total                              37 mW              18 mW
=====================  ==========  =================  ============

The SRAMs of all four partitions and the top draw 166 mW. A partition's 37 mW
concentrate along its south edge, so its M5 and M6 straps run over the SRAMs
(which block only M1 to M4), and its straps are supply pins over its whole
area. The top's M7 straps land on the M6 straps at every crossing, so each partition is
fed across its area rather than at an edge. Cell power comes from the
``test=workload`` activity. The strap pitches are set in the power-grid script,
and the measured drop of each level is recorded in runs/.

12. Port budgets
================

The top's port budgets are fixed as below. They count from the mean clock
arrival at the registers. In shift mode every port has 4 ns each way on
``scan_clk`` or ``ring_clk``.

=================  ======  =============  =================  ============
Interface          Edge    Budget (func)  Left in the cycle  Register
=================  ======  =============  =================  ============
update             west    330 ps in and  410.7 ps           at the pin
                           out
draw begin         west    300 ps in and  440.7 ps           at the pin
                           out
draw done          east    300 ps in      440.7 ps           at the pin
bind               east    300 ps out     440.7 ps           at the pin
fetch requests     east    480 ps in and  260.7 ps           at the pin
                           out
fetch returns      east    480 ps out     260.7 ps           at the pin
register ring      south   4 ns in and    6 ns of 10 ns      ring domain
                           out
=================  ======  =============  =================  ============

The clock and reset pins are on the south edge, and the reset inputs are
bounded by a maximum delay of 740.7 ps. The scan pins are on the south edge and
are timed in shift mode only.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.
The port names are listed in the interface specification, section 2.

Every partition port is registered at its pin on both sides, so a channel
between the levels is one register-to-register cycle split between the top's
wire and the partition's pin logic. The partition's budgets give the outside
60% of the cycle (444.4 ps) on every input and output, which leaves the
partition about 296 ps for its pin buffers and wire. They stand in the
partition's constraints, and the flat timing across both levels checks the
sum.

13. Sizes and margins
=====================

The storage sizes follow from the function, and each is full or has the margin
shown.

=====================  ==============================================  =======
Store or field         Derivation                                      Margin
=====================  ==============================================  =======
version map            128 versions x 64 lines x 16 bits = 131,072     none
                       bits = 8 x 256 x 64
draw tracker           64 draws x 8 slots x 7 bits = 3,584 bits =      none
                       2 x 64 x 28
line store, a lane     256 lines x (512 + 64) bits = 4 x 256 x 128     none
                       + 256 x 64
reference counts       2 lanes x 256 lines x 8 bits = 4,096 bits =     none
                       64 x 64
storage lines          4 x 2 x 256 = 2,048 lines (128 KiB). A version  see
                       has 8 lines in each lane, so a lane holds 32    below
                       versions that share no line
reference count        at most 128 versions share a line, 8 bits       127
                       count to 255
binding count          at most 64 draws bind a version, 7 bits count   63
                       to 127
free-line pool         4 lines a lane, refilled at 0.5 a cycle a       4 x
                       lane, used at most 0.125 a cycle a lane at
                       the full rates
=====================  ==============================================  =======

The line store is smaller than 128 versions that share nothing would need
(8,192 lines), so a workload that rewrites whole buffers under many bound
versions runs out of storage lines before versions.

14. Size plan
=============

The planned placed cells are listed below. The measured counts are recorded in
runs/.

===================  ==================  ==================  ==============
Level                ``LANES`` = 2       ``LANES`` = 1       Locked ceiling
===================  ==================  ==================  ==============
top                  60,000              60,000              120,000
partition, each      65,000              34,000              130,000
block                320,000             196,000
===================  ==================  ==================  ==============

Each level stays well below the 110,000 synthesized cells that one sign-off run
handles in one level. At ``LANES`` = 1 the partition's contents shrink
to about 17,400 um2 at 63%, and its outline is derived again in the same way.

15. Scan
========

The design uses full scan with muxed scan flip-flops. ``scan_en`` is 1 in shift
and 0 in func, by case analysis. Chains never cross clock domains and never
end on a synchronizer's first stage.

==========  ======  =============================  ==========================
Level       Chains  Ports                          Clock
==========  ======  =============================  ==========================
partition   8       ``scan_in[7:0]``,              ``scan_clk`` on ``clk``
                    ``scan_out[7:0]``
top         8       ``scan_in[7:0]``,              ``scan_clk``, and
                    ``scan_out[7:0]``              ``ring_clk`` for the ring
                                                   stop's chain
block       40      ``scan_in[39:0]``,
                    ``scan_out[39:0]``
==========  ======  =============================  ==========================

Chains ``8p+8`` to ``8p+15`` pass through partition ``p``. About 10,000
flip-flops a partition give chains of about 1,250, or 12.5 us a load at
100 MHz. The chain lengths are recorded in runs/.

16. Timing risks
================

The Gozo-CBR block implementation specification (Known risks) names three
timing risks. The plan meets them as follows.

16.1 Fetch edge 3
-----------------

The review found the map read, entry select and correction in one cycle at
about 880 ps (finding R8). With the correction moved to the
partition, edge 3 holds the map SRAM (240 ps with derate), the 32:1 entry
select (190 ps), 50 ps of wire, and 77 ps of setup, uncertainty and derate, so
557 ps against 740.7 ps. Edge 5 in the partition then holds the correction
(280 ps), valid gating (45 ps), 50 ps of wire and the same 77 ps, or 452 ps,
which leaves about 290 ps for the pin register's output and the lane select.
The placed timing run at SS checks both stages and is recorded in runs/. One
edge of margin remains against the limit of 11.

16.2 Port logic under 260 ps
----------------------------

The fetch request and return budgets of 480 ps leave 260.7 ps of the cycle, and
about 240 ps after the 22 ps uncertainty, for the buffer, wire and setup or
clock-to-output. Each of these ports therefore
has its register at the pin, ``fchN_req_ready`` is registered (hence the
two-entry skid), and the pins sit beside the crossbar at the middle of the east
edge.

16.3 Converging return buses
----------------------------

Four 515-bit return buses meet at the east column's crossbar, with two 514-bit
port outputs beside them, so about 3,090 wires converge there. The north and
south partitions' buses enter the east column at its two ends and run along it
to the middle on M5 and M7, over the map SRAMs. The longest single-cycle wires
are the west partitions' returns (edge 8 to 9) and their fetch-read channels
(edge 3 to 4), about 500 um each with repeaters.
The top's global-route congestion map and the placed timing run check them.

17. ECO
=======

The ECO keeps a zero-count line out of the free bitmap until the fetches that
reached the partition no later than its last decrement have returned. It adds
no port. Rules 6 and 7 give the partition all the ordering it needs at its
pins, and the fence relaxes rule 7 so that a draw's done may follow its last
request.

The fence lies in the partition's count pipeline (``cbr_count``). A line whose count reaches zero is registered with a mark of
the fetches taken at the pin register so far, and one of four fence entries
holds it until a copy of the return pin register's valid has counted that many
returns. The registers that feed the bitmap keep their names, so the bitmap's
logic is unchanged, and a freed line enters it at least two edges later than
before. The top's retire already waits for every fetch accepted before a done
to read the map, so on the present top the race cannot be reached at the
ports, and the fence makes the order hold inside the partition itself.

The ECO was first made as a script stage on the routed partition of release
1.1 (run E1), with the outline, pins and budgets fixed: 335 new cells in the
free area beside the count register file, 98.55% of the placed instances kept
their master and location, the partition ECO signed off, and the top ECO's
whole run was open only on two rows that the sign-off command could not judge
(runs/eco.rst). The partition's RTL now carries the fence, and the partition is
laid out with it from synthesis. The ECO's script stage, patches and sign-off
configurations stay in eco/, eco.mk and signoff/, outside the build, and run
from a checkout of commit 08b4f27.

18. Verification and sign-off
=============================

Sign-off runs each level's configuration, the partition first and then the top.
The top's self-checking testbench tests the partitions where they stand. Its
run ``test=workload`` offers a fetch on both ports and a partial-line update
every cycle, evenly interleaved over partitions, lanes and banks, with draws
beginning and ending throughout and a new version every 64 cycles. It reports
``FIGURE fetch_lines_per_cycle`` and ``FIGURE merges_per_cycle`` over a steady
window of at least 2,000 cycles, against targets of 2 and 1.

The project's own scripts measure utilization, the SLVT share (at most 35% of
cells), clock-tree slew, skew and insertion delay, scan shift through every
chain, and flat timing across both levels.
