Bit-exact model
===============

The bit-exact model is the Python package ``lampmodel`` in ``model/``. It
takes one RAW12 frame and the frame registers and produces every intermediate
plane of the pixel path, the run labeling, the objects and the UDP payloads of
the frame's object list, so that the testbench can compare the RTL datagrams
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
     - runs, label allocation, hints, pairs, union-find, taint, label plane,
       halo attribution
     - Labeling, Halo attribution
   * - ``objects.py``
     - core and halo records per label, fold into roots, classification,
       send order and truncation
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

``process_frame(raw, regs, state, bad_frame=False, queue_overflow=False)``
advances ``state.frame_number`` and returns a ``FrameResult``:

.. list-table::
   :header-rows: 1

   * - Attribute
     - Contents
   * - ``cond``, ``r``, ``c``
     - conditioned value, R and C, ``uint16``
   * - ``rflag``, ``core``, ``eroded``, ``opened``
     - red flag, core mask ``m``, erosion ``e``, opened mask ``o``, ``bool``
   * - ``labels``
     - provisional label of every opened pixel, 0 elsewhere
   * - ``halo_labels``
     - label chosen for every halo pixel, 0 for other pixels and for a choice
       of 2047
   * - ``runs``
     - ``(row, x0, x1, label, is_new)`` for every run in raster order, with the
       run's label at its end
   * - ``labels_given``, ``label_overflow``
     - labels 1 to 2046 given in the frame, and whether a run got 2047
   * - ``pairs``
     - pairs ``(smaller, larger)`` in the order the labeler queued them
   * - ``objects``
     - ``LampObject`` for every root in increasing label order, tainted ones
       included
   * - ``sent``
     - the objects of the list in send order
   * - ``truncated_white``, ``truncated_red``, ``tainted_count``,
       ``untainted_count``
     - header counts
   * - ``frame_number``, ``flags``, ``withheld``
     - header frame number, header flags without bit 0, and whether the
       objects were withheld
   * - ``datagrams``
     - UDP payloads of the object list as ``bytes``

A ``LampObject`` holds ``label``, ``tainted``, the record fields under their
interface names (``xmin`` to ``sum_xy``, ``halo_count`` to ``halo_sum_cc``),
``cls`` (0 white, 1 red), ``low_conf`` and ``in_band``. ``pack_record(obj)``
returns its 64-byte record. ``unpack_record(data)`` returns a dictionary with
the same field names and raises ``ValueError`` when the reserved bit or the
amber moment is not zero or the class is neither white nor red.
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

1. A run that touches no previous-row run takes the next label, or 2047 once
   2046 has been given, which sets the label overflow flag.
2. Otherwise the run takes the hint of the first previous-row run it touches.
   For every further previous-row run whose hint differs from the run's label,
   the pair is recorded and the run keeps the smaller value.
3. A pair with 2047 taints the set of its other label. Any other pair links
   the larger root under the smaller one and carries the taint along.

Hints are always current: the hint of a label is the root of its set at that
moment, found with path halving, and the hint of 2047 is 2047. The row above
row 0 is background.

Each run's core update uses its label at the end of the run, and updates under
2047 are dropped. The label plane gives every pixel of a run that same label,
which with current hints is the root of the run's set when the run ends.

Halo attribution takes the 48 window offsets in ring order, then ``dy``, then
``dx``, and gives each pixel the first nonzero label of the shifted label
plane. Pixels that are not halo pixels and choices of 2047 are then cleared.

End of frame
------------

Core records start at the cleared state (``xmin`` and ``ymin`` at 4095,
``xmax`` and ``ymax`` at 0, sums at 0) and halo records at zero. Every label
from 1 to ``labels_given`` is folded into its root with sums added and extremes
taken. Each root becomes one object, classified and flagged by the rules of
the specification on the full-width sums. Untainted objects whose ``ymin``
lies in the band are sent first, then the others, each group in label order.
Objects past MAX_RECORDS are counted by class.

