Top-level testbench
===================

The testbench drives every pin of ``fritillary_top`` from models of the
board around it and checks what comes back against the bit-exact model, the
two-pass reference labeling and the interface specification. One Verilator
build serves every test. A Python runner starts the tests in parallel, and
after each simulation a Python check compares the logged datagrams and
register reads with the model. The tests use short frames set through
ACTIVE_WIDTH and ACTIVE_HEIGHT. The release runs add two full-size frames,
line coverage, a smoke test of the synthesized netlist and a four-state run
in Icarus. A separate unit testbench checks halo attribution alone.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb_top.sv``
     - pins, the design, the models, the 25 MHz oscillator, register
       access and logging, frame scheduling, list latency, pin monitors
   * - ``tb_tests.svh``
     - sequences of the frame, camera, reset, SPI, ARP, status and raw
       window tests, and the release and smoke sequences
   * - ``tb_tests_labels.svh``
     - sequences of the label recycling tests
   * - ``tb_tests_link.svh``
     - sequences of the PHY management, link polling, loss counter and
       register refusal tests
   * - ``cam_model.sv``
     - deserializer: pixel clock, CAM_D, CAM_FV, CAM_LV, CAM_LOCK
   * - ``spi_host.sv``
     - host microcontroller on the SPI port
   * - ``phy_model.sv``
     - RGMII-ID PHY with its link partner, its reset pin and its management
       registers
   * - ``tb_monitors.sv``
     - checkers bound into the RTL
   * - ``ecp5_pll.sv``
     - EHXPLLL model
   * - ``ecp5_cells.sv``
     - DELAYG, IDDRX1F, ODDRX1F, DP16KD and MULT18X18D models for the
       netlist and four-state runs
   * - ``tb_xprop.sv``
     - four-state testbench for Icarus
   * - ``tb_cases.py``
     - frames and register settings of every case
   * - ``check.py``
     - checks of one run
   * - ``run_tests.py``
     - test suites, parallel runner, summary
   * - ``line_coverage.py``
     - RTL line coverage from the merged Verilator coverage
   * - ``lint_stubs.vlt``
     - port stub of EHXPLLL and lint waivers for the top-level lint
   * - ``Makefile``
     - simulator builds, case folders, the CI and release targets

Each sequence runs in its own process and starts when the ``+test``
argument names it. The simulation runs with a 1 ps time step. The sequences
write a log of events (``events.txt``) and the PHY model writes every
received frame (``datagrams.txt``) into the test's output folder. Register
writes, register reads, frame starts, expectations, CAM_VALID edges and list
latencies are all logged with their time. The check reads these two files
and the simulator log, and needs nothing else from the simulation.

Models
------

Clocks
~~~~~~

Every clock drifts on its own, so no two domains keep a fixed phase.

.. list-table::
   :header-rows: 1

   * - Clock
     - Nominal period
     - Drift
   * - CAM_PCLK
     - 13.468 ns
     - random walk of 20 ppm a cycle within 2000 ppm, 20 ps jitter
   * - CLK25
     - 40 ns
     - random walk within 100 ppm
   * - RGMII_RXC
     - 8 ns (40 ns at 100 Mb/s)
     - random walk within 100 ppm
   * - SPI_SCK
     - 40 ns
     - none, started by the host for each transfer

The EHXPLLL model measures the CLK25 period at every rising edge and derives
its outputs from it with the dividers of the instance, so the 125 MHz and
50 MHz clocks follow the oscillator drift. LOCK rises after 32 reference
cycles.

Camera
~~~~~~

The camera model loads a ``frameN.hex`` file and sends it with FV and LV.
Outputs change a quarter period after the rising edge of CAM_PCLK. Line
blanking is 140 clocks, or random within a range per line. The model can
shorten one line, lengthen one line by a group, add lines after the frame,
drop FV after a given row and pause the pixel clock within a line. A loss of
lock drops CAM_LOCK, stops the pixel clock and ends the frame in progress.
The clock can also be stopped and restarted with the lock high, which the
polled link tests use to keep the pixel domain idle through the PHY reset.
The sequences read the current camera row to place a fault or a forced
signal in a frame. Between frames the sequence waits for the previous list,
so a frame never arrives before capture is armed unless the test wants that.

Host
~~~~

The host model runs SPI mode 0 at 25 MHz with the interface figures for the
host: 20 ns from SPI_CS_N falling to the first SCK rise and 80 ns of SPI_CS_N
high between transfers. SPI_CS_N rises with the last falling SCK edge.
Transfers can be cut after any bit or extended by extra bits. MISO is
sampled on the rising edge, and an unknown or undriven MISO while SPI_CS_N
is low counts as a failure.

PHY
~~~

The transmit side samples TX_CTL and TXD 2 ns after each TXC edge, the
clock delay of an RGMII-ID PHY, and checks every frame:

* preamble of seven 0x55 bytes and the SFD, no TX_ER, an FCS that matches,
  at least 64 bytes and 12 idle cycles between frames;
* no frame started later than a grace time after the link went down or
  left 1000 Mb/s (2 us, or one poll period and 15 MDIO frames when the
  link comes from the poll);
* Ethernet addresses, IPv4 version, header length, DSCP, total length,
  header checksum, DF with no fragment offset, TTL 64, protocol UDP,
  addresses, and an identification that counts up by one from datagram to
  datagram;
* UDP ports, length, zero checksum, payload version;
* ARP replies: reply operation, sender LOCAL_MAC and LOCAL_IP, target the
  requester.

A frame that starts while the link is down or below 1000 Mb/s never reaches
the host. The model counts it as lost, still follows its IPv4
identification, and does not log it.

