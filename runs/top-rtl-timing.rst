==============================================================================
Top RTL against placed timing
==============================================================================

1. Setup
========

The top RTL was changed in steps and each step was synthesized and taken
through detailed placement in a build folder of its own, with the flow of the
day, the placed partition's views, scan flops, 5% OCV and the specified
uncertainty, at the slow corner. The flow gives the same result when it is run
again on the same netlist, but a small netlist change moves the worst slack by
about 50 ps either way, so only large steps are read as gains.

2. Results
==========

The runs that decided something are listed below.

=====  ================================================  ========  =======  ================================================
Run    Change                                            WNS ps    TNS ns   Worst path
=====  ================================================  ========  =======  ================================================
U0     RTL of the morning                                -222.2    -19.7    ingress ``look_pointer`` to the update issue's
                                                                            entry, pending and written lookups
U4     two-stage update lookup, registered reset tree    -141.2    -9.8     issue stage decision
U12    one-hot selects, registered events and count      -92.0     -7.5     issue stage to ``kept``
       commands
U21    dones held behind queued updates, bound until     -136.0    -5.9     tracker ``done_id`` to ``dropped_hit``;
       returns                                                              ``upd_valid`` pin to the ingress entry flags
V1     dropped-done lookup in two steps, ingress pin     -109.7    -5.84    line pool row to command line copy 3
       registers and gate enables from registers
V2     each partition's command copy selects from its    -84.5     -4.09    tracker count to slot table ``holding``
       own pools, command gates from registers
V3     registered nonzero flag per binding count, map    -63.3     -2.86    crossbar ``fch1_ret_data[75]`` register to its
       bank picks write and count candidates together                       port
V4     tracker queue and begin gates from registers      -101.3    -6.35    lookup ``first_slots`` to ``read_pending``
=====  ================================================  ========  =======  ================================================

3. Diagnosis and fixes
======================

In U0 the update lookup read the slot table's 64 entries through about 20 logic
levels and five repeaters, and one flop of the reset synchronizer drove about
17,000 synchronous resets. The lookup now takes two stages (per-bank reads, then
the bank select), and the reset goes through three registered levels with about
50 copies. Between U12 and U21 the fixes for the failing testbench runs
(dones that overtook queued updates) added logic to the issue stage.

V1 to V3 took the port inputs and the clock-gate enables off the long paths: a
gate's enable must arrive before the gate's clock, which is earlier than the
registers' clock, so ``upd_valid`` reaching the ingress gates was the worst path
once the clock tree stood. V4 placed worse on paths that it does not touch and
was not kept.

The worst paths of V3 are wire rather than logic. The crossbar's return register
lies 22 um from its pin, but repair placed an inverter and the port buffer 20 to
30 um away. The update lookup's slot-table read (-49 ps) and the issue decision
remain the most fragile paths.

4. Not checked
==============

These runs stop at detailed placement. The effect of the gate-enable changes
behind the clock tree was not measured, since the clock tree trials used the
placed partition's views, whose scan ports dominated.
