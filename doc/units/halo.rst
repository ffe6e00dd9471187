Halo attribution
================

``halo_attr`` gives every unsaturated pixel near a core the label of the
nearest core pixel and passes the halo sums of each lane to the accumulators.
It takes the label stream from the labeler and the R, C and red-flag stream
from the reconstruction, pairs the two row by row, looks at the 7x7 label
window around each of the four pixels of a group and issues at most one
coalesced update per lane per clock. It runs in the pixel domain at one group
per clock and has no back-pressure.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Type
     - Function
   * - ``clk``, ``rst``
     - in
     - ``logic``
     - pixel clock, pixel reset (active high)
   * - ``lab_tag``, ``lab_label``
     - in
     - ``tag_t``, ``logic [3:0][10:0]``
     - labels of the opened mask, rows 0 to ``H + 2``
   * - ``rc_tag``, ``rc_r``, ``rc_c``, ``rc_flag``
     - in
     - ``tag_t``, ``logic [3:0][11:0]`` twice, ``logic [3:0]``
     - reconstructed R and C and the red flag, rows 0 to ``H + 4``
   * - ``cfg``
     - in
     - ``frame_cfg_t``
     - ``height``, ``halo_floor`` and ``sat_level`` are used
   * - ``frame_start``
     - in
     - ``logic``
     - start of an accepted frame
   * - ``halo_upd``
     - out
     - ``halo_update_t [3:0]`` (packed)
     - one optional update per lane per clock
   * - ``halo_row_end``
     - out
     - ``logic``
     - one-clock pulse in the clock of the end-of-row updates of every
       centre row ``0`` to ``H - 1``
   * - ``halo_row``
     - out
     - ``logic [11:0]``
     - the centre row that ``halo_row_end`` closes
   * - ``halo_done``
     - out
     - ``logic``
     - one-clock pulse after the last update of row ``H - 1``

Row alignment
-------------

Reconstruction emits R, C and the flag of row ``r`` at capture row ``r + 2``.
The window around row ``r`` is complete when the labels of row ``r + 3``
arrive, and the labeler emits those at capture row ``r + 7``. The R and C of a
row therefore wait ``(r + 7) - (r + 2) = 5`` capture rows. During capture row
``c + 7`` the two streams carry:

.. list-table::
   :header-rows: 1

   * - Stream
     - Row
   * - R, C and flag at the port
     - ``c + 5``
   * - R, C and flag read from the store
     - ``c``
   * - labels at the port
     - ``c + 3``
   * - label window
     - ``c - 3`` to ``c + 3``
   * - halo updates issued
     - ``c``

The store holds five rows. A slot counter restarts at 0 on row 0 and steps
modulo 5 at the first group of every row, and each group is read one clock
before it is overwritten, so writing row ``q`` returns row ``q - 5`` from the
same slot. Only rows with ``5 <= q < H + 5`` pass their row ``q - 5`` on, which
is exactly rows 0 to ``H - 1``. With a four-row store, row ``c + 4`` would have
overwritten row ``c`` before the labels of row ``c + 3`` arrive, and the halo of
every core would be taken from the wrong rows.

Offset between the streams
--------------------------

Within a capture row the label stream lags the R and C stream by the latency of
the opening and the labeler, which is set by those units. The offset ``D`` is
the clock at which group ``g`` of label row ``c + 3`` is sampled at the port
minus the clock at which group ``g`` of R and C row ``c + 5`` is sampled. A
512-entry FIFO between the store and the pairing stage absorbs it: every group
that leaves the store is pushed, and every group of the window centre row
pops one entry. Because at most ``D + 1`` groups are pushed ahead of their pop,
whatever the row length and blanking, the unit requires

.. math:: 0 \le D \le 511 \text{ clocks}

Offsets of 0 and 511 clocks give exact results, and offsets of -1 and 512
clocks corrupt the pairing. The offset need not be constant as long as it
stays within this range. ``frame_start`` clears the FIFO pointers.