The receive side sends in-band status between frames (link, speed, duplex,
each switchable), frames with preamble, SFD and FCS, and 12 idle cycles after
each. The in-band status can be turned off, and then the model drives zero
between frames as most PHYs do. Data changes ``rx_skew_ps`` ahead of each
RXC edge, and the tests run at 1.0 ns and 2.6 ns, both ends of the assumed
RGMII-ID delay range. The frames are ARP requests, ARP requests with an
inverted FCS, and UDP datagrams to the image.

The MDIO model answers clause 22 frames at PHY address 1, and other
addresses read all ones through the pull-up. It holds the basic control and
status registers, the identifier, the advertisement, the link partner
ability and the 1000BASE-T control and status registers. The link partner
advertises the speed set by the sequence and every lower one of the same
duplex. The link status bit is latched low after a failure, and every change
of a link that is up renegotiates it, so the next read of register 1 shows
the loss. The model records the length of every PHY_RST_N pulse, the first
MDC edge after the reset and the register of every management frame. For the
polled link tests it behaves as a real PHY. The link is down and management
is ignored while PHY_RST_N is low, and management frames are ignored until
the stated ready time has passed. A reset pulse shorter than the stated 10 ms or
a management frame before the ready time is then an error.

Checkers in the RTL
-------------------

``tb_monitors.sv`` binds the checkers below into the design. Each prints
``error:`` on a violation, which fails the test, and some print ``note:``
lines that the check reads.

