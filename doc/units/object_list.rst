Object list unit
================

``object_list`` accumulates a core record and a halo record for every
provisional label of a frame, folds the records of each set into its root at
the end of the frame, classifies the untainted roots and writes the object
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
     - lane queues of one bank and their drain
   * - ``accum_rmw``
     - one record memory with its read-modify-write pipeline and sweep
   * - ``list_select``
     - classification pass and the two send lists
   * - ``classifier``
     - red or white, low confidence, priority band, three clocks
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
   * - ``frame_start``
     - in
     - starts the sweep of every record
   * - ``frame_bad``, ``label_overflow``, ``pair_overflow``
     - in
     - frame flags, level or pulse, collected from the clock after
       ``frame_start``
   * - ``frame_number[31:0]``
     - in
     - header bytes 4 to 7, sampled while the datagrams are written
   * - ``cfg``
     - in
     - uses ``max_records``, ``list_deadline``, ``red_threshold``,
       ``min_halo``, ``band_top`` and ``band_bottom``
   * - ``labels_given[10:0]``
     - in
     - last label given, sampled at the start of the walk
   * - ``lab_idle``, ``halo_done``
     - in
     - end-of-frame handshake with the labeler and halo attribution
   * - ``flat``, ``flat_done``
     - in
     - flatten stream, ``flat_done`` with or after the last entry
   * - ``flat_start``, ``flat_ready``
     - out
     - start pulse and back-pressure of the flatten stream
   * - ``obj_free_words[11:0]``, ``mac_ready``
     - in
     - object buffer space and link state
   * - ``obj_wr_en``, ``obj_wr_data[63:0]``, ``obj_commit``
     - out
     - object buffer write port, ``obj_commit`` with the last word
   * - ``eof_done``, ``ev_list_built``
     - out
     - one-clock pulses when the walk has finished
   * - ``ev_overflow``, ``ev_withheld``
     - out
     - one-clock pulses with ``eof_done`` for a frame with an overflow or
       with its objects withheld
   * - ``ev_dropped``, ``dropped_count[9:0]``
     - out
     - pulse with ``eof_done`` when records were dropped, count held until
       the next frame's end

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
     - ``core_record_t`` (273 bits) and the untainted-root flag
     - 8 EBR at 512 x 36
     - 32 EBR
   * - halo records
     - ``halo_record_t``, 187 bits
     - 6 EBR at 512 x 36
     - 24 EBR
   * - halo queues
     - 131 bits (address, count and four sums at lane width), 16 deep
     - 4 queues, 132 ``TRELLIS_DPR16X4``
     - 528 ``TRELLIS_DPR16X4``
   * - band list
     - label, red, low confidence
     -
     - 1 EBR, 512 entries
   * - other list
     - label, red, low confidence, red entries before it (10 bits)
     -
     - 1 EBR, 512 entries

The core sums use 10 ``MULT18X18D`` and the classifier 3.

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
18,866,995,840, for a run over the full 3840 columns). Products wider than 18 bits are formed
as two partial products and added a clock later.

Read-modify-write pipeline
--------------------------

Each record memory accepts one update per clock. An update holds a full
record as its delta, so run updates, halo updates and the fold all use the
same pipeline. Core records combine by minimum and maximum of the bounding
box, sums by addition and the root flag by OR. Halo records combine by
addition.

.. list-table::
   :header-rows: 1

   * - Clock
     - Action of update ``u``
   * - c0
     - read address presented, registered at the end of c0
   * - c1
     - read data arrives; ``base2`` takes ``res3`` if the update two clocks
       ahead has the same address, else the read data
   * - c2
     - ``prev`` is ``res3`` if the update one clock ahead has the same
       address, else ``base2``; ``prev`` combined with the delta is written at
       the end of c2 and kept in ``res3``

