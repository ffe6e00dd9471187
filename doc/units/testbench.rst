Top-level testbench
===================

The testbench drives every pin of ``fritillary_top`` from models of the
board around it and checks what comes back against the bit-exact model, the
two-pass reference labeling and the interface specification. One Verilator
build serves every test. A Python runner starts the tests in parallel, and
after each simulation a Python check compares the logged datagrams and
register reads with the model. The tests use short frames set through
ACTIVE_WIDTH and ACTIVE_HEIGHT. The release runs add a full-size frame, line
coverage, a smoke test of the synthesized netlist and a four-state run in
Icarus.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb_top.sv``
     - pins, the design, the models, the 25 MHz oscillator, register
       access and logging, frame scheduling, pin monitors
   * - ``tb_tests.svh``
     - one sequence per test, each in its own process
   * - ``cam_model.sv``
     - deserializer: pixel clock, CAM_D, CAM_FV, CAM_LV, CAM_LOCK
   * - ``spi_host.sv``
     - host microcontroller on the SPI port
   * - ``phy_model.sv``
     - RGMII-ID PHY with its link partner, and MDIO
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
     - test list, parallel runner, summary
   * - ``line_coverage.py``
     - RTL line coverage from the merged Verilator coverage
   * - ``lint_stubs.vlt``
     - port stub of EHXPLLL and lint waivers for the top-level lint

The simulation runs with a 1 ps time step. The sequences write a log of
events (``events.txt``) and the PHY model writes every received frame
(``datagrams.txt``) into the test's output folder. Register writes, register
reads, frame starts, expectations, CAM_VALID edges and list latencies are
all logged with their time, so the check needs nothing else from the
simulation.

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
Between frames the sequence waits for the previous list, so a frame never
arrives before capture is armed unless the test wants that.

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
* no frame started more than 2 us after the link went down or left
  1000 Mb/s;
* Ethernet addresses, IPv4 version, header length, DSCP, total length,
  header checksum, DF with no fragment offset, TTL 64, protocol UDP,
  addresses, and an identification that counts up by one from datagram to
  datagram;
* UDP ports, length, zero checksum, payload version;
* ARP replies: reply operation, sender LOCAL_MAC and LOCAL_IP, target the
  requester.

The receive side sends in-band status between frames (link, speed, duplex,
each switchable), frames with preamble, SFD and FCS, and 12 idle cycles after
each. Data changes ``rx_skew_ps`` ahead of each RXC edge, and the tests run at
1.0 ns and 2.6 ns, both ends of the assumed RGMII-ID delay range. The frames
are ARP requests, ARP requests with an inverted FCS, and UDP datagrams to
the image. The MDIO model answers clause 22 reads and writes at PHY address
1. Other addresses read all ones through the pull-up.

Checkers in the RTL
-------------------

``tb_monitors.sv`` binds three checkers into the design. Each prints
``error:`` on a violation, which fails the test.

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
       within four clocks, and the check requires the list of that frame to
       be withheld with the queue overflow flag
   * - cleared records
     - ``accum_rmw``
     - when the frame-start sweep ends, every record that no update reached
       since the sweep began reads as the cleared state
       (``CORE_CLEARED``, halo zero)

The record checker also counts updates to one address at distances of one,
two and three clocks. The ``r12_lanes`` test requires every distance to
occur in the halo pipelines.

Cases
-----

``tb_cases.py`` builds the frames and register settings of each case, and
``python3 -m lampmodel.tbcase`` writes the case folder from them. Directed
cases paint flat saturated blocks with clear-site corners and halo rings,
with the gradient gain at 0 and the core threshold at 3000, and each checks
with the model that it shows what it was built for.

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
       from reset, 501 column offsets, MAX_RECORDS 5
   * - ``crowd``
     - 128 x 96
     - 1
     - 518 objects, truncated to 512 with the band pair first
   * - ``r6_band``
     - 128 x 96
     - 1
     - 600 sources, a headlamp pair in the priority band at labels 561 and 562
   * - ``overflow``
     - 128 x 72
     - 2
     - 2,196 cores of 3x3 on a 4-pixel pitch and a U that joins an early label
       with an overflow run, so one object is tainted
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
     - 358 small cores at pitches of 5 to 11 pixels over continuous halo
       strips
   * - ``multi``
     - 64 x 48
     - 6
     - crowd crops of 44 to 53 objects, two or three datagrams each
   * - ``geometry``
     - 64 x 48
     - 7
     - lamps only above row 20
   * - ``full``
     - 960 x 2160
     - 1
     - crowd scene, 600 objects, 512 records in 24 datagrams