.. list-table::
   :header-rows: 1

   * - Checker
     - Bound to
     - Rule
   * - opened-mask property
     - ``fritillary_top`` (``mask_tag``, ``mask``, ``cfg``)
     - every mask pixel lies in a 3x3 square of mask pixels inside the
       frame, and flush rows carry no mask pixel
   * - no silent drop
     - ``merge_engine`` (pair queue) and ``accum_halo_queue`` (lane queues)
     - an update offered to a full queue raises the unit's overflow output
       within four clocks. Every drop prints a ``queue_drop`` note, and the
       check then expects the frame withheld with the queue overflow flag.
   * - cleared records
     - ``accum_rmw``
     - when the frame-start sweep ends, every record that no update reached
       since the sweep began reads as the cleared state
       (``CORE_CLEARED``, halo zero)
   * - live labels and members
     - ``fritillary_top`` (the labeler's live-label table, the updates
       entering the record pipelines, ``member``, ``set_done``,
       ``collect_done``, ``collector_late``, the candidate queue)
     - no core or halo update enters a record pipeline for a label that is
       not live, every collected member is live and is neither 0 nor 2047,
       ``first`` and ``last`` frame every set with one taint, one
       ``set_done`` answers each set, and no set is open and the candidate
       queue is empty when ``collect_done`` rises
   * - free FIFO
     - ``label_collector``
     - labels 0 and 2047 are never pushed onto the free FIFO
   * - queue depth
     - every ``merge_queue`` (the pair queue and the candidate input queue)
     - reports per frame the peak depth, the longest stretch for which the
       queue was never empty with the entries taken in it, and the pushes
       refused while full
   * - pending candidates
     - ``fritillary_top`` (the collector's ``candidates_pending``)
     - no more than 2,046 candidates pending in the candidate list, and a
       ``candidates_pending`` note with the peak of every frame

The record checker also counts updates to one address at distances of one,
two and three clocks. The ``r12_lanes`` test requires every distance to
occur in the halo pipelines. The live-label checker prints a
``collector_late`` note when the labeler raises ``collector_late``, and at
``collect_done`` a note with the sets collected and the labels still live.
Labels still live at that point belong to sets that no candidate could end
(their last runs carry 2047), so they are reported and do not fail the
test. A ``set_spacing`` note at ``collect_done`` gives, for the sets the
collector sends into its output queue and for the sets the fold takes from
the labeler's ``member`` port, the shortest spacing in clocks between
consecutive sets in the frame, how many came at that spacing and the longest
run of them. The depth
reports of the pair queue in ``rc_pairs`` give the drain figures of design
review D6.

Cases
-----

``tb_cases.py`` builds the frames and register settings of each case, and
``python3 -m lampmodel.tbcase`` writes the case folder from them. Directed
cases paint flat saturated blocks with clear-site corners and halo rings,
with the gradient gain at 0 and the core threshold at 3000, and each checks
with the model that it shows what it was built for. The label recycling cases
come from ``tests/cases/recycling.py`` and use the full width of 960 groups
over a few rows.

The directed amber cases write RED_THRESHOLD 154, an amber window of 64 to
128 and FIT_THRESHOLD 230, so that their intent does not follow the reset
values. Except in ``a2_halos`` and ``a2_zero``, their halos are painted at a
clear value of 3600 under a core threshold of 4000, which keeps the clear
interpolated beside a core close to the painted value and the slope close to
the red fraction. Each amber case also classifies every object by the rule
table of the specification on its own and requires the model to agree.

.. list-table::
   :header-rows: 1

   * - Case
     - Frame (groups x rows)
     - Frames
     - Content
   * - ``pairs``, ``bloom``, ``distant``
     - 128 x 96
     - 3
     - synthetic night scenes of those names
   * - ``u_merge``
     - 160 x 120
     - 3
     - U-shaped light guides
   * - ``traffic_regs``
     - 128 x 96
     - 2
     - traffic scene at CFA phase 3 with every conditioning register away
       from reset, column offsets, MAX_RECORDS 5
   * - ``crowd``
     - 128 x 96
     - 1
     - more than 512 objects, truncated to 512 with the band objects first
   * - ``r6_band``
     - 128 x 96
     - 1
     - 600 sources, a headlamp pair in the priority band at labels above 512
   * - ``overflow``
     - 512 x 72
     - 2
     - 3x3 cores on a 4-pixel pitch in every fourth row across 2,024
       columns, so that about 2,500 labels are live against 2,046, with a U
       at the right edge that joins an early label with an overflow run, so
       one object is tainted
   * - ``r1_halo``
     - 64 x 48
     - 1
     - halo rows at Chebyshev distance 3 and 4 above and below cores at every
       lane offset
   * - ``r2_bloom_u``
     - 64 x 48
     - 1
     - runs that start left of the run above, U, W and nested U shapes, a
       core with no halo pixel
   * - ``r11_edges``
     - 64 x 48
     - 2
     - cores on the last row of frame 0 and row 0 of frame 1 in the same
       columns
   * - ``r12_lanes``
     - 128 x 48
     - 1
     - small cores at pitches of 5 to 11 pixels over continuous halo strips
   * - ``multi``
     - 64 x 48
     - 6
     - crowd crops with at least two datagrams each
   * - ``geometry``
     - 64 x 48
     - 7
     - lamps only above row 20
   * - ``rc_capacity``
     - 120 x 272
     - 1
     - label-capacity scene, more than 2,046 labels given and no label
       overflow
   * - ``rc_right_edge``
     - 960 x 80
     - 1
     - lamps whose halo reaches the last columns, each ending in mid-frame,
       given labels freed from five bands of 600 cores above them
       (design review L1)
   * - ``rc_boundary``
     - 960 x 48
     - 2
     - many sets ending on the last two rows, a lamp on row 0 and an object
       on the last row, then a frame that needs more than 2,046 labels
       (design review L2)
   * - ``rc_overflow``
     - 960 x 64
     - 1
     - the counter spent by row 9 and nothing freed before row 20, so a tall
       glint gets 2047 and taints an L-shaped lamp on a recycled label,
       2,247 labels given (design review L3)
   * - ``rc_reuse``
     - 960 x 32
     - 1
     - labels freed at stamp ``r`` given from row ``r + 16`` and not
       before, 3,006 labels given
   * - ``rc_few_live``
     - 960 x 100
     - 1
     - more than 2,046 allocations with fewer labels live at once, U lamps
       and bloom tops among bands of cores
   * - ``rc_dense``
     - 960 x 64
     - 1
     - more labels live than exist, with U lamps tainted by an arm that gets
       2047
   * - ``rc_starved``
     - 960 x 64
     - 3
     - the same frame twice, with halo on every pixel near a core and bands
       of cores that spend the counter exactly and then take freed labels,
       then a quiet frame
   * - ``rc_combs``
     - 960 x 48
     - 3
     - the same frame twice, with four combs of one label and 959 teeth
       each, then a quiet frame
   * - ``held_bands``
     - 128 x 80
     - 1
     - twelve bands 6 rows apart, each of 20 lamps and a U lamp of two
       labels, 264 labels given, so a set ends every few rows and the
       counter is never spent
   * - ``rc_rake``
     - 960 x 48
     - 4
     - a quiet frame, two frames with one set of 900 labels joined by a
       rake, and a quiet frame
   * - ``rc_tournament``
     - 960 x 64
     - 2
     - 512 bars joined in a binary tournament of nine levels and then
       raked, 900 more bars under one rake, then a quiet frame
   * - ``rc_bricks``
     - 960 x 40
     - 2
     - two brick walls whose first courses queue 959 pairs each, then a
       quiet frame
   * - ``rc_bank_flood``
     - 960 x 40
     - 2
     - comb teeth and small cores that bring one bank three halo updates
       every two clocks, then a quiet frame
   * - ``rc_comb_rows``
     - 960 x 32
     - 1
     - five combs 6 rows apart, each a bar with 960 one-row teeth that end
       on one row, so each comb pushes 960 candidates of one label with one
       stamp
   * - ``rc_staircases``
     - 960 x 40
     - 1
     - three rows of 120 sets, each a bar with 8 teeth 1 to 8 rows long, so
       every set ends a run at each of 8 consecutive stamps
   * - ``rc_bursts``
     - 960 x 48
     - 1
     - bursts of one-core sets, 960 ending at stamp 4 and 960 at stamp 8
       before the collector takes the first, and 126 more that spend the
       counter, repeated on the labels freed 16 rows after each stamp,
       5,052 labels given
   * - ``rc_stranded``
     - 960 x 46
     - 2
     - two sets of 1,919 and 127 labels, which hold all 2,046 labels, are
       stranded on row 23 by bases that start with 2047, so the 100 cores
       of row 41 get 2047. The same frame follows without the bases, and its
       labels come back on row 39 for those cores (2,146 labels given).
   * - ``fishbone``
     - 32 x 82
     - 1
     - 15 spines, each a 3-column bar with a 3x5 blob every 6 rows joined
       through a 3x3 connector, all ending on row 61, so 15 sets of 11
       labels are stamped together on row 62
   * - ``amber_kinds``
     - 128 x 40
     - 1
     - 3x3 cores with halos at the red fraction of every emitter kind of
       ``tests/cases/spectra.py``, at both ends and the middle of its
       range, and five blends of a white emitter beside a warmer one, four
       of them with a slope inside the amber window and a failing fit
   * - ``amber_window``
     - 128 x 40
     - 1
     - the ``amber_kinds`` frame with AMBER_WINDOW at 100 and 150, which
       changes the class of nine sources
   * - ``a2_halos``
     - 64 x 32
     - 1
     - no noise: a red taillight on a lit road whose clipped red samples
       drop its first ring, lone cores with halos of one, two (C 300 and
       310, R 72 and 78) and three pixels, and a blend with a slope inside
       the amber window and a failing fit (design review A2)
   * - ``a2_zero``
     - 32 x 24
     - 1
     - no noise, HALO_FLOOR 0, SAT_LEVEL 960 and BLACK_C 24: a halo whose C
       is 0 everywhere and one whose sum of C squared shifts to a zero
       mantissa, both white with low confidence, and an amber lamp
   * - ``a3_sets``
     - 960 x 40
     - 1
     - four bands of 960 one-label sets, each band ending on one row and
       the last two on recycled labels, in blocks of 32 amber, white and
       red cores, so that 3,328 objects are truncated in all three classes
       (design review A3)
   * - ``signals``
     - 128 x 96
     - 2
     - scene of vehicles with turn signals, at least one amber object sent
       from a turn signal
   * - ``sodium``
     - 160 x 360
     - 1
     - scene with rows of sodium lamps and their reflections, amber
       objects sent from sodium lamps
   * - ``full``
     - 960 x 2160
     - 1
     - crowd scene, 600 objects, 512 records in 24 datagrams
   * - ``full_capacity``
     - 960 x 2160
     - 1
     - label-capacity scene, more than 2,046 labels given and no label
       overflow

Tests
-----

Every test starts with RESET_N low for 2 us, reads ID and VERSION in the
first access after ctl leaves reset, writes ``regs.txt`` and any test
settings, and sends the first frame 150 us after RESET_N rises, or once the
link is up in the polled link tests. Column
offsets are written from 80 us after RESET_N rises, because the column table
refuses writes for the 76.8 us it is cleared. The tests outside
``tb_tests_link.svh`` write LINK_CONTROL 0x301, so they take the link state
from the PHY model's in-band status.

``run_tests.py`` holds three suites. The CI suite has 75 tests. The release
suite has the two full-size frames and the five tests that wait for the
PHY's 15 ms start-up (``poll_link_up``, ``poll_link_down``,
``poll_link_100``, ``phy_reset`` and ``mdio_host``), which took 8 to 18
minutes each in the release run and so run in ``make full`` rather than in CI. The smoke suite
has the netlist test. No test fails on the design at present, so there is
no suite of listed misses and ``make full`` runs none. The
seeds of the camera, the PHY and the sequence derive from the test name, so
a test runs with the same seeds every time. The runner starts the tests with
the longest simulated time limit first and, among equal limits, the nine CI
tests that took 150 s or more in the CI run of 00055ad (``expect_s``), so
that a slow test does not start last.

