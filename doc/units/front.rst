Pixel front end
===============

The front end turns the camera input into the opened core mask. It is a
chain of four units in the pixel domain, each taking one group of four pixels
per clock with its tag (``tag_t``) and passing one group per clock on, with no
back-pressure:

* ``cam_capture`` accepts frames, checks their geometry and emits rows 0 to
  ``H + 6`` of every accepted frame.
* ``pixel_cond`` applies black level, column offset, channel gain, row
  shading gain and the clamps.
* ``red_recon`` rebuilds R and C for every pixel from a 5x5 window and sets
  the red flag.
* ``core_open`` thresholds C into the core mask and opens it with a 3x3
  erosion and a 3x3 dilation.

Every unit has a fixed latency in clocks. The windowed units also delay by
rows, so that output row ``r`` leaves while the unit's input is at row
``r + 2``. Submodule ``front_line_buffer`` is the simple dual-port memory used
for every line buffer.

.. list-table:: Latency
   :header-rows: 1

   * - Unit
     - Input to output
     - Output row ``r`` while the input is at row
   * - ``cam_capture``
     - 2 clocks from ``cam_d`` to ``cap_pix``
     - ``r``
   * - ``pixel_cond``
     - 7 clocks
     - ``r``
   * - ``red_recon``
     - 7 clocks
     - ``r + 2``
   * - ``core_open``
     - 7 clocks
     - ``r + 2``

Counted from capture, R, C and the red flag of row ``r`` leave at capture row
``r + 2`` and the opened mask of row ``r`` at capture row ``r + 4``, as the
row delay table of the specification requires. Because the clock latencies
are fixed, every output row keeps ``W`` groups on consecutive clocks and the
gaps between rows of the capture stream. Each latency is below the 16 idle
clocks between rows, so a unit finishes an output row before its next input
row starts.

Stream conventions
------------------

Every output of the four units except ``frame_number`` is reset by ``rst``.
While ``valid`` is low, the other tag fields and every data output (pixels, R,
C, flags, mask) are zero. A unit emits only rows ``r >= 0``, so ``red_recon`` and ``core_open``
emit nothing for their first two input rows. Rows ``r >= H`` are emitted with
zero data by every unit (zero pixels, zero R and C, clear flags, empty mask).

Each unit uses ``cfg`` as latched by ``cam_capture`` at frame accept.
``cfg`` only changes at the next accept, which cannot happen before
``eof_done``, so it is constant while any row of the frame is in the front
end.

Input capture
-------------

``cam_d``, ``cam_fv`` and ``cam_lv`` arrive from the I/O cell registers.
``lock`` and ``enable`` arrive already synchronized to ``clk_pix``. Capture
adds one more register on the camera inputs and makes all decisions on that
registered copy, except FV rise detection, which compares ``cam_fv`` with it.
It also registers ``lock``, ``enable`` and ``cfg_next`` once more, and uses
only those registers, so that no register of the control unit is in the
sequencer's loop. A frame register therefore reaches capture one clock
later, well inside the 0.5 us before FV that the interface gives it.
This gives ``frame_start`` one clock ahead of the first group even when LV
rises in the same clock as FV.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``rst``
     - in
     - pixel domain reset, clears everything except ``frame_number``
   * - ``rst_hard``
     - in
     - ctl reset only, clears ``frame_number``
   * - ``cam_d[47:0]``, ``cam_fv``, ``cam_lv``
     - in
     - camera group, lane ``l`` on bits ``12l+11`` to ``12l``
   * - ``lock``, ``enable``
     - in
     - deserializer lock and CONTROL.ENABLE, synchronized
   * - ``cfg_next``
     - in
     - configuration offered for the next accepted frame
   * - ``eof_done``
     - in
     - end-of-frame work finished, re-arms capture
   * - ``cfg``
     - out
     - ``cfg_next`` of the clock before the accept, latched in the clock of
       the accept, zero after reset
   * - ``frame_start``, ``ev_accepted``
     - out
     - one-clock pulse, one clock after FV rises on ``cam_fv``
   * - ``frame_number[31:0]``
     - out
     - accepted frames since ctl reset, this one included (the first frame
       after ``rst_hard`` is frame 1), wrapping at 2^32, counted one clock
       after ``frame_start`` through a flop reset by ``rst_hard``
   * - ``frame_bad``
     - out
     - set by the first geometry error, cleared at the next accept
   * - ``cap_tag``, ``cap_pix``
     - out
     - group stream, rows 0 to ``H + 6``
   * - ``raw_tag``, ``raw_pix``
     - out
     - the group stream one clock later, for the raw window
   * - ``ev_skipped``
     - out
     - one-clock pulse for an FV rise that is not accepted
   * - ``ev_geometry``
     - out
     - one-clock pulse, at most once per accepted frame

Acceptance
~~~~~~~~~~

