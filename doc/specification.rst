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

Frame acceptance
----------------

Input capture is armed when the pixel domain leaves reset and again each time
the end-of-frame work of the previous frame (flatten, combine, list walk) has
finished. A rise of FV while armed starts an accepted frame and disarms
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

``rgain`` is computed once per row and is at most 19,249 for ``|dy| <= 1080``.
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
starting at column ``x0`` in group ``g = x0 >> 2`` and ending at ``x1`` gets the
next free label when no previous-row pixel in columns ``x0 - 1`` to
``min(x1, 4g + 3) + 1`` belongs to a run. Labels are given in raster order of
runs, starting at 1 in every frame. A run that starts left of the run above it
therefore takes a new label for one group and joins that run through a pair. When label 2046 has been
given, every later run that needs a new label gets 2047 and the frame's label
overflow flag is set. Otherwise the run takes the smallest hint among the previous-row runs that
touch that window. A previous-row run is known by the label of its first
pixel, and the hint of label 2047 is 2047. Runs above that the run meets
further right are joined when they first touch it: where the hint differs from
the run's label, the pair is queued for the merge engine and the run keeps the
smaller value. The row above row 0 reads as background.

A pair that contains 2047 taints the set of its other label. A set is tainted
when any of its runs touches an overflow run. A tainted object is never sent,
and the header counts tainted roots. Because a run whose first pixel carries
2047 passes 2047 as its hint even after it has joined a set, an object cut by
an overflow run can remain as several tainted sets, and each is counted.

Hints are written by the merge engine while rows arrive, so the label that a
pixel carries can depend on merge timing. Which runs get new labels, which set
each run belongs to, the root of each set (its smallest label, which is the
label of its first run in raster order) and the taint of each set do not
depend on it. The bit-exact model therefore reproduces label allocation, sets,
roots, taint and every record exactly, and gives each pixel the root known at
the time with hints that are always current. The testbench compares
datagrams, never per-pixel provisional labels.

A pair queue or accumulator queue that overflows cannot record what it drops,
so the frame is withheld: its list has the header datagram only, with the
queue overflow flag set, and the frame is counted as overflowed. The bounds
that make this rare are derived in the labeler and accumulator sections.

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
update. The sums are ``count``, ``sum R``, ``sum C``, ``sum R*C`` and ``sum
C*C``.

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
each, at most 33,965,568,000) and ``sum_rc`` and ``sum_cc`` (47 bits each, at
most 139,089,000,960,000). The full-frame column is the value for an object
covering all 3840 x 2160 pixels, so no sum wraps. A cleared core record has
``xmin`` and ``ymin`` at all ones and ``xmax`` and ``ymax`` at zero, and every
sum at zero. A label can carry halo data and no core update (a run that starts
left of the run above it takes a new label for one group and then joins that
run), and this cleared state lets its record fold into its root unchanged.

Tables are cleared by a sweep that starts at the first group of every accepted
frame and visits labels in increasing order, one per clock in each table. The
labeler gives at most one new label per clock and starts at label 1 at least
four rows later, so the sweep is always ahead of allocation. The sweep restores
the parent and hint tables to identity and clears every accumulator record.

End of frame
------------

After halo attribution has emitted row ``H - 1`` and the coalesced updates,
accumulator queues and pair queue are empty and the merge engine is idle, the
merge engine walks labels 1 to the last label given in increasing order. Each
label's parent is smaller than the label and already final, so one read makes
it point at its root. The walk streams ``(label, root, taint)`` (``flat_t``) to
the accumulators, which fold every non-root record into its root's record
(sums added, minimum and maximum taken). Untainted roots are entered in the
root list in increasing order. The list builder then classifies every root in
the list, and sends first the roots whose ``ymin`` is inside the priority band
(``band_top <= ymin <= band_bottom``) and then the others, each group in
increasing label order, which is the raster order of each object's first
pixel. Objects past ``max_records`` (at most 512) are not sent and are counted
by class in the header. Capture is re-armed when the list walk has finished.

Classification
--------------

With the halo sums of an object, the object is red when ``count > 0`` and
``sum_rc * 256 >= red_threshold * sum_cc``, and white otherwise. The object is
flagged low confidence when ``count < min_halo``, which includes an object with
no halo pixel.

Object list
-----------

Records are 64 bytes, laid out in the interface specification, and sent in
datagrams of at most 22 records after a 32-byte header. Every accepted frame
produces at least one datagram. The builder writes whole datagrams into the
object packet buffer and the MAC sends only whole datagrams from it. When the
MAC cannot take a datagram (link down, speed other than 1000 Mb/s, transmit
domain in reset) or the list deadline passes, the remaining records are
dropped and counted, and the walk still completes.
