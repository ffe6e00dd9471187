Object list unit
================

``object_list`` accumulates a core record and a halo record for every
provisional label, collects each ended set that the labeler streams to it,
folds the records of its members into one object, classifies it and keeps it
in the finished-object store, and at the end of the frame writes the object
datagrams into the object packet buffer. It runs entirely in the pixel domain
(``clk``, 74.25 MHz) and is reset by ``rst``.

.. list-table:: Submodules
   :header-rows: 1

   * - Module
     - Function
   * - ``accum_core_delta``
     - closed-form sums of one run, nine clocks
   * - ``accum_bank`` (four)
     - halo queues, core and halo record memories with their pipelines
   * - ``accum_halo_queue``
     - lane queues of one bank, their drain and the row-end mark
   * - ``accum_rmw``
     - one record memory with its read-modify-write pipeline, read-clear
       and sweep
   * - ``collect_fold``
     - member intake, read-clear slots and the fold of one set
   * - ``object_store``
     - classification, placement and the 512-entry finished-object store
   * - ``classifier``
     - white, red or amber, low confidence, priority band, five clocks
   * - ``list_writer``
     - datagram assembly, pacing and drop

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``, ``rst``
     - in
     - pixel clock, active-high reset asserted asynchronously
   * - ``core_upd``
     - in
     - one run per clock at most (``core_update_t``)
   * - ``halo_upd[3:0]``
     - in
     - one coalesced update per lane per clock at most (``halo_update_t``)
   * - ``halo_row_end``, ``halo_row[11:0]``
     - in
     - pulse once every update of halo row ``halo_row`` has appeared on
       ``halo_upd``, in that clock or earlier
   * - ``halo_done``
     - in
     - pulse after the last halo update of the frame
   * - ``frame_start``
     - in
     - starts the sweep of every record and empties the store
   * - ``frame_bad``, ``label_overflow``, ``pair_overflow``, ``collector_late``
     - in
     - frame flags, level or pulse, collected from the clock after
       ``frame_start``
   * - ``frame_number[31:0]``
     - in
     - header bytes 4 to 7, sampled while the datagrams are written
   * - ``cfg``
     - in
     - uses ``max_records``, ``list_deadline``, ``red_threshold``,
       ``amber_low``, ``amber_high``, ``fit_threshold``, ``min_halo``,
       ``band_top`` and ``band_bottom``
   * - ``labels_given[15:0]``
     - in
     - allocations in the frame, sampled when the list starts
   * - ``collect_done``
     - in
     - level, every set of the frame has been collected
   * - ``member`` (``member_t``), ``member_ready``
     - in, out
     - member stream, a member moves in a clock with ``member.valid`` and
       ``member_ready`` both high
   * - ``set_done``
     - out
     - one-clock pulse per set, in set order, once every member's records
       are cleared in memory
   * - ``halo_rows_done[11:0]``
     - out
     - halo rows 0 to ``halo_rows_done - 1`` are written to the records,
       zero from ``frame_start``
   * - ``halo_all_done``
     - out
     - level from the point at which ``halo_done`` has been seen and every
       halo queue and pipeline is empty until the next ``frame_start``
   * - ``obj_free_words[11:0]``, ``mac_ready``
     - in
     - object buffer space and link state
   * - ``obj_wr_en``, ``obj_wr_data[63:0]``, ``obj_commit``
     - out
     - object buffer write port, ``obj_commit`` with the last word
   * - ``eof_done``, ``ev_list_built``
     - out
     - one-clock pulses when the list has been written
   * - ``ev_overflow``, ``ev_withheld``, ``ev_late``
     - out
     - one-clock pulses with ``eof_done`` for a frame with an overflow, with
       its objects withheld, or with flag 6
   * - ``ev_dropped``, ``dropped_count[9:0]``
     - out
     - pulse with ``eof_done`` when records were dropped, count held until
       the next frame's end

``member_ready`` depends only on registers of the unit, never on
``member`` itself.

Banks and memory
----------------

A label is held in bank ``label[1:0]`` at address ``label[10:2]``. Labels 0
and 2047 have no record, and updates that carry them are ignored. Every bank
has two memories of 512 entries, each with its own pipeline, and one set of
halo queues.

