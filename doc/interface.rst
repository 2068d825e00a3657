==============================================================================
Gozo-CBR interface specification
==============================================================================

Gozo-CBR stores versions of the constant buffers that a graphics front end binds
to its draws. Every port and register that a user or a verification engineer can
observe is specified here, with the outcome wherever two requests can meet on one
line, map word, version, draw number or lane. Sizes and figures come from the
Gozo-CBR block implementation specification.

1. Terms
========

The following terms are used throughout.

================  ==============================================================
Term              Meaning
================  ==============================================================
slot              one of eight bound constant buffers (``upd_slot``)
line              64 bytes; a buffer has 64 lines (``upd_line``)
version           a row of 64 line pointers; 128 versions exist
current version   the version that a slot's next update modifies
bound             a version that a draw in flight has bound
draw in flight    a draw whose bind has been given and whose done has not arrived
storage line      one line of storage in a partition lane (``{lane, row}``)
transfer          a rising edge of ``clk`` with valid and ready both high
================  ==============================================================

Line ``l`` of every version is stored in partition ``l mod 4``, lane
``(l / 4) mod 2`` (lane 0 when ``LANES`` = 1), and its map entry lies in map bank
``l mod 8``.

2. Top-level ports
==================

2.1 Clocks and resets
---------------------

The clock and reset ports are listed below. All other ports are synchronous to
``clk`` except the ring ports, which are synchronous to ``ring_clk``.

==============  ===  =========================================================
Port            Dir  Description
==============  ===  =========================================================
``clk``         in   core clock, 740.7 ps; also the scan shift clock
``rst_n``       in   core reset, active low, asynchronous at the pin
``ring_clk``    in   register ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n``  in   ring reset, active low, asynchronous at the pin
``scan_en``     in   scan shift enable; 0 in functional operation
``scan_in``     in   40 scan chain inputs
``scan_out``    out  40 scan chain outputs
==============  ===  =========================================================

2.2 Update port
---------------

An update writes the enabled bytes of one line of one slot. It transfers when
``upd_valid`` and ``upd_ready`` are both high at a rising edge of ``clk``.

===================  ===  ====================================================
Port                 Dir  Description
===================  ===  ====================================================
``upd_valid``        in   an update is offered
``upd_slot[2:0]``    in   slot
``upd_line[5:0]``    in   line
``upd_data[511:0]``  in   line data, byte ``i`` in bits ``8i+7:8i``
``upd_be[63:0]``     in   byte enables; bit ``i`` enables byte ``i``
``upd_ready``        out  the update port can take a transfer
===================  ===  ====================================================

The data of a line after an update is the inherited line with every enabled
byte replaced. An update with no byte enabled is legal and leaves the data as it
was, but it is processed like any other update (it may create a version and
allocate a storage line). A line that was never written reads as zeros.

2.3 Draw ports
--------------

A draw begin binds the current versions of all eight slots. The draw's bind
output reports them. A draw done releases them.

=============================  ===  ==========================================
Port                           Dir  Description
=============================  ===  ==========================================
``drw_begin_valid``            in   a draw begin is offered
``drw_begin_id[5:0]``          in   draw number
``drw_begin_ready``            out  the begin port can take a transfer
``drw_done_valid``             in   a draw has finished (no ready, never waits)
``drw_done_id[5:0]``           in   draw number
``drw_bind_valid``             out  one cycle for each accepted begin
``drw_bind_id[5:0]``           out  draw number of the begin
``drw_bind_version[55:0]``     out  version of slot ``s`` in bits ``7s+6:7s``
=============================  ===  ==========================================

Binds are given in the order of their begins. A bind is given only when every
update accepted before its begin can be seen by a fetch, so a fetch may be
issued in the cycle after ``drw_bind_valid``. The draw is in flight from its
bind until its done. A done may be given only after the last return of every
fetch of that draw has been received, on a later edge than that return.

The top also accepts a done on any edge after the draw's last accepted fetch
request. The versions then stay bound until every fetch accepted before the
done has returned (section 3.2), and no retire reads a map row before every
fetch accepted ahead of the done has read the map. A line whose count reaches
zero is kept out of the free bitmap until the fetches that reached the
partition no later than its last decrement have returned (the Gozo-CBR plan,
section 17).

2.4 Fetch ports
---------------

There are two fetch ports, ``fch0`` and ``fch1``, with identical ports.

