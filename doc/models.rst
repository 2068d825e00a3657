==============================================================================
Gozo-CBR protocol models
==============================================================================

The copy-on-write and reference-count protocol of Gozo-CBR is checked by two
Murphi models with the rumur checker. The message model (``cbr_messages``)
sends every update, bind, fetch, count command and retire as a message between
the slot table, the draw tracker, the fetch ports and one partition, in any
order that the queues allow. The pipeline model (``cbr_pipeline``) steps the
slot table, one map bank, the count channels and one partition lane cycle by
cycle, with all their tables and only the stalls and bypasses that the plan
states. Both models are sized at the smallest configuration at which requests
meet on one line, one map word and one version. ``make model`` runs them
outside CI.

1. Checks
=========

Each model checks the properties below after every step. A message that a
state does not expect (an increment or decrement of a zero count, a set of a
line that was not newly taken, a merge into a free line, a map read of a
retired version) stops the search as an error.

===========  ==================================================  =============
Property     Check                                               Models
===========  ==================================================  =============
ownership    every count equals the references to its line once  both
             the queued count commands are applied
ownership    a free line is referenced by no version and by no   both
             fetch that has read the map
ownership    an update never changes a version that a begin has  pipeline
             bound
data         a fetch returns the line as it was at its draw's    both
             bind
data         a written map word equals the slot registers        pipeline
data         a fetch reads no map word that the write register   pipeline
             holds with other entries, a retire reads no row
             with a word still there, and no word is written
             into a retired version's row
order        returns on a port come in request order             both
deadlock     with inputs stopped the block drains, and no other  messages
             state is left without a step
deadlock     from every state a drained state can be reached     pipeline
===========  ==================================================  =============

The pipeline model checks the deadlock property as a liveness property,
because its idle cycle is always a possible step. A drained state has every
queue, register and pipeline stage empty, no draw in flight and no superseded
version.

2. Message model
================

2.1 Contents
------------

The message model holds the slot table (current version, written mask and
pending-increment mask), the version states and binding counts, the map rows,
the draw tracker with its queue of begins, the count queue, the merge queue,
one fetch port with its two-entry skid, the in-order queue of fetch reads and
decrements to the partition, and the partition's counts, line data and free
lines. A done releases its binding counts at once and may follow its draw's
last request, as the ECO allows. Every step is one message, so every order of
the queues is searched.

2.2 Sizes
---------

The sizes are set in the model's constants as below.

==================  =====  ====================================================
Constant            Value  Reason
==================  =====  ====================================================
``SLOTS``           1      every collision of the rules lies within one slot
``LINES``           2      lines 0 and 8, which share map word ``2v`` and lane 0
                           of partition 0
``VERSIONS``        3      a bound version, its successor, and a third for a
                           second new version while the first is bound
``STORAGE``         3      a line held by an old version, the line that
                           replaces it, and one to take again after a free
``DRAWS``           2      two draws binding different versions
``PORTS``           1      one fetch port
``DATA``            2      line data is one bit, flipped by each update
``FETCHES``         1      one fetch in flight at a time
``QUEUE``           2      count queue, a set and a decrement of one update
``EAST``            3      both decrements of a retire behind one fetch read
``MERGES``          1      one merge in flight
``SKID``            2      the port's skid
==================  =====  ====================================================

Versions, storage lines, draws and ports are scalarsets, so states that differ
only by their numbering are searched once.

2.3 What it leaves out
----------------------

The message model leaves out the following.

* Cycle timing, map words and their writes. A map entry is written at once, so
  the S3 wait and whole-word writes are not checked here.
* The write-combining buffer, lane slots, the count phase and the free-line
  pools. A freed line returns to the pool at once, and a fetch reads its line
  at the head of the partition queue in one step.
* A second slot, port or partition, port turns, error codes and poison, and
  resets.
* More than one fetch in flight at a time, and reuse of a draw number before
  the fetches accepted before its done have returned.
* A stale read that misses two updates, since the data is one bit.

3. Pipeline model
=================

3.1 Contents
------------

The pipeline model steps the following each cycle, in the order of a clock
edge.

* Ingress registers for an update and a begin, taken update first on one edge,
  with ready low while a register is full.
* The slot table with the current version's entries in registers, the written
  mask, the pending-increment mask and a dirty flag for each map word.
