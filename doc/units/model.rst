Bit-exact model
===============

The bit-exact model is the Python package ``lampmodel`` in ``model/``. It
takes one RAW12 frame and the frame registers and produces every intermediate
plane of the pixel path, the run labeling with label recycling, the collected
objects and the UDP payloads of the frame's object list, so that the testbench can compare the RTL datagrams
byte for byte. The pixel planes are computed with whole-frame numpy arithmetic
in 64-bit integers. Only the labeling runs as a Python loop, and it visits
runs, never pixels. numpy is the only dependency.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
     - Specification section
   * - ``registers.py``
     - ``Registers``, ``FrameState``, register ranges, SPI write list
     - interface specification, Registers
   * - ``pixels.py``
     - conditioning, reconstruction with the red flag, core mask, erosion,
       opening
     - Pixel conditioning, Red-plane reconstruction, Core mask and opening
   * - ``labeling.py``
     - runs, label allocation and release, hints, pairs, union-find, taint,
       candidates and collection, label plane, halo attribution
     - Labeling, Label recycling, Halo attribution
   * - ``objects.py``
     - core and halo records per allocation, fold of each collected set,
       classification, finished-object store and truncation
     - Accumulators, End of frame, Classification
   * - ``packets.py``
     - record packing, object list and raw window datagrams
     - interface specification, Datagrams
   * - ``frame.py``
     - ``process_frame`` and its result
     -
   * - ``tbcase.py``
     - testbench case writer
     -

Use
---

.. code-block:: python

   from lampmodel import Registers, FrameState, process_frame

   regs = Registers(active_width=480, active_height=270)
   state = FrameState()
   result = process_frame(raw, regs, state)

``raw`` is an integer array of shape ``(active_height, 4 * active_width)``
holding RAW12 values. ``Registers`` has one field per frame register field of
the interface specification, named in lower case (``black_r`` and ``black_c``
for BLACK_LEVEL, ``gain_r`` and ``gain_c`` for GAIN), with the reset values of
the register map. ``coloff`` holds the 3840 column offsets as ``np.int16``. A
field outside its documented range, a raw window of more than 2048 groups, a
frame whose shape differs from the geometry registers or a value above 4095
raises ``ValueError``. MAX_RECORDS is the exception: values 513 to 1023 fit the
field and act as 512.

``process_frame(raw, regs, state, bad_frame=False, queue_overflow=False,
collector_late=False)`` advances ``state.frame_number`` and returns a
``FrameResult``:

.. list-table::
   :header-rows: 1

   * - Attribute
     - Contents
   * - ``cond``, ``r``, ``c``
     - conditioned value, R and C, ``uint16``
   * - ``rflag``, ``core``, ``eroded``, ``opened``
     - red flag, core mask ``m``, erosion ``e``, opened mask ``o``, ``bool``
   * - ``labels``
     - label of every opened pixel as an allocation number, -1 for a pixel
       of a run that carries 2047, 0 elsewhere (``int32``)
   * - ``halo_labels``
     - allocation number chosen for every halo pixel, 0 for other pixels and
       for a choice of 2047
   * - ``runs``
     - ``(row, x0, x1, label, is_new)`` for every run in raster order, with the
       run's label at its end, -1 for 2047
   * - ``allocations``, ``labels_given``
     - labels given in the frame, from the counter and the free list, and the
       same count saturated at 65,535 for the header
   * - ``label_overflow``
     - whether a run that needed a label got 2047
   * - ``live_rows``, ``live_peak``
     - labels live (given and not yet released) at the end of every row, and
       the largest of them, never above 2,046
   * - ``pairs``
     - pairs ``(smaller, larger)`` in the order the labeler queued them, and
       ``(label, -1)`` for a pair with 2047
   * - ``collected``
     - ``LampObject`` for every collected set in collection order, tainted
       ones included
   * - ``set_index``
     - for every allocation number, the position of its set in
       ``collected``, or -1 when the set was never collected
   * - ``objects``
     - the objects of ``collected`` in increasing label order
   * - ``sent``
     - the objects of the list in send order
   * - ``truncated_white``, ``truncated_red``, ``truncated_amber``,
       ``tainted_count``, ``untainted_count``
     - header counts
   * - ``frame_number``, ``flags``, ``withheld``
     - header frame number, header flags without bit 0, and whether the
       objects were withheld
   * - ``datagrams``
     - UDP payloads of the object list as ``bytes``