=============================  ===  ==========================================
Port                           Dir  Description
=============================  ===  ==========================================
``fchN_req_valid``             in   a fetch is offered
``fchN_req_version[6:0]``      in   version, as reported by a bind
``fchN_req_line[5:0]``         in   line
``fchN_req_ready``             out  the port can take a transfer
``fchN_ret_valid``             out  one cycle for each accepted fetch
``fchN_ret_data[511:0]``       out  line data
``fchN_ret_err``               out  uncorrectable error in the entry or line
=============================  ===  ==========================================

A fetch may name only a version that a draw in flight has bound. It returns the
line as it was at that draw's bind. A bound version is never modified, so every
draw in flight that binds the version sees the same data. Returns on one port
come in the order of its requests, exactly one for each transfer. Counting the
transfer edge as edge 1, the return is registered at edge 10 when the fetch
meets no other fetch for its partition, no map write or retire read in its map
bank and no merge slot in its lane, so
``fchN_ret_valid`` is high in the cycle after edge 10. The limit is edge 11.
When ``fchN_ret_err`` is 1 the data is undefined.

2.5 Register ring
-----------------

The register ring is a daisy chain in the ``ring_clk`` domain. The stop takes
one message a cycle and passes it on one cycle later.

===========================  ===  ============================================
Port                         Dir  Description
===========================  ===  ============================================
``ring_in_valid``            in   a message is present
``ring_in_write``            in   1 for a write, 0 for a read
``ring_in_addr[15:0]``       in   register address
``ring_in_data[31:0]``       in   write data, or the read data so far
``ring_out_valid``           out  the message passed on
``ring_out_write``           out  as received
``ring_out_addr[15:0]``      out  as received
``ring_out_data[31:0]``      out  read data for a read that hits the stop,
                                  otherwise as received
===========================  ===  ============================================

The stop owns addresses ``0x0C00`` to ``0x0C0F``. Register map (section 8).

3. Normal operation
===================

3.1 Updates and versions
------------------------

Each slot has a current version. After a core reset slot ``s`` has version
``s``, and all its lines read as zeros. An update to slot ``s`` is handled in
this order:

1. If the current version is bound, a new version is taken from the free
   versions. It inherits every line of the old one by reference, and becomes
   the slot's current version. The old version is superseded.
2. If the line was already written in the current version since it became
   current, the update is merged into that storage line in place.
3. Otherwise a new storage line is taken from the lane's free lines, and the
   inherited line merged with the update is written to it. The slot's entry
   for the line then points to the new storage line.

An update that needs a new version while none is free, or a storage line while
its lane has none, waits until one is freed, and ``upd_ready`` falls once the
update queue is full. Versions and lines are freed only by dones, so the user
must end draws for updates to go on.

A superseded version retires once no draw in flight binds it. Its storage lines
lose one reference each, and a storage line with no reference left is freed.

3.2 Ordering of updates and begins
----------------------------------

Updates and begins are taken in transfer order. An update and a begin that
transfer on the same edge are ordered update first, so the draw sees the update.
A draw sees exactly the updates that transferred before its begin.

Dones are not queued with updates, so a done can be taken while updates that
transferred before it still wait. Such an update still finds the versions of
that draw bound and takes a new version.

A slot stays bound until every fetch accepted before its done has returned.
Its done is the done of the last draw in flight that binds the slot's current
version, and the rule counts the fetches of every draw on both ports, not only
those of that draw. An update that transfers before the last of those returns
therefore takes a new version, and no update merges in place into a line that
a fetch still reads. The slot may also stay bound until the fetches accepted on
the done's edge and on the three edges after it have returned. An update that
transfers at least eight edges after the edge that takes the done and at least
eight edges after the edge that takes the last return of all these fetches
finds the slot released. An update between the two bounds may find the slot
either way.

A version number that a retire frees is taken again only by an update that
transferred after the last done of that version, so a draw never reports a
number for a new version while an earlier draw that bound the old one was in
flight at its begin. Only when no other version is free does a waiting update
take such a number at once.

3.3 Fetches
-----------

A fetch reads the map entry of its version and line, then the storage line, and
returns it with SEC-DED correction applied. Two fetches on the two ports go
ahead together only when their lines lie in different partitions. Otherwise a
fetch that has already waited a cycle goes before one that has not, and of two
fetches of equal age the port that holds the turn goes first. Port 0 holds the
turn after reset. After every conflict on one partition the turn passes to the
port that lost, whether age or the turn decided it. A fetch also waits while its
lane serves a merge, and a fresh fetch waits while a map write or a retire read
in its bank has waited three cycles.

