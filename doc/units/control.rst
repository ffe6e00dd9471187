Control unit
============

The control unit (``ctl_top``) runs in the 50 MHz ctl domain. It holds the SPI
slave, the register file, the frame configuration crossing into the pixel
domain, the column table write port, the event synchronizers and counters,
the camera health monitor, the status datagram request, the interrupt, the
PHY reset and link poll with the MDIO master, and the reset block. The top level (``fritillary_top``) adds the
PLL, the camera input registers and the tristate pins, and connects the
pixel path and ``eth_path``.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Function
   * - ``clock_reset``
     - reset of every domain, asserted asynchronously and released in its
       own clock by ``reset_sync``
   * - ``spi_slave``
     - SPI frame in the sck domain, request toggle and read data hold
   * - ``regfile``
     - registers, counters, IRQ_STATUS, read multiplexer
   * - ``ctl_coltab``
     - column table write port, its read-back copy and the clear after reset
   * - ``cfg_sync``
     - ``frame_cfg_t`` into the pixel domain, ENABLE and LOCK into pix
   * - ``ctl_events``
     - pixel-domain events into ctl
   * - ``health``
     - heartbeat, loss of lock, CAM_VALID, pixel domain hold
   * - ``ctl_status``
     - status datagram triggers and payload
   * - ``phy_link``
     - PHY reset timing, link poll, speed resolution, host and poll MDIO
       arbitration
   * - ``mdio_master``
     - clause 22 management frames

.. list-table:: ``ctl_top`` ports
   :header-rows: 1

   * - Group
     - Signals
   * - clocks and resets
     - ``clk_ctl``, ``clk_sck``, ``clk_pix``, ``clk_tx``, ``clk_rx``,
       ``reset_n`` (pin), ``pll_locked``, outputs ``rst_ctl``, ``rst_pix``,
       ``rst_pix_hard``, ``rst_tx``, ``rst_rx``
   * - host pins
     - ``spi_cs_n``, ``spi_mosi``, ``spi_miso`` with ``spi_miso_oe``,
       ``irq_n``, ``cam_valid``, ``list_strobe``, ``lamp_status[1:0]``
   * - camera and PHY pins
     - ``cam_lock``, ``phy_rst_n``, ``phy_int_n``, ``phy_mdc``,
       ``phy_mdio_out`` with ``phy_mdio_oe``, ``phy_mdio_in``
   * - pix
     - outputs ``cfg_next``, ``pix_enable``, ``pix_lock``; inputs
       ``ev_accepted``, ``ev_skipped``, ``ev_geometry``, ``ev_overflow``,
       ``ev_withheld``, ``ev_late``, ``ev_list_built``, ``ev_dropped``,
       ``dropped_count[9:0]``
   * - column table, ctl
     - ``coltab_we``, ``coltab_addr[11:0]``, ``coltab_data[8:0]``
   * - ethernet, ctl
     - the ctl ports of ``eth_path`` (Ethernet path document): addresses,
       ``raw_arm``, ``raw_busy``, ``status_req``, ``status_payload[639:0]``,
       ``status_ack``, the in-band status ``inband_up``,
       ``inband_speed[1:0]``, ``inband_duplex``, the output
       ``link_usable``, and the events ``ev_tx_datagram``, ``ev_rx_frame``,
       ``ev_rx_fcs_error``, ``ev_list_sent``, ``ev_buffer_dropped`` with
       ``buffer_dropped_records[4:0]``, ``ev_status_dropped``,
       ``ev_raw_dropped`` and ``arp_dropped[1:0]``

The parameters ``PHY_RESET_US`` (10,000) and ``PHY_READY_US`` (5,000) set
the PHY reset pulse and the wait before the first management frame. The top
level passes its own parameters of the same names, so a testbench can
shorten both. The image uses the defaults.

