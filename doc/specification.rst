Lamp detector specification
===========================

The image receives RCCC RAW12 video at four pixels per clock, finds the
saturated cores of lamps, gives the unsaturated halo around each core to that
core, accumulates features per object and sends up to 512 object records per
frame over gigabit Ethernet. A vehicle microcontroller configures and monitors
it over SPI. Port, register and datagram formats are in the interface
specification. This document gives the processing rules exactly enough for the
bit-exact model and the RTL to agree on every transmitted byte.

Notation. ``>>`` is a shift that rounds toward minus infinity, ``clamp(v, lo,
hi)`` limits ``v`` to the range, and a pixel ``(y, x)`` is at row ``y`` and
column ``x``. ``W`` is the active width in groups and ``H`` the active height
in rows, both from the registers shadowed at frame start. The active width in
pixels is ``4W``.

Video timing
------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Active frame
     - 3840 x 2160
   * - Total frame
     - 4400 x 2250
   * - Pixel clock
     - 74.25 MHz, four pixels (one group) per clock
   * - Line
     - 1100 clocks, 960 active, 140 blanking, 14.815 us
   * - Frame
     - 2,475,000 clocks, 33.33 ms
   * - Vertical blanking
     - 90 lines, 1.333 ms

The pixel domain has no back-pressure. Every unit accepts one group per clock.

Group stream
------------

Units in the pixel domain pass groups with a tag (``tag_t``): ``valid``,
``sol`` (first group of a row), ``eol`` (last group of a row), ``row`` and
``group``. Lane ``l`` of group ``g`` is column ``4g + l``. Every row carries
exactly ``W`` groups on consecutive clocks, and rows are separated by at least
16 idle clocks.

Input capture emits rows 0 to ``H + 6`` of every accepted frame. Rows 0 to
``H - 1`` carry the frame. Rows ``H`` to ``H + 6`` are flush rows, generated
after the last frame row with ``W`` groups and 140 idle clocks each and zero
data. A unit with a delay of ``d`` rows emits its output row ``r`` while its
input is at row ``r + d`` and emits only rows ``r >= 0``. Every consumer treats
a row ``r >= H`` as outside the frame. The seven flush rows are exactly the
rows needed to push frame row ``H - 1`` out of the last windowed unit.

.. list-table:: Row delays
   :header-rows: 1

   * - Unit
     - Input
     - Output row ``r`` emitted at capture row
   * - Pixel conditioning
     - capture
     - ``r`` (a few clocks later)
   * - Red-plane reconstruction
     - conditioning
     - ``r + 2``
   * - Core mask and opening
     - reconstruction C plane
     - ``r + 4``
   * - Labeler
     - opened mask
     - ``r + 4`` (a few clocks later)
   * - Halo attribution
     - labels, with R, C and the red flag from reconstruction
     - ``r + 7``

Halo attribution receives R, C and the red flag of row ``r`` at capture row
``r + 2`` and labels of row ``r + 3`` at capture row ``r + 7``, so it holds R,
C and the flag for five rows. Within a row the label stream may lag the R and C
stream by 0 to 511 clocks. The pipelines as built give 17.

Planes and field widths
-----------------------

Every plane is carried at the width below, which holds every value the
formulas of this document can produce for any register setting. Sums per
object are widened in the accumulators (see Accumulators).

.. list-table::
   :header-rows: 1

   * - Plane or field
     - Width
     - Range
   * - raw input ``v``
     - 12 bits unsigned
     - 0 to 4095
   * - ``d`` in conditioning
     - 14 bits signed
     - -4,350 to 4,351
   * - ``g1``, conditioned value
     - 12 bits unsigned
     - 0 to 4095
   * - ``rgain``, one per row
     - 17 bits unsigned
     - 1,024 to 19,248 for ``H <= 2160``
   * - Laplacians ``dc`` and ``dr``
     - 15 bits signed
     - -16,380 to 16,380
   * - ``(k * d) >> 6``
     - 15 bits signed
     - -16,124 to 16,124
   * - R and C
     - 12 bits unsigned each
     - 0 to 4095
   * - red flag, core mask ``m``, erosion ``e``, opened mask ``o``
     - 1 bit each
     -
   * - label of an opened pixel, halo label
     - 11 bits each
     - 0, 1 to 2046, 2047
   * - core update (``core_update_t``)
     - label 11, row 12, ``x0`` 12, ``x1`` 12
     -
   * - lane halo update (``halo_update_t``)
     - label 11, count 10, ``sum R`` and ``sum C`` 22, ``sum R*C``,
       ``sum C*C`` and ``sum R*R`` 34
     - one lane of one row: at most 960 pixels, sums at most 3,931,200,
       products with C at most 16,094,332,800, ``sum R*R`` at most
       16,098,264,000, below 2^34
   * - member of a collected set (``member_t``)
     - label 11, first 1, last 1, taint 1
     -

A lane's products with C use ``C <= 4094``, because a halo pixel has ``C <
sat_level`` and ``sat_level`` is at most 4095. R of a halo pixel can reach 4095.

Frame acceptance
----------------

Input capture is armed when the pixel domain leaves reset and again each time
the end-of-frame work of the previous frame (the last collections and the
list walk) has finished. A rise of FV while armed starts an accepted frame and disarms
capture. A rise of FV while not armed is ignored, and that frame is counted as
skipped. Capture then checks the frame against the shadowed geometry: every
line has exactly ``4W`` pixels while LV is high, every line starts at least 16
clocks after the previous one ends, every frame has exactly ``H`` lines while
FV is high, and LOCK stays high. Checking ends when FV falls or the last flush
row has been emitted. The first violation marks the
frame bad and counts a geometry error. From then on capture ignores its input
and emits zero rows with its own timing (``W`` groups and 140 idle clocks)
until row ``H - 1`` has been emitted, and then the flush rows. The objects of a
bad frame are withheld: its list has the header datagram only, with the
geometry flag set.

Pixel conditioning
------------------

The CFA phase register gives the red site: ``(y, x)`` is a red site when ``y
mod 2 = phase[1]`` and ``x mod 2 = phase[0]``, and a clear site otherwise. The
channel ``ch`` of a pixel is red or clear accordingly. For an input value
``v``::

  d     = v - black[ch] - coloff[x]                   (coloff signed 9 bits)
  g1    = clamp((d * gain[ch]) >> 10, 0, 4095)        (gain unsigned 4.10)
  rgain = 1024 + ((shade * dy * dy) >> 22)            (dy = y - (H >> 1))
  out   = min((g1 * rgain) >> 10, 4095)

