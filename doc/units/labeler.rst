Labeler and merge engine
========================

The labeler labels the opened mask at run level, one group per clock, and
passes the label of every pixel to halo attribution. It issues one core update
when a run ends and queues a pair whenever a run meets a hint that differs from
its own label. The merge engine pops the pairs, keeps the sets in a parent
table with union by smaller root and path halving, and writes each new root
back into the hint table. After the last row it flattens the parent table and
streams the root and taint of every label to the accumulators.

The unit is ``labeler`` (``rtl/labeler.sv``) with ``merge_engine``,
``merge_queue`` and ``label_ram`` below it. It runs in the pix domain.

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
     - 2048 x 12
     - hint of each label, and during flatten the root and taint of each label
     - 2
   * - Parent table
     - 2048 x 12
     - parent of each label and the taint bit of each root
     - 2
   * - Pair queue
     - 1024 x 22
     - pairs (lower label, higher label)
     - 2

Ports
-----

The ports are those of the RTL structure document. Their timing is as follows.

.. list-table::
   :header-rows: 1

   * - Port
     - Behaviour
   * - ``mask_tag``, ``mask``
     - one group per clock without back-pressure, rows ``row >= cfg.height``
       read as background and still pass to the output
   * - ``lab_tag``, ``lab_label``
     - ``mask_tag`` delayed by exactly 10 clocks with every field unchanged,
       and the label of each pixel (0 for background)
   * - ``core_upd``
     - one update per run whose final label is not 2047, in the clock in which
       ``lab_tag`` carries the group that holds the run's last pixel
   * - ``labels_given``
     - last label given in the frame, 0 to 2046
   * - ``label_overflow``
     - set when a run needs a new label after 2046, cleared by ``frame_start``
   * - ``pair_overflow``
     - set when a pair meets a full queue, cleared by ``frame_start``
   * - ``lab_idle``
     - high when the pair queue is empty, no pair is in flight or waiting in
       the output register, no hint write is pending and the sweep has ended
   * - ``flat``, ``flat_ready``
     - flatten stream, a transfer in every clock with ``flat.valid`` and
       ``flat_ready`` both high
   * - ``flat_done``
     - one-clock pulse two clocks after the last transfer of the flatten walk,
       or two clocks after ``flat_start`` when no label was given

``frame_start`` resets the label counter and both flags, empties the pair
queue, stops the merge engine and any flatten in progress, and starts the
sweep.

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
     - input register, mask cleared for rows outside the frame
   * - 2
     - run starts found, hint table read with the label at each run start
     -
   * - 4
     - every pixel of a run above gets the hint read at the run's start
     -
   * - 5
     -
     - run shape of group g from groups g-1 to g+1
   * - 6
     - window of columns 4g-1 to 4g+4
     - hints met by the carried and the opened run selected
   * - 7
     -
     - label of the opened run: smallest hint touched, else the next free label
   * - 8
     -
     - label loop, the only feedback path
   * - 9
     -
     - outputs, pair and row buffer write of group g

A group holds at most two runs: the run carried in from the group on the left
and the run opened in the group. The loop holds the label of the run in
progress. For the carried run it compares the label with the hint of the one
run above that the carried run meets for the first time in this group, keeps
the smaller value and queues the pair when they differ. The opened run's label
is formed a stage earlier from the hints alone, so the loop is one 11-bit
compare and a select. No table is read and written inside it.

The row above reads as background for row 0. Only the label at the first pixel
of a run above is used for all of that run, because later pixels of the same
run may carry a smaller label that joined in the meantime, and using one label
per run above bounds the pairs per group.

Labeling rules as built
~~~~~~~~~~~~~~~~~~~~~~~

For a run from column ``x0`` to ``x1`` with first group ``g0 = x0 div 4``, the
first-group window is columns ``x0 - 1`` to ``min(x1, 4 g0 + 3) + 1`` of the
row above.

