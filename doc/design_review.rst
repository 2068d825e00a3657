==============================================================================
Gozo-CBR design review
==============================================================================

The plan was reviewed before any design work, against the requirements alone.
Concrete cases were worked through it, its budgets were recomputed, and only
faults that could be shown with a failing case were kept. Findings R1 to R10
come from that review. A second
review of the amended plan, the ECO's relaxation of rule 7 included, found S1
to S4. The plan was fixed for every finding, and the rules named below are
those of the plan, section 6. A third review, T1, tried to break the copy wait
of rule 1, under which a new version waits for the present version's map
words to be read rather than written.

1. Findings
===========

Each finding is listed with its failing case, its severity, the fix and the
test or run that covers it. Testbench runs are named by their ``test=``
argument, and the Murphi models run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An update merges into line N of an unbound version, and a draw binds
       that version on the next cycle. Its fetch of N reaches the sub-bank
       while the merge still waits behind fetches, so it misses the update, and
       for a new line it returns the previous owner's data with good check
       bits.
     - high
     - The bind waits until every merge issued before the begin is held in a
       write-combining buffer and every map word of the bound versions is
       written, and the buffer serves fetches of its lines (rules 3 and 4).
     - ``test=directed`` (update, begin and immediate fetch, in place and to a
       new line, with the lane kept busy by the other port)
   * - R2
     - A map word holds four entries and the map SRAM has no write mask.
       Updates to lines 3 and 11 of one version on consecutive cycles each read,
       modify and write the word, and the second write restores the first
       entry, so an update is lost and a line leaks.
     - high
     - Each slot's current version is held in registers. Every map write is a
       whole word taken from them, and a new version's row is copied from them
       in the background.
     - ``test=directed`` (back-to-back updates to one line and to lines sharing
       a word, in a new and an old version), ``cbr_pipeline``
   * - R3
     - Both ports fetch lines 0 and 4 in one cycle. Both lie in partition 0,
       whose return bus takes one line at edge 8, so a return is lost or out of
       order. A port that fetches from one lane every cycle also starves that
       lane's merges.
     - high
     - The lane is fixed by line bit 2, the top sends at most one fetch a cycle
       to a partition, and a losing port waits in order in a two-entry skid.
       Merge slots are announced six cycles ahead and kept free of fetches
       (rule 2).
     - ``test=directed`` (both ports on one partition and on one line, one port
       on a lane under updates), ``test=random``
   * - R4
     - Updates U and U' to slot 0 arrive around a begin B. Taking B after U'
       shows the draw a later update. Begins during background copies, at the
       tracker's full rate, just after a reset or reusing a draw number in
       flight overflow the queue or overwrite a tracker row.
     - high
     - Begins are taken with updates in arrival order and have a ready. A done
       never waits, a begin of a number in flight is held until its done, and a
       done of a number not in flight is dropped and counted (rule 8).
     - ``test=directed`` (U, B, U' on one slot, begins during version copies,
       number reuse), ``test=reset_core`` (a begin in the first cycle after the
       reset)
   * - R5
     - At one update a cycle half of a partition's count writes go to new and
       replaced lines, and each new version costs 16 increments and 16 later
       decrements, so a draw every 64 cycles that touches two slots fills the
       port. Taking the lane from the inherited line sent every never-written
       line to lane 0.
     - medium
     - The full rates are specified with one new version in 64 cycles, and
       ``upd_ready`` falls beyond it. The lane is fixed by the line number.
     - ``test=workload`` (``fetch_lines_per_cycle``, ``merges_per_cycle``),
       ``test=churn`` (above the version rate, back-pressure without loss)
   * - R6
     - An update covers only word 0 of a line whose word 3 has a double error.
       The merge re-encodes word 3 with fresh check bits, so later fetches
       return bad data without the error flag. An uncorrectable map entry also
       lets a retire decrement another live line.
     - high
     - A poison flag for each word runs through the merge and the buffer, and a
       poisoned word is written uncorrectable unless all eight bytes are
       overwritten. An uncorrectable entry flags its fetch and gets no
       decrement, and the line is counted as lost.
     - ``test=ecc``
   * - R7
     - After a core reset in mid-traffic a count field still holds 2, so a line
       later counted up from it never returns to zero. A done for a draw begun
       before the reset reads a stale tracker row and decrements versions that
       new draws bind.
     - medium
     - A new line's count is written as 1, never incremented. The reset clears
       the in-flight draw mask, which gates every done, and map rows are read
       only for versions bound since the reset.
     - ``test=reset_core`` (random start state, mid-traffic, then every line of
       a lane allocated, and a done for a draw begun before the reset),
       ``test=reset_both``
   * - R8
     - Fetch edge 3 held the map SRAM (240 ps with derate), the 32:1 entry
       select (190 ps), the correction (280 ps), valid gating (45 ps), wire
       (50 ps) and setup, uncertainty and derate (77 ps), about 880 ps against
       740.7 ps.
     - high
     - The raw entry goes to the partition, whose first stage corrects it and
       makes the zero line for an invalid entry. The path stays at 10 edges.
     - placed timing at SS of the map read stage and the partition input
       stage. The routed partition meets setup (run R6, +20.7 ps). The top's
       map read stage is not among its worst paths in run V3, but the top
       does not meet timing yet, so this stays open
   * - R9
     - The busiest north-strip cut needs about 1,230 wires, and a 40 um strip
       offers about 1,094 M4 and M6 tracks after the global-route adjustment,
       before repeater access.
     - medium
     - The strips are 50 um (about 1,366 tracks), and the outline is derived
       again at about 724 um by 362 um.
     - the top's global-route congestion map over the strips. Run T-Q left 4
       tracks of overflow and 811 router markers near the partitions' pin
       edges, so this stays open
   * - R10
     - The kit's SRAM models OR each write into the stored word and return
       unknowns after an idle cycle, so every rewrite of a reallocated line or a
       map word is wrong in simulation.
     - medium
     - The project writes its own models of all four macro types.
     - ``test=directed`` (lines freed, reallocated and rewritten, checked by
       the reference model), ``test=random``
   * - S1
     - Once the ECO lets a done follow the draw's last request, a fetch
       accepted before the done can still wait in a port skid while the retire
       reads the row and sends its decrements. The line is freed and
       reallocated before the fetch reads the map, and the fetch returns the
       new owner's data.
     - high
     - A retire starts only after every fetch accepted before the done has read
       the map (rule 7).
     - ``test=races`` (done right after the last request, with the fetch held
       in the skid, and the protocol models' case S1), ``cbr_messages``
   * - S2
     - A new version's increments are still being sent when an update replaces
       one of its inherited lines. The decrement for that line goes out before
       its increment, so a line shared only with the old version reaches zero
       and is freed while the old version still holds it.
     - high
     - Each slot keeps a mask of pending increments. An update that replaces a
       line whose increment is pending cancels the increment and sends no
       decrement (rule 5).
     - ``test=races`` (lines replaced before their increments go out),
       ``test=churn``, ``cbr_pipeline``
   * - S3
     - A version becomes bound while some of its 16 map words still wait for
       idle bank cycles. The next update takes a new version in the same slot
       registers, and the remaining words are written with the new version's
       pointers, so the draw sees a later update.
     - high
     - An update that needs a new version waits until every dirty map word of
       the present version is read into its bank's write register, with its
       entries and address, by the new version's edge (rule 1). A bind of a
       version that its slot has left waits until no write register holds a
       word of a superseded version (rule 4). The background writes have a
       bounded wait.
     - ``test=races`` (begin and update on one slot while fetches hold the
       banks), ``test=churn``, ``cbr_pipeline``
   * - S4
     - A poisoned word was written with a fixed check pattern. For some data
       the pattern differs from the computed check bits by one data column or
       not at all, so the word decodes as corrected or clean and returns bad
       data without the error flag.
     - high
     - The written check bits are the computed ones XOR ``0x03``. The syndrome
       is then ``0x03``, which always decodes as uncorrectable.
     - ``test=ecc``
   * - T1
     - Cases tried against the relaxed copy wait, cycle by cycle through the
       RTL. A new version on the edge that reads the old version's last dirty
       word, with the slot's own update of the cycle before in that word, in
       another word of its bank, or in a word read on that cycle. A word of the
       old version held in a write register by fetches of its bank, or passed
       by an urgent retire read. A bind of the old version in the cycles after
       the new version, and of the new one. An update that stalls in its first
       cycle while its bank picks its word. A map injection armed by the update
       before the new version, and by the one that takes it. A core reset
       between the read and the write.
     - none
     - none found. The old version's dirty words are read with its address by
       the new version's edge, and a bind of it waits until they are written.
       A superseded version retires only after the binds of all its begins,
       so no retire reads a row with a dirty word still to be written.
     - the end of ``test=churn`` (one slot updated throughout, a new version
       after the slot's own update of the cycle before), ``test=races``,
       ``cbr_pipeline`` (``COPY_WAIT`` and ``OLD_WRITE_WAIT``)