3.4 Throughput
--------------

The block sustains two fetched lines and one partial-line update per cycle when
fetches and updates are spread evenly over partitions and lanes, draws begin and
end throughout, and a new version is taken at most once in every 64 cycles. A
faster rate of new versions lowers ``upd_ready`` until the reference counts catch
up. Two fetches to one partition give one line per cycle.

4. Outcomes of meeting requests
===============================

Where two requests meet on one resource, the outcome is given below. No other
order is observable.

=========================================  ===================================
Case                                       Outcome
=========================================  ===================================
two updates to one line, same version      applied in transfer order
updates to lines sharing a map word        each is kept; map words are written
                                           whole from the slot's registers,
                                           and every update writes its line's
                                           map word, also one that merges in
                                           place
update and begin on one edge               update first
update after a begin, same slot            new version; the draw is unchanged
fetch and merge on one lane                a reserved merge slot holds the
                                           fetch back, an offered merge read
                                           gives way; data is as in 2.4
fetch of a line with a merge in flight     sees the merge if the update was
                                           accepted before the draw's begin
two ports on one partition, same cycle     port turns alternate; each port's
                                           returns stay in order
both ports on one line                     both return the same data
retire and a version copy on one slot      the copy's increments are counted
                                           before the retire's decrements
update replacing a line whose increment    the increment is cancelled and no
for a new version is not yet sent          decrement is sent
new version needed while the present       the update waits until every map
version's map words are still unwritten    word of the present version still
                                           to be written has been read for
                                           its write, with its entries and
                                           address, and until the version's
                                           increments are sent. A bind of the
                                           present version waits until those
                                           words are written.
done and begin of one draw number          a begin of a number in flight is
                                           held until its done; later begins
                                           wait behind it in order
done of a number not in flight             dropped and counted (``DROPPED``)
retire after a done with fetches waiting   the retire starts only after every
in the ports                               fetch accepted before the done has
                                           read the map
update after a done while fetches are out  the slot stays bound until every
                                           fetch accepted before the done has
                                           returned (section 3.2)
ring access and core traffic               independent; status values are
                                           sampled copies (section 8)
=========================================  ===================================

5. Errors
=========

Map entries carry a (16,10) SEC-DED code and line words a (72,64) SEC-DED code,
both of Hsiao form (section 9). A single error is corrected and counted in
``CORRECTED``. A double error is detected and counted in ``UNCORRECTABLE``.

* A fetch whose entry or any line word is uncorrectable returns
  ``fchN_ret_err`` = 1.
* A merge that reads an uncorrectable word writes it back poisoned, unless all
  eight bytes of that word are enabled in the update. A poisoned word is the
  word's data with its computed check bits XORed with ``0x03``, which always
  decodes as uncorrectable. A further single error in a poisoned word is not
  always detected, as the syndrome rules of section 9 give. Of the word's 72
  bit positions, 14 leave it uncorrectable, 8 make it decode as a check-bit
  error, and 50 make it decode as a single data-bit error, so a data bit is
  flipped and the word is counted as corrected.
* A retire that reads an uncorrectable entry sends no decrement, and the line is
  counted in ``LOST``.

One error of either kind can be injected through the ``INJECT`` register.

6. Resets
=========

6.1 Core reset
--------------

``rst_n`` low for at least 16 cycles of ``clk``, with ``clk`` running, resets
the core and the four partitions. It forgets every version, storage line, draw
in flight and request in flight. Within eight cycles after ``rst_n`` falls,
``upd_ready``, ``drw_begin_ready`` and ``fchN_req_ready`` fall, and returns and
binds that were due stop. The readys stay low while the core is in reset, and
rise within 64 cycles after ``rst_n`` rises. No bind is given until the map rows
of the eight initial versions are written. The ring stop keeps working and reads
``STATUS.core_reset`` = 1. Counters in the core are cleared. A done given while
the core is in reset is ignored. A done given after ``rst_n`` rises and before
the readys rise is either ignored or dropped and counted in ``DROPPED``.

6.2 Ring reset
--------------

``ring_rst_n`` low for at least 4 cycles of ``ring_clk``, with ``ring_clk``
running, resets the ring stop and the ring side of its crossings. No message is
passed on (``ring_out_valid`` = 0) while the stop is in reset, and messages
presented at the first three edges of ``ring_clk`` after ``ring_rst_n`` rises may
be lost. A pending write to ``INJECT`` or ``CONTROL`` that has not reached the
core is lost. The core takes no ring write while ``ring_rst_n`` is low, so no
write that software did not issue reaches it, whatever state the stop powers up
in. The core is not affected otherwise.