``rgain`` is computed once per row and is at most 19,248 for ``|dy| <= 1080``.
Flush rows pass through as zero.

Red-plane reconstruction
------------------------

``v(y, x)`` is the conditioned value and is zero outside rows ``0..H-1`` and
columns ``0..4W-1``. ``k`` is the gradient gain register (0 to 63). For a
clear site the Laplacian of the clear plane is ``dc = 4v(y,x) - v(y-2,x) -
v(y+2,x) - v(y,x-2) - v(y,x+2)``, and for a red site the red Laplacian ``dr``
has the same form. All of these samples are of the same channel as the centre.

.. list-table::
   :header-rows: 1

   * - Site
     - R
     - C
   * - red
     - ``v(y,x)``
     - ``clamp(((v(y-1,x) + v(y+1,x) + v(y,x-1) + v(y,x+1) + 2) >> 2) + ((k*dr) >> 6), 0, 4095)``
   * - clear, red row
     - ``clamp(((v(y,x-1) + v(y,x+1) + 1) >> 1) + ((k*dc) >> 6), 0, 4095)``
     - ``v(y,x)``
   * - clear, red column
     - ``clamp(((v(y-1,x) + v(y+1,x) + 1) >> 1) + ((k*dc) >> 6), 0, 4095)``
     - ``v(y,x)``
   * - clear, diagonal
     - ``clamp(((v(y-1,x-1) + v(y-1,x+1) + v(y+1,x-1) + v(y+1,x+1) + 2) >> 2) + ((k*dc) >> 6), 0, 4095)``
     - ``v(y,x)``

The red flag of a pixel is set when any red sample that its R uses (the centre
at a red site, the two or four red neighbours at a clear site) is at or above
the saturation level. Red interpolated from a clipped red sample next to a core
is not a measurement, so a flagged pixel is left out of the halo sums.

Core mask and opening
---------------------

The core mask is ``m(y,x) = C(y,x) >= core_threshold`` inside the frame and 0
outside. The erosion ``e(y,x)`` is the AND of ``m`` over the 3x3 square
centred on ``(y,x)``, with pixels outside the frame as 0, so ``e`` is 0 on the
frame border. The opened mask ``o(y,x)`` is the OR of ``e`` over the 3x3 square,
inside the frame.

Every pixel of ``o`` lies in a 3x3 square of ``o`` inside the frame. Proof: if
``o(y,x) = 1`` then ``e(y',x') = 1`` for some ``(y',x')`` within one pixel, so
``m`` is 1 on the whole 3x3 square around ``(y',x')``, and every pixel of that
square has ``e(y',x') = 1`` within one pixel, so ``o`` is 1 on that square.
Consequences, used to size the labeler and the accumulators:

* every horizontal run of ``o`` is at least 3 pixels long, and runs in a row
  are separated by at least one pixel;
* a group holds at most one run start and at most one run end, and at most two
  runs touch a group;
* the six-pixel neighbourhood of a group in the previous row (columns ``4g-1``
  to ``4g+4``) touches at most two previous-row runs;
* a row holds at most 960 runs, and an object's first row is its topmost row.

The testbench asserts the run property at the labeler input.

Labeling
--------

Runs are labeled with eight-connectivity in raster order. The label field is 11
bits: 0 is background, 1 to 2046 are provisional labels, and 2047 marks an
overflow run.

The labeler decides a run's label in the group where the run starts, so a run
starting at column ``x0`` in group ``g = x0 >> 2`` and ending at ``x1`` needs a
new label when no previous-row pixel in columns ``x0 - 1`` to
``min(x1, 4g + 3) + 1`` belongs to a run. Otherwise the run takes the smallest
hint among the previous-row runs that touch that window. A run that starts
left of the run above it therefore takes a new label for one group and joins
that run through a pair. A previous-row run is known by the label of its first
pixel, and the hint of label 2047 is 2047. Runs above that the run meets
further right are joined when they first touch it: where the hint differs from
the run's label, the pair is queued for the merge engine and the run keeps the
smaller value. The row above row 0 reads as background.

New labels come from a counter of never-used labels, 1 to 2046, and once it is
spent from the free list of recycled labels (see Label recycling). When neither
has a label available, the run gets 2047 and the frame's label overflow flag
is set. The header counts labels given as allocations from either source,
saturating at 65,535.

A pair that contains 2047 taints the set of its other label, and 2047 itself
never enters a set. A set is tainted when any of its runs touches an overflow
run. A tainted object is never sent. Because a run whose first pixel carries
2047 passes 2047 as its hint even after it has joined a set, an object cut by
an overflow run can remain as several tainted sets. The header's tainted count
is the number of collected sets whose taint bit is set, saturating at 65,535,
so an object cut into three sets counts three. Its untainted count is the
number of collected sets without taint, sent or truncated.

The merge engine links by rank. The root of smaller rank goes under the other
root, and of two roots of equal rank the larger label goes under the smaller
and the new root's rank grows by one. A set of 2,046 labels is then at most 10
levels deep. The label that a pixel carries can depend on merge timing and on
which recycled label the free list returns. Which runs get new labels, which
set each run belongs to, the taint of each set, when a set is collected and
every record do not depend on either. The bit-exact model reproduces these at
set level and never needs a label value. The testbench compares datagrams,
never per-pixel provisional labels.

A pair queue or accumulator queue that overflows cannot record what it drops,
so the frame is withheld: its list has the header datagram only, with the
queue overflow flag set, and the frame is counted as overflowed. The bounds
that make this rare are derived in the labeler and accumulator sections.

Label recycling
---------------

A set has ended at the end of row ``r`` when it had runs in row ``r - 1`` and
no run of row ``r`` touches any of them. While row ``r`` streams, every run of
row ``r - 1`` that no run of row ``r`` touches is queued as a candidate,
stamped ``r``, with the label of its last pixel, in column order. A run whose
last pixel carries 2047 gives no candidate. After the last row the labeler
streams one background row, so every run of the last row becomes a candidate
stamped ``H``. A per-label table holds the row in which each label was given
and the last row in which a run ended with it.

