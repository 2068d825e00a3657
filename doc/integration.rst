==============================================================================
Gozo-CBR integration notes
==============================================================================

Gozo-CBR is the constant-buffer snapshot ring of the graphics front end. It
takes buffer updates from the command processor on its west edge, serves
constant fetches to the shader front end on its east edge, and has a register
ring stop on its south edge. The block is a hardened top level of about
724 um by 362 um in ASAP7 with four placed copies of one partition, and it runs
at 1.35 GHz. The ports and their behaviour are specified in the interface
specification.

1. Clocks and resets
====================

The block needs the clocks below. ``clk`` must run during a core reset and
``ring_clk`` during a ring reset.

============  ===========  ============  ========================================
Clock         Frequency    Port          Notes
============  ===========  ============  ========================================
core          1.35 GHz     ``clk``       functional mode
scan shift    100 MHz      ``clk``       shift mode, ``scan_en`` = 1
ring          100 MHz      ``ring_clk``  both modes, asynchronous to the core
                                         and scan clocks
============  ===========  ============  ========================================

Both resets are active low and may be asserted asynchronously. They are
synchronized inside the block, and their inputs are bounded by a maximum delay
of 740.7 ps. The resets are independent and may overlap in any order.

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
passed on the ring while the ring stop is in reset.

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
2. A draw's done is given only after every return of its fetches. Once the ECO
   is applied a done may follow the transfer of the draw's last fetch request,
   and every fetch of the draw must transfer at an earlier edge than its done.
3. A done names a draw in flight. It is never refused, and a done of any other
   draw number is dropped and counted.
4. A return is valid for one cycle and has no ready, so it is taken in its
   arrival cycle.

Returns on one port come in request order. Without contention a return is
registered at the tenth edge counting the request's transfer edge, within the
limit of 11. Two fetches for one partition in one cycle take turns, so such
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
ports is registered at the pin. The partition's own port budgets are part of
the hand-off, in its constraints.

4. Scan
=======

The block has 40 scan chains on ``scan_in[39:0]`` and ``scan_out[39:0]``, shifted
at 100 MHz with ``scan_en`` = 1. Chains ``8p+8`` to ``8p+15`` run through
partition ``p`` and chains 0 to 7 are the top's own. The ring stop's registers form a
chain of their own on ``ring_clk``, so ``ring_clk`` must run during shift. No
chain crosses clock domains. The chain lengths are recorded in runs/.

5. Hand-off views
=================

The Makefile builds the views below under build/ with ``make views``, from the
final routed database of each level, after the ECO once it is applied.

=================  =================  ==========================================
View               Levels             Corners or modes
=================  =================  ==========================================
GDS                partition, top     merged with the kit's standard cells
LEF abstract       partition, top
Liberty            partition, top     slow (SS, 0.63 V, 100 C), typical (TT,
                                      0.70 V, 25 C), fast (FF, 0.77 V, 0 C)
netlist            partition, top
SPEF               partition, top     one a corner
SDC                partition, top     func and shift
=================  =================  ==========================================

The kit ships no layout for its SRAMs, so the GDS does not contain their
contents. The flat timing reports across both levels, from before and after the
ECO, and the sign-off state of each level are recorded in runs/.

6. SRAM models
==============

The kit's SRAMs have Liberty views at the typical corner only. Sign-off derates
them by 10% at every corner, and every timing and power figure that rests on
them, the block's Liberty views included, is an estimate. The kit's simulation
models are unusable, so the project uses its own models of the four macro
types. The SRAM power used for the drop analysis is 4 mW for a 256x128, 2 mW for
a 256x64 and 1 mW for the others.

7. Known limitations
====================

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