Frames, camera and control
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Test
     - Sequence
     - Case
     - What it shows
   * - ``pairs``, ``bloom``, ``u_merge``, ``distant``, ``crowd``,
       ``r6_band``, ``overflow``, ``r1_halo``, ``r2_bloom_u``,
       ``r11_edges``, ``r12_lanes``, ``traffic_regs``
     - ``frames``
     - same name
     - every frame's list exact, CAM_VALID rising once after the first list,
       one LIST_STROBE pulse per list, STATUS, IRQ_STATUS and every counter
   * - ``stalls``
     - ``stalls``
     - ``multi``
     - lists exact with line blanking of 16 to 300 clocks, frame gaps of 2 to
       150 us and one pixel clock pause of 0.5 to 6 us per frame, CAM_VALID
       never falling
   * - ``geometry``
     - ``geometry``
     - ``geometry``
     - a short line, a long line and an extra line each give the header alone
       with the geometry flag, are counted, and the frames between are exact
   * - ``fv_early``
     - ``fv_early``
     - ``multi``
     - FV falling after 30 rows flags and counts the frame, FV rising 15 us
       later is skipped and counted, the next frame is exact
   * - ``lock_loss``
     - ``lock_loss``
     - ``multi``
     - loss of lock in active video: CAM_VALID low within 0.1 us, IRQ_N,
       status datagrams every STATUS_PERIOD, the pixel reset released within
       0.37 us of the camera's return, LOCK back 20 us before FV with that
       frame's list sent and CAM_VALID rising after it, LOCK_LOSSES
   * - ``heartbeat``
     - ``heartbeat``
     - ``multi``
     - pixel clock stopped with CAM_LOCK high: CAM_VALID low 10 to 11.1 us
       later, release and recovery as above
   * - ``frame_timeout``
     - ``frame_timeout``
     - ``multi``
     - no frame for longer than FRAME_TIMEOUT: CAM_VALID low at most 1.5 us
       after the timeout, status datagrams at STATUS_PERIOD, recovery
   * - ``lock_during_datagram``
     - ``lock_during_datagram``
     - ``multi``
     - loss of lock while datagram 1 of a list is on the wire: it finishes
       whole, the datagrams sent are the first ones of the list, the next
       frame after lock is exact
   * - ``reset_pix``
     - ``reset_pix``
     - ``multi``
     - PIX_RESET for 50 us in active video: CAM_VALID low with no loss of
       lock counted, the abandoned frame neither sent nor counted, FV in the
       first pixel clock after the reset ends accepted and exact
   * - ``reset_tx``
     - ``reset_tx``
     - ``multi``
     - TX_RESET while datagram 1 is on the wire and across the next frame
       end, a status request with the release, the IPv4 identification back
       at 0, the next frame exact with flag 5, DROPPED_RECORDS exact
   * - ``link_down``
     - ``link_down``
     - ``multi``
     - link down across a frame end, then 100 Mb/s across another, each
       followed by an exact frame with flag 5, LINK_UP, LINK_SPEED,
       FULL_DUPLEX, LINK_CHANGE, DROPPED_RECORDS
   * - ``reset_rx``
     - ``reset_rx``
     - ``multi``
     - RX_RESET in the middle of a received frame during object traffic:
       LINK_UP low and LINK_CHANGE, the frame in the first receive clock after
       the reset neither counted nor answered, the frames after it counted
       and answered
   * - ``reset_ctl``
     - ``reset_ctl``
     - ``multi``
     - RESET_N in active video: PHY_RST_N low, a read during the reset
       returns zero, the access in the first ctl clock after the reset works,
       every register at its reset value, frames numbered again from 1 and
       the IPv4 identification from 0
   * - ``spi``
     - ``spi``
     - none
     - reset values, 100 back-to-back write and read pairs at 25 MHz with
       80 ns between transfers, field widths, cut and overlong transfers,
       the column table refusing writes while it is cleared after reset and
       while ENABLE is 1, transfers inside a ctl reset, a ctl reset inside a
       transfer
   * - ``arp_skew_1000``, ``arp_skew_2600``
     - ``arp``
     - ``multi``
     - ARP requests answered and others not, bad FCS counted, UDP frames
       counted, new addresses and ports applied, all during object traffic
   * - ``status_irq``
     - ``status_irq``
     - ``multi``
     - IRQ_N against IRQ_ENABLE and RW1C clearing, PHY_INT, LAMP_STATUS,
       status datagram against the registers, a host MDIO command waiting
       with BUSY set before PHY_READY, COLTAB_REJECT
   * - ``raw_window``
     - ``raw_window``
     - ``multi``
     - a raw window inside the frame, RAW_ARM ignored while busy, a window
       clipped at the frame edge, each against the model