The candidate queue holds at most one candidate per label. A candidate whose
label already has one queued with the same stamp is dropped, because it would
repeat the same check. A candidate whose label has one queued with an earlier
stamp replaces it: the earlier one is removed and the new one is appended at
the tail. The earlier one would have been dropped in any case, either because
its label ended a run at or after its stamp, so the set goes on, or because
the label has been given again since. The new one carries the later end. The
queue therefore collects the same sets in the same order as a queue of every
candidate, and it never holds more than 2,046 entries, so it cannot overflow.

Candidates enter the queue through an input queue of 1,024 entries. The
queue takes a candidate every second clock, except that a read of the next
head for the collector goes first while the input queue is less than half
full. No run of row ``r`` touches a run of row ``r - 1`` that gives a
candidate in row ``r``, so the runs of row ``r`` and the candidate runs of row
``r - 1`` each cover at least four columns of their own, counting the gap
after each run. Two consecutive rows therefore push at most ``W`` candidates,
at most one per clock while their groups stream. Once the input queue holds
512 candidates it gains at most ``W / 2 = 480`` more, so it never holds more
than 992.

The collector takes candidates in queue order. A candidate stamped ``r`` waits
until the merge engine has retired every pair queued up to the end of row
``r`` and every halo update of rows up to ``r + 2`` has been written to the
records. The halo coalescing registers close at every row end, and a row-end
mark passes every bank queue behind that row's last update, which makes this
gate exact. A candidate whose label is no longer live, or was given after row
``r - 1``, is dropped. The collector then walks the set's member list, and
when any member ended a run in row ``r`` or later the set goes on and the
candidate is dropped. Otherwise the set is collected: every member's core and
halo records are read and cleared, summed into one object, classified and
stored (or counted when tainted), the members' table entries are reset and the
members are pushed onto the free list, released at row ``r + 16``.

The labeler takes a recycled label only from the start of its release row, 16
rows after the candidate's stamp (``RELEASE_ROWS``). The collector takes
candidates in queue order and pushes each collected set's members onto the
free list, which is first in, first out. The labels on the free list are
therefore always the first of those that this rule releases, in the same
order, and a set collected after its release row is released at once. The
candidate checks give the same result whenever they are made after the gate,
because a set that has ended gains no member, a member's last row only grows
while its set goes on, and a label returns to the labeler only through the
collector. The collector reads and clears records only in clocks that the
update streams leave free, so it can never cause a queue overflow.

The collector's pace can therefore change only an allocation. A run that needs
a new label once the counter is spent takes the head of the free list when a
released label is there. When none is, the rule would still give it a label if
a set whose release row has come were collected, or if a released label were
already on its way to the head of the list. A run that gets 2047 in row ``y``
while a candidate stamped ``y - 16`` or earlier is not finished, or while a
released label has not yet reached the head of the list, therefore withholds
the frame with the collector-late flag, and the frame is counted. Whether a
run gets a label, and the order in which objects are stored, depend on the
mask alone in every frame that is not flagged. A flagged frame in which the
rule would also have given 2047 has label overflow in any case.

A candidate stamped ``r`` can be taken at the earliest when halo row ``r + 2``
has passed the banks, at about the end of label row ``r + 5``. With room in
its two-member output queue the collector drops a candidate at its first
check in 3 clocks, takes a one-label set in 3 clocks and a set of ``k``
members in ``3 + 2 d + 4 (k - 1)`` clocks, where ``d`` is the candidate
label's depth below its root (labeler unit, Collector). A candidate whose set
goes on walks the members from the root until one has ended a run at or after
the stamp, 2 clocks a member. The fold takes a member from the output queue in
a clock in which no update enters the member's bank (object list unit, Halo
queues), and the candidate list fetches no head while its input queue holds
512 candidates or more. The labeler's allocations have a port of the
given-row table to themselves, and the frame-start sweeps never hold the
collector, the merge engine or the candidate list (see Accumulators).

A frame that gives at most 2,046 labels never spends the counter, so no run
waits for the free list and the late rule cannot fire, however long these
steps take. This covers sets of several labels that end together at every
``W`` from 4 to 960. ``L`` labels whose sets end on one row need ``4 L``
collector clocks after the gate, and when that is more than the ``10 (W +
16)`` clocks left before the release row, the sets are simply released later.
A backlog at the last row only delays the end of collection (End of frame).

In a frame that reuses labels the rule depends on the collector's pace, but
only at a run that finds no label. At that run every provisional label is
held by a live set, by a set that ended less than 16 rows earlier or by a due
set that the collector has not finished, and at least one is of the last
kind, so the frame is within the collector's backlog of label overflow. The
candidates bound the collector's work in the frames that are covered here. A
candidate run of row ``r - 1`` holds a 3x3 square of the opened mask on rows
``r - 3`` to ``r - 1``, since a square reaching row ``r`` would touch it. Two
candidates stamped within four rows of each other have squares on overlapping
or adjacent rows, and the squares cannot touch, whether the candidates belong
to one set or to two. Each candidate therefore has three columns and the gap
after them to itself, and at most ``W`` candidates are stamped in any four
rows.

The worst case covered in a frame that reuses labels is a frame whose sets
each hold one label. Such a candidate takes 3 clocks whether it is dropped or
collected, or 4 when the candidate list fetches the next head a clock late
because a candidate of its own holds the read port. The collector therefore
needs at most ``4 W`` of the ``4 (W + 16)`` clocks of every four rows, and no
set is left uncollected at its release row at any ``W`` from 4 to 960, with
the output queue having room and the next head ready. The densest such frame
is a lattice of 3x3 cores every four rows and columns. For a frame that reuses
labels and holds sets of several labels, bank waits, pauses of the candidate
list or long walks, no bound is given here, and such a frame is withheld if
its free list runs dry while the collector is behind.

A tainted set can end without a candidate. A run that began with 2047 and
joined the set further right passes 2047 as its hint, so when every last-row
run of the set is of this kind and touched only by runs that keep 2047, the
set holds its labels until the frame ends. In a frame with label overflow the
collector therefore sweeps every label still live after the flush-row
candidates and collects its set, which is always tainted, so it is counted.

