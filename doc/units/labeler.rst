Labeler and merge engine
========================

The labeler labels the opened mask at run level, one group per clock, and
passes the label of every pixel to halo attribution. It issues one core update
when a run ends and queues a pair whenever a run meets a hint that differs from
its own label. The merge engine pops the pairs, keeps the sets in a parent
table with union by rank and path halving, joins the member lists of the two
sets and writes each new root back into the hint table. While a row streams,
every run of the row above that no run of this row touches is queued as an
end-of-set candidate. The collector takes the candidates in order, checks that
the set has really ended, sends its members to the object list, resets their
table entries and returns the labels to a free FIFO. The labeler gives labels
from a counter of never-used labels first and then from that FIFO, 16 rows
after the row that ended the set.

The unit is ``labeler`` (``rtl/labeler.sv``) with ``merge_engine``,
``label_collector``, ``candidate_list``, ``label_free_fifo``, ``merge_queue``,
``label_sweep`` and ``label_ram`` below it. It runs in the pix domain, and
its ``frame_start`` is a copy of its own, registered in input capture.

.. list-table:: Memories
   :header-rows: 1

   * - Memory
     - Size
     - Contents
     - EBR
   * - Label row buffer
     - 960 x 48
     - per group, the four mask bits and the four labels of the row above
     - 3
   * - Hint table
     - 2048 x 11
     - hint of each label
     - 2
   * - Parent table
     - 2048 x 16
     - parent of each label, and the rank and taint bit of each root
     - 2
   * - Next table
     - 2048 x 11
     - circular member list of each set
     - 2
   * - Pair queue
     - 1024 x 34
     - pairs (lower label, higher label, row)
     - 2
   * - Given table
     - 2048 x 12, true dual port
     - row in which the label was given, all ones when it is not live
     - 2
   * - Last table
     - 2 x 1024 x 12
     - last row in which a run ended under the label, even and odd labels in
       separate banks
     - 2
   * - Candidate input queue
     - 1024 x 23
     - candidates (label, stamp row) in the order pushed
     - 2
   * - Candidate list links
     - 2 x 2048 x 11
     - next and previous pending candidate of each label
     - 4
   * - Candidate stamps
     - 2 x 1024 x 12
     - stamp of the label's pending candidate, all ones when it has none, even
       and odd labels in separate banks
     - 2
   * - Free FIFO
     - 2048 x 11
     - collected labels in the order collected
     - 2

The unit uses 25 EBR. The rank shares the parent table's EBR, which are 18
bits wide.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Behaviour
   * - ``clk``, ``rst``
     - in
     - pix clock, asynchronous reset
   * - ``mask_tag``, ``mask``
     - in
     - one group per clock without back-pressure, rows ``row >= cfg.height``
       read as background and still pass to the output
   * - ``cfg``
     - in
     - frame configuration, of which ``height`` is used
   * - ``frame_start``
     - in
     - starts the sweeps and clears the frame state (see below)
   * - ``halo_rows_done[11:0]``
     - in
     - halo rows 0 to the value minus one have passed every bank queue
   * - ``halo_all_done``
     - in
     - every halo row of the frame has passed, level until ``frame_start``
   * - ``member_ready``
     - in
     - the object list takes a member in this clock
   * - ``set_done``
     - in
     - one-clock pulse per collected set, in set order, after its last
       member's records are cleared
   * - ``lab_tag``, ``lab_label``
     - out
     - ``mask_tag`` delayed by exactly 10 clocks with every field unchanged,
       and the label of each pixel (0 for background)
   * - ``core_upd``
     - out
     - one update per run whose final label is not 2047, in the clock in which
       ``lab_tag`` carries the group that holds the run's last pixel
   * - ``member``
     - out
     - members of collected sets, a transfer in every clock with
       ``member.valid`` and ``member_ready`` both high
   * - ``labels_given[15:0]``
     - out
     - allocations in the frame, counter and FIFO together, saturating at
       65,535, counted a clock after the allocation
   * - ``label_overflow``
     - out
     - set when a run needs a new label and none is available, cleared by
       ``frame_start``
   * - ``pair_overflow``
     - out
     - set when a pair meets a full queue, cleared by ``frame_start``
   * - ``collector_late``
     - out
     - set when a run finds no label while a due set is still with the
       collector, cleared by ``frame_start``
   * - ``collect_done``
     - out
     - level, set when the end-of-frame collection has finished, cleared by
       ``frame_start``