A ``LampObject`` holds ``label`` (the first allocation number of its set),
``tainted``, the record fields under their interface names (``xmin`` to
``sum_xy``, ``halo_count`` to ``halo_sum_rr``), ``cls`` (0 white, 1 red, 2
amber), ``low_conf``, ``in_band``, and the ``stamp``, ``column`` and
``members`` (member count) of the collection. ``pack_record(obj)`` returns its
64-byte record. ``unpack_record(data)`` returns a dictionary with the same
field names and raises ``ValueError`` when the reserved bit is set or the
class is 3.
``raw_window_datagrams(raw, regs, frame_number)`` returns the raw window
payloads of a frame.

Pixel path
----------

Conditioning, reconstruction and the opening follow the formulas of the
specification directly on zero-padded planes. Every shift is numpy's
arithmetic right shift, which rounds toward minus infinity as the
specification requires. The red flag compares the same red samples that R
uses, so a sample outside the frame counts as a red sample of value 0.

Labeling
--------

Runs of the opened mask are found in raster order. The previous-row runs that
touch each run (columns ``x0 - 1`` to ``x1 + 1`` in the row above) are found
for all runs at once with a sorted search, and the loop then visits each run
once:

1. A run that touches no previous-row run takes a new label when one is
   available, and 2047 otherwise, which sets the label overflow flag.
2. Otherwise the run takes the hint of the first previous-row run it touches.
   For every further previous-row run whose hint differs from the run's label,
   the pair is recorded and the run keeps the smaller value.
3. A pair with 2047 taints the set of its other label. Any other pair links
   the larger root under the smaller one and carries the taint along.

Hints are always current: the hint of a label is the root of its set at that
moment, found with path halving, and the hint of 2047 is 2047. The row above
row 0 is background.

The model never uses the label values of the RTL. Each allocation gets the
next allocation number (1, 2, 3 and so on), so a recycled label value never
stands for two sets. The first 2,046 allocations come from the counter, which
gives 1 to 2046 in order, so up to that point the allocation number equals the
RTL label. Beyond it the numbers pass 2047, and the model therefore marks a
run that carries 2047 with -1. Sets are linked with the smaller number as the
root, so the root of a set is its first allocation, and that number is the
object's ``label``.

Each run's core update uses its label at the end of the run, and updates under
2047 are dropped. The label plane gives every pixel of a run that same label,
which with current hints is the root of the run's set when the run ends.

Halo attribution takes the 48 window offsets in ring order, then ``dy``, then
``dx``, and gives each pixel the first nonzero label of the shifted label
plane. Pixels that are not halo pixels and choices of 2047 are then cleared.

Collection and release
----------------------

The labeling loop walks the rows from 0 to the flush row ``H`` (the active
height, where no run exists). After the runs of row ``y`` it takes the
candidates stamped ``y``: every run of row ``y - 1`` that no run of row ``y``
touches (no row ``y`` pixel in columns ``x0 - 1`` to ``x1 + 1``) and whose
label at its end is not 2047, in column order. On the flush row every run of
row ``H - 1`` is a candidate. A candidate is dropped when its set has already
been collected, or when a run of row ``y`` ended with a label of the set, in
which case the set goes on. Otherwise the set is collected. It is recorded
with its stamp ``y``, the first column of the candidate run and its members,
which are every allocation linked into it. The members are released at the
start of row ``y + 16``.

A set therefore ends at the stamp after its last row and is collected from the
first candidate run of that row in column order. A run that carries 2047 to
its end joins no set, so when it touches the last-row runs of a set it holds
back their candidates. This can only happen to a tainted set, at a last-row
run that began with 2047 and joined the set further right. If every
last-row run of the set is held back this way, the set gets no candidate and
keeps its labels until the end of the frame. The end-of-frame sweep of a
frame with label overflow then collects it as a tainted set, after every
candidate of the flush row. The model asserts that such a set is tainted.

At the start of row ``y`` the labels available are the unspent part of the
counter (2,046 less the allocations so far, while that is positive) plus
every member released at or before row ``y`` that has not been given again,
which together equal 2,046 plus the released members less the allocations.
Runs of the row take them in raster order, and once none is left every run
that needs a label gets 2047 for the rest of the row. Collections during row
``y`` release labels 16 rows later, so allocation depends on the mask alone.
``collector_late`` is supplied by the caller, because whether a run finds the
free list empty while a due set is still with the collector depends on
clock-level timing.