.. list-table:: Memory use
   :header-rows: 1

   * - Memory
     - Entry
     - Per bank
     - Total
   * - core records
     - ``core_record_t``, 273 bits
     - 8 EBR at 512 x 36
     - 32 EBR
   * - halo records
     - ``halo_record_t``, 234 bits
     - 7 EBR at 512 x 36
     - 28 EBR
   * - halo queues
     - 165 bits (address, count and five sums at lane width), 16 deep
     - 4 queues, 168 ``TRELLIS_DPR16X4``
     - 672 ``TRELLIS_DPR16X4``
   * - finished-object store
     - class, low confidence, core and halo record, 510 bits
     -
     - 15 EBR, 512 entries
   * - classes of stored other objects
     - 2 bits
     -
     - 32 ``TRELLIS_DPR16X4``, 512 entries

The core sums use 10 ``MULT18X18D`` and the classifier 13.

Core sums
---------

``accum_core_delta`` turns a run into a core delta in nine clocks, so the
stream of at most one run per clock needs no queue. The delta has the run's
end columns and row as its bounding box and the sums of the specification.
The sum of ``x`` squared uses

  ``6 * (S2(x1) - S2(x0 - 1)) = n * (2 * (x0*x0 + x0*x1 + x1*x1) + n - 1)``

so that only an exact division by six is left. After the shift by one, the
division by three is a multiplication by ``0xAAAAAAAAB`` modulo ``2^36``,
exact because the quotient is a whole number below ``2^36`` (at most
18,866,995,840, for a run over the full 3840 columns). Products wider than 18
bits are formed as two partial products and added a clock later.

Read-modify-write pipeline
--------------------------

Each record memory accepts one operation per clock. An update holds a full
record as its delta. Core records combine by minimum and maximum of the
bounding box and by addition of the sums, and halo records by addition.

.. list-table::
   :header-rows: 1

   * - Clock
     - Action of operation ``u``
   * - c0
     - read address presented, registered at the end of c0
   * - c1
     - read data arrives; ``base2`` takes ``res3`` if the operation two
       clocks ahead has the same address, else the read data
   * - c2
     - ``prev`` is ``res3`` if the operation one clock ahead has the same
       address, else ``base2``; ``prev`` combined with the delta is written
       at the end of c2 and kept in ``res3``

An operation one clock behind ``u`` reads before ``u`` writes, and one two
clocks behind reads in the clock of the write, where the memory returns
undefined data. Both take ``u``'s result from ``res3``. Operations three or
more clocks behind read the memory. Every distance therefore sees the latest
record. The address compares are made a clock before they are used, so every
mux select is a register and the loop from ``res3`` back to ``res3`` holds one
2:1 mux and the adders. The sweep and read-clear slot selects are registered
in the same way, from the sweep state and the c0 valid bits. Each select
fans out to a whole record of 234 or 273 bits, so it is registered in one
copy per group of 32 bits (``fwd1_copy``, ``fwd2_copy``, ``near2_copy``,
``clear2_copy`` and ``cleared_copy``, each from a ``select_copy``), which
synthesis keeps apart.

A read-clear enters the same pipeline in a clock in which no update enters
it. In c1 both operands are loaded with the cleared record, as the sweep
does, so the combine writes the cleared record and leaves it in ``res3`` for
the operations behind. The record found before the clear is formed beside
the combine, with the same two forwarding choices, and leaves the unit at
the end of c2 (``clear_data``). The accumulate loop is unchanged. An update
never waits for a read-clear, so a read-clear can never make a halo queue
overflow.

Halo queues
-----------

Each bank has one queue per lane, 16 entries deep, so the four lanes can hit
one bank in the same clock without a conflict. A lane update is written into
the queue of its bank. The bank drains one entry per clock, taking lanes in
round-robin order, and passes it to the halo pipeline the clock after the
pop. A lane update that finds its queue full is dropped, the frame's queue
overflow is recorded, and the frame is withheld.

No queue can overflow while every window of ``T`` clocks brings a bank at
most ``T + 14`` updates. The queues absorb more than this bound when the load
is spread over the lanes, as it is when one object's halo reaches all four
lanes.

.. list-table:: Rates absorbed by one bank
   :header-rows: 1

   * - Pattern
     - Result
   * - four lanes on one label per clock, the label moving through the four
       banks (neighbouring objects in raster order)
     - one update per clock per bank, no backlog growth, any length
   * - one lane on one bank every clock
     - one update per clock, any length
   * - end of row, four lanes flush in one clock to one bank
     - backlog of 3, cleared in 4 clocks
   * - four lanes on one bank every clock
     - 20 clocks (80 updates), queue overflow in the 21st