* The run gets the next free label when no pixel of the first-group window is
  set in the row above. Otherwise it takes the smallest hint among the runs
  above that touch the window, and queues a pair when two of them differ.
* A run above that the run first touches beyond the first-group window is met
  in the group that holds the column left of its start. The run keeps the
  smaller of its label and the hint, and queues the pair when they differ.
* The hint of a run above is the hint table entry of the label at its first
  pixel, read when the run above starts. The entry for 2047 always holds 2047.

The set, root and taint of every label therefore follow from the mask alone.
Which label a pixel carries depends on how far the merge engine has come.

Merge engine
------------

The engine takes the pair at the head of the queue and walks both labels to
their roots on the read port of the parent table. The two walks alternate
clock by clock, so each walk issues its next read two clocks after the last
one, with the data registered in between. Each step reads one parent. Every
second step writes the grandparent into the parent of the node two steps back
(path halving) on the write port. The read and the write of one clock belong
to the same walk and never address the same label.

When both roots are known the engine links the larger root under the smaller
one. When the larger root is tainted and the smaller is not, the taint bit is
moved to the new root in the following clock. The new root is then written
into the hint table for the old root and for each label of the pair that is
neither root. These are at most three writes, drained one per clock while the
next pair is walked. A pair whose labels already share a root only refreshes
their hints. A pair with label 2047 walks only the lower label and sets the
taint bit of its root.

.. list-table:: Merge engine cycles per pair
   :header-rows: 1

   * - Pair
     - Clocks
   * - both labels are roots
     - 5
   * - lower label one level below its root
     - 6
   * - higher label one level below its root
     - 7
   * - general, ``da`` and ``db`` levels below the roots
     - ``max(2 da + 2, 2 db + 3) + 2``
   * - taint moved to the new root
     - one more
   * - pair with 2047
     - ``2 da + 4``

A pair that reaches an empty engine is read from the parent table 4 clocks
after it leaves the label loop.

Stale hints
~~~~~~~~~~~

The hint of label x is always a member of x's set. The sweep sets it to x, and
afterwards only the engine writes it, with the root of x's set at the time of
the write. Sets only grow, so the value stays a member of x's set after any
later merge. A run that takes a stale hint therefore carries a label of the
right set, and a pair built from a stale hint joins the right two sets. The
only cost is a redundant pair, which the engine finds already joined. It
spends the engine's cycles and a queue entry, refreshes the two hints and
changes nothing. Roots stay the smallest label of their set, so each root is
the label of its object's first run.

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

Pairs per row
~~~~~~~~~~~~~

With one pair per group at most, a row queues at most 960 pairs, all of them
during its 960 active clocks. A row of 960 squares whose next row bridges
every neighbouring pair comes within two of the bound.

Queue depth
~~~~~~~~~~~

The queue holds 1024 pairs in two EBR, plus one in the head register. 1024 is
the smallest power of two above 960, so a row that queues a pair in every
group cannot overflow an empty queue even with the engine stopped. While that
row streams, the engine retires at least one pair every 7 clocks when its
labels are at most one level below their roots, so the queue peaks at about
820 (797 in simulation of a row that queued 958 pairs). A queue of 512 would
be exceeded by a single such row.

A full queue sets ``pair_overflow`` and drops the pair. The frame is withheld,
as the specification requires, because a dropped pair cannot be recorded.

Drain time
~~~~~~~~~~

The drain time of a full queue is 1025 pairs times the cycles per pair. The
labels of a pair are run labels and hints. A run takes its label from the hint
table in every row, and every link writes the new root into the hints of both
pair labels, so a label is seldom more than one level below its root. It can
sit deeper, for example when a row links the roots of many teeth into a chain
and a later run meets the chain through an old label. Each further level adds
2 clocks to the pair.