The tests that would otherwise need tens of milliseconds set FRAME_TIMEOUT
to 500 us and STATUS_PERIOD to 100 us (``lock_loss``) or 150 us
(``frame_timeout``). HEARTBEAT_TIMEOUT keeps its reset value of 10 us.

Label recycling
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Test
     - Sequence
     - Case
     - What it shows
   * - ``rc_capacity``, ``rc_right_edge``, ``rc_boundary``,
       ``rc_overflow``, ``rc_reuse``, ``rc_few_live``, ``rc_dense``
     - ``frames``
     - same name
     - every list exact against the model and the reference while labels
       are given again, as in the scene tests
   * - ``rc_late``
     - ``collector_late``
     - ``rc_starved``
     - the frame run free and on time, then the same frame with the halo
       gate held from camera row 2 to row 50, so the counter is spent, the
       free list is empty and the sets of stamp 4 are uncollected when the
       cores of row 41 need labels: that frame late from row 41 and
       withheld with flag 6 and no records, LATE_FRAMES 1 and IRQ_STATUS
       bit 11 set, the quiet frame after it on time and exact
   * - ``rc_candidates_held``
     - ``candidates_held``
     - ``rc_combs``
     - the frame run free, then the same frame with the halo gate held from
       camera row 2 to row 35, at least 4 rows past the release row of the
       first comb in a frame of 4 labels: every frame on time and exact, no
       candidate refused by the input queue, LATE_FRAMES 0
   * - ``rc_held_reuse``
     - ``collector_held``
     - ``rc_starved``
     - the frame with the halo gate held from camera row 32 to row 62, so
       the sets of stamp 24 stay uncollected at least 12 rows past their
       release row while the cores of rows 41 and 51 take 1,200 labels from
       the free list: on time and exact, LATE_FRAMES 0
   * - ``rc_held_long``
     - ``collector_held``
     - ``held_bands``
     - the frame with the halo gate held from camera row 2 to row 62, so
       sets stay uncollected at least 30 rows past their release row in a
       frame that never spends the counter: on time and exact, no label
       taken from the free list, LATE_FRAMES 0
   * - ``rc_fold_reset_pix``
     - ``fold_reset_pix``
     - ``rc_rake``
     - PIX_RESET once 20 members of the 900-label set have been collected:
       the frame abandoned with no list, CAM_VALID low, the two frames
       after the release exact
   * - ``rc_fold_lock_loss``
     - ``fold_lock_loss``
     - ``rc_rake``
     - loss of lock at the same point: CAM_VALID low within 0.1 us, the
       pixel reset released within 0.37 us of the camera's return, the next
       frames exact, LOCK_LOSSES 1, STATUS_PERIOD 100 us
   * - ``rc_pairs``
     - ``pair_depth``
     - ``rc_tournament``
     - deep merges by rank and a full-width rake with no pair queue
       overflow, lists exact, the queue monitor's peak depth and longest
       busy stretch per frame
   * - ``rc_pair_overflow``
     - ``pair_overflow``
     - ``rc_bricks``
     - the merge engine held from camera row 2 for 24 rows, so the pair
       queue fills on the first course of the second wall: the frame
       withheld with flag 2 and counted in WITHHELD_FRAMES, the next frame
       sent without flag 2
   * - ``rc_queue_overflow``
     - ``queue_overflow``
     - ``rc_bank_flood``
     - a halo lane queue overflowing on a legal frame with no pair queue
       overflow: the frame withheld with flag 2, the next frame sent
       without it
   * - ``rc_comb_rows``, ``rc_staircases``, ``rc_bursts``
     - ``candidate_bound``
     - same name
     - frames that repeat candidates of one label (combs, staircases) or
       hold as many pending candidates as the bound allows (bursts), each
       list exact and sent without flag 2 or 6. A withheld frame or either
       flag fails the test.
   * - ``rc_stranded``
     - ``stranded``
     - ``rc_stranded``
     - the first frame flags label overflow, sends no record, gives 2,046
       labels and counts 2 tainted and no untainted objects, and its sweep
       collects 2 tainted sets of 2,046 labels. The second gives 2,146
       labels with no overflow and sweeps nothing.
   * - ``fishbone_late``
     - ``shortest_rows``
     - ``fishbone``
     - the frame twice at 16 idle clocks a row, whose 15 sets of 11 labels
       end on one row and are collected after their release row in a frame
       of 165 labels: both frames on time and exact with flags 0x01,
       LATE_FRAMES and WITHHELD_FRAMES 0