Tests
-----

Every test starts with RESET_N low for 2 us, reads ID and VERSION in the
first access after ctl leaves reset, writes ``regs.txt`` and any test
settings, and sends the first frame 150 us after RESET_N rises. Column
offsets are written from 80 us after RESET_N rises, because the column table
refuses writes for the 76.8 us it is cleared.

.. list-table::
   :header-rows: 1

   * - Test
     - Case
     - What it shows
   * - ``pairs``, ``bloom``, ``u_merge``, ``distant``, ``crowd``,
       ``r6_band``, ``overflow``, ``r1_halo``, ``r2_bloom_u``,
       ``r11_edges``, ``r12_lanes``, ``traffic_regs``
     - same name
     - every frame's list exact, CAM_VALID rising once after the first list,
       one LIST_STROBE pulse per list, STATUS, IRQ_STATUS and every counter
   * - ``stalls``
     - ``multi``
     - lists exact with line blanking of 16 to 300 clocks, frame gaps of 2 to
       150 us and one pixel clock pause of 0.5 to 6 us per frame, CAM_VALID
       never falling
   * - ``geometry``
     - ``geometry``
     - a short line, a long line and an extra line each give the header alone
       with the geometry flag, are counted, and the frames between are exact
   * - ``fv_early``
     - ``multi``
     - FV falling after 30 rows flags and counts the frame, FV rising 15 us
       later is skipped and counted, the next frame is exact
   * - ``lock_loss``
     - ``multi``
     - loss of lock in active video: CAM_VALID low within 0.1 us, IRQ_N,
       status datagrams every STATUS_PERIOD, the pixel reset released within
       0.37 us of the camera's return, LOCK back 20 us before FV with that
       frame's list sent and CAM_VALID rising after it, LOCK_LOSSES
   * - ``heartbeat``
     - ``multi``
     - pixel clock stopped with CAM_LOCK high: CAM_VALID low 10 to 11.1 us
       later, release and recovery as above
   * - ``frame_timeout``
     - ``multi``
     - no frame for longer than FRAME_TIMEOUT: CAM_VALID low at most 1.5 us
       after the timeout, status datagrams at STATUS_PERIOD, recovery
   * - ``lock_during_datagram``
     - ``multi``
     - loss of lock while datagram 1 of a list is on the wire: it finishes
       whole, the datagrams sent are the first ones of the list, the next
       frame after lock is exact
   * - ``reset_pix``
     - ``multi``
     - PIX_RESET for 50 us in active video: CAM_VALID low with no loss of
       lock counted, the abandoned frame neither sent nor counted, FV in the
       first pixel clock after the reset ends accepted and exact
   * - ``reset_tx``
     - ``multi``
     - TX_RESET while datagram 1 is on the wire and across the next frame
       end, a status request with the release, the IPv4 identification back
       at 0, the next frame exact with flag 5, DROPPED_RECORDS exact
   * - ``link_down``
     - ``multi``
     - link down across a frame end, then 100 Mb/s across another, each
       followed by an exact frame with flag 5, LINK_UP, LINK_SPEED,
       FULL_DUPLEX, LINK_CHANGE, DROPPED_RECORDS
   * - ``reset_rx``
     - ``multi``
     - RX_RESET in the middle of a received frame during object traffic:
       LINK_UP low and LINK_CHANGE, the frame in the first receive clock after
       the reset neither counted nor answered, the frames after it counted
       and answered
   * - ``reset_ctl``
     - ``multi``
     - RESET_N in active video: PHY_RST_N low, a read during the reset
       returns zero, the access in the first ctl clock after the reset works,
       every register at its reset value, frames numbered again from 1 and
       the IPv4 identification from 0
   * - ``spi``
     - none
     - reset values, 100 back-to-back write and read pairs at 25 MHz with
       80 ns between transfers, field widths, cut and overlong transfers,
       the column table refusing writes while it is cleared after reset and
       while ENABLE is 1, transfers inside a ctl reset, a ctl reset inside a
       transfer
   * - ``arp_skew_1000``, ``arp_skew_2600``
     - ``multi``
     - ARP requests answered and others not, bad FCS counted, UDP frames
       counted, new addresses and ports applied, all during object traffic
   * - ``status_irq``
     - ``multi``
     - IRQ_N against IRQ_ENABLE and RW1C clearing, PHY_INT, LAMP_STATUS,
       status datagram against the registers, MDIO write and read, read of
       an absent PHY, COLTAB_REJECT
   * - ``raw_window``
     - ``multi``
     - a raw window inside the frame, RAW_ARM ignored while busy, a window
       clipped at the frame edge, each against the model