An update one clock behind ``u`` reads before ``u`` writes, and one two clocks
behind reads in the clock of the write, where the memory returns undefined
data. Both take ``u``'s sum from ``res3``. Updates three or more clocks behind
read the memory. Every distance therefore sees the latest sum, including
updates to one label in consecutive clocks and with gaps of one or two clocks.
The address compares are made a clock before they are used, so every mux
select is a register and the loop from ``res3`` back to ``res3`` holds one 2:1
mux and the adders.

Halo queues
-----------

Each bank has one queue per lane, 16 entries deep, so the four lanes can hit
one bank in the same clock without a conflict. A lane update is written into
the queue of its bank. The bank drains one entry per clock, taking lanes in
round-robin order, and passes it to the halo pipeline the clock after the
pop. A lane update that finds its queue full is dropped, the frame's queue
overflow is recorded, and the frame is withheld.

The bank drains one update per clock, so the backlog after a burst is the
number of updates minus the clocks that have passed. No queue can overflow
while the backlog of the bank stays below 16, which holds when every window
of ``T`` clocks brings the bank at most ``T + 14`` updates. The queues absorb
more than this bound when the load is spread over the lanes, as it is when
one object's halo reaches all four lanes.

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

A row holds at most 960 runs, and halo updates come at label changes, so
sustained rates above one per clock per bank need many small objects in one
row whose labels share a residue modulo 4.

Frame-start sweep
-----------------

``frame_start`` starts a sweep in every record memory that writes the cleared
record to addresses 0 to 511, one per clock. The cleared core record has
``xmin`` and ``ymin`` at all ones, ``xmax`` and ``ymax`` at zero and every sum,
the root flag included, at zero (``CORE_CLEARED``), and the cleared halo
record is zero. The sweep uses c2 of the pipeline whenever no update enters
it, loading the cleared record into both operands, so the write port needs no
data mux. It takes 512 clocks when no update arrives and is finished long
before the first run of the frame, which the labeler emits four rows (at least
4,400 clocks at full width) after ``frame_start``.

Simulation checks the sweep with assertions: the first update to a record in a
frame must read the cleared record, no update may read an address the sweep
has not written, and a record read must never meet an update or the sweep.

End of frame
------------

After ``halo_done`` the unit waits until every queue and pipeline is empty and
``lab_idle`` is high, then pulses ``flat_start``. With empty queues this is 9
clocks after the last halo update. The fold takes one flatten entry every
second clock (``flat_ready`` is high in alternate clocks). A non-root label's
core and halo records are read in the clock after the entry is taken and
enter the pipelines of the root's bank as an update five clocks later. A fold
read and a fold update therefore fall in clocks of opposite parity and never
share a read port. An untainted root enters its own pipeline with a neutral
delta that sets the root flag. Tainted roots are counted and left unflagged.

The walk starts when the last fold update has been written. The
classification pass reads the records of labels 1 to ``labels_given``, one
per clock, and passes each flagged root to the classifier. A root whose
folded ``ymin`` lies in ``[band_top, band_bottom]`` goes to the band list and
any other root to the other list. Each list keeps at most ``max_records``
entries (values above 512 count as 512). Because band roots are sent first,
a band root past ``max_records`` and an other root past ``max_records`` are
truncated at once and counted by class. The other list is sent only up to
``max_records`` minus the band entries, and its red entries beyond that point
are the total red count minus the count stored with the first entry not sent.
The truncated counts are therefore known before datagram 0 is written.

.. list-table:: End-of-frame schedule for 2046 labels and 512 records
   :header-rows: 1

   * - Step
     - Clocks
     - Time at 74.25 MHz
   * - fold, from ``flat_start``
     - ``2 * labels + 10`` = 4,102
     - 55.2 us
   * - classification pass and truncation counts
     - ``labels + 15`` = 2,061
     - 27.8 us
   * - datagram 0 written (header and 22 records)
     - 186
     - 2.5 us
   * - total to the first commit
     - 6,349
     - 85.5 us
   * - remaining 23 datagrams, writer alone
     - about 4,080
     - 55.0 us