Row-end marks
-------------

Halo attribution closes its coalescing registers at the end of every row and
pulses ``halo_row_end`` in the clock of the last flushed update. In the next
clock every lane queue of every bank copies its write pointer, which then
covers every update of the row. A lane has passed the mark when its read
pointer equals the copy, which it reaches exactly because it steps by one.
When every lane of every bank has passed, the unit waits three more clocks
for the entries popped last to be written, and then sets ``halo_rows_done``
to ``halo_row + 1``. The mark logic reads the pointers and never drives the
drain, so it adds nothing to the round-robin path.

One mark is in flight at a time, and a mark takes about ten clocks plus the
backlog of the fullest bank, far less than a row. A pulse that arrives while
a mark is in flight is ignored, which only delays the report to the next row,
and simulation flags it as an error.

``halo_all_done`` rises when ``halo_done`` has been seen and every halo queue
and pipeline has been empty for a clock, and stays high until
``frame_start``.

Collector fold
--------------

The labeler streams the members of each collected set, ``first`` on the first
member and ``last`` on the last, with the set's taint on every member. A
member waits in one register until both pipelines of its bank are free in
the same clock, that is, no core delta and no halo queue entry enters that
bank. Both tests use registers. The member then issues a read-clear to its
core and its halo memory at once, and the next member can move into the
register in the same clock. With free pipelines the fold therefore takes one
clock per member.

.. list-table:: Fold pipeline, from the clock ``a`` in which the member moves
   :header-rows: 1

   * - Clock
     - Step
   * - ``a + 1``
     - read-clear issued to both memories of the bank
   * - ``a + 4``
     - cleared records written (end of c2)
   * - ``a + 5``
     - previous records leave the banks
   * - ``a + 6``
     - ``set_done`` for the last member; member folded (minimum and maximum
       of the box, sums added, the first member starting from the cleared
       record)
   * - ``a + 7``
     - object ready after the last member, classifier input
   * - ``a + 13``
     - object written to the store, or counted

A bank returns zero outside its read-clear and one member is read-cleared
at a time, so the returned records of the four banks are merged with an OR
instead of a bank multiplexer. The first-member flag drives every bit of
both records, so it is registered in one copy per group of 32 bits
(``first_copy``, from a ``select_copy``).

A busy bank only delays the member. For the collector to starve, both
pipelines of one bank would have to take updates for thousands of clocks,
and the 140 blanking clocks of every line are free of updates.

Classifier
----------

The classifier applies the class rule of the specification to the folded
halo sums and accepts an object in every clock, which is four times the
collector's highest set rate. The thresholds come straight from ``cfg``,
which cannot change while an object is in the pipeline because
``frame_start`` finds the unit idle. The object store carries the object and
its taint beside the pipeline in five registers (``delay_object``), and a
simulation assertion checks that the classifier's output valid matches the
delayed input valid.

.. list-table:: Classifier pipeline
   :header-rows: 1

   * - Clock
     - Step
   * - 1
     - the highest set bit of ``sum_cc | sum_rr`` selects the step of 16
       (taken when ``k`` is 16 or more) and the one-hot scale ``2^(15 - k
       mod 16)`` without encoding ``k``, the three sums are cut to 33 bits,
       count and band tests
   * - 2
     - each sum times the scale, its low 18 and high 15 bits in separate
       multipliers, the two products joined by OR into the mantissas ``a``,
       ``b`` and ``c``
   * - 3
     - ``256 a``, ``a * a`` and the products of ``b`` with
       ``red_threshold``, ``amber_low`` and ``amber_high``, and
       ``fit_threshold * c``
   * - 4
     - red and window tests, and ``fit_threshold * c * b`` as two products
       of ``b`` with the low 18 and high 9 bits of ``fit_threshold * c``
   * - 5
     - the two products added into the 45-bit fit limit and compared with
       ``256 a * a``, class and low confidence

The shift by 0 to 15 is made in multipliers because a LUT shifter of that
range costs about 95 LUT4 per sum. The two products of one sum cannot
overlap, because the low one is below ``2^(33 - k mod 16)`` and the high one
is a multiple of it. Of the 13 multipliers, 6 make the shift, 5 are in clock
3 and 2 in clock 4.

Finished-object store
---------------------