A set is stranded only on a row where a run needed a label and got 2047. At
that row the counter was spent, the free list was empty and every provisional
label was live. The labels held by stranded sets are therefore bounded only by
the 2,046 provisional labels, and one frame can strand all of them, after
which every run that needs a new label gets 2047 until the frame ends. A
label is given at most once every 19 rows. The first pixel of a run that takes
a new label lies in a 3x3 square of the opened mask, and that square cannot
reach the row above, whose pixels next to the run's start are background. The
label's set therefore has runs in the row where the label was given and in
the two rows below it, its stamp comes at least 3 rows after that row, and its
labels return 16 rows after the stamp. A set stranded on row ``e`` would have
released its labels from row ``e + 17``, so a frame of ``H`` rows loses at
most ``2,046 * (floor((H - e - 18) / 19) + 1)`` allocations. For sets stranded
on row 20 of a 2,160-row frame this is 2,046 x 112 = 229,152. The end-of-frame
sweep collects every stranded set and counts it as tainted. Its scan of 2,046
labels adds 27.6 us to the collection of the sets it finds.

The number of labels live at once (given and not yet released) bounds
allocation, not the number given in the frame. A label is live from the run
that takes it until 16 rows after its set ended. Recycling state belongs to
one frame. The frame-start sweeps restore the label tables, and the counter
restarts and the free list and the candidate queue are emptied.

Labeler bounds
~~~~~~~~~~~~~~

The opened-mask run property bounds the pairs. At most one pair leaves the
label loop per group, and so per clock: a run carried in from the left can
meet only the one run above that starts in columns ``4g + 1`` to ``4g + 4``,
and when it does, the run opened in the same group touches only that run. A
row therefore queues at most 960 pairs, all during its active clocks.

The pair queue holds 1,024 pairs, and the merge engine holds one more in its
head register. 1,024 is the smallest power of two above 960, so a row that
queues a pair in every group cannot overflow an empty queue even with the
engine stopped. The engine retires a pair in the clocks below, where ``da``
and ``db`` are the levels of the lower and the higher label below their roots:

.. list-table:: Merge engine clocks per pair
   :header-rows: 1

   * - Pair
     - Clocks
   * - both labels roots of different sets
     - 6
   * - general, different sets
     - ``max(2 da + 2, 2 db + 3) + 3``
   * - general, one set
     - ``max(2 da + 2, 2 db + 3) + 2``
   * - pair with 2047
     - ``2 da + 4``

Union by rank keeps every label within 10 levels of its root, so no pair takes
more than 26 clocks. A full queue of 1,025 pairs drains in 6,150 clocks
(82.8 us) when every label is a root and in at most 26,650 clocks (358.9 us)
at the rank bound.

The collector takes a candidate in 3 clocks when it is dropped at the first
check and a one-label set in 3 clocks. A set of ``k`` members whose candidate
label is ``d`` levels below its root takes ``3 + 2 d + 4 (k - 1)`` clocks. The
engine and the collector take turns at job boundaries, a pair or a whole
candidate, so with both busy the collector takes one set between any two
pairs. Collecting 2,046 live labels at the end of a frame takes at most
8,203 clocks (110.5 us). The labeler and merge engine unit document derives
these figures.

Halo attribution
----------------

A pixel ``(y,x)`` of the frame is a halo pixel when ``o(y,x) = 0``,
``halo_floor <= C(y,x) < sat_level``, its red flag is clear, and a pixel of the
label plane within Chebyshev distance 3 is nonzero. It takes the label of the
first nonzero pixel in the order of offsets ``(dy, dx)`` sorted by ring
``max(|dy|, |dx|)`` from 1 to 3, then by ``dy``, then by ``dx``. A halo pixel
whose chosen label is 2047 is dropped.

Each lane coalesces its halo pixels while they carry one label. An update
(``halo_update_t``) is issued when a halo pixel of another label arrives in the
lane and at the end of every row. Non-halo pixels do not break a coalesced
update. The sums are ``count``, ``sum R``, ``sum C``, ``sum R*C``, ``sum
C*C`` and ``sum R*R``.

Accumulators
------------

Labels are banked by label modulo 4, 512 labels per bank. A core update
carries a run's label, row ``y`` and first and last column ``x0`` and ``x1``.
With ``n = x1 - x0 + 1``, ``sx = (x0 + x1) * n / 2`` and ``S2(k) = k(k+1)(2k+1)
/ 6``, it adds to the core record:

.. list-table::
   :header-rows: 1

   * - Field
     - Update
     - Bits
     - Full frame
   * - xmin, ymin, xmax, ymax
     - min and max of ``x0``, ``y``, ``x1``, ``y``
     - 12 each
     -
   * - area
     - ``n``
     - 23
     - 8,294,400
   * - sum_x
     - ``sx``
     - 34
     - 15,921,100,800
   * - sum_y
     - ``n * y``
     - 34
     - 8,953,804,800
   * - sum_xx
     - ``S2(x1) - S2(x0 - 1)``
     - 46
     - 40,752,711,014,400
   * - sum_yy
     - ``n * y * y``
     - 44
     - 12,890,494,310,400
   * - sum_xy
     - ``y * sx``
     - 44
     - 17,186,828,313,600

The halo record holds ``count`` (23 bits), ``sum_r`` and ``sum_c`` (35 bits
each, at most 33,965,568,000) and ``sum_rc``, ``sum_cc`` and ``sum_rr`` (47
bits each, at most 139,089,000,960,000), 234 bits in all. The full-frame column is the value for an object
covering all 3840 x 2160 pixels, so no sum wraps. A cleared core record has
``xmin`` and ``ymin`` at all ones and ``xmax`` and ``ymax`` at zero, and every
sum at zero. A label can carry halo data and no core update (a run that starts
left of the run above it takes a new label for one group and then joins that
run), and this cleared state lets its record fold into its root unchanged.

Tables are cleared by sweeps that start at the first group of every accepted
frame and visit labels in increasing order. They restore the parent, hint,
rank and next tables to identity, set every last row to 0, mark every
candidate stamp not pending and clear every accumulator record. The collector
leaves the entries and records of every label that it frees in the same
state. The given-row table has no sweep, because it is read only for labels
given in the frame (the candidates, and in a frame with label overflow, when
every label has been given, the end-of-frame scan) and every allocation
writes it.

A sweep writes its table only in clocks that the table's own writers leave
free, so it never holds the merge engine, the collector or the candidate
list. The labeler reads hints and writes last rows without waiting, so each
sweep must have passed every label given so far. Until the counter is spent,
labels are given from it in increasing order, and the first one four rows
after the sweeps start.