The top level instantiates two device cells by name, EHXPLLL and DELAYG.
Synthesis needs their declarations from the Yosys ECP5 cell library and
simulation needs behavioural models of them. The camera and MISO I/O
registers are ordinary flops marked ``syn_useioff``, which nextpnr packs
into the I/O cells. An out-of-context run of ``ctl_top`` has no I/O cells,
so it must remove that attribute before placement.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Rate
   * - ``clk_pix``
     - CAM_PCLK (H2, PCLKT6_0) to a primary clock, no PLL
     - 74.25 MHz
   * - ``clk_tx``
     - EHXPLLL CLKOP
     - 125 MHz
   * - ``clk_ctl``
     - EHXPLLL CLKOS
     - 50 MHz
   * - ``clk_rx``
     - RGMII_RXC (H25, PCLKT3_0) to a primary clock
     - 125 MHz
   * - ``clk_sck``
     - SPI_SCK through fabric routing to a global
     - up to 25 MHz

The PLL takes CLK25 on the lower-right PLL reference ball (W25). With
CLKI_DIV 1 the phase detector runs at 25 MHz. Feedback is taken from CLKOP
with CLKFB_DIV 5, so CLKOP is 125 MHz and, with CLKOP_DIV 4, the VCO runs at
500 MHz, inside the 400 to 800 MHz range of the ECP5 PLL. CLKOS_DIV 10 gives
50 MHz. Each CPHASE is its divider minus one, which is zero phase. The two
outputs are treated as asynchronous to each other like every other pair of
domains. nextpnr places the PLL at EHXPLL_LR, the PLL next to W25.

Resets
------

Every reset is active high, asserted asynchronously and released two clocks
after its cause ends, in its own clock. Each request into ``reset_sync`` is a
single ctl flop, so a combination of causes never glitches the asynchronous
input.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Asserted by
     - Also clears
   * - ``rst_ctl``
     - ctl
     - RESET_N low or the PLL not locked
     - every other reset below, PHY_RST_N low (and for 10 ms after)
   * - ``rst_pix``
     - pix
     - ``rst_ctl``, CONTROL.PIX_RESET, the health hold, the column table
       clear after ctl reset
     -
   * - ``rst_pix_hard``
     - pix
     - ``rst_ctl`` only
     - heartbeat divider, frame number, pending frame configuration, ENABLE
       and LOCK synchronizers, held dropped-record count
   * - ``rst_tx``
     - eth_tx
     - ``rst_ctl`` or CONTROL.TX_RESET
     -
   * - ``rst_rx``
     - eth_rx
     - ``rst_ctl`` or CONTROL.RX_RESET
     -

The sck domain has no reset of its own. SPI_CS_N high clears the bit counter
and the shift registers, and ``rst_ctl`` clears the request toggle, the
command and data hold registers, the transfer flag (``frame_ok``) and the
output shift register.

While ctl is in reset, all other domains are in reset, every SPI transfer has
no effect and a read returns zero, IRQ_N is high, CAM_VALID and LIST_STROBE
are low, PHY_RST_N is low, MDC is low and MDIO is released. PHY_RST_N stays
low for 10 ms after the ctl reset ends (see PHY management). The counters
restart at zero.

While only pix is in reset, ctl sees STATUS.PIX_IN_RESET set and no pixel
events. The frame configuration handshake and the heartbeat keep running
because they use ``rst_pix_hard``. A pixel-domain event lost to the reset is
never counted, because ``cdc_pulse`` re-aligns its receiver when the sender
leaves reset. While tx or rx is in reset, STATUS.TX_IN_RESET or
STATUS.RX_IN_RESET is set. The three STATUS bits are the resets themselves,
synchronized into ctl, so they stay set while a stopped clock holds its
domain in reset.

After ctl reset the column table is cleared (see below), so the pixel domain
stays in reset for at least 76.8 us even when the camera is present.

SPI frame and timing
--------------------

The frame is the one of the interface specification: mode 0, most
significant bit first, a 16-bit command, 32 data bits for a write, and for a
read 8 dummy bits then 32 data bits. The bit counter saturates at 63, so bits
past the 48th or 56th are ignored.

.. list-table:: sck-domain events, counted in rising SCK edges
   :header-rows: 1

   * - Edge
     - Action
   * - 1
     - ``frame_ok`` set; it stays clear if ``rst_ctl`` is asserted
   * - 16
     - command hold loaded; a read toggles the request
   * - 24, falling edge after it
     - read data hold copied into the output shift register; MISO carries
       bit 31
   * - 48
     - data hold loaded; a write toggles the request