A tainted object is counted and not stored. Every other object is counted as
untainted, classified, and placed. ``N`` is ``min(max_records, 512)``. Band
objects (``band_top <= ymin <= band_bottom``) fill the store from slot 0
upward and the others from slot 511 downward.

.. list-table:: Placement
   :header-rows: 1

   * - Case
     - Action
   * - band + other below ``N``
     - stored
   * - store full, band object, some other object stored
     - the most recently stored other object is displaced and counted as
       truncated by its class, and the band object is stored
   * - store full, band object, no other object stored
     - the band object is counted as truncated
   * - store full, other object
     - the object is counted as truncated

The classes of the stored other objects form a stack. Its top, the object
that a band object would displace next, is kept in a register, and the rest
sit in distributed RAM at a registered address, so the placement decision
never waits on a RAM read. A truncated object is counted as white, red or
amber by the class of the object left out. The tainted, untainted and the
three truncated counts saturate at 65,535.

The list is sent band slots first in the order stored (0 upward), then other
slots in the order stored (511 downward). The store is read at slot
``index`` for list indices below the band count and at ``511 + band -
index`` above it, three clocks from request to data.

End of frame
------------

The list starts when ``collect_done`` and ``halo_all_done`` are high and
the fold and store are idle. No pass over labels is left, so the first
datagram follows at once.

.. list-table:: End-of-frame schedule
   :header-rows: 1

   * - Step
     - Clocks
     - Time at 74.25 MHz
   * - 2,046 one-label sets still live at the end, first member to the last
       store write, members offered one per clock
     - ``2,046 + 15`` = 2,061
     - 27.8 us
   * - list start to datagram 0 committed (header and 22 records)
     - 186
     - 2.5 us
   * - full store, 512 records in 24 datagrams, writer alone
     - 4,270
     - 57.5 us
   * - full store on the wire, 24 datagrams
     -
     - 289 us (12.05 us each)

The fold follows the labeler, so a slower member stream stretches the first
line at the labeler's rate. The writer produces one word per clock, apart
from a few clocks of record fetch at the start of each datagram, about five
times the payload rate of the link, so after datagram 0 the wire sets the
pace through ``obj_free_words``. The 186 and 4,270 clocks were measured in
the unit testbench with a free object buffer.

Datagrams
---------

Datagram ``d`` carries ``min(22, records left)`` records. Its header words
follow the interface specification. Every datagram of a frame carries the
same frame fields: frame number, records in the list, flags 1 to 6, tainted
objects, truncated white, red and amber objects, labels given and untainted
objects. Only the index, the record count and flag 0 change. A record's class
is 0 for white, 1 for red and 2 for amber, bit 3 is set for band slots and
bits 511:465 carry ``sum_rr``. Header bytes 14-15, 16-17, 18-19, 20-21, 22-23
and 24-25 are 16-bit counts. Flag 4 is set when any of the three truncated
counts is above zero.

.. list-table:: Pacing and drop rules, checked before each datagram
   :header-rows: 1

   * - Condition
     - Action
   * - ``mac_ready`` low
     - every record not yet written is dropped and the walk ends
   * - deadline passed, datagram 1 or later
     - every record not yet written is dropped and the walk ends
   * - deadline passed, datagram 0
     - datagram 0 is written as a header with no records and flag 0 set,
       and every record is dropped
   * - ``obj_free_words`` below ``4 + 8 * records``
     - wait
   * - otherwise
     - the datagram is written whole and committed

A datagram once started is always finished, because the buffer has no abort.
The deadline counts ``list_deadline`` units of 1024 clocks from the start of
the list walk, and a value of 0 makes it pass at once. The number of dropped
records goes out on ``dropped_count`` with ``ev_dropped``. Flag 5 is then set
in every datagram of the next frame that writes its datagram 0, and it is
cleared once that datagram 0 has been written.

A frame is withheld when ``frame_bad``, ``pair_overflow``, a queue overflow
or ``collector_late`` was seen. Datagram 0 then goes out alone with no
records, the record and truncated counts are zero and flag 4 is clear, while
the tainted, labels given and untainted counts are still reported, except
with flag 6. Flag 1 reports ``label_overflow`` unless the collector was late,
flag 2 a pair or queue overflow, flag 3 ``frame_bad`` and flag 6
``collector_late``. A late frame reports flag 1 and the three label counts
as zero, because its labels no longer follow the release rule.
``ev_overflow`` pulses for a label overflow without flag 6 or a pair or queue
overflow, ``ev_withheld`` for a withheld frame and ``ev_late`` for flag 6.