Label window
------------

Six label line buffers of 960 x 44 bits form a cascade. Buffer 0 is written
with the current row, and buffer ``i + 1`` with the data that buffer ``i``
returned for the same group two clocks earlier, so buffer ``i`` holds row
``L - 1 - i`` while label row ``L`` arrives. All six are read at the group
address of the input register and written two clocks later, so a read and a
write never meet on one address. The current row and the six buffer rows form
one column of seven rows, centre row ``c = L - 3``.

Rows outside the frame read as background without clearing any memory:

* label rows ``L >= H`` are forced to zero before they reach the window and
  the buffers;
* buffer ``i`` is masked while ``L <= i``, because after a reset or a cut frame
  it still holds rows of an earlier frame.

The columns come from a shift register of three groups (previous, current,
next), so the window of group ``g`` covers columns ``4g - 4`` to ``4g + 7``, of
which ``4g - 3`` to ``4g + 6`` are used. Idle clocks shift in background, so
the idle clock before a row gives columns ``-3`` to ``-1`` and the idle clock
after it gives columns ``4W`` to ``4W + 2``. The unit therefore needs at least
one idle clock between rows. The specification guarantees 16.

Nearest-label selection
-----------------------

A pixel ``(c, x)`` is a halo pixel when its own label is 0, ``halo_floor <= C
< sat_level``, its red flag is clear and one of its 48 neighbours within
Chebyshev distance 3 carries a label. It takes the label of the first
labelled neighbour in the order of ring ``max(|dy|, |dx|)``, then ``dy``, then
``dx``. The first ring is therefore (-1,-1), (-1,0), (-1,1), (0,-1), (0,1),
(1,-1), (1,0), (1,1), written as ``(dy, dx)``. A chosen label of 2047 drops the
pixel, even when a valid label lies further out.

Each lane has its own selector. The ordered list of 48 entries is cut into 12
chunks of four, whose first labelled entries are registered, then into three
groups of four chunks, and the final choice among the three groups is
registered with the halo decision. Each step is a four-way priority
multiplexer. An entry without a label holds zero, so the last entry of each
chunk needs no flag and an empty chunk yields label 0. The nonzero flags are
formed once per window pixel as it enters the shift register and are shared
by the lanes.

The products ``R * C``, ``C * C`` and ``R * R`` use three MULT18X18D per
lane, with registers before and after the multiplier.

Coalescing
----------

Each lane keeps one open update. A halo pixel whose label matches the open
update adds to it. A halo pixel with another label issues the open update and
starts a new one. Pixels that are not halo pixels leave it open. The clock
after the last group of every centre row, every lane with an open update
issues it, so no update spans two rows or two frames. ``halo_row_end`` pulses
in the clock in which these updates appear on ``halo_upd``, with the centre
row in ``halo_row``, so every update of that row has appeared by then. The
accumulators take it as the row-end mark that gates the collector, which
must never see a halo update of a row after that row has been reported. An
update held open past the row end would break this, which is why the
registers close at every row end and not only when the label changes. The label compare is
made one clock ahead from the next pixel's label, to keep it out of the adder
carry chains.

A lane sees at most 960 pixels of a row, so the field widths of
``halo_update_t`` cannot wrap. R of a halo pixel can reach 4095, because the
halo test bounds only C:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Largest value
   * - ``count``
     - 10
     - 960
   * - ``sum_r``, ``sum_c``
     - 22
     - 3,931,200
   * - ``sum_rc``, ``sum_cc``
     - 34
     - 16,094,332,800
   * - ``sum_rr``
     - 34
     - 16,098,264,000

Latency
-------

Clocks are counted from the clock edge that samples a label group at the port.

.. list-table::
   :header-rows: 1

   * - Event
     - Clock edge
   * - update issued because a pixel of the group changes the lane's label
     - 9
   * - end-of-row updates and ``halo_row_end``, counted from the last group
       of the row
     - 10
   * - ``halo_done``, counted from the last group of label row ``H + 2``
     - 11