.. list-table:: Frame-start sweeps
   :header-rows: 1

   * - Table
     - Labels cleared in a free clock
     - Writers that take the port first
     - Clocks taken by them at most
   * - parent and next
     - 1
     - merge engine links, joins and taint writes, collector resets
     - one in three
   * - hint
     - 1
     - merge engine hint writes, collector resets
     - one in two, and a burst of three
   * - last row, two banks of even and odd labels
     - 2
     - labeler run ends
     - one for each run of a row
   * - candidate stamps, two banks
     - 2
     - fetch and write stages of the candidate list
     - two in three
   * - accumulator records
     - 4, one in each bank
     - updates and read-clears of the bank
     - one for each update or read-clear

The sweeps stay ahead of allocation at every legal row period ``P >= W + 16``.
Two runs that take new labels within three rows of each other start at least
two columns apart, because the later one needs background above it from the
column before its start to the column after, and the 3x3 square below the
earlier one's first pixel covers three columns of its row and the next two. Any
four consecutive rows therefore give at most ``2W`` labels, and since label row
``y`` starts at least ``(y + 4) P`` clocks after the frame, fewer labels have
been given than half the clocks since the frame start. The merge engine and the
collector take turns and write the parent and next tables in at most one clock
in three (a link in 2 of at least 6, a pair with 2047 in 1 of at least 4, the
collector one member in 4), and the hint table in at most one in two, from
their first job at least five rows in. Path halving waits for the end of the
parent sweep, so find steps leave it the port. The candidate list starts at
most two reads in three clocks, so its banked sweep clears at least two labels
in every three clocks. Each of these sweeps thus clears more labels than half
the clocks since the frame start.

The last-row sweep is bounded by the runs. Row ``r - 1`` holds ``R(r - 1)``
runs of at least three pixels with a gap after each, and each of the ``G(r)``
runs of row ``r`` that take new labels needs three background pixels above it,
two more than a gap, at least one pixel from the next such window, so
``4 R(r - 1) + 2 G(r) <= 4W + 1``. During label row ``r`` the sweep clears at
least ``2 (P - R(r))`` labels while ``G(r)`` are given, so at the end of label
row ``y`` it is ahead by at least ``8P + 2 (y + 1)(P - W) - 2W`` labels.

Accumulator queue bounds
~~~~~~~~~~~~~~~~~~~~~~~~

Core updates need no queue. There is at most one per clock, and a fixed
pipeline of nine clocks turns each into its delta.

Halo updates pass a queue of 16 entries per lane in every bank, so the four
lanes can hit one bank in the same clock. Each bank drains one entry per clock,
taking the lanes in round-robin order. No queue overflows while every window
of ``T`` clocks brings a bank at most ``T + 14`` updates:

.. list-table::
   :header-rows: 1

   * - Pattern
     - Result
   * - four lanes on one label per clock, the label moving through the four
       banks
     - one update per clock per bank, any length
   * - one lane on one bank every clock
     - one update per clock, any length
   * - end of a row, four lanes into one bank in one clock
     - backlog of 3, cleared in 4 clocks
   * - four lanes on one bank every clock
     - overflow in the 21st clock, after 80 updates

The object list unit document derives these figures.

End of frame
------------

Most objects are collected while the frame streams, a few rows after their
last row. After the last active row the labeler streams one background row,
which makes every run of the last row a candidate, and halo attribution
flushes its last rows. Once the halo flush has ended every halo gate is open,
and the collector takes the remaining candidates, followed in a frame with
label overflow by the sweep of live labels. ``collect_done`` rises when the
pair queue, the candidate queue and the collector are empty. The list is then
sent from the finished-object store, band objects first and then the others,
each group in the order stored, which is the order in which the sets ended
(end row, then the first column of the candidate run). No pass over labels is
left at the end of the frame. Capture is re-armed when the list walk has
finished.

The store holds ``min(max_records, 512)`` objects. Objects whose ``ymin``
lies in the priority band (``band_top <= ymin <= band_bottom``) fill it from
one end and the others from the other end. An object that arrives at a full
store is counted as truncated by its class, except that a band object
displaces the most recently stored other object, which is then counted
instead. So the band objects that are sent are the first to end, up to the
store size, and the other objects fill what the band leaves.

The end-of-frame work runs in the order below, in pixel clocks.

.. list-table::
   :header-rows: 1

   * - Step
     - Starts
     - Clocks
     - Worst case
   * - sweeps of the label tables and the record memories
     - ``frame_start``
     - 2,048 labels (1,024 for the banked tables) and 512 records, in
       clocks that the tables' own writers leave free
     - 27.6 us at full width, before row 0 reaches the labeler. Nothing
       waits for them at shorter rows
   * - flush of the windowed rows
     - last active row
     - 7 rows at line rate
     - 103.7 us
   * - pair queue drain
     - as pairs arrive
     - at most 26 a pair
     - 358.9 us for a full queue at the rank bound
   * - collection of the sets still live
     - ``halo_all_done`` and the pair gate
     - 3 for a one-label set, ``3 + 2 d + 4 (k - 1)`` for ``k`` labels
     - 110.5 us for 2,046 live labels
   * - sweep of live labels, frames with label overflow only
     - last flush-row candidate
     - 2,046 and the collection of the sets found
     - 27.6 us
   * - datagram 0, header and 22 records
     - ``collect_done`` and the store written
     - 186
     - 2.5 us
   * - each further datagram
     - ``obj_free_words`` covering it
     - ``4 + 8 r`` words for ``r`` records, paced by the wire
     - 12.05 us on the wire for 22 records
   * - ``eof_done``, capture re-armed
     - last datagram committed
     -
     -

The list deadline counts from the start of the list walk. The drain and the
collection take turns on the label tables, so their worst cases add. The
budgets document adds these steps to the wire time and checks them against
the latency limit.

Classification
--------------

The class comes from the halo sums of the object: the count ``n``, ``sum_rc``,
``sum_cc`` and ``sum_rr``. The three wide sums are first shifted right by one
common amount to 18-bit mantissas, so every product below fits one 18 x 18
multiplier::

   k = max(0, bitlen(sum_cc | sum_rr) - 18)
   a = sum_rc >> k
   b = sum_cc >> k
   c = sum_rr >> k