A request is raised only when ``frame_ok`` is set. ``frame_ok`` is cleared
asynchronously by ``rst_ctl`` and set again only by the first SCK edge of a
transfer, so a transfer that overlaps a ctl reset in any way has no effect,
and the first transfer that starts after the reset works. A transfer cut
short by SPI_CS_N rising raises no write request because it never reaches
edge 48. A cut read has no side effect, since no register changes on a read.

On the ctl side the request toggle passes a two-flop synchronizer. When the
synchronized toggle changes, the command and data hold registers are
sampled, which have been stable since the SCK edge that moved the toggle.

Read data timing. At 25 MHz the read data hold must be stable at the falling
edge after SCK edge 24, which is 7.5 SCK periods (300 ns) after edge 16. The
ctl side needs at most:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - toggle from SCK edge 16 (SCK insertion and clock to output)
     - 5 ns
   * - synchronizer, including one clock lost to metastability
     - 60 ns
   * - request register and two clocks of register file read
     - 60 ns
   * - read data hold register
     - 20 ns
   * - total
     - 145 ns

The margin is 155 ns. The read data hold changes only when a read completes,
and the next read can complete no earlier than edge 16 of the next transfer,
so it is stable for the whole of the data phase.

The host figures, both assumed, are a CS_N high time of at least 80 ns and a
lead time of at least 20 ns from CS_N falling to the first SCK rise. CS_N
acts only on the bit counter and shift registers, so the high time only has
to be a clean reset pulse, and the 20 ns lead time covers the removal of the
CS_N clear (fabric route of a few nanoseconds) ahead of the first SCK edge,
which itself arrives after the global clock insertion. The hold registers of
one transfer are sampled by ctl within 85 ns of its last request edge, and
the next transfer cannot load them before its edge 16, which is at least
80 + 20 + 15 x 40 = 700 ns after the last edge of the previous transfer.
Back-to-back transfers at 25 MHz with the minimum high time therefore work.

MISO is driven whenever SPI_CS_N is low and is 0 outside the data phase. The
falling-edge launch leaves half an SCK period to the host's sampling edge:

.. list-table:: MISO at 25 MHz, from an SCK falling edge at the ball
   :header-rows: 1

   * - Step
     - Time
   * - SCK ball to the output register clock, fabric route and global
       (assumed)
     - 5.0 ns
   * - output register in the SPI_MISO cell, clock to output (assumed)
     - 0.5 ns
   * - LVCMOS33 output buffer at the default slew rate (assumed)
     - 5.0 ns
   * - board flight, both ways (assumed)
     - 1.0 ns
   * - host setup time (assumed)
     - 5.0 ns
   * - total against the 20 ns half period
     - 16.5 ns

The bit on the pin is a separate flop with ``syn_useioff``, which nextpnr
places in the output register of the SPI_MISO cell. The margin of 3.5 ns
rests on assumed figures. A fast slew rate on SPI_MISO would add about 2 ns.

Register bus and register file
------------------------------

A request from the SPI slave becomes a one-clock ``bus_write`` or
``bus_read`` in ctl. Reads take two clocks to ``bus_read_valid``. The
register file follows the register map of the interface specification. The
points that the map leaves open are decided as follows.

* Fields with a stated range are clamped on write: ACTIVE_WIDTH to 4..960,
  ACTIVE_HEIGHT to 8..2160, MAX_RECORDS to at most 512 and RAW_WIDTH to
  1..960. The clamped value reads back.
* A RAW_WIDTH write is checked after its clamp, and either write is checked
  against the other register as it stands, with the product compared to
  2,048. The product is registered, so the write lands two clocks after
  ``bus_write``, long before the next transfer can read it. A refused write
  changes nothing and pulses ``raw_refused`` into IRQ_STATUS.RAW_REFUSED. It
  still marks the frame configuration dirty, which only repeats the
  crossing.
* STATUS_PERIOD, HEARTBEAT_TIMEOUT and FRAME_TIMEOUT use all 32 bits.
* AMBER_WINDOW (0x02A) and FIT_THRESHOLD (0x02B) are frame registers like
  RED_THRESHOLD. Their 9-bit fields are taken as written and read back in the
  same bits. A lower amber threshold at or above the upper one is accepted and
  leaves the amber window empty.
