Model checking
==============

The bank protocol is the read-modify-write with forwarding, the copy swap, the
drain and the clear. It is checked by two Murphi models before the bank and
accumulate RTL is written, both at one lane of one tile, two cells and two
copies, which is the smallest size at which requests collide. The bank
messages model (``model/murphi/bank_messages.m``) follows the messages between
the tile, the bank switch, the drain queue and the drain unit with every delay
left free. The accumulate pipeline model
(``model/murphi/accumulate_pipeline.m``) follows the same lane cycle by cycle,
with its forwarding registers, the bank ports and the drain.

``make model`` runs ``model/murphi/run.sh``. The script writes each model and
variant to ``build/model/``, generates the verifier with rumur, compiles it
with ``cc -O2 -mcx16`` and runs it on four threads, or on one thread for a
variant that must fail so that its search stays breadth first and its trace is
the shortest. A passing model must report no error. A failing variant must
report its own error with a trace. Anything else, a missing tool included,
makes the script exit nonzero. It is not part of CI.

Bank messages model
-------------------

Each agent is a set of rules that fire in any order, and each message waits in
its channel for any time, in order. A tile access stands for the read and the
write of one update and is applied at the bank switch as one read-modify-write.
The forwarding that makes this hold is the subject of the pipeline model. The
tile posts a copy once no access to it is in flight, which is what the fixed
four-cycle latency gives in the RTL, and the drain unit frees a copy once its
last zero write has been applied. A receiver that gets a message its state does
not expect stops the check with the error given below.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Message
     - From, to
     - Receiver expects
     - Error otherwise
   * - access (cell, copy)
     - tile to bank switch, up to 4 in flight
     - the drain does not hold the copy
     - tile access to a copy held by the drain
   * - post (copy)
     - tile to drain queue, one register
     - a free entry, and the copy neither queued nor draining
     - post lost, drain queue full, or copy posted twice
   * - drain read, zero write (cell, copy)
     - drain unit to bank switch, up to 4 in flight
     - the copy is posted and none of its tile accesses is in flight
     - drain access to a copy that is not posted, or before the last tile
       write
   * - free (copy)
     - drain unit to tile
     - the tile has posted the copy
     - free for a copy that was not posted

The tile issues up to three updates to each cell of its current copy, ends the
subgrid at any point and moves to the other copy, and waits while that copy is
posted. The drain unit takes the oldest queue entry, sends a read and then a
zero write for each cell, and sends the free.

Accumulate pipeline model
-------------------------

One rule firing is one clock edge, at which every register loads together. At
each edge the tile issues nothing or an update of either cell, and may mark
the end of its subgrid with or without an update. The drain unit may go on or
hold, which stands for time spent on other tiles and for ``drain_tready``
stalls. The registers follow the update table of :doc:`specification`,
section Read-modify-write and forwarding, with edge 0 the issue edge.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Register
     - Contents
     - Loaded at edge
   * - ``issue``
     - read address, copy, registered select
     - 0
   * - ``bank_read``
     - the same, and the bank output sampled at edge 1
     - 1
   * - ``capture``
     - the same, as captured by the tile
     - 2
   * - ``write_port``
     - sum, address and copy
     - 3, sampled by the bank at 4
   * - ``older[1]``, ``older[2]``
     - the two previous write-port sums, with address and copy
     - 4 and 5
   * - ``post``
     - copy whose last write the bank has just sampled
     - 4 after the last issue slot of the subgrid
   * - ``drain_read``
     - drain read address and copy
     - any edge at which the drain goes on
   * - ``drain_zero``
     - the same word, for its zero write
     - the edge after ``drain_read``
   * - ``free``
     - copy whose last zero write the bank has just sampled
     - the edge after the last ``drain_zero``

The select is computed against ``issue``, ``bank_read`` and ``capture`` as a
new read issues, and the youngest match wins.

.. list-table::
   :header-rows: 1

   * - Select
     - Operand of the add
     - Matching update issued
   * - 1
     - ``write_port``
     - one cycle earlier
   * - 2
     - ``older[1]``
     - two cycles earlier
   * - 3
     - ``older[2]``
     - three cycles earlier
   * - 0
     - bank read data
     - no match