``bitlen(0)`` is 0, and the shift drops the low ``k`` bits. Because ``sum_rc``
is at most the larger of ``sum_cc`` and ``sum_rr``, ``a`` fits 18 bits as
well. The slope ``a / b`` is the red fraction of the halo, and the fit ``a * a
/ (b * c)`` is the squared correlation of R with C through the origin, 1 for a
halo whose R is one fixed fraction of its C. Every comparison is made by
cross-multiplication in integers, with the thresholds in 1/256:

.. list-table::
   :header-rows: 1

   * - Class
     - Condition, tested in this order
   * - white
     - ``n = 0`` or ``b = 0``
   * - red
     - ``256 a >= red_threshold * b``
   * - amber
     - ``amber_low * b <= 256 a < amber_high * b`` and ``256 a * a >=
       fit_threshold * b * c``
   * - white
     - otherwise

The object is flagged low confidence when ``n < min_halo`` (which includes an
object with no halo pixel), when ``b = 0``, or when it is not red and its slope
lies in the amber window but the fit test fails.

The reset values of the thresholds are set by the classification run:

.. list-table::
   :header-rows: 1

   * - Field
     - Reset value
     - As a slope or fit
   * - ``red_threshold``
     - 181
     - 0.707
   * - ``amber_low``
     - 107
     - 0.418
   * - ``amber_high``
     - 127
     - 0.496
   * - ``fit_threshold``
     - 176
     - 0.688

Small and degenerate halos are classed as follows, with ``min_halo`` at its
reset value of 8:

.. list-table::
   :header-rows: 1

   * - Halo
     - Class
     - Low confidence
   * - no pixel
     - white
     - yes
   * - one pixel
     - by its slope ``r / c`` (its fit is 1)
     - yes
   * - two pixels
     - by the slope through the origin
     - yes
   * - ``b = 0``
     - white
     - yes
   * - slope in the amber window, fit below ``fit_threshold``
     - white
     - yes

Two halo pixels with (R, C) of (72, 300) and (78, 310) have a slope of 0.246
and are white. A taillight on a lit road whose first ring is dropped for
clipped red samples, with 24 pixels at (812, 950) and 32 at (327, 450), has a
slope of 0.825 and is red.

The slope and fit are taken through the origin. The same rule about the means,
with its thresholds set in the same way, classed fewer sources correctly on
every scene set of the classification run (69.6% of every source on the scored
seeds against 80.4%, and 78.7% against 85.3% without the label-capacity
scenes), and its centred sums would need 70-bit products before the shift.
About the means a halogen lamp's slope rises to the red lamps' slopes, while
through the origin a lit background only pulls a halo toward the background's
own red fraction, which the red threshold absorbs.

Source colours
~~~~~~~~~~~~~~

An RCCC sensor gives one colour figure, the red fraction R/C of the light.
It is derived from an emission spectrum and an assumed sensor model:

* the clear response is flat from 380 nm up to an IR cut at 680 nm, a
  logistic edge 10 nm wide from 10 to 90%;
* the red response is the clear response times a logistic edge at 595 nm,
  26 nm wide from 10 to 90%, with the channel gains making both equal in the
  red passband;
* R/C of a source is the integral of its spectrum times the red response over
  the integral times the clear response.

Amber LEDs are taken from 587 to 597 nm, where the amber boundaries of the
vehicle lighting regulations (towards green ``y <= x - 0.120``, towards red
``y >= 0.390``) meet the spectral locus, with the dominant wavelength taken as
the peak. Every emission figure below is assumed. The halo slopes are those of
an assumed halo of rings 1 to 3 outside a core of radius 3, with a glow of
``4200 / (1 + d/2)^2``, read and shot noise as in the scene generator and the
pixels outside the halo floor and saturation dropped. The background is 60
with a red fraction of 0.5 on a dark road and 400 with 0.4 on a lit road.

.. list-table::
   :header-rows: 1

   * - Source
     - Class
     - Emission (assumed)
     - R/C
     - Edge at 590 nm
     - Edge at 600 nm
     - Halo slope, dark road
     - Halo slope, lit road
   * - cool white LED
     - white
     - blue pump at 450 nm, phosphor peak 555 to 570 nm, blue share 30 to 22%
     - 0.15 to 0.24
     - 0.17 to 0.26
     - 0.13 to 0.21
     - 0.17 to 0.25
     - 0.21 to 0.28
   * - 4000 K white LED
     - white
     - blue pump at 450 nm, phosphor peak 575 to 590 nm, blue share 20 to 15%
     - 0.27 to 0.37
     - 0.30 to 0.40
     - 0.24 to 0.34
     - 0.28 to 0.37
     - 0.30 to 0.38
   * - halogen
     - white
     - Planck at 3,200 to 2,900 K
     - 0.46 to 0.51
     - 0.49 to 0.53
     - 0.44 to 0.48
     - 0.47 to 0.51
     - 0.45 to 0.48
   * - amber LED
     - amber
     - Gaussian at 587 to 597 nm, 16 nm FWHM
     - 0.25 to 0.57
     - 0.40 to 0.72
     - 0.14 to 0.40
     - 0.26 to 0.56
     - 0.29 to 0.53
   * - filament, amber lens
     - amber
     - Planck at 3,000 K behind a long-pass edge at 565 to 580 nm, 20 nm wide
     - 0.79 to 0.87
     - 0.82 to 0.90
     - 0.75 to 0.83
     - 0.77 to 0.85
     - 0.69 to 0.76
   * - low-pressure sodium
     - amber
     - 589.0 and 589.6 nm lines, 0.5 to 1.5 nm wide
     - 0.28 to 0.28
     - 0.47 to 0.47
     - 0.14 to 0.15
     - 0.29 to 0.29
     - 0.31 to 0.31
   * - high-pressure sodium
     - amber
     - Lorentzian band at 589.3 nm, 20 to 40 nm wide, 90% reversal 3 to 8 nm wide, lines at 498, 515, 569 and 616 nm
     - 0.38 to 0.41
     - 0.47 to 0.47
     - 0.29 to 0.35
     - 0.38 to 0.41
     - 0.38 to 0.41
   * - red LED
     - red
     - Gaussian at 615 to 635 nm, 18 nm FWHM
     - 0.94 to 1.00
     - 0.97 to 1.00
     - 0.88 to 0.99
     - 0.92 to 0.98
     - 0.81 to 0.85
   * - filament, red lens
     - red
     - Planck at 3,000 K behind a long-pass edge at 600 to 612 nm, 15 nm wide
     - 0.97 to 0.99
     - 0.98 to 1.00
     - 0.95 to 0.99
     - 0.95 to 0.97
     - 0.83 to 0.85

