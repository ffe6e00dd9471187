Model verification
==================

The bit-exact model is checked four ways. A two-pass software labeling of the
model's opened mask rebuilds every object independently, and every record the
model sends must equal its match. A label-value simulation of the recycling
rules checks the set-level collection of the model. Directed frames reproduce the failing cases
of the design review. A classification run scores the model's red and white
decision against the ground truth of full-size synthetic night scenes. The
first two run in CI with ``make model-test`` (``pytest tests/model``, about 40
seconds). The classification run is outside CI.

Synthetic scenes
----------------

``tests/cases/scenes.py`` draws night scenes in RCCC RAW12 from a scene name
and a seed. Nothing is stored as an image. ``build_scene(name, seed, width,
height, cfa_phase=0)`` returns the raw frame (``uint16``, shape ``(height,
width)``) and the list of sources, and ``scene_names()`` lists the kinds. The
random generator is numpy's default generator seeded with the kind's index and
the seed, so a name and seed give the same frame on every run.

The camera has a 50 degree field of view over 3840 pixels (focal length 4117
pixels), sits 1.3 m above the road and has its horizon at 0.48 of the frame
height. A smaller frame keeps the same pixel pitch and sees a centred crop, so
lamps keep their full-size sizes in the quick tests.

Every lamp is a disc or a thick polyline with an intended core radius ``a``.
At distance ``d`` outside that radius the lamp adds ``4200 / (1 + d/w)^2`` to
the clear channel, a glare wing of width ``w``. Inside (``d`` negative) the
value rises as ``4200 exp(-2d/w)`` up to the lamp's peak. The red channel receives ``ratio``
times the same value. The background is 40 to 80 counts with a road term of up
to 120 counts below the horizon, and its red is half its clear. Each pixel
takes the red value at the red site of its 2x2 tile (given by the CFA phase)
and the clear value elsewhere, gets read and shot noise of variance ``25 +
v/4``, and is clipped to 0..4095. Clear saturates at 4095 over the core, and
the red channel of a bright white lamp clips as well.

.. list-table:: Lamp parameters
   :header-rows: 1

   * - Class
     - ``ratio`` (red over clear)
     - Peak
     - ``w`` (pixels)
   * - white (headlights, streetlights, city lights)
     - 0.28 to 0.40
     - 30,000 to 200,000
     - 1.5 to 4.0
   * - red (taillights, red city lights)
     - 0.85 to 0.95
     - 10,000 to 60,000
     - 1.2 to 3.0

Light guides use a peak of 20,000 to 100,000 and ``w`` from 1.5 to 3.0,
glints ``w`` from 0.8 to 1.2, and city lights at most a tenth of their grid
pitch. A vehicle lamp has radius
``4117 x 0.09 x bloom / distance`` pixels, at least 1.2, with bloom 1.4 to 3.0
for headlights and 1.2 to 2.2 for taillights. Headlights are 0.65 m above the
road and 1.3 to 1.6 m apart, taillights 0.95 m above the road and 1.2 to 1.5 m
apart. A vehicle or guide is placed only where its cores stay ``2(w1 + w2) + 4``
pixels clear of every core already placed, so separate sources merge only
where a kind intends it.

.. list-table:: Scene kinds (counts for the full frame)
   :header-rows: 1

   * - Name
     - Contents
     - Exercises
   * - ``pairs``
     - 10 oncoming headlight pairs at 25 to 350 m, 8 taillight pairs at 15 to
       250 m
     - lamp pairs over the range of sizes
   * - ``bloom``
     - 6 vehicles at 25 to 120 m whose lamp radius is 0.30 to 0.60 of the lamp
       spacing, 4 further pairs
     - halos that merge, cores that merge, wide bloom tops
   * - ``u_merge``
     - 12 light guides at 10 to 45 m (a U, or three arms joined at the bottom
       in one case of three), 4 pairs
     - objects whose parts join lower down
   * - ``distant``
     - 40 pairs at 250 to 400 m
     - cores at the size limit of the opening
   * - ``crowd``
     - 540 city lights above the priority band, 58 below it, one headlight
       pair inside it
     - more than 512 sources, band order, truncation
   * - ``overflow``
     - 2,300 glints of radius 2.3 pixels on a grid
     - more than 2,046 labels, taint
   * - ``traffic``
     - 6 headlight pairs, 6 taillight pairs, 14 streetlights
     - ordinary mixed traffic