* A write to MDIO_CMD while a host command is pending or running is
  ignored, fields included. MDIO_CMD reads back its fields with BUSY in
  bit 31, and STATUS.MDIO_BUSY is the same bit.
* CONTROL.RAW_ARM and CONTROL.STATUS_SEND give a one-clock pulse and read as
  zero.
* IRQ_STATUS.PHY_INT is set in every clock in which PHY_INT_N is low, so
  clearing it has no lasting effect until the PHY releases its interrupt.
* DROPPED_RECORDS adds ``dropped_count`` from the list builder and
  ``buffer_dropped_records`` from ``eth_path``, saturating like every
  counter. LOCK_LOSSES counts entries to the INVALID state of the health
  monitor.
* Each counter adds an increment of up to 11 bits in a clock, so events that
  meet in one clock are all counted. DROPPED_DATAGRAMS adds
  ``ev_buffer_dropped`` and ``ev_status_dropped``, and ARP_DROPPED adds the
  two-bit ``arp_dropped``.
* LINK_DOWNS adds one when STATUS.LINK_UP falls, and one when the poll
  reports a latched loss (``latched_loss``) while LINK_UP stays high.
* RECORDS_DROPPED is set by ``ev_dropped`` and by a buffer drop that held
  records. DATAGRAM_DROPPED is set by every buffer drop, status drop, raw
  window drop and ARP drop.

Column table. A write to COLUMN_OFFSET is passed to ``pixel_cond`` as
``coltab_we``, ``coltab_addr`` (address minus 0x1000) and ``coltab_data`` one
clock later, and is written into a read-back copy in ctl (two EBR). A read
returns the copy in bits 8:0, without sign extension. After ctl reset both
tables are cleared, one column per clock for 3840 clocks (76.8 us). During
the clear the pixel domain is held in reset, reads return zero and writes are
refused (ignored, COLTAB_REJECT set).

A host write is also refused while ``pipe_busy`` is high, so a frame in the
pipeline never sees the table change under it:

.. list-table:: ``pipe_busy``
   :header-rows: 1

   * - Term
     - High while
   * - ENABLE
     - CONTROL.ENABLE is 1
   * - guard
     - 50 ctl clocks (1 us) after ENABLE falls
   * - frame in flight
     - from ``ev_accepted`` in ctl until ``ev_list_built``, or until
       STATUS.PIX_IN_RESET, which has priority over both

The guard covers a frame that cam_capture accepted just before
``pix_enable`` fell: ENABLE reaches pix in two pixel clocks and the event
returns through ``cdc_pulse`` in three ctl clocks, about 90 ns together.
Every accepted frame ends with ``ev_list_built`` or with a pixel reset, and
``pixel_cond`` reads the table only for rows of an accepted frame, which
pass it long before the list is built. STATUS.PIPE_BUSY shows ``pipe_busy``
or the clear.

Frame configuration crossing
----------------------------

The frame registers form one ``frame_cfg_t`` in ctl. A write to any of them
marks the configuration dirty. When it is dirty and no transfer is in flight,
``cfg_sync`` copies it into a hold register and raises a four-phase request.
The pixel side copies the hold register into ``cfg_next`` and acknowledges,
and ctl then drops the request and waits for the acknowledge to drop.
``cfg_next`` is therefore always one coherent snapshot, and ``cam_capture``
latches it in the clock that accepts a frame. A write in the clock of the
copy stays marked dirty and goes in the next transfer. The pixel side is reset
only by ``rst_pix_hard``, so the handshake keeps working while pix is held in
reset, and it stalls harmlessly while the pixel clock is stopped.

A write that lands just after a transfer has started waits for that transfer
and one more:

.. list-table::
   :header-rows: 1

   * - Phase
     - Time
   * - request into pix (3 pixel clocks) and copy (1)
     - 54 ns
   * - acknowledge into ctl (3 ctl clocks) and request low (1)
     - 80 ns
   * - request low into pix and acknowledge low
     - 54 ns
   * - acknowledge low into ctl and new start
     - 80 ns
   * - request into pix and copy
     - 54 ns
   * - total
     - 322 ns