6.3 Both resets
---------------

The resets are independent, and may overlap in any order. The minimum lengths
above also cover a reset that starts in any cycle of a transfer between the
clocks.

7. Partition interface
======================

The partition ``cbr_part`` is placed four times. Its ports are registered at the
pins on both sides, so every channel below has the stated latency from the
partition's pin register. Widths use ``LANES`` (1 or 2).

7.1 Ports
---------

The partition's ports are listed below.

=========================  ====  ====================  =======================
Port                       Dir   Width                 Description
=========================  ====  ====================  =======================
``clk``                    in    1                     core clock
``rst_n``                  in    1                     synchronous reset
``scan_en``                in    1                     scan shift enable
``scan_in``                in    8                     scan chain inputs
``scan_out``               out   8                     scan chain outputs
``fq_valid``               in    1                     fetch read
``fq_port``                in    1                     requesting port
``fq_entry``               in    16                    raw map entry
``fr_valid``               out   1                     return
``fr_port``                out   1                     requesting port
``fr_data``                out   512                   corrected line
``fr_err``                 out   1                     uncorrectable
``lb_busy``                out   ``LANES``             lane slot reserved
``mq_valid``               in    1                     merge command
``mq_line``                in    9                     destination line
``mq_new``                 in    1                     destination newly taken
``mq_entry``               in    16                    inherited entry, raw
``mq_full``                in    1                     all 64 bytes enabled
``mq_data``                in    512                   update data
``mq_be``                  in    64                    byte enables
``mq_flip``                in    16                    injected check errors
``mq_ready``               out   ``LANES``             credit return
``ri_valid``               in    1                     count command
``ri_op``                  in    2                     operation
``ri_line``                in    9                     storage line
``rd_valid``               in    1                     retire decrement
``rd_entry``               in    16                    raw map entry
``fl_valid``               out   1                     free-line grant
``fl_line``                out   9                     granted line
``fl_ready``               in    ``LANES``             credit return
``st_corrected``           out   3                     corrections this cycle
``st_uncorrectable``       out   3                     detections this cycle
``st_lost``                out   1                     lost line this cycle
``st_free``                out   10                    free lines in the bitmap
=========================  ====  ====================  =======================

A storage line number is ``{lane, row}``: bit 8 is the lane and bits 7 to 0 the
row. With ``LANES`` = 1 bit 8 is always 0.

7.2 Fetch channel
-----------------

A fetch captured at the partition's pin register at edge ``E`` is corrected and
addressed to its lane's sub-bank at ``E+1``, read at ``E+2``, corrected at
``E+3``, and leaves the return pin register at ``E+4``, so ``fr_valid`` is high
in the cycle after ``E+4``. The latency is fixed. An invalid entry returns zeros
without a read. An uncorrectable entry returns ``fr_err`` = 1. A fetch captured
at edge ``E`` returns the line with every merge of it captured at ``E-1`` or
earlier and none captured later, taking the merged content from the lane's
write-combining buffer while the line is held there. The top sends at most one
fetch a cycle to a partition.

7.3 Lane slots
--------------

``lb_busy[k]`` high in the cycle after edge ``E`` reserves lane ``k``'s sub-bank
for a merge at edge ``E+5``. The top then sends no fetch for lane ``k`` that
would reach the pin register at edge ``E+4``.

A merge that reads its source takes a read slot and a write slot five to
seven edges later. A merge that needs no read (``mq_full``, a zero or poisoned source, or a
source held in the buffer) takes a write slot alone. A lane decides the slots of
its merges one at a time in arrival order and writes them in that order. A
merge captured at the pin register at edge ``M`` may decide from the cycle
after edge ``M+1`` on, once every earlier merge of its lane has decided. Every
write is reserved on ``lb_busy``.

A fetch that reaches the pin register at edge ``E`` reads at ``E+1``, and its
lane then expects another fetch at ``E+9``, since a fetch stream that visits
the lanes in turn comes back after eight edges. A fetch whose entry is invalid
or uncorrectable counts for both lanes. In the cycle after edge ``D`` the
oldest undecided merge of a lane falls in one of the cases below.