In a smaller frame the counts of ``pairs``, ``bloom``, ``u_merge``,
``distant`` and ``traffic`` scale with the frame area, down to a minimum of one
to eight. ``crowd`` keeps its 600 sources and scales the band with the frame
height (960/2160 to 1200/2160). ``overflow`` keeps its 2,300 glints and raises
``ValueError`` when their pitch would fall below 7 pixels (480 x 272 is the
smallest frame used).

Each source is a ``Source`` with the ground truth below.

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``kind``
     - headlight, taillight, streetlight, bloom, guide, city, glint
   * - ``cls``
     - ``white`` or ``red``
   * - ``x``, ``y``
     - centre in pixels (mean of the axis points for a guide)
   * - ``radius``
     - intended core radius, or half the thickness of a guide
   * - ``points``
     - axis polyline of a guide as ``(y, x)`` points, empty for a disc
   * - ``tag``
     - ``band_pair`` for the pair of the crowd scene
   * - ``peak``, ``width``, ``ratio``
     - lamp peak, glare width ``w`` and red share

Two-pass reference
------------------

``tests/reference`` rebuilds the objects of a frame from the model's opened
mask, R, C and red flag planes and the frame registers. It shares no code with
the model.

Components are found by classic pixel-level two-pass labeling with
eight-connectivity. The first pass visits mask pixels in raster order, takes
provisional labels from the west, north-west, north and north-east neighbours
and records equivalences in a union-find table that links every root to the
smallest. The second pass resolves each provisional label and numbers the
components in raster order of their first pixel. The model instead labels runs
in one pass with hints, a pair list and a parent table, and the reference
never looks at runs to decide connectivity.

Core features are summed over the pixels of each component (``x``, ``y``,
``x*x``, ``y*y``, ``x*y``, minima and maxima) in 64-bit integers. The model
uses closed-form sums per run, so the two meet only in the result.

Halo pixels follow the rule of the specification: not in the opened mask,
``halo_floor <= C < sat_level``, red flag clear, and given to the component of
the first opened pixel in the 48 offsets ordered by ring, then row, then
column. The reference gives each halo pixel to a component, never to a
provisional label, because every label of a set folds into one root. Over
those pixels it sums the count, R, C, R*C, C*C and R*R (the amber moment), so
every halo sum, the amber moment included, comes from its own attribution.

Label allocation and taint
~~~~~~~~~~~~~~~~~~~~~~~~~~

Labels do not change a record, but they decide which objects exist and which
are tainted once 2,046 labels are live. The reference derives them from
geometry alone:

1. A run needs a new label when none of its pixels in the group where it starts
   touches a pixel of the row above (columns ``x0 - 1`` to ``min(x1, x0 | 3) +
   1``). This is the rule the labeler applies as groups arrive, and the model
   applies it too. ``allocation="run"`` instead tests the whole run against
   columns ``x0 - 1`` to ``x1 + 1``.
2. The runs that need a new label get labels 1, 2, ... in raster order, and
   every one after the 2,046th gets 2047.
3. The first run of a component in raster order always needs a new label,
   because anything it touches above it would belong to the same component and
   come earlier. Its label is the smallest in the set, so it is the root. A
   component whose first run got 2047 has no root and no object.
4. A component is tainted when it contains a run that got 2047.

Rule 4 matches the labeler. Every run carrying 2047 belongs to the component
it touches. Where a run carrying 2047 and a run carrying a real label meet,
the lower of the two sees both values, either as its own label and a hint or
as two hints, so it queues a pair that contains 2047, which taints the set.
A run whose only neighbours above carry 2047 takes 2047 itself and so stays in
the same case. A queue overflow withholds the whole frame and adds no taint.
The tainted count of the header counts roots, so a component without a root
is not counted.