With the 100 ns from the end of the SPI transfer to the register write, a
frame register written by a transfer that ends at least 0.5 us before FV
rises is used by that frame. A later write is used by that frame or the next.
ENABLE and the camera LOCK input reach pix through two-flop synchronizers as
``pix_enable`` and ``pix_lock``.

Events
------

.. list-table::
   :header-rows: 1

   * - Event
     - Source
     - Crossing
     - Counter
     - IRQ_STATUS bit
   * - ``ev_accepted``
     - cam_capture, pix
     - ``cdc_pulse``
     - FRAME_COUNT
     -
   * - ``ev_skipped``
     - cam_capture, pix
     - ``cdc_pulse``
     - SKIPPED_FRAMES
     -
   * - ``ev_geometry``
     - cam_capture, pix
     - ``cdc_pulse``
     - GEOMETRY_ERRORS
     - GEOMETRY_ERROR
   * - ``ev_overflow``
     - object_list, pix
     - ``cdc_pulse``
     - OVERFLOW_FRAMES
     - OVERFLOW_FRAME
   * - ``ev_withheld``
     - object_list, pix
     - ``cdc_pulse``
     - WITHHELD_FRAMES
     -
   * - ``ev_late``
     - object_list, pix
     - ``cdc_pulse`` in ``ctl_top``
     - LATE_FRAMES
     - LATE_FRAME
   * - ``ev_list_built``
     - object_list, pix
     - ``cdc_pulse``
     -
     -
   * - ``ev_dropped``, ``dropped_count``
     - object_list, pix
     - ``cdc_pulse``, count held in pix
     - DROPPED_RECORDS
     - RECORDS_DROPPED
   * - ``ev_buffer_dropped``, ``buffer_dropped_records``
     - eth_path, ctl
     -
     - DROPPED_DATAGRAMS, DROPPED_RECORDS
     - DATAGRAM_DROPPED, RECORDS_DROPPED when records
   * - ``ev_status_dropped``
     - eth_path, ctl
     -
     - DROPPED_DATAGRAMS
     - DATAGRAM_DROPPED
   * - ``ev_raw_dropped``
     - eth_path, ctl
     -
     - RAW_DROPPED
     - DATAGRAM_DROPPED
   * - ``arp_dropped``, 0 to 2
     - eth_path, ctl
     -
     - ARP_DROPPED
     - DATAGRAM_DROPPED
   * - ``latched_loss``, STATUS.LINK_UP falling
     - phy_link, ctl
     -
     - LINK_DOWNS
     - LINK_CHANGE
   * - ``ev_tx_datagram``
     - eth_path, ctl
     -
     - TX_DATAGRAMS
     -
   * - ``ev_rx_frame``
     - eth_path, ctl
     -
     - RX_FRAMES
     -
   * - ``ev_rx_fcs_error``
     - eth_path, ctl
     -
     - RX_FCS_ERRORS
     -
   * - ``ev_list_sent``
     - eth_path, ctl
     -
     -
     - LIST_SENT

A ``cdc_pulse`` needs its pulses at least three ctl clocks apart. Every pixel
event occurs at most once per frame. ``dropped_count`` is held in pix from
its pulse until the next one and is read by ctl when the pulse arrives, so it
is stable for at least one frame around the read.

Camera health and loss of lock
------------------------------

A divider in pix, cleared only by ``rst_pix_hard``, toggles a heartbeat bit
every 16 pixel clocks (215 ns). ctl synchronizes it and counts whole
microseconds since its last change. The heartbeat runs while that count is at
most HEARTBEAT_TIMEOUT. A second count holds the microseconds since the last
accepted frame while frames are expected, which is while ENABLE is 1,
PIX_RESET is 0 and the state is not INVALID. A frame fault is that count
exceeding FRAME_TIMEOUT.

.. list-table:: States
   :header-rows: 1

   * - State
     - CAM_VALID
     - Pixel domain
     - Left when
   * - INVALID
     - low
     - reset for at least 1 us after entry, then held only while LOCK is low
       or the heartbeat is stopped
     - a frame is accepted after the release (to ARMING)
   * - ARMING
     - low
     - running
     - a fault (to INVALID); a list without flag 3 (geometry error) has
       been sent after the list of a frame accepted in this state was built
       (to VALID)
   * - VALID
     - high
     - running
     - a fault (to INVALID); ENABLE cleared or PIX_RESET set (to ARMING)

