Label recycling protocol
========================

Label recycling reuses a label once the set that carried it has been
collected. A label is given by the labeler, receives core and halo updates
that reach the accumulator banks behind the labeler, its set is collected (the
records read and cleared) and the label is freed and later given again. The
ordering rules between these steps are checked with a message-level Murphi
model, ``formal/label_lifecycle.m``. The model was written and run while the
recycling RTL was being built, not before it, and its one finding (a tainted
set that gets no candidate) was fixed in the model, the specification and the
RTL together. ``make model`` runs it with rumur through ``formal/run.sh``,
outside CI.

Model
-----

The model contains the labeler (allocation from the counter and then from the
free FIFO with its release row, runs, hint lookups, the row table and
candidates), the merge engine (union by rank, member lists, hint writes and
taint), the halo producer with one coalescing register, one bank queue with
row-end marks, the collector with the end-of-frame sweep of live labels and
the frame boundary. Each update, pair and candidate carries the generation of
its label, a count of how often the label has been given that exists only in
the model. Ghost sets follow the mask at once, with their taint and a count of
the sets not yet counted, while the tables follow through the merge engine.

.. list-table:: Sizes
   :header-rows: 1

   * - Quantity
     - Model
     - Design
   * - provisional labels
     - 2, plus the overflow label
     - 2,046, plus 2047
   * - runs per row
     - 2
     - up to 960
   * - active rows
     - 4, then flush rows
     - 2,160
   * - halo reach and lag
     - 1 row
     - 3 rows
   * - release rows ``K``
     - 2
     - 16
   * - bank queue, pair queue
     - 2, 2 entries
     - 16 per lane, 1,024
   * - candidate queue
     - one entry per label
     - one entry per label, behind an input queue of 1,024

The collector gate for a candidate stamped ``r`` is the design's: the labeler
has finished row ``r`` and no pair of rows up to ``r`` is queued, and
``halo_rows_done >= r + REACH`` or every halo row has passed. The checks on a
candidate are the design's: the label is live, was given at or before row
``r - 1``, and no member has ``last >= r``. A collection reads, clears and
frees the whole set in one step and counts it as tainted or untainted by the
root's taint bit. A candidate is queued as in the design: it is dropped when
its label has one queued with the same stamp, and replaces the queued one
when that has an earlier stamp. Labels are compared without their
generation, as in the hardware. In a frame with label overflow the sweep
starts once the labeler has streamed the flush row, the pair queue and the
halo path are empty and the flush-row candidates have been taken. It visits
the labels in order and takes every live one as a candidate stamped
``HEIGHT + 1``. The frame then loops back to a frame-start sweep of the
tables.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Kind
     - Error raised
   * - ownership
     - an update reaches a label that is not live or was given again, a label
       is given while live or with stale table entries, a run touches a
       collected label, a pair names a label that is not live, a candidate
       from an earlier life of its label passes the checks
   * - data
     - a collected set differs from the ghost set, a collected set's taint bit
       differs from the ghost set's taint, an update of a collected label is
       still in the coalescing register or the bank queue, a live label's
       parent, next or hint leaves its set, a free label is live or 2047
   * - order
     - a halo update reaches the bank behind its row-end mark, marks out of
       order
   * - deadlock
     - a state with no transition that changes it. Within a frame every rule
       advances a row, a cursor or a queue, so the absence of deadlock means
       that every frame ends
   * - end of frame
     - a label is still live (the error names the set as tainted or
       untainted), the candidate queue is not empty, a ghost set that formed
       in the frame was not counted, or the sweep finds an untainted set
   * - bound
     - a candidate finds the candidate queue full

Results
-------

``formal/run.sh`` builds the verifier with ``-O2 -mcx16``, runs it on one
thread, so that a failure mode always meets the same first error, with a
limit of 300 s, and fails on an error, a time-out or an
undecided run. Each failure mode is a constant that is 0 in the design, and
set to 1 it must give its counterexample. The sizes are those of the table
above, and none had to be cut to keep a run under the limit. The figures
below are from the run of the model with one candidate per label.

.. list-table:: Runs of ``formal/run.sh``
   :header-rows: 1

   * - Setting
     - Result
     - States
     - Time
   * - design
     - no error
     - 3,681,924
     - 58 s
   * - ``HELD_HALO``
     - halo update arrives behind its row-end mark
     - 20,899
     - under 1 s
   * - ``HELD_HALO`` with ``ORDER_CHECK = 0``
     - update of a collected label still in flight
     - 543,518
     - 7 s
   * - ``FRAME_STATE``
     - a free label is neither live nor 2047 (invariant)
     - 2,990,787
     - 47 s
   * - ``OVERFLOW_LINKED``
     - table entries of a live label stay in its set (invariant)
     - 470
     - under 1 s
   * - ``NO_SWEEP``
     - tainted set left uncollected at the end of the frame
     - 3,352,657
     - 53 s
   * - ``REUSE_WITNESS``
     - a label is given a second time in one frame
     - 763,913
     - 13 s
   * - ``KEEP_EARLIER``
     - untainted set left uncollected at the end of the frame
     - 3,380,888
     - 56 s

With the earlier queue of three candidates, which dropped a candidate when
full and skipped the end-of-frame checks in such a frame, the design run
explored 3,842,695 states. On two threads the states explored before an
error depended on the order in which the threads met it, and ``FRAME_STATE``
met a deadlock first in one of five runs, which is why the script now runs
on one thread.