The reference counts allocations against a fixed supply of 2,046 and has no
release, so it predates label recycling. Rules 1, 3 and 4 still hold with
recycling. Rule 2 holds for every frame in which no run finds the supply empty,
and such a frame keeps every component as one untainted object. The model's
allocation numbers then equal the reference numbering of rule 2 counted
without the limit, so the model's object labels equal the reference roots.

Order of collection
~~~~~~~~~~~~~~~~~~~

With recycling the store order follows from geometry. When no run finds the
supply empty, a component ends at the row after its last row (``ymax + 1``),
and it is collected from its leftmost run on row ``ymax``. Objects are stored
in the order of that pair, and the store rule of the bit-exact model document
(section Objects and store) decides which are sent and which are truncated.
Compared with the order of first pixels that the reference uses, this changes
the send order of nearly every frame with more than one object and, past
MAX_RECORDS, which objects are truncated.

Label-value simulation
~~~~~~~~~~~~~~~~~~~~~~

A frame that runs out of labels cannot be checked against a reference with a
fixed supply. For those frames the set-level model was compared with a
simulation that follows the recycling rules with real label values: a counter
of 1 to 2046, a free FIFO with release rows, per-label given and last rows,
live bits, union by rank with member lists joined by swapping next pointers,
and candidates dropped when their label is not live, was given after row
``r - 1``, or has a member whose last row is ``r`` or later. For every frame
the simulation and the model gave the same collections (stamp, column, taint,
member count and the runs of each set) and the same runs with 2047.

.. list-table:: Frames of the label-value comparison
   :header-rows: 1

   * - Frame
     - Runs
     - Allocations
     - Collected sets
     - Runs with 2047
   * - opened noise, 200 x 3840, 55% mask
     - 7,332
     - 2,186
     - 2,164
     - 0
   * - opened noise, 300 x 3840, 70% mask
     - 60,374
     - 13,983
     - 12,405
     - 0
   * - 5 x 5 squares on a 6-pixel pitch, 240 x 3840
     - 128,000
     - 20,460
     - 20,460
     - 25,700
   * - the same squares with a comb of bars
     - 126,762
     - 17,128
     - 16,489
     - 38,970
   * - the same squares with opened noise, 40 tainted sets
     - 123,757
     - 19,847
     - 18,515
     - 16,271

The simulation is not committed, so CI does not run it.

Objects, order and header
~~~~~~~~~~~~~~~~~~~~~~~~~

Each rooted component becomes an object with its root label, and is in the
band when ``band_top <= ymin <= band_bottom``. Its class and low-confidence
flag follow the Classification section of the specification, written again
from the text: ``sum_rc``, ``sum_cc`` and ``sum_rr`` are shifted right by
``max(0, bitlen(sum_cc | sum_rr) - 18)``, and the rows white (``n = 0`` or
``b = 0``), red, amber and white are tried in that order with
cross-multiplied integer compares. The thresholds come from the frame
registers that the test passes in, so the reset values are those of the
model's ``Registers``. Objects are stored in the order their sets end, band
objects first, up to ``min(max_records, 512)``. The rest are counted by class
as truncated, white, red and amber apart, each count saturating at 65,535.
The reference also builds the expected datagrams, with 22 records per
datagram.

Record comparison
-----------------

``check_frame(result, regs)`` builds the reference from a ``FrameResult`` and
raises ``AssertionError`` listing the first 40 differences. It compares:

* the untainted objects of the model with those of the reference, matched by
  core box and area, with every record field at full width (``halo_sum_rr``
  included) and the class, low-confidence and band flags;
* ``labels_given``, ``label_overflow``, the tainted and untainted counts and
  the white, red and amber truncated counts of the result;
* every datagram of the frame, decoded with the byte offsets and bit ranges
  typed from the interface tables: type, version, datagram index, one frame
  number for the whole frame, the records field against the body length (22
  at most), the last-datagram flag on the last datagram only, every header
  count and flag (bytes 20-21, truncated amber objects, included), the zero
  bytes, and every field of every record (the amber moment in bits 511:465
  and the reserved bit included) against the reference in send order.