The white LEDs, halogen and the filament lamps keep their order when the red
edge moves 5 nm either way. Sources of narrow lines move with it, low-pressure sodium from 0.28 to
0.47 and 0.15 and the amber LEDs across most of the range, so the amber window
holds only for the assumed red edge and must be set again for another sensor.

On the classification run the measured slope of a lamp outside the crowd and
label-capacity scenes follows ``0.841 R/C + 0.108`` (residual spread 0.043), so the amber window covers R/C
from 0.37 to 0.46 and red starts at 0.71. High-pressure sodium and amber LEDs
from about 590 to 593 nm are amber. Low-pressure sodium lies with the cool
white LEDs below the window and is white. Halogen lies just above the window
and is white. A filament behind an amber lens is red. The overlaps that
remain, with the share of each kind that the derivation puts in another class
and the share missed on the scored seeds:

.. list-table::
   :header-rows: 1

   * - Source
     - Class given instead
     - Share, derivation
     - Share, scored seeds
   * - amber LED
     - white below 590 and above 593 nm
     - 71%
     - 79%
   * - low-pressure sodium
     - white
     - 100%
     - 88%
   * - filament, amber lens
     - red
     - 100%
     - 100% (52% red, 48% white)
   * - high-pressure sodium
     - white
     - 0%
     - 72%
   * - 4000 K white LED
     - amber
     - 1%
     - 32%
   * - halogen
     - red or amber
     - 0%
     - 3%
   * - red LED and filament, red lens
     - white
     - 0%
     - 6%
   * - cool white LED
     - amber
     - 0%
     - 1%

The shares above the derivation's come from the spread of the measured slope
on small sources (``0.683 R/C + 0.148``, spread 0.105, on the label-capacity
glints).

Scene sources
~~~~~~~~~~~~~

Every source's red fraction is drawn from the range of its emitter's parameter
in the table above. The emitters of each kind of source:

.. list-table::
   :header-rows: 1

   * - Source
     - Emitters
     - Reason
   * - headlamp
     - cool white LED 70%, halogen 30%
     - halogen is the white nearest amber and needs enough lamps to measure
   * - taillight
     - red LED 60%, filament behind a red lens 40%
     - both red emitters measured
   * - turn signal
     - amber LED 80%, filament behind an amber lens 20%
     - the LED as the main case, the filament lamps for their overlap with
       red
   * - reversing lamp
     - cool white LED 60%, halogen 40%
     - the white that blends into a rear cluster
   * - street light, white
     - 4000 K white LED
     - the white street lighting that overlaps sodium
   * - street light, sodium
     - high-pressure 75%, low-pressure 25%
     - both kinds measured, low pressure as the minority
   * - other white, red, amber
     - white: cool LED 60%, halogen 30%, 4000 K LED 10%; red as taillight;
       amber: amber LED 50%, high-pressure sodium 30%, low-pressure sodium
       10%, filament behind an amber lens 10%
     - every emitter of the class present, the overlapping ones in a minority

The scene kinds and their classes, per full frame:

.. list-table::
   :header-rows: 1

   * - Scene
     - Sources
     - Reason
   * - pairs, bloom, u_merge, distant, traffic
     - as in release 1.0, white and red
     - the release 1.0 cases with their emitters drawn from the spectra
   * - crowd
     - 540 city lights above the band (white 60%, red 20%, amber 20%), 58 below
       (white 45%, red 35%, amber 20%), a headlamp pair in the band
     - sodium lamps and signs among the lights above the road
   * - overflow
     - 2,300 glints, white 55%, red 25%, amber 20%
     - label capacity with every class present
   * - signals
     - 9 oncoming and 9 leading vehicles, a turn signal on one side in 60% of
       them and on both in 15%, a reversing lamp on 25% of the leading ones
     - turn signals next to headlamps and in rear clusters, many blooming
       into them
   * - sodium
     - two rows of sodium lamps 25 to 40 m apart up to 320 m, their
       reflections on the road below the core threshold, 6 leading and 4
       oncoming vehicles
     - traffic under sodium light
   * - hard
     - 6 taillight pairs on a lit road (300 to 600 counts of sodium light),
       30 distant lamps whose halo has a few pixels (white 40%, red 30%,
       amber 30%)
     - the hard cases of the rule

A turn signal or reversing lamp whose bloom joins its vehicle's headlamps or
taillights forms one object. Such an object counts as correct when it is
white for an oncoming vehicle and red for a leading one. An object that joins
sources of different classes in any other way has no correct class.

A distant lamp's halo consists mostly of the red sites beside its core, whose
clear value is interpolated from the saturated core and whose red value is
their own faint sample. Its slope is mostly below 0.35 whatever its colour, so
such a lamp is white. The scenes give these lamps 1 to 7 halo pixels, most of them 3
to 5.

Object list
-----------

Records are 64 bytes, laid out in the interface specification, and sent in
datagrams of at most 22 records after a 32-byte header. Every accepted frame
produces at least one datagram. The builder writes whole datagrams into the
object packet buffer and the MAC sends only whole datagrams from it. When the
MAC cannot take a datagram (link down, speed other than 1000 Mb/s, transmit
domain in reset) or the list deadline passes, the remaining records are
dropped and counted, and the walk still completes.

Amber release
~~~~~~~~~~~~~

The record layout of the interface specification is the same as in release
1.0. Class value 2 marks an amber object in bits 1:0, the amber moment
``sum_rr`` fills bits 511:465 and header bytes 20-21 count truncated amber
objects. Truncation and the priority band treat amber like the other classes.

The fields of release 1.0 take bits 0 to 464 packed without padding, which
leaves 47 bits. The amber moment is one more halo sum of the product of two
12-bit values. Like ``sum_rc`` it is at most 4095 x 4095 x 8,294,400 =
139,089,000,960,000 for an object covering the whole frame, below 2^47 =
140,737,488,355,328, so it fits at full width and every sum is sent exactly.

The accumulators grow with it. The halo record widens from 187 to 234 bits,
which takes seven EBR per bank at 512 x 36 instead of six. The lane halo update
gains a 34-bit product sum, so each halo queue entry widens from 131 to 165
bits.