A fault is LOCK low, the heartbeat stopped or a frame fault. Every entry to
INVALID from ARMING or VALID counts one LOCK_LOSSES, sets
IRQ_STATUS.CAM_INVALID and requests a status datagram. INVALID is also the
state after ctl reset, without a count. A camera that keeps its clock and
lock but sends no frames stays in INVALID after its one pixel reset, without
further counts. ENABLE cleared or PIX_RESET set moves VALID to ARMING without
a count, because no frames are expected then.

.. list-table:: Time from the cause to CAM_VALID low, default registers
   :header-rows: 1

   * - Cause
     - Detection
     - Worst case
   * - LOCK falls
     - synchronizer (60 ns) and output register (20 ns)
     - 0.1 us
   * - pixel clock stops, LOCK high
     - last heartbeat edge up to 0.22 us before the stop, then
       HEARTBEAT_TIMEOUT plus up to 1 us of tick, plus 0.1 us
     - 11.1 us
   * - no frame accepted
     - FRAME_TIMEOUT after the last accepted frame start, plus 1 us
     - 40.001 ms

Frames start every 33.33 ms, so a camera that stops after a frame start is
reported 40.001 ms after that start, which is 6.7 ms after the missing frame
was due. Every case is within the two frame times (66.67 ms) of the
specification. The pixel reset follows CAM_VALID by two further ctl clocks
and asserts asynchronously, so it takes effect even with the pixel clock
stopped.

Recovery. When LOCK is high and the heartbeat changes again, the pixel domain
leaves reset after the next heartbeat edge (at most 0.22 us), the
synchronizer (60 ns), three ctl registers (60 ns) and two pixel clocks, which
is at most 0.37 us after both are back. Capture is armed on release, so the
first frame whose FV rises after that is processed, even if LOCK returns only
20 us before FV. CAM_VALID rises when that frame's list has been sent
(``ev_list_built`` then ``ev_list_sent``), about 34 ms after FV with the
list latency of the specification.

Status datagram
---------------

A status datagram is requested every STATUS_PERIOD microseconds while the
state is INVALID, starting one period after entry, at each change of
CAM_VALID (which covers the entry from VALID) and at each entry to INVALID,
and on each CONTROL.STATUS_SEND. One request is in flight at a time. Triggers
that arrive while it is in flight fold into one more request, which samples
the registers afresh after ``status_ack``. ``status_payload`` holds the whole
80-byte UDP payload, byte ``k`` in bits ``8k+7`` to ``8k``, and stays
unchanged until ``status_ack``.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - 0
     - 2 (status)
   * - 1
     - 1 (version)
   * - 2-3
     - 0 (datagram index)
   * - 4-7
     - FRAME_COUNT
   * - 8-11
     - STATUS
   * - 12-15
     - IRQ_STATUS
   * - 16-55
     - FRAME_COUNT to RX_FCS_ERRORS
   * - 56-75
     - LATE_FRAMES to LINK_DOWNS
   * - 76-79
     - zero

Interrupt and pins
------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Behaviour
   * - IRQ_N
     - low one clock after any bit of IRQ_STATUS AND IRQ_ENABLE is set
   * - CAM_VALID
     - high in the VALID state, registered
   * - LIST_STROBE
     - high for 50 ctl clocks (1 us) from each ``ev_list_sent``; a new list
       restarts it
   * - PHY_RST_N
     - low in ``rst_ctl`` and for PHY_RESET_US after it, from a flop
   * - SPI_MISO
     - tristate while SPI_CS_N is high

LINK_CHANGE is set when the link state in STATUS changes, which includes the
first poll that finds the link up after a reset, and when the poll reports a
latched loss.
CAM_VALID_RISE is set when CAM_VALID rises. LAMP_STATUS, PHY_INT_N and
CAM_LOCK pass two-flop synchronizers.

MDIO
----

