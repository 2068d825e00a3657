==============================================================================
Top supply grid against the spread drop
==============================================================================

1. Setup
========

Each trial lays the top's grid again on a copy of the routed T-W2 database
(``pdngen -ripup``, then the grid definitions of the flow with the one change
under trial), writes the bump feed points of that grid, and runs the spread drop
check of ``make ir-spread`` (scripts/ir_spread.py) on it. The instance powers are
those of the whole sign-off run of T-W2, with the specified SRAM powers added,
and each partition is fed at its own run's power (99.4 mW) over all of its pin
vias. The partition's own drop (0.87%) is added to the top's, and the limit is
2% in all. Cells and signal wires are those of T-W2 throughout, so the trials
judge the grid alone.

2. Where the drop stood
=======================

On T-W2 the check read 6.00% on VDD and 6.57% on VSS. The two tracker SRAMs
(``fakeram7_64x28``, 14.6 by 6.0 um) dropped 36 to 40 mV: each draws 3.8 mW from
the workload and 1 mW of specified power, about 4.8 mW on 88 um2, where the die
averages 2.1 W/mm2. Their supply pins are eight M4 bars a net, which reach the
grid only where the 0.12 um M5 core straps (every 5.4 um) cross them. Most of
the rest of the die dropped 8 to 13 mV, fed over M9 straps of 1.6 um every 25 um.

3. Trials
=========

The table gives the total of each net and its worst place. Bumps stand 50 um
apart on each rail's straps, except where the table says 20 um: there every
other strap of a net carried bumps, which with straps every 10 um put the bump
columns 20 um apart.

=====  =========================================================  ========  ========  ===============================
Trial  Grid                                                       VDD       VSS       Worst place (VDD, VSS)
=====  =========================================================  ========  ========  ===============================
base   T-W2: M8 and M9 1.6 um every 25 um, SRAMs joined M4 to M5  6.00%     6.57%     tracker SRAM, 35.9 and 40.0 mV
A      M8 and M9 2.0 um every 10 um, bumps 20 um apart            4.46%     4.64%     tracker SRAM, 25.1 mV
s1     every SRAM: M5 0.216 um every 1.08 um, joined to M6        4.74%     5.30%     tracker SRAM, 27.1 and 31.0 mV
s2     s1 and A                                                   3.00%     3.20%     tracker SRAM, 14.9 and 16.3 mV
s3     s2 with the SRAM M5 straps 0.408 um wide                   2.86%     3.08%     tracker SRAM, 13.9 and 15.5 mV
s4     s2 and M6 0.288 um every 1.08 um over every SRAM, to M7    2.18%     2.29%     clock buffer, 9.2 and 9.9 mV
s6     s4 with the bumps 50 um apart                              2.44%     2.56%     clock buffer, 11.0 and 11.8 mV
s8     s6 with M8 and M9 every 12.5 um                            2.41%     3.11%     clock buffer 10.8, tracker 15.7
s9     s8 with the M5 and M6 straps over the trackers alone       2.41%     3.07%     clock buffer 10.8, tracker 15.4
s10    s6 with the M5 and M6 straps over the trackers alone       2.44%     2.56%     clock buffer, 11.0 and 11.8 mV
=====  =========================================================  ========  ========  ===============================

The tracker SRAMs need straps of their own on both M5 and M6: M5 alone (s2, s3)
left them the worst place. With M8 and M9 every 12.5 um, a VSS strap pair missed
the trackers and they came back (s8, s9). The map SRAMs gain nothing from the
dense straps (s10 equals s6), and without them their M5 and M6 stay open to the
east column's wires.

4. Taken into the flow
======================

The flow takes s10 (commit 7970d8f): M8 and M9 straps of 2.0 um (the widest that
the kit's LEF allows) every 10 um, M5 and M6 straps of their own over the tracker
SRAMs, joined to M7, and the bumps 50 um apart as before. The bump columns are
now chosen by distance, the first strap of a net at least 50 um east of the
last, so that the pitch of the straps no longer sets that of the bumps.

The worst place left is a leaf clock buffer (``BUFx16f``, 39 uW) at the east end
of a row in the 12 um channel between ``u_part2`` and ``u_part3``. The channel's
rows reach the M5 straps only at x = 323.1 um: the next VDD strap (x = 328.5 um)
lies in the partitions' halo, where there are no rails, so the buffer at
x = 327.1 um draws its current 4 um along the M1 and M2 rails. The rest of the
die stays under 7.5 mV (1.07% with the partition's 0.87%). These figures are for
the T-W2 cells on the new grid.

5. The new flow's layout (run T-X3)
===================================

On T-X3, with the instance powers of its own sign-off power check (544.2 mW in
all), the check reads 2.34% on VDD and 2.67% on VSS: the top drops 10.3 and
12.6 mV at the east ends of the rows in the mouth of the channel between
``u_part0`` and ``u_part1`` (x = 327.7 um, y = 308.9 um), the same kind of place
as in s10, and the partition adds its own 0.87%. The tracker SRAMs no longer
show. The east column and the strips drop 7 to 10 mV, more than the s10 trial
showed on the T-W2 cells, so a strap for the channels' rows alone would not
bring the top under its 1.13% share either.