The constant ``KEEP_EARLIER`` keeps a label's queued candidate and drops the
later one, so the later end of the set is lost. On two threads it gave "sweep
finds an untainted set" or "untainted set left uncollected at the end of the
frame" in six runs by hand, and on one thread the second. The script requires
a message with "untainted set".
To show that the taint check can fail, a copy of the model whose merge engine
does not move the taint to the new root was run once by hand. It gave
"collected set counted with the wrong taint" after 92,948 states. That copy is
not part of the script.

.. list-table:: Counterexamples
   :header-rows: 1

   * - Constant
     - Counterexample
     - Case the testbench must cover
   * - ``HELD_HALO`` (L1)
     - the coalescing register keeps a halo update of row ``h`` past the mark
       of row ``h``, and the update reaches the bank behind the mark. With
       ``ORDER_CHECK = 0`` the collector then collects the set while the
       update is still in the register
     - a lamp ending in mid-frame whose last halo pixel sits in the last
       column, with the assertion that every applied update names a live
       label
   * - ``FRAME_STATE`` (L2)
     - the free FIFO keeps a label from the previous frame while the counter
       gives it again, so a free label is live
     - objects on the last two rows followed by a frame that needs more than
       2,046 labels, with the empty-candidate-queue assertion
   * - ``OVERFLOW_LINKED`` (L3)
     - two lamps above two overflow runs are joined through 2047, so one
       set's tables point into the other set
     - two separate objects each touched by an overflow run in the same row,
       with the assertion that 2047 never enters the free FIFO
   * - ``NO_SWEEP``
     - a tainted set ends with no candidate (see below)
     - the stranded-top scene of the overflow-split cases, with the
       empty-candidate-queue assertion, every label clear in ``label_live``
       at ``collect_done`` and the tainted count compared with the model
   * - ``REUSE_WITNESS``
     - a label given twice in one frame, which shows that reuse is reached
     - label-capacity frames against the model
   * - ``KEEP_EARLIER`` (L8)
     - a label's earlier candidate is kept and the later one dropped, so an
       untainted set is left to the sweep or stays uncollected
     - sets that end a run at several consecutive stamps (``rc_staircases``)

The stranded-top scene is run by the bit-exact model's tests, which check that
the top is collected by the sweep as a tainted set stamped ``H + 1``. It is
not a testbench case, but ``rc_stranded`` runs two stranded sets that hold
every label through the testbench.

A tainted set without a candidate
---------------------------------

With the sweep left out, the model finds that a tainted set can end with no
candidate. In the trace of the script run two runs on row 0 take labels 1 and
2, the whole counter. A run on row 1 that starts left of the run above takes
2047 for its first group and then joins label 1, so its final label is 1 and
the set is tainted. The row-2 run below knows it by its first-pixel label,
takes 2047 and keeps it to its end. The row-1 run is touched, so it gives no
candidate, and the row-2 run gives none because it ends with 2047. Label 2's
set ends normally and is collected. Nothing ends the set of label 1, so its
label stays live until the next frame start and the set is missing from the
tainted count. No record is wrong, because the set is tainted. In a trial run
the stranded set also had an untouched run on an earlier row, whose candidate
the collector dropped because a member had ended a run in a later row.

The design fixes this with the end-of-frame sweep given in the specification
(Label recycling and End of frame). In a frame with label overflow, after the
flush-row candidates, the collector takes every label still live as a
candidate stamped ``H + 1`` and collects its set, which is always tainted and
so only counted. The labels of such a set stay live until the end of the
frame, which the specification accepts and bounds. With the sweep the model
passes the strict end-of-frame check, and it never finds an untainted set in
the sweep.

Decisions made for the model
----------------------------

- The halo reach and lag are scaled to one row, so the gate is
  ``halo_rows_done >= r + 1``. With this lag a collection can complete at the
  earliest during row ``r + 2``, so with ``K = 2`` every set is still due when
  it is collected. The late rule is the design's: a run that gets 2047 while
  the oldest queued candidate is due sets the flag. The flag changes no
  transition, and reuse is reached and checked whether or not it is set.
- The core update is applied when its run ends, because the core pipeline has
  no queue and a fixed latency far below one row.
- The producer visits the window in a fixed order and issues an update for
  the final label of every run within the reach, so every label is at its
  heaviest halo load.
- A full pair queue or bank queue holds the labeler or the producer back
  instead of overflowing and withholding the frame.
- A collection (read-clear of every member, reset and push) is one step. The
  read-clear slot rule and the forwarding of the bank pipeline are not in this
  model.
- The sweep visits one label per step and collects a set in the same step.
  Nothing else can move by then, so its 2,046 clocks are not modelled.
- The count of a collected set is checked through its taint bit against the
  ghost set's taint, and a count of ghost sets formed and not yet collected
  must be zero at the end of the frame. The two 16-bit header counts and
  their saturation are not modelled.

Not modelled
------------

- A non-late reuse, which needs 5 active rows and ``K = 3``. That run
  passed 17 million states in 512 s without finishing and was stopped, so it
  is not part of ``make model``.
- The cycle-level model of the collector and bank read-clear pipeline with
  forwarding. It was not written, so the rule that a read-clear returns every
  update issued before the gate and none after is checked only by the
  testbench.
- The input queue in front of the candidate queue and the clocks of the
  list that keeps one candidate per label. The model queues a candidate in
  the step of its row end.
- Path halving, more than two runs per row, a run that takes a new label and
  then joins two runs above, queue overflow, bank banking by label and
  several lanes.
- Determinism of allocation (L4) and the store order, which are properties of
  the frame model and the testbench.