A missing, extra or reordered record, any changed bit of a record field and a
changed header byte (either byte of the truncated amber count among them)
each make the comparison fail, which the tests show on altered copies of real
datagrams.

Where the specification is silent the comparison expects what the model
documents: the first accepted frame after reset carries frame number 1, and a
withheld frame sends one header with no record, its cause in flag 2, 3 or 6,
label overflow, labels given, tainted and untainted counts as found, and zero
truncated counts.

The last run of ``pytest tests/model`` gave 192 passed and no failure in 37
seconds.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Shows
   * - ``test_reference_self``
     - the reference on hand-drawn masks: diagonal joins, numbering by first
       pixel, a U and a comb as one component with two and four labels, the
       group and run allocation rules on a run under a narrower run, taint
       after label 2,046, the halo offset order and tie break
   * - ``test_records``
     - the record table covers bits 0 to 511 once with the field widths of
       the specification, the full-frame sums fit, ``pack_record`` and
       ``unpack_record`` agree with the typed table on random, single-bit and
       full-width values of every field and class, an oversized field is
       refused, and a saturated 3840 x 2160 frame gives one record with the
       full-frame sums of the specification and, having no halo pixel, zero
       halo sums (R10)
   * - ``test_amber``
     - the class rule on the model's ``classify`` and the reference's: halos
       of zero, one and two pixels, ``b = 0`` from ``C = 0`` and from a
       shift of 6 over a one-pixel ``sum_cc`` of 1, a slope in the window
       with a failed and a good fit, the three sources of A2, mantissas at
       ``2^18 - 1``, ``2^18`` and full width, ``sum_rc`` equal to the larger
       sum, and three cases whose class is set by the shift and differs from
       a compare of the whole sums; the same small halos, the taillight and
       the zero denominators as planes through the model's labeling, halo
       attribution and fold against the reference; the amber moment at bits
       511:465 up to its full-frame value; ``store_objects`` with 70,000
       objects of one class counting 65,535 truncated
   * - ``test_model_reference``
     - fourteen scenes of every kind at 640 x 360 to 1280 x 720, and three
       other CFA phases, equal to the reference; the opening recomputed from C; an
       altered bit in each record field, altered header bytes, a missing and
       a swapped record and an altered object each fail the comparison
   * - ``test_directed``
     - R1: halo rows at distance 1 to 4 above and below a core, the first three
       attributed and the fourth not, with the exact count; R2: a bloom top and
       a U bottom against the reference, and a label given to the first group
       of a run that carries halo and no core update and folds into its root
       unchanged; R6: the 600-source scene sends the band pair first although
       more than 512 objects precede it in raster order; R11: cores on the last
       row of one frame and the first row of the next; R13: a 3x3 core with its
       ring below the halo floor is white with low confidence; a white core
       with clipped red is not red, and would turn red without the red flag;
       the variance of a 3x3 core at column 3833 from the record's sums is
       exact; label overflow sets the flag and taints the U that needs label
       2047; a bad frame and a queue overflow give one header-only datagram
       with their flag; frame numbers 1, 2, 3 from reset; the rule's edges at
       the red threshold and at both ends of the amber window
   * - ``test_scenes``
     - every kind builds, repeats for its seed and changes with the seed; the
       red share of every source lies in the range of its emitter and its
       class is the emitter's, and for large lamps the share matches the one
       measured in the raw halo; the CFA phase moves the red
       sites; the crowd layout; the overflow scene overflows the labels
   * - ``test_recycling``
     - directed recycling frames: lamps at the right edge that end in
       mid-frame, sets on the last rows followed by a frame that needs more
       than 2,046 labels, an overflow run that taints a lamp before labels
       come back, release exactly 16 rows after the stamp, many allocations
       with few live labels, a late collector alone and with other causes,
       and counts that saturate at 65,535
   * - ``test_stranded_labels``
     - two sets stranded with all 2,046 labels are collected by the
       end-of-frame sweep as two tainted sets and nothing is sent, the same
       frame without the overflow bases gives its late cores recycled
       labels, and the frame after a stranded one starts with every label
   * - ``test_classify_run``
     - the scoring of the classification run on two 1280 x 720 scenes