The test ``rc_candidates_full``, which forced a full candidate queue, was
removed with the cause it covered, because the candidate list cannot be
full. The bound is checked by the collector's own assertions and the
pending-candidates checker, and flag 6 stays covered by ``rc_late``. Its comb
frames remain as ``rc_candidates_held``.

The ``collector_late``, ``candidates_held`` and ``collector_held`` sequences
hold ``u_labeler.halo_rows_done`` at zero and ``u_labeler.halo_all_done``
low, and ``rc_pair_overflow`` holds ``u_labeler.engine_enable`` low, for a
span of camera rows, because no legal frame in the suite makes the
collector late or overflows the pair queue. The forces stand in for a collector starved past
its release row and for a drain slower than the pairs arrive. The labeler is
five rows behind the camera, so camera row 50 is label row 45.
``rc_candidates_held``, ``rc_held_reuse`` and ``rc_held_long`` compare the
collector's oldest unfinished release row (``oldest_valid``, ``oldest_due``)
with its ``row_now`` and count the labeler's ``free_pop``, and fail when the
hold does not keep a set past its release row for the rows that they state.
A hold makes a frame late only when a run finds neither a counter label nor
a free one while a due set is uncollected, as the specification states, so
``rc_late`` holds the gate until after row 41 and also requires the late
flag to rise in that row.

Amber class
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Test
     - Sequence
     - Case
     - What it shows
   * - ``amber_kinds``, ``a2_halos``, ``a2_zero``, ``signals``, ``sodium``
     - ``frames``
     - same name
     - every list exact against the model and the reference, with the
       class, the low-confidence flag and the amber moment of each record
   * - ``amber_fit_steps``
     - ``fit_steps``
     - ``amber_window``
     - the frame sent with the moved window, then with FIT_THRESHOLD 0 and
       256 written between lists and read back, each list exact against the
       model on the registers of that point of the test
   * - ``a3_sets``
     - ``candidate_bound``
     - ``a3_sets``
     - the list exact and sent without flag 2 or 6, truncation counts in
       header bytes 16 to 21 for all three classes, and one-label sets
       handed to the fold exactly 4 clocks apart in a run of at least 256
       and never closer

Link, losses and control
~~~~~~~~~~~~~~~~~~~~~~~~

The polled link tests spend their first 15.2 ms in the PHY reset, the PHY
ready time and the first poll, so they run with time-outs of 26 to 36 ms of
simulated time. The loss, refusal and column table tests take the link from
the in-band status with the poll stopped (LINK_CONTROL 0x201), so the poll
adds nothing to LINK_DOWNS. Most tests here end by reading LATE_FRAMES,
DROPPED_DATAGRAMS, RAW_DROPPED, ARP_DROPPED and LINK_DOWNS.