The fold count assumes that the labeler offers its first entry in the clock
after ``flat_start`` and one entry per clock after that. Any further delay of
the labeler adds to it. The writer produces one word per clock, apart from a
few clocks of record fetch at the start of each datagram. That is about five
times the payload rate of the link, so after datagram 0 the wire sets the
pace through ``obj_free_words``. The counts were confirmed in a simulation of
the unit with 2046 untainted roots and an object buffer of 4095 words.

Datagrams
---------

Records are sent from the band list and then from the other list, each in
increasing label order. Datagram ``d`` carries ``min(22, records left)``
records. Its header words follow the interface specification. Every datagram
of a frame carries the same frame fields: frame number, records in the list,
flags 1 to 5, tainted objects, truncated white and red objects, labels given
and untainted objects. Only the index, the record count and flag 0 change. A
record's class is 1 for red and 0 for white, bit 3 is set for entries of the
band list and the amber field is zero.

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
The deadline counts ``list_deadline`` units of 1024 clocks from the first
clock of the classification pass, and a value of 0 makes it pass at once.
The number of dropped records goes out on ``dropped_count`` with
``ev_dropped``. Flag 5 is then set in every datagram of the next frame that
writes its datagram 0, and it is cleared once that datagram 0 has been
written. A frame that loses its whole list to a link loss therefore passes
the flag on to the first frame that gets through. An accepted frame always
produces datagram 0 while ``mac_ready`` is high.

A frame is withheld when ``frame_bad``, ``pair_overflow`` or a queue overflow
was seen. The fold still runs, so tainted objects, labels given and untainted
objects are reported, but datagram 0 carries no records, the record and
truncated counts are zero and flag 4 is clear. Flag 1 reports
``label_overflow``, flag 2 a pair or queue overflow and flag 3 ``frame_bad``.
``ev_overflow`` pulses for a label, pair or queue overflow and
``ev_withheld`` for a withheld frame.

.. list-table:: Port activity in one frame
   :header-rows: 1

   * - Phase
     - Ports
   * - accumulation
     - ``core_upd`` and ``halo_upd`` taken in every clock, ``flat_ready`` low
   * - drain
     - none until the queues are empty and ``lab_idle`` is high
   * - fold
     - ``flat_start`` pulse, then ``flat_ready`` high in alternate clocks
   * - classification pass
     - none
   * - send
     - ``4 + 8 * records`` words per datagram on ``obj_wr_en`` and
       ``obj_wr_data``, ``obj_commit`` with the last word
   * - end
     - ``eof_done`` and ``ev_list_built``, with ``ev_overflow``,
       ``ev_withheld`` and ``ev_dropped`` in the same clock

Reset
-----

``rst`` returns every state machine to idle, empties the queues and clears
the frame flags and the pending flag 5. While it is asserted ``flat_ready``,
``flat_start``, ``obj_wr_en``, ``obj_commit`` and the event outputs are low
and updates are ignored. The record memories keep their contents and are
cleared by the sweep of the next ``frame_start``, which may come in the first
clock after reset. A datagram being written when reset is asserted is left
uncommitted. ``frame_start`` is expected only while the unit is idle, which
capture guarantees by arming only after ``eof_done``.

Implementation
--------------

Out-of-context runs of Yosys (``synth_ecp5``) and nextpnr-ecp5 (LFE5U-85F,
CABGA554, grade 7, static placer, target 99 MHz) gave the results below. The
LUT4 counts include the LUTs used as halo queue memory, 792 per bank. With
seed 1 the limiting path of ``object_list`` starts at the clock-to-output of
a send list EBR (about 5 ns without the output register) and ends at the
writer's read label. In one bank it runs from the distance-one forward
through a halo adder to the data input of the halo memory.

.. list-table::
   :header-rows: 1

   * - Block
     - LUT4
     - EBR
     - MULT18X18D
     - Fmax after routing
   * - one ``accum_bank``
     - 2,939
     - 14
     - 0
     - 132.1 MHz
   * - ``object_list``
     - 15,368
     - 58
     - 13
     - 118.8 to 121.8 MHz (seeds 1 to 3)