Capture is armed by ``rst`` and by every ``eof_done`` pulse. An FV rise is
accepted when capture is armed, ``enable`` is high and no earlier frame is
still being emitted. The accept disarms capture, latches ``cfg``, clears
``frame_bad``, counts ``frame_number`` up and pulses ``frame_start`` and
``ev_accepted``. Every other FV rise pulses ``ev_skipped`` and has no other
effect. FV that is already high when ``rst`` is released is not a rise, so a
frame in progress at that time is neither processed nor counted. An FV rise
in the same clock as ``eof_done`` is skipped, because capture is armed only
from the next clock. ``enable`` is looked at only at the FV rise, and a frame
that has been accepted is completed even if ``enable`` falls.

The accept is formed from registers only: the FV input register and the input
itself, ``enable``, and ``ready``, which is registered from the next values of
the armed flag and the sequencer state and equals armed and an idle sequencer
in every clock (an assertion holds it). The accept loads ``cfg``, the frame
number and the sequencer's copies of the frame size, which the placer spreads
towards their consumers; with the sequencer state inside the accept, the
sequencer's own loop through its counters ran through those loads and was the
worst pix path of every seed at full size (run record Release 1.1 place and
route, four seeds).

The raw window sits by the Ethernet MAC, on the far side of the device, and
takes the group stream from its own register stage (``raw_tag``,
``raw_pix``). Its compares on ``cap_tag`` had drawn the sequencer's group
counter to the right while the emit logic stayed by the camera pins, which
made the loop the worst estimated pix path of every netlist placed after
the status memory was added (run record Placer, router and placement path
trials).

Row sequencer
~~~~~~~~~~~~~

.. list-table:: States
   :header-rows: 1

   * - State
     - Rows emitted
     - Left when
   * - ``IDLE``
     - none
     - an FV rise is accepted
   * - ``LIVE``
     - camera lines as rows 0, 1, ... with the camera's data and timing
     - row ``H - 1`` has been emitted, or a geometry error
   * - ``GEN``
     - zero rows on its own timing: 140 idle clocks, then ``W`` groups, up to
       row ``H + 6``
     - row ``H + 6`` has been emitted

A camera line is a run of clocks with FV and LV both high. In ``LIVE``, a line
becomes the next row and its groups are emitted in the clock after they
arrive. After the last group of row ``H - 1`` the sequencer enters ``GEN``, so
the first flush row starts 140 idle clocks after the last frame row without
waiting for FV to fall. In ``GEN`` the rows are numbered on from the row
counter, so flush rows are ``H`` to ``H + 6``.

Geometry checks
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check, in ``LIVE``
     - Error when
   * - lock
     - ``lock`` is low
   * - frame length
     - FV falls before row ``H - 1`` is complete
   * - long line
     - LV stays high after ``W`` groups
   * - short line
     - LV falls before ``W`` groups
   * - line gap
     - a line of row 1 or later starts fewer than 16 clocks after the previous
       line ended

After row ``H - 1`` the checks continue in ``GEN`` until FV falls: LV high
(a long last line or an extra line) or ``lock`` low is an error. Once FV has
fallen, or the last flush row has been emitted, the frame is no longer
checked. ``frame_bad`` is therefore final when row ``H + 6`` leaves capture,
before halo attribution can finish the frame.

The line gap check keeps the stream rule that rows are separated by at least
16 idle clocks. The camera gives 140.

Pad mode
~~~~~~~~

The first error sets ``frame_bad`` and pulses ``ev_geometry``. From that clock
the camera input is ignored and the sequencer is in ``GEN``. A row that was
started but not finished is completed with zero groups on consecutive clocks,
so every emitted row still has exactly ``W`` groups. The remaining rows up to
``H - 1`` and the seven flush rows follow as zero rows, each after 140 idle
clocks. The emitted frame is therefore the camera data up to the error and
zeros after it. Because ``lock`` is compared with the registered camera
input, a lock error also drops the group that arrived one clock before
``lock`` went low. ``pixel_cond`` treats the zero rows below ``H`` as frame
rows, so they carry the conditioning of a zero input.

Pixel conditioning
------------------

.. list-table:: Pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - input register, column table read at ``cap_tag.group``
   * - 2
     - table output register, channel of each lane
   * - 3
     - ``d = v - black - coloff`` (14-bit signed), gain selected
   * - 4
     - ``d * gain`` (multiplier)
   * - 5
     - ``>> 10`` and clamp to 0..4095
   * - 6
     - ``g1 * rgain`` (multiplier)
   * - 7
     - ``>> 10``, limit to 4095, zero for rows ``>= H``

The row gain is computed from the tag row in a pipeline that runs beside
stages 2 to 5: ``dy`` in stage 2, ``dy * dy`` in stage 3, ``shade * dy * dy``
in stage 4 and ``rgain`` in stage 5. The value is constant along a row. The
widths cover every register value: ``|dy| <= 2047`` gives ``dy * dy`` below
2^22 and ``rgain`` at most 66,495, which fits 17 bits. Within the register
range (``H <= 2160``) ``rgain`` is at most 19,248.