``member.first`` and ``member.last`` mark the first and last member of a set,
and ``member.taint`` carries the taint bit of the set's root on every member.
``member.valid`` may fall and rise again within a set. The member order within
a set is the root first and then the order of the member list.

Labeling pipeline
-----------------

Stage numbers count clocks after the input register. The current row and the
row above travel side by side, each group of the row above being read from
the row buffer at the clock in which the same group of the current row enters.

.. list-table::
   :header-rows: 1

   * - Stage
     - Row above
     - Current row
   * - 0
     - row buffer read of group g
     - input register, mask cleared for rows outside the frame, row start
   * - 2
     - run starts found, hint table read with the label at each run start
     -
   * - 3
     - run ends found, label at each run end selected
     -
   * - 4
     - every pixel of a run above gets the hint read at the run's start
     -
   * - 5
     - runs above that end untouched found
     - run shape of group g from groups g-1 to g+1
   * - 6
     - window of columns 4g-1 to 4g+4, candidate queued
     - hints met by the carried and the opened run selected
   * - 7
     -
     - label of the opened run: smallest hint touched, else a new label
   * - 8
     -
     - label loop, the only feedback path, given row written
   * - 9
     -
     - outputs, pair, last row and row buffer write of group g

A group holds at most two runs: the run carried in from the group on the left
and the run opened in the group. The loop holds the label of the run in
progress. For the carried run it compares the label with the hint of the one
run above that the carried run meets for the first time in this group, keeps
the smaller value and queues the pair when they differ. The opened run's label
is formed a stage earlier from the hints and the allocation register alone, so
the loop is one 11-bit compare and a select. No table is read and written
inside it.

The row above reads as background for row 0. Only the label at the first pixel
of a run above is used for all of that run, because later pixels of the same
run may carry a smaller label that joined in the meantime, and using one label
per run above bounds the pairs per group.

Labeling rules as built
~~~~~~~~~~~~~~~~~~~~~~~

For a run from column ``x0`` to ``x1`` with first group ``g0 = x0 div 4``, the
first-group window is columns ``x0 - 1`` to ``min(x1, 4 g0 + 3) + 1`` of the
row above.

* The run gets a new label when no pixel of the first-group window is set in
  the row above. Otherwise it takes the smallest hint among the runs above
  that touch the window, and queues a pair when two of them differ.
* A run above that the run first touches beyond the first-group window is met
  in the group that holds the column left of its start. The run keeps the
  smaller of its label and the hint, and queues the pair when they differ.
* The hint of a run above is the hint table entry of the label at its first
  pixel, read when the run above starts. The entry for 2047 always holds 2047.

The set, root and taint of every label therefore follow from the mask alone.
Which label a pixel carries depends on how far the merge engine has come.

Allocation
----------

A new label comes from the counter while it has labels left (1 to 2046 in
order). After that it is the head of the free FIFO, if that entry has been
released, and otherwise 2047, which also sets ``label_overflow``. The FIFO
keeps a two-entry head buffer in registers, so a label can be taken in every
clock. Every allocation of a real label writes the given table entry with the
current row. ``labels_given`` counts the registered write (``given_write``) a
clock later, which keeps the allocation select off the count's enable.

A label is released by row. When ``set_done`` returns for a set collected from
a candidate stamped r, the FIFO position after the set's last member is
recorded for row r + 16 in a 32-entry table indexed by the row modulo 32. At
the input register's first group of row y (stage 0), the entry for y, if any,
moves the released position forward. The FIFO compares its pop count with that
position in a register, so the labels can be taken once the group has reached
stage 2. Allocation for row y starts at stage 7, so every label released for
row y is available to the whole row and no label is available earlier. Which runs get labels therefore depends only on the mask,
as the model assumes. A ``set_done`` that arrives when its release row has
already started releases at once.

End-of-set candidates
---------------------

At stage 5 every pixel of the row above is marked as touched when any of the
three pixels below it (columns x - 1 to x + 1 of the current row) is set. A
register carries the touched state of the run above in progress from group to
group and clears at each run start. At the run's last pixel, an untouched run
whose last-pixel label is not 2047 is queued as a candidate with that label
and the current row as its stamp. Candidates are queued in column order, at
most one per group.