.. list-table::
   :header-rows: 1

   * - Test
     - Sequence
     - Case
     - What it shows
   * - ``poll_link_up``
     - ``poll_link_up``
     - ``multi``
     - the link up from the first poll after the PHY is ready, one PHY reset
       pulse, PHY_LINK, every poll reading registers 1, 1, 0, 4, 5, 9 and 10
       back to back and starting LINK_POLL_PERIOD after the previous one, a
       host MDIO command between poll frames, a link flap between two polls
       that keeps LINK_UP high and counts one LINK_DOWNS, the poll stopped
       with no MDIO frame for 2.5 ms and its results kept, then restarted
   * - ``poll_link_down``
     - ``poll_link_down``
     - ``multi``
     - the link failing at the PHY just after a poll: the list of that frame
       lost on the wire without a count, LINK_UP low within one poll
       period, 13 MDIO frames and 10 us, the next frame's records dropped
       and counted, a status request counted in DROPPED_DATAGRAMS with no
       datagram, the frame after the link returns exact with flag 5
   * - ``poll_link_100``
     - ``poll_link_100``
     - ``multi``
     - 100 Mb/s and back, then half duplex and back, each seen by the poll:
       frames on the unusable link dropped and counted, each renegotiation in
       LINK_DOWNS, an ARP request on the half-duplex link neither counted
       nor answered and answered once the link is usable
   * - ``phy_reset``
     - ``phy_reset``
     - none
     - PHY_RST_N low at power-up and rising 10 ms after the ctl reset ends,
       no MDC edge before the 5 ms ready time and the first frame at it,
       STATUS.PHY_READY, a host MDIO command written during the PHY reset
       that waits and completes, the link up after the first poll, all
       again after a second ctl reset, two reset pulses in all
   * - ``mdio_host``
     - ``mdio_host``
     - ``multi``
     - once the PHY is ready, a host MDIO write, its read back, a read of
       register 2 and a read of an absent PHY returning all ones
   * - ``loss_pix_reset``
     - ``loss_pix_reset``
     - ``multi``
     - PIX_RESET while datagram 1 is on the wire: datagrams 0 and 1 whole,
       the committed datagrams behind them in DROPPED_DATAGRAMS and their
       records in DROPPED_RECORDS, records not yet written not counted
   * - ``loss_commit_reset``
     - ``loss_commit_reset``
     - ``multi``
     - ten PIX_RESET pulses swept from 3 pixel clocks before to 2.4 after
       the commit of datagram 1: each time DROPPED_DATAGRAMS grows by the
       commits at the buffer's write port less the datagrams sent, and
       DROPPED_RECORDS by their records, with at least one reset within
       three pixel clocks after a commit
   * - ``loss_tx_reset``
     - ``loss_tx_reset``
     - ``multi``
     - TX_RESET while datagram 1 is on the wire: that datagram cut, the ones
       behind it dropped and counted, a status request in the reset counted
       as a dropped datagram, the IPv4 identification back at 0
   * - ``loss_arp``
     - ``loss_arp``
     - ``multi``
     - eight ARP requests while datagram 0 is on the wire, four answered
       and four counted in ARP_DROPPED, then two waiting requests dropped
       and counted when the link fails, and the status datagram's counter
       words against the registers
   * - ``loss_raw``
     - ``loss_raw``
     - ``multi``
     - a raw window given up by a pixel reset while armed and one dropped
       with the link down, each in RAW_DROPPED, then a window sent whole
       against the model
   * - ``raw_refuse``
     - ``raw_refuse``
     - ``multi``
     - RAW_WIDTH times RAW_HEIGHT at 2,048 groups accepted and one past it
       refused from either register with IRQ_STATUS.RAW_REFUSED and the
       register unchanged, then a window of the full frame width and 32 rows
       sent in 12 datagrams
   * - ``coltab_busy``
     - ``coltab_busy``
     - ``multi``
     - a COLUMN_OFFSET write with ENABLE cleared and an accepted frame in the
       pipeline refused with COLTAB_REJECT and that frame processed with the
       old table, the write taken once STATUS.PIPE_BUSY reads low, and a
       pixel reset ending the busy time (design review D7)

Release and smoke
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Test
     - Sequence
     - Case
     - What it shows
   * - ``full_frame``
     - ``full_frame``
     - ``full``
     - 3840 x 2160 in the 4400 x 2250 timing, the list exact against the
       model and the reference, the list latency
   * - ``full_capacity``
     - ``full_frame``
     - ``full_capacity``
     - the same for a full-size frame that gives more than 2,046 labels
   * - ``netlist_smoke``
     - ``smoke``
     - ``multi``
     - one frame through the synthesized netlist, its list exact and
       FRAME_COUNT 1

Pass criteria
-------------

A test passes when all of the following hold. A missing case file, a model
error, a simulator crash or non-zero exit, an unparsed log line, a
simulation time-out and a wall-clock time-out each fail it.

* The simulation reaches its end with no ``error:`` line from the
  sequence, the models or the checkers.
* Every frame that the sequence declares is checked by the state that the
  specification gives it. An exact frame's datagrams equal, byte for byte,
  the lines of ``expect.txt`` when the frame is the case frame with the same
  index and frame number, and otherwise the model run with the frame number,
  flag 5 and register values of that point of the test. A bad frame is
  compared with the model run on the frame zeroed from the first violation
  with the geometry flag. A cut list must be the first datagrams of the
  expected list, whole. A frame without a list must send none.
* A ``queue_drop`` or ``collector_late`` note logged between a frame's
  expectation and the next one withholds that frame. The model then runs
  with the queue overflow or the collector-late flag, so the frame must send
  its header datagram alone, and it is not compared with ``expect.txt`` or
  the reference.
* The records of every other exact list also match the two-pass reference
  labeling (``tests/reference``).
* ``regs.txt`` writes every frame register of the register map, AMBER_WINDOW
  and FIT_THRESHOLD included, and every logged register write lands in a
  field that the model has.
* No object list or raw window datagram arrives for a frame the test does
  not expect.
* DROPPED_RECORDS equals the records of the lists that the MAC could not
  take, and OVERFLOW_FRAMES the frames with label or queue overflow. A
  collector-late frame is not an overflowed frame. A cut list or a frame
  without a list whose drops the test leaves open suspends the check of
  OVERFLOW_FRAMES, and of a zero DROPPED_RECORDS, until the next ctl reset.
* Every status datagram has 80 bytes, version 1, index 0, zero bytes 76 to
  79 and a frame number equal to its FRAME_COUNT word. A status datagram
  with the new CAM_VALID follows every change of CAM_VALID outside a ctl
  reset within 200 us. The datagram requested in ``status_irq`` equals the
  registers read right after it. In the tests that set STATUS_PERIOD, at
  least three status datagrams arrive while the camera is invalid, spaced
  STATUS_PERIOD apart within 5%.
* The latency from the last active line to the end of the frame's last
  datagram, plus the 1 us of PHY transmit latency assumed in the budget, is
  at most the 1.0 ms of the requirements.

The runner prints one line per test and the closing line
``N passed, N failed``, and exits non-zero when a test failed.