Each copy is one macro with one read port and one write port. A tile read and
a write of the same word sampled at one edge return a poison value. The only
stall is the tile's wait for the free of the copy that it is about to start,
and the tile's issue logic may use the free pulse in the cycle in which it is
high. The drain queue takes a post one edge after the post register is set. The
drain unit pops the oldest entry and issues its first read at the same edge,
and sets the free register at the edge at which the bank samples its last zero
write.

Properties
----------

Each update carries the count that its sum must reach, so a lost or doubled
update is caught at the add, and the bank is compared with the count of updates
issued whenever the pipeline is empty and at every drain read.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Property
     - Bank messages model
     - Accumulate pipeline model
   * - No update lost or applied twice
     - bank value against updates issued at each access, at each drain read,
       and whenever no access is in flight
     - every sum against its count, the bank against updates issued whenever
       the pipeline is empty, and every drained value
   * - A drain reads only finished copies
     - the copy is posted and none of its accesses is in flight
     - at each drain read the copy is finished and no tile register holds it
   * - A copy is clear before reuse
     - the first access to a free copy finds zeros and no drain on it
     - the same, and every free copy holds zeros
   * - Tile and drain never meet on a bank port
     - the drain never holds a copy that the tile holds
     - no read port or write port is used by both at one edge
   * - Undefined read data is never used
     - 
     - the poison value never reaches the add
   * - No deadlock
     - no state without a rule to fire, and from every state the tile can
       return to idle with both copies free
     - from every state the lane can return to idle with both copies free

The pipeline model always has a clock edge to fire, so its check for stuck
states is off and deadlock is covered by the liveness property alone.

Results
-------

Rumur v2025.02.02 with cc 12.4, on four threads for the passing models and one
for the failing variants. Times are wall clock on a shared machine, as
``run.sh`` reports them.

.. list-table::
   :header-rows: 1
   :widths: 30 26 16 12 10 6

   * - Run
     - Change from the model
     - Expected
     - States
     - Rules fired
     - s
   * - ``bank_messages``
     - none
     - pass
     - 120,400
     - 344,840
     - 1
   * - ``bank_messages_queue1``
     - one queue entry
     - post lost
     - 756
     - 1,192
     - 0
   * - ``bank_messages_early_free``
     - free before the zero writes land
     - drain access to a free copy
     - 3,586
     - 6,743
     - 0
   * - ``accumulate_pipeline``
     - none
     - pass
     - 1,247,404
     - 5,554,552
     - 71
   * - ``accumulate_pipeline_count4``
     - four updates a cell, no liveness
     - pass
     - 4,085,252
     - 19,778,904
     - 28
   * - ``accumulate_pipeline_window2``
     - forwarding window of two
     - undefined data in the sum
     - 11,967
     - 23,934
     - 0
   * - ``accumulate_pipeline_no_copy_match``
     - match ignores the copy bit
     - update lost
     - 2,077
     - 4,154
     - 0
   * - ``accumulate_pipeline_post_at_issue``
     - post at the last issue
     - drain read of an unfinished copy
     - 2,709
     - 4,192
     - 0
   * - ``accumulate_pipeline_no_wait``
     - tile does not wait for free
     - tile and drain on one read port
     - 676,076
     - 1,446,884
     - 8

Every run gave its expected result, and the whole script took 2 minutes 29
seconds.

Counterexamples
---------------

The first two failures are the cases that set the queue depth and the
forwarding window. The other four variants each take one rule out of the
design, and their traces show that the properties catch its loss.

One queue entry
  The tile ends its subgrids in copy 0 and copy 1 (both empty in the shortest
  trace) and posts both while the drain unit is busy elsewhere. The queue
  takes the post of copy 0, and the post of copy 1 finds its one entry still
  taken. This sets two entries per tile, a FIFO of 16. Two are always
  enough, because a tile posts a copy only once before its free.

Forwarding window of two (design review, finding DR-2)
  Update A of cell 0 issues at edge 0 and update B of cell 0 at edge 3, with
  updates of cell 1 between them. B's read is sampled at edge 4, the edge at
  which the bank samples A's write, so the bank returns poison, and no select
  covers an update three cycles older. This sets the window at three, the
  write-port sum and two older sums.