Datagrams
---------

Records are packed as one 512-bit little-endian number with every field at
full width and range-checked. The list is split into datagrams of 22 records
behind the 32-byte header, and a frame with no record still sends datagram 0.
Flag bit 0 is set on the last datagram only. Bits 1 to 5 are the same on every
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
   * - withheld frame (``bad_frame`` or ``queue_overflow``)
     - one datagram with no record and zero records in the list. Flag 3
       (geometry) or 2 (queue overflow) is set, the label overflow flag, the
       tainted count, the labels given and the untainted count are reported
       as found, and the truncated counts and flag are zero.
   * - flag 5, records of an earlier frame dropped
     - set by the caller in ``state.earlier_drop``. It is carried by every
       datagram of the next processed frame and then cleared.
   * - labels given
     - labels 1 to 2046 only, so at most 2046.
   * - tainted objects
     - the number of tainted roots. A component whose labeled parts meet only
       through overflow runs counts once per root, and a component made only
       of overflow runs is not counted.
   * - raw window outside the frame
     - the window is clipped to the active area. The groups-in-window field
       counts the clipped groups, and the RAW registers are echoed as written.
       An empty window sends one datagram with no group.

Raw window datagrams carry at most 180 groups, each as four 16-bit RAW12
values with lane 0 first, in raster order of the window.

What is exact
-------------

The model reproduces exactly the pixel planes, the runs, which runs get new
labels, ``labels_given``, the overflow flag, the set of every run, every root,
every taint, the core pixel that each halo pixel is given to, every object
record and every datagram byte.

Three results depend on merge timing in the RTL, and the model gives the
always-current version of each:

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

The model does not see queue overflow, geometry errors, the list deadline or
the MAC. The caller passes ``queue_overflow=True`` for a frame whose pair
queue or accumulator queue overflowed, passes ``bad_frame=True`` with the raw
frame as capture emitted it (zero from the first violation on), and sets
``state.earlier_drop`` after a frame whose records were dropped. Halo
coalescing is not modelled, because it changes no sum.

Label allocation
----------------

The model gives a run a new label when none of its pixels in the group where
it starts touches a previous-row run, as the labeler decides it. A run that
starts left of the run above it therefore takes a new label for one group and
joins through a pair. Compared with a rule that looks along the whole run, this
raises ``labels_given`` on most scenes with round lamps (600 against 668 on the
crowd scene at 1280x720), and near overflow it changes which runs get 2047 and
so which sets are tainted.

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
       to 0x01F and 0x030 to 0x033, then CONTROL with ENABLE set, last.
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
       ``labels_given``, ``label_overflow``, ``untainted``, ``tainted``,
       ``truncated_white`` and ``truncated_red``.

Hex digits are lower case. The expected datagrams assume that the testbench
applies ctl reset before the case, writes ``regs.txt`` and then sends the
frames as consecutive accepted frames, so that frame ``N`` carries frame
number ``N + 1``. Cases with a geometry error or a queue overflow are not
written by this tool.

Run times
---------

Times are for ``process_frame`` alone on one core of the development machine
(Xeon at 2.0 GHz, Python 3.11, numpy 2.4) at 3840 x 2160. The peak resident
memory of the process is about 840 MB.

.. list-table::
   :header-rows: 1

   * - Frame
     - Runs
     - Labels given
     - Time
   * - 600 lamps (crowd scene)
     - 4,604
     - 600
     - 2.4 s
   * - 2,300 lamps (overflow scene)
     - 10,072
     - 2,046, overflow
     - 2.9 s
   * - 5 x 5 squares on a 6-pixel pitch
     - 691,200
     - 2,046, overflow
     - 4.7 s
   * - noise with 80% saturated pixels
     - 676,014
     - 2,046, overflow
     - 5.9 s

Reconstruction (about 1.6 s) and halo attribution (0.7 to 1.5 s) take most of
the time. The labeling loop needs 0.8 s for 690,000 runs.