The collector sends at most one set every 3 clocks, the time it takes for a
one-label set, and a set of ``k`` members takes at least ``3 + 4 (k - 1)``
clocks. Its two-member output queue can hand the fold two sets on consecutive
clocks after the fold has waited for a bank. The classifier accepts an object
on every clock, so it never holds up the fold or the collector.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
synchronously to its own clock. A reset of ctl holds every other domain in
reset as well. The pixel, transmit and receive resets can each be applied
alone through CONTROL, and the pixel reset also by the loss-of-lock
sequence below. The sck domain has no reset. While a domain is in reset, no
port behind it accepts a transfer.

.. list-table::
   :header-rows: 1

   * - Reset
     - The domain in reset
     - What the other domains see
     - After the release
   * - ctl (RESET_N low or the PLL unlocked)
     - every register at its reset value, counters at zero, the health
       monitor in INVALID, IRQ_N high, CAM_VALID and LIST_STROBE low,
       PHY_RST_N low, MDC low and MDIO released
     - every other domain is in reset. An SPI transfer has no effect and a
       read returns zero. A frame on the wire is cut.
     - the first SPI transfer that starts after the release works. The
       column table is cleared in 76.8 us, and meanwhile the pixel domain
       stays in reset and COLUMN_OFFSET reads zero and refuses writes. Frame
       numbers restart at 1 and the IPv4 identification at 0. Entering INVALID
       from reset counts no loss of lock.
   * - pix (CONTROL.PIX_RESET, the loss-of-lock hold, the column table clear)
     - no frame is accepted. The frame in progress is abandoned, and records
       it has not yet written into the object packet buffer are neither sent
       nor counted. An armed raw window is given up and counted in
       RAW_DROPPED.
     - ctl sees STATUS.PIX_IN_RESET and no pixel events, and an event lost to
       the reset is never counted. The frame configuration handshake, the
       heartbeat, the frame number and the held dropped-record count are
       reset only by ctl reset, so they carry on. PIX_RESET moves CAM_VALID
       low without
       a LOCK_LOSSES count. In the object packet buffer the datagram on the
       wire finishes, the other committed datagrams are dropped and counted
       in DROPPED_DATAGRAMS and DROPPED_RECORDS, and the write side is
       held. A datagram committed in the last pixel clocks before the reset
       is dropped and counted like the others.
     - capture is armed. A frame whose FV rises in the first pixel clock
       after the release is accepted, and one whose FV is already high is
       not. The sweeps that start with that frame clear the label tables and
       the accumulator records.
   * - eth_tx (CONTROL.TX_RESET)
     - the frame on the wire is cut and counted as dropped, buffered object
       datagrams are dropped and counted, a raw window is dropped and counted
       in RAW_DROPPED, a pending status request is acknowledged without a
       datagram and counted in DROPPED_DATAGRAMS, and waiting ARP requests
       are discarded without a count
     - pix sees ``mac_ready`` low, so the list builder drops the records not
       yet written, counts them in DROPPED_RECORDS and sets flag 5 in the
       next frame that writes its datagram 0. Frames are still processed and
       the walk and clear complete. ctl sees STATUS.TX_IN_RESET, and a raw
       window armed meanwhile is lost.
     - no datagram is sent for 32 transmit clocks, and a status request in
       that time is acknowledged without a datagram. The IPv4 identification
       restarts at 0.
   * - eth_rx (CONTROL.RX_RESET)
     - no frame is received or counted, and the ARP FIFO is emptied
     - ctl sees STATUS.RX_IN_RESET. The link state comes from the PHY's
       management registers, so transmission goes on. ARP requests waiting
       in the FIFO are discarded without a count.
     - a frame that starts before the release has been synchronized, such
       as one in the first receive clock after it, is neither counted nor
       answered.
   * - SPI_CS_N high
     - clears only the SPI bit counter and shift registers, asynchronously
     - a transfer cut short has no effect
     - the host keeps CS_N high for at least 80 ns and leaves 20 ns from CS_N
       falling to the first SCK rise

A dual-clock buffer is reset as a whole when either of its domains is reset,
and its writer is released only after its reader acknowledges. A toggle
receiver takes the sender's level as its reference when either side leaves
reset. The control unit and Ethernet path documents give the mechanisms.

Loss of lock
------------

The control domain declares the camera invalid on the first of three faults:
CAM_LOCK low, no change of the pixel clock heartbeat for HEARTBEAT_TIMEOUT,
or no accepted frame start for FRAME_TIMEOUT while frames are expected
(ENABLE set, PIX_RESET clear, camera not already invalid). With the registers
at their reset values the sequence is as follows.

.. list-table::
   :header-rows: 1

   * - Event
     - Time
   * - fault to CAM_VALID low, IRQ_STATUS.CAM_INVALID set, LOCK_LOSSES
       counted and a status datagram requested
     - at most 0.1 us for LOCK, 11.1 us for a stopped clock, 40.001 ms for
       missing frames
   * - pixel reset asserted, asynchronously
     - two ctl clocks later
   * - object packet buffer drains
     - the datagram on the wire finishes, the rest are dropped and counted
   * - status datagrams
     - every STATUS_PERIOD (33,333 us) while the camera is invalid, the first
       one period after the entry
   * - pixel reset held
     - at least 1 us from the entry, then while LOCK is low or the heartbeat
       is stopped
   * - LOCK high and the pixel clock running, to the release of the pixel
       reset
     - at most 0.37 us
   * - first FV rise after the release
     - accepted, and the table sweeps start, ahead of the labeler's first
       row four lines in
   * - the list of the first frame after the release without a geometry
       error sent, to CAM_VALID high, IRQ_STATUS.CAM_VALID_RISE set and a
       status datagram
     - about 32.54 ms after its FV rise at 3840 x 2160

Every fault reports camera-invalid within the specification's limit of two
frame times (66.67 ms). The heartbeat divider is cleared only by ctl reset, so
it runs while the pixel domain is held. A frame whose FV is already high when
the pixel reset is released is skipped, and the next one is processed. A
frame with a geometry error is not complete, so its list (flag 3) leaves
CAM_VALID low, and a later frame accepted before a list has left does not
delay the rise. The budgets document derives these times, and the control unit document gives
the states of the health monitor.