Match without the copy bit
  The last update of the subgrid in copy 0 is to cell 0, and the first update
  of the next subgrid, one cycle later, is to cell 0 of copy 1. The second
  update takes the first one's sum, and cell 0 of copy 1 starts at 2 instead
  of 1. The match must compare the copy bit,
  and every bank operation carries it.

Post at the last issue
  With the post issued with the last update, the drain unit starts at edge 3
  and its first read is sampled at edge 4, together with the last write of
  the subgrid. The post must wait until the last write has been sampled.

No wait for free
  The tile ends copy 0 and then copy 1 and starts its third subgrid in copy 0
  as the drain unit starts on copy 0. Both read copy 0 at the same edge. The
  tile must wait for the free of a copy before its first update to it.

Free before the zero writes land
  The drain unit frees copy 0 while its zero writes are still in flight, the
  tile takes the free, and a drain access then reaches a copy that the tile
  holds as free. The free must follow the last zero write.

Decisions taken in the models
-----------------------------

* A subgrid may end on a slot without an update (a TLAST visibility whose
  last taps are dropped). The end-of-subgrid mark travels down the pipeline
  without an access, and the post is timed from that slot, four cycles after
  it, whether or not it issued an access.
* The post register between a tile and the drain queue holds one post. The
  messages model lets a tile post only after the queue has taken its previous
  post. This holds in the RTL because the queue takes one post a cycle, so a
  post waits at most 8 cycles behind the other tiles' posts, and a tile posts
  at most once in ``64 / LANES`` cycles, 16 or more. The RTL should assert
  it.
* The tile's issue logic may use the free pulse in the cycle in which it is
  high, which is the earliest use. A registered free only starts the tile
  later.
* The drain queue takes a post one edge after it is set, and the drain unit
  may issue its first read at the edge at which it pops the entry. These are
  the shortest latencies that the structure allows, and a longer one only
  delays the drain.
* A post to a full queue is an error in both models, rather than a lost entry
  that would show later as a deadlock.
* Undefined read data is a poison value, and a sum that uses it is an error.
* Values are counts. Each update adds 1, a cell takes at most three updates a
  copy (four in ``accumulate_pipeline_count4``), and saturation is left out.
* Both models start after the bank clear that follows a core reset, with both
  copies clear and free.

What the models leave out
-------------------------

The models hold one lane of one tile and two of the 128 words of a copy. They
leave out further lanes, which share the copy bit and the latency, and other
tiles, whose drain time appears only as the drain unit's freedom to hold.
They leave out the arithmetic and saturation, resets and the bank clear, the
output FIFO, the drain bus chain and its turnaround, and the order in which
the queue takes posts from several tiles. The bank switch's registered read
data select is taken to follow the copy bit of each read. The messages model
has no cycle timing, which the pipeline model covers, and relies on the post
register bound above.

``accumulate_pipeline_count4`` is cut down. With its liveness property it
took 270 seconds in a trial, too near the five-minute limit, so it runs
without it. Liveness is checked at three updates a cell in
``accumulate_pipeline``.

Directed tests
--------------

Each counterexample has a directed testbench case.

* Drain queue depth: tile 0 finishes its subgrid in copy 0 while another
  tile's subgrid is draining, then finishes copy 1 before copy 0 starts to
  drain. Both subgrids leave the drain stream in order with their values, and
  tile 0's third subgrid waits for copy 0's free.
* Recurrence at distance three: two updates of one cell three cycles apart in
  one copy, with updates of another cell between them, alongside distances 1,
  2, 4 and 5. Each cell's drained value is the sum of all its updates.
* Recurrence across the copy swap: the last update of a subgrid and the first
  update of the next to the same cell, one, two and three cycles apart. Each
  subgrid drains with only its own updates.
* Drain after the last write: the last update of a subgrid goes to word 0
  with the drain idle, so the drain starts as early as it can. Word 0 leaves
  with that update in it.
* Wait for free: a tile finishes two subgrids while ``drain_tready`` is held
  low, and the first visibility of its third subgrid arrives at once. No
  update of the third subgrid is issued before copy 0's free, and every
  subgrid drains with its own values.
* Free after the clear: the first update of a subgrid goes, in the first cycle
  after the free, to word 127 of the copy, the last one cleared. That word
  drains with that subgrid's updates only.