Column table
~~~~~~~~~~~~

The table holds 3840 signed 9-bit offsets as 960 words of four lanes, so one
read at the group address gives the offsets of all four lanes. It is a
dual-clock memory written from ``clk_ctl`` and read from ``clk_pix``, mapped
onto 2 EBR in 1024 x 18 mode with the two 9-bit byte enables selecting the
lane. A write stores ``coltab_data`` at column ``coltab_addr`` (word
``coltab_addr[11:2]``, lane ``coltab_addr[1:0]``) in the clock that
``coltab_we`` is high. The pixel side reads the table in every clock and has
no protection against a write to the word it reads, so the table must only be
written while processing is disabled. The table is not cleared by any reset
of this unit.

Red-plane reconstruction
------------------------

Four line buffers of 960 x 48 bits (3 EBR each, 12 in all) hold the four
input rows above the current one. Each group address is read in the clock
that the group arrives, and two clocks later the column that was read is
written back one buffer further down (input row into buffer 0, buffer 0 into
buffer 1, and so on). The write therefore comes from registers, never
straight from another memory output, and the read and write addresses never
meet.

The window of output row ``r = y - 2`` is built from the input row ``y`` and
the four buffer rows. The buffers still hold the previous frame above row 0,
so row ``r - 1`` is forced to zero for ``r < 1``. Buffer 3 is refilled from
that masked row, so row ``r - 2`` reads zero for ``r < 2`` without a mask of
its own, even after a reset in mid-frame. Input rows ``>= H`` are zeroed on
entry. The window columns run from
``4g - 2`` to ``4g + 5``. The previous and next groups come from a
three-column shift register, and they are forced to zero at the first and
last group of a row.

.. list-table:: Pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - input register, line buffer read
   * - 2, 3
     - window columns (next, current, previous group)
   * - 4
     - pair sums, site type, red flag from the saturation compares
   * - 5
     - Laplacian (15-bit signed) and the neighbour mean for the site
   * - 6
     - ``k * d`` (multiplier, 21-bit signed)
   * - 7
     - ``mean + ((k * d) >> 6)`` clamped to 0..4095, R and C by site, zero
       outside rows ``0..H-1``

The Laplacian lies within plus or minus 16,380 and ``(k * d) >> 6`` within
plus or minus 16,124, so the sum fits 16 bits before the clamp. The red flag
compares the samples exactly as the formulas see them, with zero outside the
frame, so a ``sat_level`` of zero flags every pixel.

Core mask and opening
---------------------

The core mask is formed at the input with ``C >= core_threshold`` on rows
below ``H``. Two memories of 960 x 8 bits (1 EBR each) hold the line
buffers. One word holds two rows of four lanes: the first memory keeps mask
rows ``y - 1`` and ``y - 2``, the second keeps erosion rows ``y - 2`` and
``y - 3``. A word is written back one row down from registered copies a clock
after it is read.

.. list-table:: Pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - core mask, mask buffer read
   * - 2, 3
     - vertical AND over rows ``y - 2`` to ``y``, three-column shift
   * - 4
     - horizontal AND, erosion of row ``y - 1``
   * - 5, 6
     - vertical OR over erosion rows ``y - 3`` to ``y - 1``, three-column
       shift
   * - 7
     - horizontal OR, opened mask of row ``y - 2``

Rows above row 0 and columns outside the row read as zero in both steps, as
they do in the line buffers of ``red_recon``. The erosion is therefore zero on
the frame border, and rows ``>= H`` of the opened mask are empty.

Resources and timing
--------------------

Each unit was synthesized alone (``read_slang``, ``synth_ecp5``) and placed and
routed out of context with ``nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context --freq 99 --placer static``, one seed. All four meet the
99 MHz unit target.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4 and carry cells
     - FF
     - EBR
     - MULT18X18D
     - Fmax
     - Worst path
   * - ``cam_capture``
     - 433
     - 454
     - 0
     - 0
     - 131.2 MHz
     - ``cfg`` register to the row counter enable
   * - ``pixel_cond``
     - 389
     - 715
     - 2
     - 11
     - 125.7 MHz
     - ``dy * dy`` register through the split ``shade`` product
   * - ``red_recon``
     - 2366
     - 1525
     - 12
     - 4
     - 156.2 MHz
     - Laplacian register through the gradient multiplier
   * - ``core_open``
     - 203
     - 221
     - 2
     - 0
     - 136.9 MHz
     - mask buffer output to the vertical AND

``pixel_cond`` uses 8 multipliers in the lanes and 3 for the row gain, where
the 16 x 22-bit ``shade`` product takes two. The ``cfg`` register of
``cam_capture`` accounts for 253 of its flip-flops.