MDC runs at 2.27 MHz from a count of 22 ctl clocks, 220 ns high and 220 ns
low, only during a frame, and is low otherwise. A frame is 64 MDC periods
(28.16 us): 32 preamble ones, start 01, opcode (10 read, 01 write), PHY
address, register, turnaround and 16 data bits. MDIO changes on the falling
edge of MDC. In a read the master releases MDIO after the register address
and samples each data bit in the clock in which MDC rises, through its
synchronizer, which is 400 ns after the previous rising edge. The PHY drives
read data at most 300 ns after the rising edge, so 100 ns remain for the
board and the input buffer. MDIO needs its board pull-up (assumed, a few
kiloohms), because the master only ever drives it during a frame.

PHY management
--------------

``phy_link`` counts microseconds from the end of ``rst_ctl``. PHY_RST_N is
a flop that rises when the count reaches ``PHY_RESET_US`` (10 ms), and
``phy_ready`` (STATUS.PHY_READY) rises at ``PHY_RESET_US + PHY_READY_US``
(15 ms). Both figures are assumed PHY figures from the interface
specification and must be checked against the PHY's data sheet. The ctl
clock comes from the PLL, so the count starts only once the PLL has locked,
and the pulse is at least 10 ms whatever the length of ``rst_ctl``. No
management frame starts before ``phy_ready``.

One ``mdio_master`` serves the host and the poll. A frame starts only when
none runs, and a pending host command goes before the next poll frame, so a
host command waits at most 28.16 us behind the poll. The host's MDIO_DATA
takes the read data only of host frames.

.. list-table:: Poll states
   :header-rows: 1

   * - State
     - Action
     - Left when
   * - pause
     - counts microseconds from the end of the last poll, and starts
       saturated after reset
     - the count reaches LINK_POLL_PERIOD with POLL set and the PHY ready
   * - polling
     - reads registers 1, 1, 0, 4, 5, 9 and 10 of the PHY at
       LINK_CONTROL[4:0], one frame each, host frames in between
     - the seventh read ends (results applied), or POLL is found clear
       between frames (results dropped); either way to pause with the
       count at zero

The count starts at its saturated value, 65,535 us, so the first poll after
reset starts as soon as the PHY is ready. The results are applied one clock after the last
read: the basic status word, link, speed and duplex by the resolution of the
interface specification, and a one-clock ``latched_loss`` when the first read
showed the latched link bit low while both this poll and the previous one
find the link up. ``poll_valid`` (PHY_LINK bit 24) is set by the first
applied poll.

``ctl_top`` registers STATUS.LINK_UP, LINK_SPEED and FULL_DUPLEX from the
poll results, or from ``eth_path``'s in-band status when
LINK_CONTROL.INBAND is set, and registers ``link_usable`` (up, 1000 Mb/s,
full duplex) from the same values in the same clock. ``link_usable`` is the
only link signal that ``eth_path`` uses.

Camera input timing
-------------------

CAM_D, CAM_FV and CAM_LV pass a DELAYG in ``USER_DEFINED`` mode and are
registered in the input cell (``syn_useioff``, packed as IREG) on the rising
edge of ``clk_pix``, which comes from CAM_PCLK through the primary clock
without a PLL. ``cam_capture`` registers them once more.

.. list-table:: Budget at 74.25 MHz (13.47 ns)
   :header-rows: 1

   * - Item
     - Value
   * - deserializer data valid before PCLK rises (assumed)
     - 3.0 ns
   * - deserializer data valid after PCLK rises (assumed)
     - 3.0 ns
   * - board skew between PCLK and data (assumed)
     - +-0.2 ns
   * - primary clock skew along the left edge (assumed)
     - +-0.2 ns
   * - window at the input registers without delay
     - -2.6 ns to +2.6 ns
   * - input register setup, primary clock without delay, grade 7 (assumed)
     - 0.0 ns
   * - input register hold, primary clock without delay, grade 7 (assumed)
     - 3.0 ns
   * - delay per DELAYG step (assumed)
     - 25 ps