* The version allocator and one map bank. While the bank is idle it picks the
  first dirty word, or the word of an update in its first cycle at the slot
  table when no other word is dirty, and reads it on the next edge into its
  write register with the current version's address. The word is clean from
  that edge. The bank's port serves fetch reads first, then the write
  register, then retire reads.
* The copy wait of rule 1 (the plan, section 6). An update that needs a new
  version waits until every dirty word is read on its edge, which is the
  condition that the map controller registers a cycle ahead. A bind of the
  current version waits until no word is dirty, picked or in the write
  register, and a bind of a superseded version until the write register holds
  no word of a superseded version.
* The count queue and the retire decrements, sent on the count channel in
  three phases of four and on the decrement channel in the fourth.
* The partition's count stage, free bitmap and grants to a three-line pool.
* One lane with slot reservations four cycles ahead, a three-entry
  write-combining buffer with chained merges, and the fetch path from map read
  to storage read over three cycles with the buffer bypass. Merge writes are
  reserved, and a merge that waits for its source offers its read in the first
  slot that no reservation and no fetch's storage read takes, as the lane
  scheduler does. A fetch that finds a merge before its source read sees the
  merge laid over the source line as stored.
* The done fences. At a done the map fence counts the fetches still in the
  skid and the return fence every fetch in flight, and each passes one fetch
  as it reads the map or its line. Retires wait while the map fence is open.
  When the done released the slot's current version, the slot stays bound
  while the return fence is open.
* The ECO's hold of a zero-count line, two cycles before the bitmap.

3.2 Sizes
---------

The sizes are set in the model's constants as below.

==================  =====  ====================================================
Constant            Value  Reason
==================  =====  ====================================================
``LINES``           3      lines 0, 8 and 32 of slot 0. Lines 0 and 8 share
                           word ``2v`` of bank 0 and line 32 lies in word
                           ``2v+1``, all in lane 0 of partition 0.
``WORDS``           2      a new version has two words to write
``VERSIONS``        3      as in the message model
``STORAGE``         3      as in the message model
``DRAWS``           1      one draw number, reused right after its done
``PORTS``           1      one fetch port
``DATA``            2      line data is one bit, flipped by each update
``FETCHES``         2      fetches in flight, skid and pipeline together
``SKID``            2      the port's skid
``BUFFER``          3      the write-combining buffer and its credits
``COUNTS``          2      count queue of the slot table
``DECREMENTS``      3      retire decrements waiting for their phase
``MAPOPS``          2      entry writes of the read-modify-write variant only
``UPDATES``         3      updates in one run
``BEGINS``          2      begins in one run
``REQUESTS``        3      fetch requests in one run
==================  =====  ====================================================

Lines, versions, storage lines and draws are scalarsets. The word of each line
is set at reset, so that states that differ only by swapping lines 0 and 8 are
searched once.

3.3 What it leaves out
----------------------

The pipeline model was cut from four updates a run to three, which made it
finish, and it keeps one slot, one lane and one bit of data. These cuts leave
out the following.

* Runs of more than three updates, two begins and three fetch requests. No
  run takes a second new version while the first one's increments are still
  being sent, so the case of finding M2 is not reached here.
* A second slot, port, lane, bank or partition. Port turns, the other port's
  fetches and bank contention from other lines are not modelled.
* The channel latencies between the columns and the partition. A merge
  reaches the buffer one cycle after the slot table, and a fetch reaches the
  sub-bank three cycles after its map read.
* The bounded wait of the bank's port. A word write or a retire read that has
  waited three cycles reserves the bank, and an urgent retire read may pass a
  waiting write. The model reads a retire's row whole in one idle cycle, after
  the write register.
* The order of a slot's 16 words and of its increments. The model picks the
  lowest dirty word and sends the pending increments in the order of its
  scalarset.
* The rewrite of the map word of an update that merges in place. Its entries
  do not change, so the model leaves the word clean. The RTL rewrites it, and
  a new version of the slot on the next edge waits unless the bank picked
  that word. With the rewrite modelled the model passes at 1,848,269 states,
  but with ``DONE_HOLD`` at 0 it then finds no error within the budget
  (1,839,785 states), since the rewrite delays the bind of the M1 case.