Objects and store
-----------------

Core records start at the cleared state (``xmin`` and ``ymin`` at 4095,
``xmax`` and ``ymax`` at 0, sums at 0) and halo records at zero, one pair per
allocation number. The halo record of an allocation holds the count and the
sums of R, C, R*C, C*C and R*R over the halo pixels given to it. Each
collected set folds the records of its members with sums added and extremes
taken into one object.

The object is classified in Python integers by the class rule of the
specification, on the 18-bit mantissas of ``sum_rc``, ``sum_cc`` and
``sum_rr`` after their common shift. An object that is not red, whose slope
lies in the amber window and whose fit fails is sent as white with the
low-confidence flag.

A tainted object is counted and not stored. The others pass, in collection
order, through the finished-object store of ``N = min(max_records, 512)``
entries:

* while fewer than ``N`` objects are stored, the object is stored, band
  objects (``band_top <= ymin <= band_bottom``) from one end and the others
  from the other end;
* when the store is full, a band object displaces the most recently stored
  other object, which is counted as truncated by its class, and is itself
  counted as truncated when no other object is stored;
* when the store is full, an other object is counted as truncated.

The list sends the band objects in the order stored, then the others in the
order stored. Objects that no collection reaches (see above) appear nowhere.

Datagrams
---------

Records are packed as one 512-bit little-endian number with every field at
full width and range-checked. The list is split into datagrams of 22 records
behind the 32-byte header, and a frame with no record still sends datagram 0.
Flag bit 0 is set on the last datagram only. Bits 1 to 6 are the same on every
datagram of the frame.

The specification leaves some header rules open. The model decides them as
follows, and the RTL must do the same:

.. list-table::
   :header-rows: 1

   * - Case
     - Model behaviour
   * - frame number
     - the count of accepted frames since ctl reset, this frame included, so
       the first frame after reset carries 1. ``FrameState()`` starts at 0 and
       ``process_frame`` increments it before building the header.
   * - withheld frame (``bad_frame``, ``queue_overflow`` or
       ``collector_late``)
     - one datagram with no record and zero records in the list. Flag 3
       (geometry), 2 (queue overflow) or 6 (collector late) is set, each for
       its own cause, so two causes set two flags. The label overflow flag,
       the tainted count, the labels given and the untainted count are
       reported as found, and the truncated counts and flag are zero.
   * - flag 5, records of an earlier frame dropped
     - set by the caller in ``state.earlier_drop``. It is carried by every
       datagram of the next processed frame and then cleared.
   * - labels given
     - allocations from the counter and the free list, saturating at 65,535.
   * - tainted and untainted objects
     - the number of collected sets with and without taint, each saturating
       at 65,535. A component whose labeled parts meet only through overflow
       runs counts once per set, a component made only of overflow runs is
       not counted. Sets collected by the end-of-frame sweep are counted.
   * - truncated objects
     - counted by class (white, red and amber in header bytes 16 to 21),
       each saturating at 65,535. A displaced object is counted under its
       class. Flag 4 is set when any of the three is nonzero.
   * - raw window outside the frame
     - the window is clipped to the active area. The groups-in-window field
       counts the clipped groups, and the RAW registers are echoed as written.
       An empty window sends one datagram with no group.

Raw window datagrams carry at most 180 groups, each as four 16-bit RAW12
values with lane 0 first, in raster order of the window.

What is exact
-------------

The model reproduces exactly the pixel planes, the runs, which runs get new
labels and which get 2047, ``labels_given``, the overflow flag, the set of
every run, every taint, which sets are collected, their stamps, columns and
member counts, the labels live at every row start, the core pixel that each
halo pixel is given to, every object record, the store order and every
datagram byte.

Label values are not reproduced. After 2,046 allocations the RTL gives the
labels that its free list returns, and union by rank picks roots by rank, so
the model gives allocation numbers instead. Three further results depend on
merge timing in the RTL, and the model gives the always-current version of
each:

* per-pixel provisional labels (``labels``), because a pixel in the RTL carries
  the label of its run at that group, which can be a stale hint, a larger hint
  met before a smaller one, or 2047 before the run meets a labeled run;
* the label values in ``halo_labels``, for the same reason, although each
  halo pixel always lands in the same set. In a tainted set the RTL can drop
  a halo pixel next to the 2047 part of a run that the model attributes, and
  the tainted object is never sent;