The tests that would otherwise need tens of milliseconds set FRAME_TIMEOUT
to 500 us and STATUS_PERIOD to 100 us (``lock_loss``) or 150 us
(``frame_timeout``). HEARTBEAT_TIMEOUT keeps its reset value of 10 us.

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
* The records of every exact list also match the two-pass reference
  labeling (``tests/reference``).
* No object list or raw window datagram arrives for a frame the test does
  not expect.
* DROPPED_RECORDS equals the records of the lists that the MAC could not
  take, and OVERFLOW_FRAMES the frames with label or queue overflow.
* Every status datagram has 64 bytes, index 0, zero bytes 56 to 63 and a
  frame number equal to its FRAME_COUNT word. A status datagram with the new
  CAM_VALID follows every change of CAM_VALID outside a ctl reset. The
  datagram requested in ``status_irq`` equals the registers read right after
  it.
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

Running
-------

.. code-block:: sh

   make -C tests/tb run             # ci tests
   make -C tests/tb full            # release runs
   cd build/tb && python3 ../../tests/tb/run_tests.py --sim sim/Vtb_top \
       --cases cases --out run --only lock_loss

Outputs go to ``build/tb``: the simulator in ``sim``, case folders in
``cases``, one folder per test in ``run`` with ``events.txt``,
``datagrams.txt``, ``sim.log`` and ``result.json``.

.. list-table:: Release targets
   :header-rows: 1

   * - Target
     - Run
     - Passes when
   * - ``full-frame``
     - the ``full`` case, 3840 x 2160 in the 4400 x 2250 timing
     - the list matches the model and the reference
   * - ``coverage``
     - the ci tests on a build with ``--coverage-line``
     - RTL line coverage is at least 90%
   * - ``netlist-smoke``
     - one ``multi`` frame through ``build/synth/fritillary_top.json``
       written as Verilog, with the Yosys cell library and ``ecp5_cells.sv``
     - the list matches the model and FRAME_COUNT is 1
   * - ``xprop``
     - RTL converted by Yosys (``proc``), one small frame, an MDIO read and a
       status datagram in Icarus
     - no control output (CAM_VALID, IRQ_N, LIST_STROBE, PHY_RST_N, PHY_MDC,
       RGMII_TX_CTL, and SPI_MISO while SPI_CS_N is low) is unknown from
       5 us after RESET_N rises

Measured run times
------------------

Measured on the development machine (15 cores).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Verilator build of the testbench
     - 52 s
   * - case generation, 14 cases
     - 10 s
   * - ``make -C tests/tb run``: 29 ci tests on 15 jobs, build included
     - 4 min 11 s
   * - simulation speed, short frames
     - 19 to 29 us of simulated time per second
   * - ``full-frame``: 32.6 ms simulated
     - 1,726 s, 1.0 GB peak memory
   * - Verilator build of the netlist
     - 6 min 52 s
   * - four-state run in Icarus
     - 108 s including the Yosys conversion

The full-size frame (crowd scene, 600 objects, 512 records in 24 datagrams)
matched the model and the reference. Its list ended 416.5 us after the last
active line, 417.5 us with the assumed PHY latency, against the 1.0 ms limit.

Line coverage of the RTL over the ci tests is 97.0% (2,631 of 2,713 lines).
The four-state run found no unknown control output in 170,195 samples. The
netlist smoke test fails: on a netlist of the current RTL made with
``flow/synth.tcl``, the first frame's header reports 23 labels and no object
where the model has 72 labels and 48 objects. Logged per pixel clock against
the RTL run, ``cond_pix`` agrees and ``rc_r`` and ``rc_c`` differ from the
first group that red-plane reconstruction emits. The same module synthesized
alone matches its RTL on random frames with the cell models here, and the
DP16KD model matches the Yosys mapping of 36, 18, 9 and 4-bit memories, so the
cause is not located yet.

Limits
------

The I/O cell models have no delay, so the tests check function across the
RGMII and camera interfaces, never their timing, which the interface budgets
cover. The PLL model locks after 32 reference cycles. The DP16KD model covers
the synchronous and asynchronous reset modes, chip select decoding and the
three write modes, but no pin inversion other than the clocks. The
MULT18X18D model is combinational and stops the run when a register option
is set. Per-pixel labels are not compared, as the model documentation
explains.