A data delay ``d`` moves the window later, so setup needs ``2.6 - d >= 0``
and hold needs ``2.6 + d >= 3.0``. The delay may lie between 0.4 ns and
2.6 ns. The midpoint, 1.5 ns, is 60 steps (``CAM_INPUT_DELAY``), which leaves
1.1 ns on each side. Every figure above is assumed and must be replaced by
the deserializer and device data sheet values before the board is released.
The input delay is the only setting that depends on them.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Mechanism
     - Bound
     - Routed, out of context
   * - sck to ctl request
     - toggle, two-flop synchronizer
     - none
     - 1.7 ns
   * - sck to ctl command and data hold
     - sampled when the toggle arrives, stable for 700 ns
     - 20 ns
     - 1.7 ns
   * - ctl to sck read data hold
     - sampled at the falling edge after edge 24
     - 150 ns
     - 2.9 ns
   * - ctl to pix frame configuration
     - four-phase handshake, hold register stable from request to
       acknowledge
     - 27 ns
     - 2.5 ns
   * - ctl to pix ENABLE, pin to pix LOCK
     - two-flop synchronizers
     - none
     - 2.5 ns
   * - pix to ctl events
     - ``cdc_pulse``
     - none
     - 5.3 ns
   * - pix to ctl dropped-record count
     - held in pix, read when the pulse arrives
     - 20 ns
     - 5.3 ns
   * - pix to ctl heartbeat
     - two-flop synchronizer
     - none
     - 5.3 ns
   * - pix, tx, rx resets to ctl STATUS
     - two-flop synchronizers
     - none
     - 1.1 ns
   * - ctl to pix, tx, rx reset requests
     - ``reset_sync``
     - none
     - 2.5 ns
   * - pins to ctl (CAM_LOCK, LAMP_STATUS, PHY_INT_N, MDIO)
     - two-flop synchronizers
     - none
     -

The routed column gives the largest delay that nextpnr reports between the
two domains in the out-of-context run of ``ctl_top`` with the link poll and
loss counts (seed 1), for all crossings of that pair together. The column
table write port crosses into pix inside ``pixel_cond``.

.. list-table:: ``ctl_top`` out of context, Fmax in MHz, seed 1
   :header-rows: 1

   * - Clock
     - Target
     - Before the link poll
     - With the link poll and loss counts
   * - ``clk_ctl``
     - 67
     - 118.0
     - 113.1
   * - ``clk_sck``
     - 33
     - 131.9
     - 132.6

The run used the commands of ``flow/ooc.sh`` (``synth_ecp5 -nowidelut
-abc9``, nextpnr 0.11 with the static placer, no timing waiver). The worst
ctl path runs from the SPI address hold through the column table read-back
copy (8.84 ns). A first version that checked the raw window product in the
write path reached 74.6 MHz, so the product is now registered. The unit
uses 2306 LUT4, 470 CCU2C, 2995 flops, 2 EBR and one MULT18X18D, the raw
window product.

Verification status
-------------------

``verilator --lint-only -Wall`` and ``read_slang`` in Yosys accept
``ctl_top`` and its modules. A directed testbench of ``ctl_top`` (outside the
repository) ran back-to-back SPI transfers at 25 MHz with 80 ns CS_N high
time, ctl reset in mid-transfer and across a transfer followed by accesses, a
read during ctl reset, a cut write, register reset values and clamps, the
column table and its rejection, loss of lock, a stopped pixel clock and a
frame timeout each followed by recovery, the counters, the status payload and
an MDIO write and read against a PHY model. It passed in Verilator and in
Icarus. The camera input budget and the MISO budget rest on assumed figures
and have not been checked on a board.

The PHY reset timing, the link poll, PIPE_BUSY, the raw window size check,
the loss counters and the 80-byte status payload were added afterwards.
For them ``verilator --lint-only -Wall`` accepts ``ctl_top``, ``eth_path``
and the whole design, Yosys reads the whole design, and both units met
their targets out of context. The top-level testbench of that time, whose
PHY model answers the poll registers, was run with ``PHY_RESET_US`` 20 and
``PHY_READY_US`` 10: the link became usable 211.8 us after the start,
which is the 2.1 us ctl reset, 30 us of PHY timing, one 179.2 us poll and
0.5 us of frame starts and registers. A frame test passed
apart from its check of the old 64-byte status payload, and ARP requests
sent after the link was usable were all answered and counted. No test of
the new registers, the loss counts, PIPE_BUSY or RAW_REFUSED had been
written at that point, so none of these has been shown in simulation.