* the pair list, because a stale hint in the RTL adds redundant pairs.

The datagrams depend on none of them. The testbench therefore compares
datagrams and never per-pixel labels.

The model does not see queue overflow, a late collector, geometry errors, the
list deadline or the MAC. The caller passes ``queue_overflow=True`` for a
frame whose pair queue or accumulator queue overflowed,
``collector_late=True`` for a frame in which a run found no label while a
due set was still with the collector, passes ``bad_frame=True`` with the raw frame as capture emitted it (zero
from the first violation on), and sets
``state.earlier_drop`` after a frame whose records were dropped. Halo
coalescing is not modelled, because it changes no sum.

Label allocation
----------------

The model gives a run a new label when none of its pixels in the group where
it starts touches a previous-row run, as the labeler decides it. A run that
starts left of the run above it therefore takes a new label for one group and
joins through a pair. Compared with a rule that looks along the whole run, this
raises ``labels_given`` on most scenes with round lamps (600 against 668 on the
crowd scene at 1280x720), and when labels run out it changes which runs get
2047 and so which sets are tainted.

Testbench cases
---------------

A case folder is written with::

  python3 -m lampmodel.tbcase --out FOLDER [--regs REGS.json] [--coloff OFFSETS.npy] FRAME.npy [FRAME.npy ...]

Each frame is a ``.npy`` array of RAW12 values of one shape. ``REGS.json`` maps
``Registers`` field names to integers, and ACTIVE_WIDTH and ACTIVE_HEIGHT
default to the frame shape. ``OFFSETS.npy`` is a one-dimensional array of
signed column offsets starting at column 0. The command fails with a message
when a file is missing, a field is unknown or a value is out of range.

.. list-table::
   :header-rows: 1

   * - File
     - Format
   * - ``regs.txt``
     - one SPI register write per line, in the order to write them: four hex
       digits of word address, a space, eight hex digits of data. Nonzero
       column offsets come first (address ``0x1000`` plus column, data the
       9-bit two's complement value), then every frame register from 0x010
       to 0x01F, AMBER_WINDOW (0x02A), FIT_THRESHOLD (0x02B) and 0x030 to
       0x033, then CONTROL with ENABLE set, last.
   * - ``frameN.hex``
     - frame ``N`` of the case, counting from 0. One line per active group in
       raster order, twelve hex digits of the 48-bit CAM_D value with lane
       ``l`` in bits ``12l+11`` to ``12l``.
   * - ``expect.txt``
     - one line per expected object list datagram, in sending order: the
       frame index ``N``, a space and the UDP payload as lower-case hex, two
       digits per byte, byte 0 first.
   * - ``case.json``
     - ``width`` (groups), ``height`` (rows), ``frames`` and ``counts``, a list
       with one entry per frame holding ``frame``, ``datagrams``, ``records``,
       ``labels_given``, ``label_overflow``, ``live_peak``, ``collected``
       (sets collected, tainted ones included), ``untainted``, ``tainted``,
       ``truncated_white``, ``truncated_red`` and ``truncated_amber``.

Hex digits are lower case. The expected datagrams assume that the testbench
applies ctl reset before the case, writes ``regs.txt`` and then sends the
frames as consecutive accepted frames, so that frame ``N`` carries frame
number ``N + 1``. Cases with a geometry error, a queue overflow or a late
collector are not written by this tool.

Run times
---------

Times are the process CPU time of ``process_frame`` alone at 3840 x 2160,
measured on the model of commit fadcbdb on a 15-core AMD EPYC machine (Python
3.11, numpy 2.4) while a release run shared it. The noise frame draws each
pixel saturated with probability 0.8 from numpy's default generator with
seed 1. The peak resident memory of the process that held all four frames was
1.44 GB.

.. list-table::
   :header-rows: 1

   * - Frame
     - Runs
     - Allocations
     - Live peak
     - Time
   * - 600 lamps (crowd scene, seed 1)
     - 4,445
     - 690
     - 55
     - 1.7 s
   * - 2,300 glints (overflow scene, seed 1)
     - 9,826
     - 2,300
     - 62
     - 1.1 s
   * - 5 x 5 squares on a 6-pixel pitch
     - 691,200
     - 184,140, overflow
     - 2,046
     - 3.3 s
   * - noise with 80% saturated pixels
     - 647,826
     - 128,559
     - 1,474
     - 3.3 s

On the squares frame the header saturates its labels given and untainted counts
at 65,535.