* A reading merge offers its read for edge ``D+1`` when ``D+1`` is not
  reserved and some edge from ``D+6`` to ``D+8`` is not reserved, follows the
  previous write of its lane and has no fetch expected. A fetch at the pin
  register whose entry decodes as valid and names this lane takes edge
  ``D+1`` instead, and the merge offers again in a later cycle. Otherwise the
  merge reads at ``D+1`` and reserves its write at the first such edge.
* A write-only merge reserves the first edge from ``D+6`` to ``D+8`` that is
  not reserved, follows the previous write of its lane and has no fetch
  expected. While there is none it waits.
* A merge that has been the oldest undecided one for seven cycles reserves
  its slots without regard to fetches. A reading merge then reads at the first
  edge ``R`` from ``D+6`` on at which neither ``R`` nor ``R+5`` is reserved and
  ``R+5`` follows the previous write of its lane, at most two edges past the
  first edge that the previous write allows, and writes at ``R+5``. A
  write-only merge writes at the first edge from ``D+6`` on that follows the
  previous write.

An offered read is not announced on ``lb_busy``, so it never delays a fetch.
Under the even interleaving of section 3.4 a merge therefore delays a fetch
only in the cycles after a fetch stream has changed its pattern.

``mq_ready[k]`` is high in the cycle after each write.

7.4 Merge channel
-----------------

``mq_valid`` carries a merge into lane ``mq_line[8]``. Its source is the storage
line of the corrected ``mq_entry`` when ``mq_new`` is 1 (zeros when that entry
is invalid), and ``mq_line`` itself when ``mq_new`` is 0. The enabled bytes of
``mq_data`` replace the source's bytes, and the result is written to
``mq_line``. ``mq_full`` = 1 means that every byte is enabled, so no read is
made. ``mq_flip[2w]`` flips check bit 0 of word ``w`` as written, and
``mq_flip[2w+1]`` flips check bit 1. A fetch of the line while it is held in the
write-combining buffer reports and counts each word as it will read once
written, flips and poison included.

``mq_entry`` is decoded only when ``mq_new`` is 1. A single error in it is
corrected and counted in ``st_corrected``. An uncorrectable entry names no
source, so the merge is counted in ``st_uncorrectable``, the bytes that are not
enabled are written as zeros, and every word whose eight bytes are not all
enabled is written poisoned (section 5). The top encodes ``mq_entry`` from its
slot registers, so this case arises only from a fault on the channel.

Each lane has a three-entry write-combining buffer. A merge enters the buffer on
the edge after its pin register and is held there until its write to the
sub-bank. The top starts with three credits a lane after reset, spends one for
each merge, and gets one back for each cycle that ``mq_ready[k]`` is high. A
lane processes its merges in arrival order. A merge whose source is held in the
buffer takes the source from the buffer.

7.5 Count channels
------------------

Reference counts are 8 bits, one per storage line, in the 64x64 register file.
Count commands are applied in arrival order, one a cycle.

=========  ================  ================================================
``ri_op``  Name              Action
=========  ================  ================================================
0          increment         count + 1
1          set               count = 1 (a newly taken line)
2          decrement         count - 1; at zero the line is freed
3          reserved          none; the command is ignored
=========  ================  ================================================

``rd_entry`` is corrected, and the storage line is decremented. An invalid
entry is ignored. An uncorrectable entry is counted in ``st_lost`` and not
decremented. ``ri_valid`` and ``rd_valid`` are never high in the same cycle at
the partition's pins. The top gives ``rd`` to partition ``p`` the cycles whose
phase (a two-bit cycle count from reset) selects ``p`` at the pins, and also
every other cycle that follows one in which no count command for ``p`` was
waiting. Count commands take the remaining cycles, so a retire runs four times as
fast while no update reaches the partition.

7.6 Free lines
--------------

The free bitmap holds one bit a storage line, all set after reset. Grants go
out on ``fl_valid`` and ``fl_line``, one a cycle, and clear the granted line's
bit. Which free line is granted is not specified. The partition starts with four
credits a lane, spends one for each grant, and gets one back for each cycle that
``fl_ready[k]`` is high. A freed line sets its bit again.

8. Register map
===============

The ring stop's registers are 32 bits wide. Reads of other addresses in the
stop's range return zero, and writes to them are ignored.