Frame start and reset
---------------------

``frame_start`` starts a sweep in every record memory that writes the cleared
record to addresses 0 to 511, one per clock. The cleared core record has
``xmin`` and ``ymin`` at all ones, ``xmax`` and ``ymax`` at zero and every sum
at zero (``CORE_CLEARED``), and the cleared halo record is zero. The sweep
uses c2 whenever no update or read-clear enters it, so it takes 512 clocks
when the pipelines are idle, long before the labeler gives its first label.
``frame_start`` also empties the store, clears the counts, the frame flags,
``halo_rows_done`` and ``halo_all_done``, and drops a mark in flight.

``rst`` returns every state machine to idle, empties the queues, the member
register and the fold, and clears the frame flags and the pending flag 5.
While it is asserted and in the first clock after it, ``member_ready`` is low, and ``obj_wr_en``, ``obj_commit``,
``set_done`` and the event outputs are low and updates are ignored. The
record memories and the store keep their contents and are cleared or emptied
by the next ``frame_start``, which may come in the first clock after reset. A
datagram being written when reset is asserted is left uncommitted.
``frame_start`` is expected only while the unit is idle, which capture
guarantees by arming only after ``eof_done``.

Simulation checks
-----------------

Outside synthesis the unit gives, for every bank ``b``, ``sim_core_apply[b]``
and ``sim_halo_apply[b]`` with ``sim_core_label[b]`` and ``sim_halo_label[b]``
(full 11-bit label) in every clock in which an update enters that record
pipeline. A read-clear and the sweep do not raise them. Assertions check that
the first update of a record in a frame reads the cleared record, that no
update reads an address the sweep has not written, that a read-clear never
meets an update or precedes the sweep, that members come first to last, that
marks never overlap, that the object delay matches the classifier, and that
``frame_start`` finds the unit idle.

The unit testbench drives core and halo updates, row-end pulses and member
streams and checks, against a reference kept in pipeline order: every folded
object, the cleared records at every ``set_done``, the header and every
record of every datagram, placement and displacement with ``max_records`` of
7 and 512 (700 objects), saturation of the tainted, untainted and truncated
counts (65,600 each), a read-clear one to thirteen clocks behind updates to
its own label, a withheld frame with flag 6, a reset in mid-traffic, a link
loss followed by flag 5, and a paced buffer. Each row report is checked to
come after every update pushed before its pulse was written.

The truncation count test (``tests/unit/truncation_count``) drives
``object_store`` with 65,600 truncated objects of each class, one every four
clocks, and checks each count after every object against the lesser of the
objects sent and 65,535. A count that wraps fails at the 65,536th object. The
test also checks that a displaced object is counted by its own class and
that ``frame_start`` clears the counts. It builds in 8 to 13 s and runs in
0.6 s.

Implementation
--------------

Out-of-context runs of Yosys (``synth_ecp5``) and nextpnr-ecp5 (LFE5U-85F,
CABGA554, grade 7, static placer, seed 1, target 99 MHz) gave the results
below. The ``object_list`` and ``object_store`` rows are for the amber
release, with ``sum_rr`` carried through the halo path and the classifier of
this document. The ``accum_bank`` row is from release 1.0.

.. list-table::
   :header-rows: 1

   * - Block
     - LUT4 (Yosys)
     - Logic cells (nextpnr)
     - FF
     - EBR
     - MULT18X18D
     - Fmax after routing
   * - one ``accum_bank``
     - 2,039
     - 3,467
     - 3,195
     - 14
     - 0
     - 113.7 MHz
   * - ``object_list``
     - 10,469
     - 19,035
     - 22,263
     - 75
     - 23
     - 105.7 MHz
   * - ``object_store`` with the classifier
     - 563
     - 1,239
     - 4,197
     - 15
     - 13
     - 133.1 MHz

The logic cells include the carry cells, and the LUTs used as distributed
RAM are counted apart (704 ``TRELLIS_RAMW`` in ``object_list``). In one bank
and in ``object_list`` the limiting path runs from a lane write pointer
through the round-robin grant of a halo queue to the read pointer (9.46 ns in
``object_list``, 6.92 ns of it routing). The read-clear slot test, the mark,
the classifier and the store placement are not on it. In ``object_store``
alone the limiting path runs from the stored count through the placement
decision to the stack index (7.51 ns). The five stages that carry an object
beside the classifier hold 2,535 flip-flops.