The last-pixel label is the run's final label, so a run that started as an
overflow run and met a real hint still ends its set. For the flush row after
the last frame row the current mask is background, so every run of the last
row becomes a candidate stamped ``cfg.height``.

Candidate queue
~~~~~~~~~~~~~~~

The candidate queue of the specification is a 1024-entry input queue
(``merge_queue``) in front of ``candidate_list``, which keeps at most one
pending candidate per label in a doubly linked list over the label slots. The
stamp table holds each label's pending stamp. The list's head is moved into a
head register, from which the collector takes it.

.. list-table:: Candidate taken from the input queue
   :header-rows: 1

   * - Label state
     - Action
   * - no candidate pending
     - appended at the tail
   * - pending with the same stamp
     - dropped
   * - pending with an earlier stamp, at the tail of the list
     - restamped in place
   * - pending with an earlier stamp, elsewhere in the list
     - unlinked and appended at the tail with the new stamp
   * - pending with an earlier stamp, in the head register
     - the head register is emptied and the candidate appended at the tail

The specification shows that this collects the same sets in the same order as
a queue of every candidate. Because a later candidate can take the head
away, the collector starts a job only while the head register is still
valid. The list never holds more than 2,046 candidates, head register
included, so it has no full state.

A candidate passes three stages (read of the three tables, data, write), and
the link from the old tail is written a clock after the write stage. A table
write in the read or the data clock is forwarded to the entry being read. For
the read clock, each write address is compared with both possible read
addresses (the list head and the input queue's head), and the registered read
select picks the result, so the collector's pop does not reach the compares. The
list takes a candidate at most every second clock. A fetch of the list head,
made when the head register is empty or being taken, uses the read and data
stages and goes first while the input queue holds fewer than 512 candidates.
From 512 on, candidates take every second clock and no fetch is made, which
bounds the input queue at 992 entries as the specification derives. The
count compared with 512 is the input queue's own ``used`` output.
``frame_start`` empties both queues and starts the sweep of the stamp table
(see Frame-start sweep), which writes only in clocks without a fetch or a
write stage, so candidates are taken from the first one on. The table read
address does not look at ``frame_start``, which keeps that net off the
forwarding compares. A read made in the ``frame_start`` clock is discarded,
because every stage that would take its data is emptied in the same clock.

Per-label rows
--------------

The given table is written at every allocation with the current row, and the
collector writes all ones as it collects the label, each on its own port (see
Collector). The last table is written at every run end with the row for the
run's final label. The sweep sets every last row to 0. The given table is not
swept, because the collector reads it only for labels given in the frame, and
every allocation writes it. The labeler has the write port of the last table
in every clock.

A label given in a run that ends under a smaller label has no last-row write
in that row. Its last entry still holds a row below the given row (from the
sweep or from its previous use), and the run's final label, a member of the
same set once the row's pairs have been retired, holds the current row. The
largest last row over a set's members is therefore exact, which is all the
collector reads. This saves the second write port that a last-row write at
allocation would need in the clocks where one run ends and another is given a
label.

Merge engine
------------

The engine takes the pair at the head of the queue and walks both labels to
their roots on the read port of the parent table. The two walks alternate
clock by clock, so each walk issues its next read two clocks after the last
one, with the data registered in between. Each step reads one parent. Every
second step writes the grandparent into the parent of the node two steps back
(path halving) on the write port. The read and the write of one clock belong
to the same walk and never address the same label. When a walk reaches its
root, the root's next pointer is read on the next table.

When both roots are known the engine links them by rank. The root with the
smaller rank goes under the other. On equal rank the larger label goes under
the smaller and the new root's rank grows by one. The link clock writes the
old root's parent and the first next pointer. The following clock writes the
new root's rank and taint (the OR of both taint bits) and the second next
pointer, so the two member lists become one circular list. The new root is
then written into the hint table for the old root and for each label of the
pair that is neither root. These are at most three writes, drained one per
clock while the next pair is walked. A pair whose labels already share a root
only refreshes their hints. A pair with label 2047 walks only the lower label
and sets the taint bit of its root.

With 2046 labels no rank exceeds 10, so a walk reads at most 11 entries.

.. list-table:: Merge engine cycles per pair
   :header-rows: 1

   * - Pair
     - Clocks
   * - both labels are roots of different sets
     - 6
   * - general, ``da`` and ``db`` levels below the roots, different sets
     - ``max(2 da + 2, 2 db + 3) + 3``
   * - general, one set
     - ``max(2 da + 2, 2 db + 3) + 2``
   * - pair with 2047
     - ``2 da + 4``
   * - both labels 10 levels below their roots
     - 26

A pair that reaches an empty engine is read from the parent table 4 clocks
after it leaves the label loop.

Stale hints
~~~~~~~~~~~

The hint of label x is always a member of x's set. The sweep and the collector
set it to x, and otherwise only the engine writes it, with the root of x's set
at the time of the write. Sets only grow while they are live, so the value
stays a member of x's set after any later merge. A run that takes a stale hint
therefore carries a label of the right set, and a pair built from a stale hint
joins the right two sets. The only cost is a redundant pair, which the engine
finds already joined.

Collector
---------

The collector takes the candidate at the head of the queue when its gates are
open. For a candidate stamped r these are:

* the merge engine holds no pair of rows up to r, in progress or queued (the
  pair queue carries each pair's row), and
* ``halo_rows_done >= r + 3`` or ``halo_all_done`` is high.

The collector and the engine share the parent, hint and next tables and take
turns at job boundaries. A job is one pair for the engine and one candidate,
whole, for the collector. The collector starts only when the engine is idle
with no hint write pending. After the engine finishes a pair while the
collector waits, it takes no new pair until the collector has started, so the
two alternate when both have work.

A job reads the given, last, parent and next entries of one label in one
clock and evaluates them two clocks later.

1. The candidate is dropped when its label is not live or its given row is r
   or later.
2. The parent pointers are followed to the root. Reading the next and last
   entries along the way gives the root's entries with its parent.
3. The member list is walked from the root. If any member's last row is r or
   later, the set goes on and the candidate is dropped. A later untouched run
   will end the set again.
4. Otherwise every member is sent, root first, into a two-entry output
   queue in front of ``member``. For each member sent the parent (itself,
   taint clear, rank 0), hint and next entries are reset and the label is
   pushed onto the free FIFO.

The output queue's full flag is a register, so the collector's clocks never
depend on ``member_ready``, which comes from the bank queues of the object
list across the device. The collector sends a member in any clock of its
member state in which the queue has room, and the object list takes members
from the queue as its banks allow. A label pushed onto the free FIFO is given
again only from its release row, long after the object list has read its
records.

The given-row table is a true dual-port RAM. The labeler's allocations write
port A and never wait. The collector reads port B in the clock that starts a
job or issues a scan read, and writes each member's given entry as not live
on port B before the member is sent into the output queue: a one-label set in the clock that
decides it, the root of a larger set in every clock in which it waits to be
sent, and each later member in its wait clock. The clock that sends the last
member reads nothing but the next job's entries, so a job can start in it,
and every label freed by the job before already reads as not live. A port B
read that meets an allocation of the same label takes the allocated row.

After the last member, the set waits in an 8-entry queue for its ``set_done``,
which records its release. The collector does not start a job while that queue
holds seven sets, so that a job started in the clock that sends the last
member of the one before still finds an entry. The find and the walk are bounded at 2047 steps, after which the
candidate is dropped as a set that goes on. The RTL asserts that the bound is
never reached.

.. list-table:: Collector cycles with room in the output queue
   :header-rows: 1

   * - Job
     - Clocks
   * - candidate dropped at the first check
     - 3
   * - one-label set, start to start
     - 3
   * - set of k members, candidate label d levels below the root
     - ``3 + 2 d + 4 (k - 1)``

A one-label set takes 3 clocks, so the collector can take 366 one-label sets in
an 1,100-clock row when the engine is idle. While both have work they
alternate, so a set waits for at most one pair (26 clocks) between its own
jobs. A row holds at most 960 runs, and a candidate stamped r may
be taken at about the end of labeler row r + 5, which leaves about 10 rows
before its release row.

Late rule
~~~~~~~~~

The collector registers ``due_unfinished`` when the oldest candidate that has
not completed (queued, in progress or waiting for ``set_done``) has its stamp
plus 16 at or below the current row. The free FIFO gives ``released_pending``
while its pop count differs from the released position, which covers the
clocks in which a released label is still on its way to the head buffer or
to the registered compare behind ``available``. When a run at stage 7 finds
neither a counter label nor an available free label while either is set, the
labeler registers ``starved_due`` and the collector sets ``collector_late``.
The object list then withholds the frame.

``due_unfinished`` is two clocks behind the queues. A set whose ``set_done``
arrives in clock t is still in the waiting queue in clock t, so
``due_unfinished`` covers it up to clock t + 2, and the released position
moves in clock t + 1, so ``released_pending`` covers it from then until its
labels are taken. The check therefore sees every run that gets 2047 while the
model gives it a label. It can also fire at a run to which the model gives
2047 as well, which happens only in a frame with label overflow.

End of frame
~~~~~~~~~~~~

After the candidates of the flush row have been queued, ``collect_done`` rises
when the pair queue and the engine are empty, the candidate queue is empty, no
job is in progress and every ``set_done`` has returned. The flush candidates
pass the halo gate on ``halo_all_done``. The RTL asserts that the candidate
queue is empty whenever ``collect_done`` is high.

In a frame with ``label_overflow`` set, a set can end without a candidate. A
run that starts with 2047 and later joins a set S through a real hint still
gives the hint 2047 to the row below, because a run above is known by the
label at its first pixel. If every run in the last row of S is touched only by
runs that carry 2047 to their end, no candidate is ever queued for S. Such a
set always contains an overflow run, so it is tainted.

These sets are collected by an end-of-frame scan. It starts once the flush
candidates have been handled (the conditions above apart from ``set_done``)
and ``halo_all_done`` is high, and ``collect_done`` waits for it. The scan reads
the given table for labels 1 to 2046, one label per clock. A live label stops
the scan and is taken as a candidate stamped ``cfg.height + 1``. Both gates are
open for that stamp and every last row lies below it, so the job collects the
whole set. The scan then goes on from the next label, and the other members of
that set read as not live. The sets pass through ``member`` and ``set_done``
like any other set, and because they are tainted the object list only counts
them. Without ``label_overflow`` the scan is skipped and ``collect_done`` rises
as before.

The scan takes 2,049 clocks when it finds no live label, 2,046 reads and the
read latency. Each set that it finds adds the clocks of its job and 2 clocks to
restart the reads. A scan job starts and ends in an idle clock, so a
one-label set takes it 4 clocks, not the 3 of the collector table. The worst
case is 2046 one-label sets, each adding 6 clocks.

The scan was checked in a unit-level simulation of the labeler with a stand-in
for the object list, on frames in which 20 sets (30 labels) are left without a
candidate. Every such set was collected once, tainted, and no label was live
when ``collect_done`` rose. That frame took 2,209 scan clocks, and frames
without ``label_overflow`` showed no scan. In the top-level testbench,
``rc_stranded`` runs a frame whose two stranded sets hold all 2,046 labels.

Sizing
------

Pairs per clock
~~~~~~~~~~~~~~~

At most one pair is queued per group, which the RTL asserts. The opened-mask
run property leaves at most one run start and one run end in a group and at
most one run above starting in columns ``4g+1`` to ``4g+4``.

* A carried run has met every run above up to column ``4g`` in earlier groups,
  so in group g it can meet only the one run above that starts in columns
  ``4g+1`` to ``4g+4``.
* If the carried run meets such a run above, starting at column p, that run
  covers at least columns p to p+2 and the next run above starts at p+4 or
  later, beyond the window. The opened run, which starts at least two columns
  right of the carried run's end, then touches only that run and queues
  nothing.
* Otherwise the opened run is the only source of a pair, and it sees at most
  two runs above.

The same property gives at most one run end above per group, hence at most
one candidate per group.

Queue depth
~~~~~~~~~~~

The pair queue holds 1024 pairs in two EBR, plus one in the head register.
1024 is the smallest power of two above 960, so a row that queues a pair in
every group cannot overflow an empty queue even with the engine stopped. A
full queue sets ``pair_overflow`` and drops the pair. The frame is withheld,
because a dropped pair cannot be recorded.

The candidate list holds at most one candidate per label and cannot be full.
The input queue holds at most 992 of its 1024 entries. At most 960 candidates
are pushed per row, and a candidate is taken once its gates open, about five
rows later.

Drain time
~~~~~~~~~~

The drain time of a full pair queue is 1025 pairs times the cycles per pair.
Labels of a pair are run labels and hints, which are seldom more than one
level below their roots, but union by rank bounds the worst case.

.. list-table:: End-of-frame figures at 74.25 MHz
   :header-rows: 1

   * - Step
     - Clocks
     - Time
   * - Full queue, every label a root of another set
     - 6,150
     - 82.8 us
   * - Full queue, every label 10 levels below its root
     - 26,650
     - 358.9 us
   * - Collection of 2046 live labels in one-label sets
     - 6,138
     - 82.7 us
   * - Collection of one set of 2046 labels, 10 levels
     - 8,203
     - 110.5 us
   * - End-of-frame scan after a label overflow, no live label
     - 2,049
     - 27.6 us
   * - End-of-frame scan finding 2046 one-label sets
     - 14,325
     - 192.9 us
   * - Frame-start sweep of 2048 labels with no other writer
     - 2,048
     - 27.6 us

The drain and the collection take turns, so their worst cases add, about
469 us. In a frame with ``label_overflow`` the scan follows the collection.
Every live label is collected either from a candidate (3 clocks for a
one-label set) or by the scan (6 clocks), so the worst case of such a frame is
the drain plus a scan that finds 2046 one-label sets, about 552 us. In a frame
the drain also overlaps the flush rows that halo attribution still needs after
the labeler's last row.

Frame-start sweep
-----------------

The sweeps start on ``frame_start`` and write labels in increasing order: the
parent equal to the label with taint and rank clear, hint and next equal to
the label, last row 0 and candidate stamp all ones. Each writes its table only
in clocks that the table's own writers leave free, so no unit waits for it,
and each counts its labels in a ``label_sweep`` of its own. The candidate
list's sweep also runs out of reset.

.. list-table::
   :header-rows: 1

   * - Sweep
     - Counted in
     - Steps in every clock without
   * - parent and next
     - ``merge_engine``
     - a link, join or taint write of the engine, or a collector reset
   * - hint
     - ``merge_engine``
     - a hint write of the engine, or a collector reset
   * - last row, one label in each bank
     - ``label_collector``
     - a run-end write of the labeler
   * - candidate stamps, one label in each bank
     - ``candidate_list``
     - a fetch or a write stage of the list

The merge engine writes a collector reset into its tables a clock after the
member leaves, so that every port select comes from a register. The engine is
still idle in that clock, because it takes a pair at the earliest in the clock
after the collector's last member. While the parent sweep runs, find steps do
not write for path halving, which leaves every find clock to the sweep. Union
by rank alone bounds each find at 11 reads, so the cycle figures hold. The
taint write of a pair with 2047 waits for the clock in which the pending hint
writes have drained and the pair ends, so it takes the port once.

The specification shows that every sweep stays ahead of every label given at
every legal row length (see Accumulators there). ``frame_start`` also
restarts the counter, empties the pair queue, the candidate queue, the free
FIFO, the release table and the set_done queue, stops the engine and the
collector, and clears the flags and ``collect_done``.

Overflow and taint
------------------

A run that needs a new label when none is available gets 2047 and sets
``label_overflow``. A run with 2047 gives no core update. It takes the first
real hint that it meets, queues the pair with 2047 and from then on carries the
real label, so its core update covers the whole run under that label. A run
above whose first pixel carries 2047 gives the hint 2047 to every run below
it, which can leave the set it joined without a candidate. The end-of-frame
scan collects such a set (see End of frame).

A pair with 2047 taints the set of its other label. The taint bit lives on the
root, moves to the new root at every link and is sent with every member. A run
joins the set of a run above only through a real hint, so the pieces of an
object on either side of an overflow run can stay separate sets. Each such
piece touches an overflow run and is tainted, and every set that is not
tainted is a whole connected object. Label 2047 is never a candidate, never
written into a table outside the sweep and never pushed onto the free FIFO.

Assertions
----------

The RTL asserts the following in simulation (outside ``SYNTHESIS``):

* Every input run is at least 3 pixels long, with at most one run start and
  one run end per group.
* At most one pair per group leaves the label loop.
* No pair is dropped without ``pair_overflow``, and every pair has a nonzero
  lower label below its higher label.
* No find of the engine runs past the rank bound, and no rank exceeds 10.
* Label 2047 is never written into the parent, hint, next, given or last table
  outside the sweep, never a candidate, never a member and never pushed onto
  the free FIFO.
* Every sweep is ahead of the labels that reach its table: no pair carries a
  label that the engine's sweeps have not passed, no find reads and no engine
  or collector write reaches a label ahead of the sweep of its table, no label
  is given or ends a run ahead of the last-row sweep, and the candidate list
  reads no label ahead of its sweep.
* The collector's walk bound is never reached.
* No label is given while it is live, and every member sent is live. The bit
  array ``label_live`` in ``labeler`` holds the live labels for the testbench
  monitors.
* ``set_done`` never arrives without a set waiting for it, and the candidate
  queue is empty while ``collect_done`` is high.
* The input queue never refuses a candidate, and no more than 2,046
  candidates are pending (``candidates_pending``). In ``candidate_list`` the
  pending count equals the candidates appended less those removed and taken,
  a label is never both in the head register and in the list, and a
  candidate never replaces one with a later stamp.
* No label is live when ``collect_done`` rises, unless ``pair_overflow`` or
  ``collector_late`` is set. A dropped pair can leave a set without a
  candidate, a late collector leaves sets uncollected, and such a frame is
  withheld.
* The end-of-frame scan runs only with ``label_overflow`` set and never while
  a candidate is queued.

Implementation results
----------------------

The unit was synthesized out of context with Yosys 0.69 through the project's
out-of-context script (``synth_ecp5 -nowidelut -abc9``) and placed and routed
on the LFE5U-85F-7BG554 with nextpnr-ecp5 0.11.1 (``--out-of-context --placer
static``, clock constrained to 99 MHz). With the sweeps that share the table
ports, synthesis gives 3131 LUT4, 226 CCU2C, 2446 FF and 25 EBR, and seed 1
reaches 109.11 MHz, its worst path from the candidate list's scheduling into
the previous-label table's read address (9.17 ns). The table below is the unit
before that change (3101 LUT4, 222 CCU2C, 2423 FF), when the target was met on
the flow's seed and on two others.

.. list-table::
   :header-rows: 1

   * - Seed
     - Fmax
     - Worst path
   * - 1
     - 106.63 MHz
     - candidate list's count through the end-of-frame test
       (``flush_handled``) into the start of the collector's scan (9.38 ns)
   * - 2
     - 109.87 MHz
     - next table's EBR output through the compare with the root into
       ``member_last`` (9.10 ns)
   * - 3
     - 113.05 MHz
     - candidate list's write stage through the compare with the list head
       into its link registers (8.85 ns)

Seeds 4 to 9 gave 104.62 to 115.90 MHz. Before the changes below the unit
reached 97.71, 107.38 and 93.91 MHz on seeds 1 to 3. Its worst paths ran from
the set_done queue's count through the collector's start of a job and the
candidate list's scheduling into the carry chains of the input queue's counts,
from the input register's row start through the release compare into the
release table, and from the released position through the free FIFO's compare
into the allocation select. The changes are these:

* The set_done queue's full flag is a register, set with the count.
* Each count of ``merge_queue`` is formed with and without a read, and the
  late fetch or pop selects one after the carry chain.
* The collector takes the input register's row start from the labeler's input
  a clock ahead, so the release compare reads two registers.
* The free FIFO registers the compare of its pop count with the released
  position, which makes a released label available at stage 2 instead of
  stage 1.
* The collector's root test is registered from the read data in the wait clock
  before the find uses it.
* The parent table's write address follows the merge engine's state instead of
  its write enable, which waits for the root compare of a find step.
* The candidate list forms its table read address for both values of the
  collector's pop, and the pop picks one.

Only the free FIFO change moves an event, and stage 2 is still well ahead of
the allocation at stage 7, so no label, record or flag changes.

Before the candidate list was added the unit reached 109.9 MHz with 2694 LUT4
and 20 EBR. A first run with label recycling reached 91.2 MHz on the late rule,
which selected the oldest open candidate, added 16 and compared in one clock.
The set_done queue now keeps its oldest entry in a fixed register with the
release row stored, and the oldest stamp is registered one clock before the
compare. The compare is registered again as ``due_unfinished``, and the late
rule acts on it at an allocation, so it never joins the label select.
Without recycling the unit used 1639 LUT4, 1321 FF and 9 EBR.