========  =================  ====  ===========================================
Address   Name               Type  Contents
========  =================  ====  ===========================================
0x0C00    ``ID``             RO    ``0x43425201``
0x0C01    ``STATUS``         RO    bit 0 ``core_reset``, bit 1 ``inject_armed``
0x0C02    ``CORRECTED``      RO    corrected entries and lines, saturating
0x0C03    ``UNCORRECTABLE``  RO    detected entries and lines, saturating
0x0C04    ``LOST``           RO    lines lost in retire
0x0C05    ``DROPPED``        RO    dones dropped
0x0C06    ``FREE01``         RO    free lines in the bitmaps of partitions 0
                                   (bits 9:0) and 1 (bits 25:16), not counting
                                   the lines that the top holds in its pools
0x0C07    ``FREE23``         RO    as ``FREE01``, for partitions 2 and 3
0x0C08    ``INJECT``         RW    bits 1:0 mode (0 off, 1 single, 2 double),
                                   bit 2 target (0 line, 1 map entry), bits 10:3
                                   word mask for a line
0x0C09    ``CONTROL``        WO    bit 0 clears the four counters, and reads
                                   return zero
========  =================  ====  ===========================================

The four counters saturate at ``0xFFFFFFFF``. Counts are taken per decode: each line read (for a fetch or a merge) and each
entry read (for a fetch or a retire) with at least one corrected word adds one
to ``CORRECTED``, and likewise for ``UNCORRECTABLE``.

``INJECT`` arms one injection, which the next accepted update uses. After its
use ``INJECT`` keeps its value, and only ``STATUS.inject_armed`` returns to 0.
For a line, the selected words of the update's written line get check bit 0
flipped (single) or check bits 0 and 1 flipped (double). For a map entry, the
updated line's entry gets the same flips in the map word as written to the map;
the error lasts until that map word is next written. The flips are applied to
the check bits as written, also to a poisoned word, so a single flip on a word
that the same update poisons leaves it decoding as a check-bit error. Injection
is a test feature, and this case is not protected.

Status registers are copies sampled from the core at least once every 16 ring
cycles. A write to ``INJECT`` or ``CONTROL`` reaches the core within 16 ring
cycles. ``INJECT`` reads back the core's setting through the same copy, so a
written value can be read back within 32 ring cycles. Any mode other than 0
arms an injection. Writes to ``INJECT`` that arrive while an earlier one is
still crossing are merged and the last value wins, and an ``INJECT`` write in
the core cycle of ``inject_taken`` wins over the disarm. A ``CONTROL`` clear is
never merged away.

``CORRECTED`` to ``INJECT`` and ``STATUS.inject_armed`` read zero while
``STATUS.core_reset`` is 1, and after either reset until the first copy arrives.
``ID`` always reads ``0x43425201``. Writes are dropped while
``STATUS.core_reset`` reads 1, so software waits until it reads 0 after a core
reset.

9. Codes
========

The (16,10) code protects data bits ``d[9:0]`` = ``{valid, line[8:0]}`` with
check bits ``c[5:0]``. An entry is ``{c[5:0], d[9:0]}``. Data bits 0 to 9 have
the columns ``0x07, 0x38, 0x0B, 0x34, 0x15, 0x2A, 0x29, 0x16, 0x13, 0x2C``, all of
weight 3, chosen so that every check bit covers five data bits. Check bit ``i``
is the XOR of the data bits whose column has bit ``i`` set.

The (72,64) code protects a 64-bit word with check bits ``c[7:0]``. Data bit
``j`` below 56 has the ``j``-th 8-bit value of weight 3 in ascending order, and
data bit ``56+k`` the ``k``-th 8-bit value of weight 5 in ascending order.

For both codes the syndrome is the stored check bits XOR those computed from the
stored data. A zero syndrome is clean. A syndrome equal to a data bit's column
corrects that bit. A syndrome of weight 1 is a check-bit error and the data is
used as read. Any other syndrome is uncorrectable.

A line is stored as eight words, word ``w`` in line bits ``64w+63:64w``. Data
SRAM ``k`` holds words ``2k`` and ``2k+1``, and the check SRAM holds word
``w``'s check bits at bits ``8w+7:8w``, all at the row of the storage line.

A map word holds four entries. Bank ``b`` holds lines ``b + 8k`` for
``k`` = 0 to 7. Version ``v``'s entries for ``k`` = 0 to 3 lie in word ``2v`` and
those for ``k`` = 4 to 7 in word ``2v+1``, entry ``k mod 4`` at bits
``16(k mod 4)+15:16(k mod 4)``.

The count of storage line ``n`` is field ``n mod 8`` (bits ``8(n mod 8)+7``
down) of register-file word ``n / 8``. The tracker's first SRAM holds the
versions of slots 0 to 3 and the second those of slots 4 to 7, at the row of the
draw number.