* Error codes, poison and resets.
* The free-line pool's credit handshake. A freed line reaches the pool one
  cycle after the bitmap.
* The lane scheduler's other conditions on an offered read (a free write slot
  five to seven edges later, after the previous write, with no fetch expected there),
  its expected-fetch slots for writes and its limit of seven waiting cycles
  (the interface specification, section 7.3). The model offers a waiting read
  in the first free slot, and a run's fetches are bounded, so no read waits
  long. In the checked configuration a fetch therefore never finds a merge
  whose source read is still to come, and the overlay is not reached. A run
  that let the lane put off each open offer as a free choice reached it (an
  overlay planted without the merge's update failed at 1,200,304 states), but
  did not finish within the 300 s limit, after about 3.6 million states in
  the first 122 s. With a budget of two put-off offers a run, the search took
  about 5.1 million states in 164 s and the liveness pass did not finish
  within the limit. ``test=buffer`` covers a fetch that finds a merge before
  its source read, and the shuffled window of ``test=churn`` two merges a
  cycle apart in one lane.
* A stale read that misses two updates, since the data is one bit.

4. Rule switches
================

Each rule that a finding added is a constant in the models, 1 in the checked
configuration. Setting it to 0 removes the rule, and section 5.2 gives what
each such run found. The switches are listed below with the rule that each
one controls.

==================  =====================================================  ==========
Switch              Rule                                                   Models
==================  =====================================================  ==========
``DONE_FENCE``      S1. After a done, a retire of its versions waits       both
                    until every fetch accepted before the done has read
                    the map and entered its partition's queue.
``DONE_HOLD``       M1. After a done, the slot's version stays bound for   both
                    updates until every fetch accepted before the done
                    has returned.
``CANCEL``          S2. An update that replaces a line whose increment is  both
                    unsent cancels it and sends no decrement, also when
                    the update itself creates the version.
``COPY_WAIT``       S3. An update that needs a new version waits until     pipeline
                    every dirty map word of the present version is read
                    into the write register on its edge.
``OLD_WRITE_WAIT``  S3. A bind of a version that its slot has left waits   pipeline
                    until the write register holds no word of a
                    superseded version.
``INCREMENT_WAIT``  M2. An update that needs a new version waits until     both
                    the present version's increments are sent.
``FREE_HOLD``       the ECO. A zero-count line stays out of the bitmap     pipeline
                    until the fetches ahead of its decrement have read
                    it.
``WHOLE_WORD``      R2. Map writes are whole words from the slot           pipeline
                    registers (0 writes one entry by read-modify-write).
``BIND_WAIT``       R1. A bind waits until every merge issued before its   pipeline
                    begin is held in the write-combining buffer.
``DONE_EARLY``      not a rule. 1 lets a done follow its draw's last       pipeline
                    request as after the ECO, 0 holds it until the
                    draw's returns as before the ECO.
``OFFERED_READ``    not a rule. 1 offers a merge read in a free lane       pipeline
                    slot as the lane scheduler does, 0 reserves every
                    merge read ahead as before the scheduler change.
==================  =====================================================  ==========

A run with a switch set is made with, for example,
``make -f model/model.mk MODELS=cbr_pipeline MODEL_SET="CANCEL=0"
MODEL_THREADS=1``. One thread gives the shortest trace, and the trace is
written to the run's log in ``build/model``.

5. Results
==========

5.1 Checked configuration
-------------------------

The results below are from ``make model`` with rumur v2025.02.02, its C
compiled with ``-O2 -mcx16``, on two checker threads. Each run must finish
within 300 s, and ``make model`` fails on an error or on a run that does not
finish. The configurations with every merge read reserved ahead
(``MODEL_SET="OFFERED_READ=0"``) and before the ECO
(``MODEL_SET="DONE_EARLY=0 FREE_HOLD=0"``) were run once on one thread, with a
limit of 600 s.

================  ========================  ==========  =======  ==========
Model             Configuration             States      Time     Result
================  ========================  ==========  =======  ==========
``cbr_messages``  all rules                 4,698,856   179 s    no error
``cbr_pipeline``  all rules, after the ECO  1,659,789   185 s    no error
``cbr_pipeline``  reads reserved ahead      1,600,837   245 s    no error
``cbr_pipeline``  before the ECO            1,111,875   160 s    no error
================  ========================  ==========  =======  ==========

The pipeline's time includes the liveness pass, which runs on one thread after
the search (about 113 s after a 72 s search). The machine was shared with
other jobs during these runs. Without the line and version scalarsets the
pipeline model takes 4.0 million states, and its run did not finish within
300 s. The earlier pipeline model, with four updates a run, was stopped after
15 minutes at about 21 million states with its queue still growing.

5.2 Runs with one rule removed
------------------------------

Each switch was set to 0 alone, on one thread. The message model did not
change, and its rows are from its earlier runs. The outcomes are listed below.

==================  ==============  ==========================================  ==========
Switch at 0         Model           Outcome                                     States
==================  ==============  ==========================================  ==========
``DONE_FENCE``      messages        fetch reads the map row of a retired        1,256
                                    version
``DONE_FENCE``      pipeline        fetch reads the map row of a retired        52,560
                                    version
``DONE_HOLD``       messages        fetch reads a new line before its merge     1,716
``DONE_HOLD``       pipeline        fetch returns data other than at its bind   236,918
``CANCEL``          messages        count differs from references               142
``CANCEL``          pipeline        count differs from references               581
``COPY_WAIT``       pipeline        count differs from references               152
``OLD_WRITE_WAIT``  pipeline        no error (no fetch reads a word bound       1,716,034
                                    before its write)
``INCREMENT_WAIT``  messages        count differs from references               1,811
``INCREMENT_WAIT``  pipeline        no error (case not reached)                 1,659,789
``FREE_HOLD``       pipeline        free line referenced by a fetch             215,454
``WHOLE_WORD``      pipeline        map word differs from the slot registers    8,058
``BIND_WAIT``       pipeline        no error (the wait never acts)              1,659,789
==================  ==============  ==========================================  ==========

6. Findings and decisions
=========================

6.1 Counterexamples of the review's rules
-----------------------------------------

Each of the rules S1 to S3 gives a counterexample when it is removed, S3 by
its copy wait (``COPY_WAIT``). S4 lies in the error codes, which the models
leave out.

* S1. Draw D binds version V0 of slot 0, and an update to line 0 gives the slot
  a new version V1. D's fetch of line 0 enters the skid, where the lane slots
  of the update's merges hold it, and D's done follows. Without the fence the
  retire of V0 takes the idle bank cycle first, and the fetch then reads a
  retired row.
* S2. An update to line 0 takes a storage line in V0, draw D binds V0, and a
  second update to line 0 creates V1. Without the cancel, that update sends a
  decrement for the replaced line and keeps the line's pending increment,
  which the slot registers now point at the new line. The old line would reach
  zero while V0 holds it, and the new line would never be freed. The cancel
  applies also to the update that creates the version, which replaces its own
  line, and the interface specification, section 4, should say so.
* S3. After the reset the bank reads word ``2v`` of V0 on the edge of an
  update to line 8 and a begin of draw D, so the word is read without the
  update and is dirty again. An update to line 8 on the next cycle takes V1
  without the wait, while the write register still holds the word. The word
  is written without line 8 and D's bind of V0 follows, so V0's row never
  points at line 8's new storage line, whose count holds that reference.
* S3, bind wait (``OLD_WRITE_WAIT``). Without it a bind of a superseded
  version comes while its word is still in the write register, but no run
  within the budget has a fetch read that word first. The model holds a
  write back only for a fetch's map read, and a fetch of the new bind reads
  the map two cycles after the bind at the earliest, so only fetches accepted
  before the bind could hold the write back that long.

6.2 New findings
----------------

The models found the following beyond the review. M1 and M2 change the
specification and are kept in the checked models.

* M1 (high). Once a done may follow the draw's last request, the done lowers
  the binding count while a fetch accepted before it has not returned. An
  update to the fetched line then finds the version unbound and changes it. In
  the message model the update gives line 0 a new storage line in the draw's
  version before the fetch reads the map. In the pipeline model an update on
  the cycle after the done merges into line 0 in place, and the fetch meets
  that merge in the write-combining buffer. The decision is that a slot's
  bound flag stays set until every fetch accepted before the done has
  returned, so such an update takes a new version. The plan's rule 7 and the
  interface specification, sections 3.2 and 4, state this. The retire fence S1
  stays, because it covers superseded versions.
* M2 (high). An update to line 0 in V0, a begin of draw 0, an update to line 8
  that creates V2 with line 0's increment pending, a begin of draw 1, and an
  update to line 0 that creates V1 while that increment is still unsent. The
  new version's mask replaces the old one, so V2's increment for line 0 is
  never sent, and the line is freed while V2 still holds it. The decision is
  that an update needing a new version also waits until every increment of
  the present version is sent, as the plan's rule 1 and the interface
  specification, section 4, state.
* M3 (medium). With only the retire fence S1, the retire may read the row in
  the cycle after the fetch has read the map. Its decrement reaches the count
  stage two cycles later, one cycle before the fetch reads its line, so the
  line is free while a fetch still holds it. The ECO's hold
  of a zero-count line is what closes this, so the relaxation of rule 7, the
  fence S1 and the ECO must be taken together. Before the ECO a done waits for
  the draw's returns, and that configuration passes without the hold. In the
  model the fetch reads the line one cycle before the pool could grant it
  again, so the data check alone does not fail, and the margin rests on
  latencies that the specification does not state.
* M4 (low). The merge wait of rule 4 never acts in the pipeline model, since a
  merge is held in the buffer one cycle after the slot table and a bind comes
  at least one cycle after its begin. The rule costs nothing and stays, and
  the testbench case of R1 checks it against the real channel latencies.

7. Testbench cases
==================

Each counterexample above is written as a directed testbench case below. Lines
0, 8 and 32 lie in partition 0, lane 0 and bank 0. Data values A and B stand for
two different line contents.

.. list-table::
   :header-rows: 1
   :widths: 8 30 34 28

   * - Finding
     - Setup
     - Stimulus
     - Expected outcome
   * - S1
     - After reset, draw 1 begun and bound on slot 0's initial version V0.
     - An update to slot 0 line 0, then a fetch of draw 1's V0 line 0 while
       the lane serves the update's merge, and draw 1's done in the next cycle.
     - The fetch returns zeros, and V0 is not bound again as a new version
       before that return.
   * - S2
     - An update writes A to slot 0 line 0, then draw 1 is begun and bound.
     - An update writes B to slot 0 line 0 (it creates the new version), then
       draw 1's done, then draw 2 is begun and fetches line 0.
     - Draw 1 reads A and draw 2 reads B. After the block drains, ``FREE01``
       shows partition 0 one line below its start.
   * - S3
     - Draw 1 in flight on slot 0's version V0, with both ports fetching lines
       of draw 1 every cycle so that the map banks stay busy.
     - An update of line 32 to A and a begin of draw 2 on one edge, then an
       update of line 0 to B on the next cycle.
     - The second update waits until line 32's word of draw 2's version is
       read for its write, and draw 2 is bound only after that word is
       written. Draw 2 reads A at line 32 and zeros at line 0.
   * - M1
     - An update writes A to slot 0 line 0, then an update of line 0 to B and
       a begin of draw 1 on one edge, and draw 1 is bound.
     - A fetch of draw 1's line 0, draw 1's done in the next cycle, and an
       update of line 0 to C in the cycle after.
     - The fetch returns B. The update of C takes a new version (a later bind
       reports another version for slot 0), which reads C.
   * - M2
     - An update writes A to slot 0 line 0, then draw 1 is begun and bound.
     - An update of line 8 to B with a begin of draw 2 on the next edge, then
       an update of line 0 to C in the cycle after.
     - The third update waits until the increments of draw 2's version are
       sent. Draw 1 reads A, draw 2 reads A and B, and after both dones and
       a drain ``FREE01`` shows partition 0 two lines below its start.
   * - M3
     - An update writes A to slot 0 line 0, draw 1 is begun and bound, and an
       update writes B to line 0.
     - A fetch of draw 1's line 0, and draw 1's done in the next cycle.
     - The fetch returns A. The storage line of A returns to ``FREE01`` only
       after that return, and is not written before it.
   * - R2
     - After reset, slot 0 not bound.
     - Updates of lines 0 and 8 on consecutive cycles, then a begin of draw 1
       and fetches of both lines.
     - Both fetches return their update's data.