Directed frames are painted from flat blocks with the gradient gain at 0 and
the core threshold at 3000. A red site then interpolates C from its four clear
neighbours, so a saturated block whose corners are clear sites is exactly its
own core, and halo rows of a known value lie where the test puts them.

The painted halo of the directed frames has a red share of 0.333, which lies
in the amber window of the reset registers, so those objects are amber. The
class cases of ``test_amber`` need exact halo values that interpolation at a
core's edge cannot give, so they start from the opened mask, R, C and red
flag planes instead of raw pixels, and leave out the pixel conditioning and
reconstruction. Cases whose slope is placed against a threshold first check
that the reset registers still put it on the stated side, so a changed reset
value fails there and the stated class is looked at again.

Classification run
------------------

``python3 tests/model/classify_run.py`` builds the ten scene kinds of release
1.1 at 3840 x 2160 with seeds 1 to 3 and again with seeds 4 to 6, runs the
model on each frame, and checks every frame against the two-pass reference.
The thresholds are set on seeds 1 to 3 alone: a search over every red
threshold, every amber window below it and every even fit threshold for the
highest sum of the two shares of the bar, after which each threshold is moved
to the middle of the values that keep that score. Seeds 4 to 6 are then run
with those thresholds in the model's registers, and the model's own class of
each source is scored. The same search is made for the rule about the means,
and without the fit test, so that both can be compared on the scored seeds.
Release 1.0's seven kinds are built as at that release with seeds 1 to 3 and
scored under the new thresholds and under release 1.0's rule. ``--limits``
scores given thresholds instead of tuning them.

The run prints the thresholds, the shares of every form, the confusion table
by class, every miss with its scene, position, slope, fit and cause, the
release 1.0 sources that the new rule loses, and the share that the exact red
fraction of each source would reach with thresholds set the same way. It
writes the details to ``build/ref/classification.json`` (``--json`` names
another file) and exits nonzero when the bar is missed or when the model's
class of any object differs from the integer rule of the specification.

A source is matched to the component that holds most opened pixels within its
intended core (within ``max(radius, 1.5)`` pixels of its centre or axis). The
component's root comes from the reference allocation, and the source takes the
model's class of that root, whether the object was sent, truncated or tainted.
A source is correct when that class equals its own, or the class stated for
its blend. A miss has one of these causes:

* no pixel of the footprint reaches the core threshold;
* the core pixels are there but the opening removes them;
* the component has no root because its first run got 2047;
* the object holds sources of two classes;
* the halo count is zero, so the object is white by rule;
* the halo slope or fit lies on the wrong side of a threshold.

The bar of 95% is scored over every source of the scored seeds, and again
without the ``overflow`` scenes, whose glints test label capacity. The last
result is kept in the run record Model classification on full-size scenes.
The bar is missed on both counts, because the red fractions of the source
kinds overlap in their spectra with the assumed sensor.

.. list-table:: Classification, scored seeds 4 to 6 of release 1.1
   :header-rows: 1

   * - Rule
     - All scenes
     - Without the label-capacity scenes
   * - through the origin, red 181, amber 107 to 127, fit 176
     - 7,712 of 9,591 (80.41%)
     - 2,294 of 2,691 (85.25%)
   * - through the origin, fit threshold 0
     - 7,699 of 9,591 (80.27%)
     - 2,294 of 2,691 (85.25%)
   * - about the means
     - 6,678 of 9,591 (69.63%)
     - 2,119 of 2,691 (78.74%)
   * - exact red fraction of each source as its slope
     - 8,565 of 9,591 (89.30%)
     - 2,386 of 2,691 (88.67%)

At release 1.0, with two classes and hand-picked red fractions, the same
scoring over its 21 scenes gave 9,135 of 9,188 sources (99.42%). Under the
release 1.1 rule those scenes give 6,245 of 9,188 (67.97%), because their
whites of red fraction 0.28 to 0.40 fall in the amber window and the red
threshold rose from 0.602 to 0.707.