.. list-table:: End-of-frame figures at 74.25 MHz
   :header-rows: 1

   * - Step
     - Clocks
     - Time
   * - Full queue, every label a root
     - 5,125
     - 69.0 us
   * - Full queue, every label one level below its root
     - 7,175
     - 96.6 us
   * - Flatten of 2046 labels with ``flat_ready`` high
     - 2,051
     - 27.6 us
   * - Sweep of 2048 labels
     - 2,048
     - 27.6 us

The latency budget takes 96.6 us for the drain. In a frame the drain also
overlaps the three flush rows that halo attribution still needs after the
labeler's last row.

Flatten
-------

On ``flat_start`` the engine walks labels 1 to ``labels_given`` in increasing
order, one issue per clock. Each label reads its parent, then the hint table
entry of that parent, which already holds the parent's root and the taint of
its set because parents are smaller and were walked before. The result is
written back into the hint table and pushed into an 8-entry output queue. A
label whose parent was walked one or two issues before takes that result from
a two-entry history, because its hint table write may still be in flight. A
root reports its own taint bit. Issue stops while the output queue and the
four pipeline stages hold 8 results, so ``flat_ready`` may stay low for any
time.

Frame-start sweep
-----------------

The sweep starts on ``frame_start`` and writes labels 0 to 2047 in increasing
order, one per clock, into both tables: parent equal to the label with the
taint bit clear, and hint equal to the label. Label k is restored k + 1
clocks after ``frame_start``. The labeler gives at most one label per clock,
starting with label 1 when row 0 arrives four rows later, so every label is
restored before it is given. The engine takes no pair while the sweep runs,
and a pair queued meanwhile waits in the queue.

Overflow and taint
------------------

When label 2046 has been given, every run that needs a new label gets 2047 and
sets ``label_overflow``. A run with 2047 gives no core update. It takes the
first real hint that it meets, queues the pair with 2047 and from then on
carries the real label, so its core update covers the whole run under that
label. A run above whose first pixel carries 2047 gives the hint 2047 to every
run below it.

A pair with 2047 taints the set of its other label. The taint bit lives on the
root, moves to the new root at every link and is reported by flatten for every
label of the set. A run joins the set of a run above only through a real hint,
so the pieces of an object on either side of an overflow run can stay separate
sets. Each such piece touches an overflow run and is tainted, and every set
that is not tainted is a whole connected object.

Assertions
----------

The RTL asserts the following in simulation (outside ``SYNTHESIS``):

* Every input run is at least 3 pixels long, with at most one run start and
  one run end per group.
* At most one pair per group leaves the label loop.
* No pair is dropped without ``pair_overflow``, and every pair has a nonzero
  lower label below its higher label.
* ``flat_start`` arrives only while the engine is idle.
* No parent read by the engine or by flatten is above its label.

Implementation results
----------------------

The unit was placed and routed out of context on the LFE5U-85F-7BG554 with
Yosys 0.69 (``synth_ecp5``) and nextpnr-ecp5 0.11 (``--out-of-context --freq
99 --placer static``, default seed). Both runs used ``--timing-allow-fail`` so
that a miss would still report, and both met the 99 MHz target.

.. list-table::
   :header-rows: 1

   * - Synthesis options
     - Fmax
     - LUT4
     - FF
     - EBR
   * - default
     - 133.5 MHz
     - 1702
     - 1321
     - 9
   * - ``-nowidelut -abc9`` (project flow)
     - 125.2 MHz
     - 1639
     - 1321
     - 9

The worst path in both runs starts at the hint table output (5.05 ns clock to
output) and passes the flatten forwarding select into the result register
(7.49 ns in the default run). The EBR clock-to-output delay dominates every
path that leaves a table, so each table output is registered after at most the
hint bypass, the row-0 gate or this select. The first run reached 98.3 MHz
because synthesis had added read-first emulation behind each RAM and the pair
queue head fed the engine straight from the RAM output. The RAMs now carry
``no_rw_check`` and the queue head is a fabric register. Ordering the two roots
one clock before the link took the root compare off the link and queue paths.