The updates of centre row ``c`` are therefore issued while label row ``c + 3``
passes, at capture row ``c + 7``, and the last of them 10 clocks after that row
ends. The R and C path pops the FIFO at the window stage and meets the
selection at the coalescer input.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Size
     - EBR
   * - R, C and flag store, one memory per slot
     - 5 x 960 x 100 bits, 1024 x 18 mode
     - 30
   * - offset FIFO
     - 512 x 100 bits, 512 x 36 mode
     - 3
   * - label line buffers
     - 6 x 960 x 44 bits, 1024 x 18 mode
     - 18
   * - total
     -
     - 51

The store is split into one memory per slot so that the slot multiplexer sits
behind a register. A single 4800-deep memory puts that multiplexer directly
behind the EBR output, which has a clock-to-output time of about 5 ns on this
grade. The slot select drives the multiplexer on all 100 bits, so it is
registered in one copy per group of 32 bits. Each copy is a ``select_copy``
instance, whose register synthesis keeps apart.

A read that meets a write on the same address happens only on idle clocks,
and its data is discarded. The memories are therefore declared with
``no_rw_check``, which keeps Yosys from building bypass logic for that case
(about 900 LUTs and 900 flip-flops in this unit).

Reset and frame start
---------------------

``rst`` clears the pipeline valid bits, the slot counter, the FIFO pointers,
the open updates, the output registers, ``halo_row_end`` and the
``halo_done`` arming. Memory
contents are kept, which is why buffer rows above row 0 are masked by row
number. ``frame_start`` clears the FIFO pointers and arms ``halo_done``, which
then pulses once for the frame. A frame cut by a reset keeps the updates issued
before the reset and gets no ``halo_done``, and the next accepted frame is
processed exactly.

What the ports see
------------------

* ``halo_upd[l].valid`` is high for one clock per update. An update carries a
  label from 1 to 2046 and a count of at least 1, and never a row outside the
  frame.
* Updates of one lane leave in raster order. Several lanes can carry the same
  label in one clock, and the interface specification allows any order
  between them.
* ``halo_row_end`` pulses once for every centre row ``0`` to ``H - 1``, in
  the clock of that row's end-of-row updates and never before an update of
  the row. Consecutive pulses are a line time apart.
* ``halo_done`` pulses one clock after the end-of-row updates of row
  ``H - 1``, once per accepted frame.
* The unit needs every row to carry exactly ``W`` groups on consecutive clocks,
  at least one idle clock between rows, the stream offset within the limit
  above, and ``cfg`` unchanged from frame accept to ``halo_done``.
  ``cfg.width`` is not used, and label rows above ``H + 2`` and R and C rows
  above ``H + 4`` are ignored.

Implementation
--------------

Out of context, Yosys ``synth_ecp5`` followed by ``nextpnr-ecp5 --85k
--package CABGA554 --speed 7 --out-of-context --placer static --seed 1`` with
a 99 MHz clock constraint gives, with the ``R * R`` product and ``sum_rr`` in:

.. list-table::
   :header-rows: 1

   * - Resource or figure
     - Value
     - Without ``sum_rr``
   * - LUT4
     - 3,430
     - 3,277
   * - CCU2C carry cells
     - 429
     - 366
   * - logic cells after packing (TRELLIS_COMB)
     - 4,466
     - 4,175
   * - flip-flops
     - 5,159
     - 4,782
   * - EBR
     - 51
     - 51
   * - MULT18X18D
     - 12
     - 8
   * - Fmax, target 99 MHz
     - 152.9 MHz
     - 157.9 MHz

The worst path (6.54 ns, 5.04 ns of it routing) now runs from a write enable
of the label line buffers through five LUTs of the window's nonzero flags to
their register. The multiplier path, the worst one before, is not near it.