Decisions where the specification is silent
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
   * - frame abandoned by PIX_RESET, loss of lock or ctl reset in active video
     - counted as accepted, no datagram, later frames keep counting
   * - records of datagrams that a loss of lock drops from the packet buffer
     - DROPPED_RECORDS not checked, because which datagrams were already
       committed is not visible at the pins
   * - status datagram TX_DATAGRAMS word
     - the register value or one less, depending on whether the datagram
       counts itself
   * - ctl reset asserted and released inside an SPI transfer
     - SCRATCH holds either its reset value or the value written, never
       another one
   * - geometry error in the middle of a line
     - the frame is zeroed from the violating row on, so the cases keep the
       rows near a violation free of lamps
   * - first access to the transmit domain after TX_RESET
     - the transmit domain has no input pin, so it is a status request
       written back to back with the release, 2.3 us later, past the
       32 transmit clocks without datagrams
   * - datagrams lost at the PHY because the link failed before a poll saw it
     - counted in TX_DATAGRAMS, since the image sent them, and in no loss
       counter

Halo attribution unit testbench
-------------------------------

``tests/unit/halo_offset`` checks ``halo_attr`` alone at the ends of the
offset range between the label stream and the R and C stream (design review
D8). ``make_frame.py`` builds a frame of 640 groups by 16 rows with the model,
with labels, R, C and the red flag drawn per pixel so that a pixel paired
with the wrong group or row changes the sums, and one object turned into an
overflow run. ``tb_halo_offset.sv`` streams two such frames with the label
stream on a fixed schedule and R and C leading it by the offset. The
Makefile runs offsets 0, 17 and 511 with 140 blanking clocks, 0 and 511 with
16, and -1 and 512 outside the range.

``check.py`` passes a run inside the range when every lane's updates equal
the model's coalesced updates, ``halo_done`` pulses once per frame after the
last update, and ``halo_row_end`` marks every row once, after the row's
updates and before those of the next row. Runs with the same blanking must
give the same updates in the same clocks. A run outside the range must
differ from the model, or the test could not see a wrong pairing. The unit
testbench is run with ``make -C tests/unit/halo_offset run``, which ``make
test`` calls.

Running
-------

.. code-block:: sh

   make -C tests/tb run             # ci suite
   make -C tests/tb full            # release runs
   cd build/tb && python3 ../../tests/tb/run_tests.py --sim sim/Vtb_top \
       --cases cases --out run --only rc_late
   make -C tests/unit/halo_offset run

Outputs go to ``build/tb``: the simulator in ``sim``, case folders in
``cases``, one folder per test in ``run`` with ``events.txt``,
``datagrams.txt``, ``sim.log`` and ``result.json``. ``make full`` runs the
four release targets side by side and goes on when one fails.

.. list-table:: Release targets
   :header-rows: 1

   * - Target
     - Run
     - Passes when
   * - ``full-frame``
     - the release suite, ``full`` and ``full_capacity``
     - each list matches the model and the reference
   * - ``coverage``
     - the ci suite on a build with ``--coverage-line``
     - RTL line coverage is at least 90%
   * - ``netlist-smoke``
     - the smoke suite through ``build/synth/fritillary_top.json``
       written as Verilog, with the Yosys cell library and ``ecp5_cells.sv``
     - the list matches the model and FRAME_COUNT is 1
   * - ``xprop``
     - RTL converted by Yosys (``proc``), one small frame, an MDIO read and a
       status datagram in Icarus
     - no control output (CAM_VALID, IRQ_N, LIST_STROBE, PHY_RST_N, PHY_MDC,
       RGMII_TX_CTL, and SPI_MISO while SPI_CS_N is low) is unknown from
       5 us after RESET_N rises

Results
-------

The recorded runs (run record Release simulations) were made on the RTL
before label recycling and PHY management, with a CI suite of 29 tests,
which all passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - full-size frame, crowd scene
     - matches the model and the reference, 512 records in 24 datagrams,
       list 417.5 us after the last active line, 1,726 s for 32.6 ms
       simulated, 1.0 GB peak
   * - line coverage over the 29 CI tests
     - 97.0%, 2,631 of 2,713 lines
   * - four-state run in Icarus
     - no unknown control output in 170,195 samples
   * - netlist smoke test
     - passes after a fix to the DP16KD simulation model

No run record yet covers the current suites, that is, the 54 CI tests, the
``full_capacity`` frame, coverage, the netlist smoke test and the four-state
run on the current RTL, or the halo attribution unit testbench.
``tb_xprop.sv`` writes its MDIO command within the first millisecond after
reset, well inside the 15 ms for which the current RTL holds management
frames back, so MDC and MDIO would stay idle in that run.

Evaluation order
----------------

Every cell model takes its clock straight from the pin. The DP16KD model once
clocked its ports through a continuous assignment that applied the CLKAMUX
and CLKBMUX inversion. The normal Verilator build folds that assignment into
the pin. The ``--coverage-line`` build counts its branch and keeps the clock
as a signal of its own, so the RAM was evaluated out of step with the logic
that drives it. In that build ``heartbeat`` received the second word of its
first datagram twice, in place of the third, while the normal build passed.
The ports now apply the inversion inside their processes. The PLL model
updates its measured reference period with a nonblocking assignment, because
its output process reads the period at the same instants.
``make order-check`` runs ``heartbeat``, ``raw_window`` and ``arp_skew_1000``
on the coverage build in CI, and ``coverage`` refuses its figure when any of
its runs fails.

Limits
------

The I/O cell models have no delay, so the tests check function across the
RGMII and camera interfaces, never their timing, which the interface budgets
cover. The PLL model locks after 32 reference cycles. The DP16KD model covers
the synchronous and asynchronous reset modes, chip select decoding and the
three write modes, but no pin inversion other than the clocks. The
MULT18X18D model is combinational and stops the run when a register option
is set. Per-pixel labels are not compared, as the model documentation
explains. The monitors and the sequences that force or read internal
signals need the RTL, so the netlist build runs only the smoke test.
