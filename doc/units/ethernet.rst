Ethernet path
=============

``eth_path`` sends every datagram of the image over RGMII at 1000 Mb/s full
duplex and answers ARP requests for the local address. Object lists arrive
from the pixel domain through a store-and-forward packet buffer, raw windows
through their own capture memory, and status datagrams as a 64-byte payload
from the control domain. The transmit MAC picks one datagram at a time in
the order object list, status, ARP reply, raw window, frames it as Ethernet
II, IPv4 and UDP, and sends it from the 125 MHz transmit clock. The receive
MAC checks the FCS of every frame, counts it, decodes the PHY's in-band
status and queues ARP requests for the transmit side. Whether the link is
usable is decided in the control unit, from the MDIO poll or, when enabled,
from the in-band status, and arrives as ``link_usable``.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Clocks
     - Function
   * - ``dgram_buffer``
     - pix, tx, ctl
     - object packet buffer, its reset handshake and dropped-datagram events
   * - ``raw_window``
     - pix, tx, ctl
     - raw window capture, capture memory and raw window datagrams
   * - ``eth_tx_framer``
     - tx
     - arbiter, Ethernet, IPv4, UDP and ARP framing, FCS
   * - ``rgmii_tx``, ``rgmii_rx``
     - tx, rx
     - ODDRX1F transmit cells, DELAYG and IDDRX1F receive cells
   * - ``eth_rx_mac``
     - rx
     - in-band status, preamble and FCS check, ARP request match
   * - ``eth_ram``
     - two
     - simple dual-port DP16KD memory with the read output register on
   * - ``eth_cdc_fifo``, ``eth_cdc_handshake``, ``eth_cdc_heartbeat``
     - two
     - ARP request FIFO, word handshake, receive clock watch
   * - ``crc32``
     - none
     - byte-wide Ethernet CRC

``eth_cells.sv`` declares the ECP5 cells used here (``DP16KD``,
``ODDRX1F``, ``IDDRX1F``, ``DELAYG``) as blackboxes with behavioural bodies.
Synthesis keeps each as a cell for nextpnr, and simulation runs the body.
No other file may declare these module names.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Function
   * - ``obj_wr_en``, ``obj_wr_data[63:0]``, ``obj_commit``
     - pix
     - object buffer write port, byte ``k`` of a word in bits ``8k+7:8k``
   * - ``obj_free_words[11:0]``
     - pix
     - words that can be written without overwriting unsent data
   * - ``mac_ready``
     - pix
     - the buffer takes datagrams and the link can send them
   * - ``cap_tag``, ``cap_pix``, ``cfg``, ``frame_start``, ``frame_number[31:0]``
     - pix
     - raw input and frame state from ``cam_capture``
   * - ``local_mac``, ``local_ip``, ``dest_mac``, ``dest_ip``, ``src_port``, ``dst_port``
     - ctl
     - addresses and ports, quasi-static
   * - ``status_req``, ``status_payload[639:0]``, ``status_ack``
     - ctl
     - status datagram request, payload held until the acknowledge
   * - ``ev_status_dropped``
     - ctl
     - with ``status_ack``, the request ended without a datagram
   * - ``raw_arm``, ``raw_busy``
     - ctl
     - raw window request, and busy from the arm until the last datagram
       has been sent or the window dropped
   * - ``ev_raw_dropped``
     - ctl
     - a raw window was given up or dropped
   * - ``inband_up``, ``inband_speed[1:0]``, ``inband_duplex``
     - ctl
     - link state from the in-band status, speed 0, 1, 2 for 10, 100,
       1000 Mb/s, low while RXC has stopped
   * - ``link_usable``
     - ctl
     - the link is up at 1000 Mb/s full duplex, from the control unit
   * - ``arp_dropped[1:0]``
     - ctl
     - ARP requests dropped in this clock, 0 to 2
   * - ``ev_tx_datagram``, ``ev_list_sent``
     - ctl
     - a UDP datagram, or the last datagram of a frame's list, has been sent
   * - ``ev_rx_frame``, ``ev_rx_fcs_error``
     - ctl
     - a frame was received with a good or a bad FCS
   * - ``ev_buffer_dropped``, ``buffer_dropped_records[4:0]``
     - ctl
     - an object datagram was dropped from the buffer, with its record count,
       which can be 0
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - pins
     - RGMII transmit
   * - ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - pins
     - RGMII receive, sampled on ``clk_rx`` (RXC)

The parameter ``IO_CELLS`` is 1 in the image. With 0 the DDR and delay
cells are replaced by fabric flops, which is used only for out-of-context
timing runs where no pins exist.

Object packet buffer
--------------------

The buffer holds 1024 words of 64 bits (8 KiB, four EBR), written in pix and
read in tx. A datagram is written as its UDP payload, header word first, and
``obj_commit`` is asserted with the last word. The buffer checks every
datagram against its own header: it is committed only when the record count
in bytes 8-9 is at most 22, the word count equals ``4 + 8 x records`` and no
word met a full buffer. Any other datagram is discarded at its commit and
not counted. This happens when a reset cuts a datagram while it is written.

``obj_free_words`` is 1024 less the words written and not yet released by
the transmit side. It is conservative because the release reaches pix
through a synchronizer. The writer must start a datagram only while
``mac_ready`` is high and ``obj_free_words`` covers the whole datagram. A
datagram already started when ``mac_ready`` falls may be finished and
committed, and the buffer then sends it or drops and counts it.

Commits are published as a 9-bit count of datagrams in Gray code, two pix
clocks after the commit. The transmit side reads word 1 of the oldest
datagram, takes the record count and the last-datagram flag (byte 12 bit
0), and offers the datagram to the arbiter with its length. It also takes
flag 3 (byte 12 bit 3), and the framer reports a list whose last datagram
has flag 3 clear as the list of a complete frame, which the health monitor
waits for. A datagram is released when its FCS has been sent. The read pointer is published to pix
in Gray code and steps by one word per transmit clock, so a whole datagram
is released over up to 180 clocks.

When the link is not usable (``link_ok`` below) or the transmit domain is in
reset, every datagram that has not started is dropped. Each drop pulses
``ev_buffer_dropped`` with the datagram's record count, so the control unit
counts the datagram in DROPPED_DATAGRAMS and adds its records to
DROPPED_RECORDS. A datagram that a transmit reset cuts on the
wire is dropped and counted the same way. Drops are passed to ctl one at a
time through a handshake, about 200 ns each.

Buffer reset
~~~~~~~~~~~~

The buffer is reset as a whole. Its read side is reset only by ``rst_ctl``
and runs a mode register in the transmit clock. The write side is never
reset by ``rst_pix`` directly but by ``wr_hold`` from the read side, so the
commit count cannot jump while a datagram is still read from memory.

.. list-table::
   :header-rows: 1

   * - Mode
     - Behaviour
     - Leaves when
   * - HOLD
     - ``wr_hold`` high, write side reset, read pointers zero
     - 31 transmit clocks have passed and ``rst_pix`` is low, to RUN
   * - RUN
     - datagrams are sent or dropped as the link allows
     - ``rst_pix`` is seen high, to DRAIN
   * - DRAIN
     - the datagram on the wire finishes from intact memory, every other
       committed datagram is dropped and counted
     - 31 clocks have passed, no datagram is left and a lost commit has
       been counted, to HOLD with both pointers cleared

The write side closes as soon as its own synchronized copy of ``rst_pix``
rises and stays closed until the next HOLD. A commit is published only
while the write side is open. Because a commit reaches the Gray count two
clocks after it is taken, a word or commit captured in the clock that
``rst_pix`` arrives asynchronously is never published. This protection is a
design argument and cannot be shown in simulation.

A datagram committed in the last two pix clocks before the closing is
therefore lost, and it is counted. The write side publishes a second Gray
count, ``taken_gray``, of every commit that passed its checks, one clock
after the commit and whether or not the side is open, and holds the record
count of the last such commit in ``taken_records``. In DRAIN, once the
settle time has passed and every published datagram has been sent or
dropped, the read side compares the synchronized taken count with the
commit count, a clock ahead into a register (``counts_differ``). When they
differ it reports one more drop with
``taken_records`` through the same handshake, then goes to HOLD. Commits are
at least four pix clocks apart (a datagram has at least four words) and the
closing holds back at most the last two clocks, so at most one commit can be
lost. The taken count and the record count are static by then: the write
side is closed, or the pixel clock has stopped, which also holds a commit in
the two-clock publishing pipeline and is counted the same way. The pixel
clock either runs at its rate or stops, so the 31-clock settle time covers
the closing.

``rst_tx`` does not reset the buffer. The read side sees it through a
synchronizer, cancels the datagram in progress and drops everything until
the link is usable again, while ``mac_ready`` is low. Because ``rst_tx``
clears the framer's flops at any time, the framer's ``start`` and ``done``
enter the read side through one flop each (``start_q``, ``done_q``), and so
do ``done``, ``link_ok`` and ``tx_up`` in the raw window's sending side. ``rst_ctl`` resets
both sides and starts in HOLD.

Arbitration and framing
-----------------------

The framer picks at datagram boundaries only, while ``link_ok`` is high:
object list first, then status, then ARP reply, then raw window. The buffer
takes about ten clocks from one datagram's ``done`` to the next one's
``avail``, so it also raises ``more`` while a committed datagram is on its
way to ``avail``, and the framer gives no boundary to other traffic while
``more`` is high. A list therefore leaves back to back. A raw datagram
already on the wire delays an object datagram by at most 12.3 us. The
ARP FIFO's empty flag is taken by one flop (``arp_empty_q``), because a
receive reset clears the FIFO's read side at any time, and reaches the pick
through two registers, ``arp_ready`` for a waiting request and ``arp_idle``
for an empty FIFO, which keep the FIFO's pointer compare out of the pick
logic. ``arp_ready`` stays low in the clock of a pop and the two clocks
after, while the copy of the flag is not yet current. The
FIFO is popped a clock after the pick (``arp_pop``), and the reply's addresses
are loaded in that clock. ``link_ok`` is high when the transmit domain has
been out of reset for 32 clocks, the addresses have crossed from ctl, and
``link_usable`` from ctl is high after its two-flop synchronizer. The receive
clock plays no part unless the control unit takes the link from the in-band
status.

Every frame has a 7-byte preamble, the SFD and a 42-byte header, then the
payload, zero padding to 60 bytes and the FCS. Frames are separated by at
least 12 idle byte times. The seven clocks in which lengths and the header
checksum are computed fall inside the gap.

.. list-table:: Header bytes, UDP datagram
   :header-rows: 1

   * - Bytes
     - Content
   * - 0-5, 6-11
     - DEST_MAC, LOCAL_MAC
   * - 12-13
     - 0x0800
   * - 14-15
     - 0x45, 0x00
   * - 16-17
     - IP total length, 28 plus the payload
   * - 18-19
     - identification, counting UDP datagrams from 0 after a transmit reset
   * - 20-21
     - 0x4000, don't fragment
   * - 22-23
     - TTL 64, protocol 17
   * - 24-25
     - header checksum
   * - 26-29, 30-33
     - LOCAL_IP, DEST_IP
   * - 34-35, 36-37
     - source port, destination port
   * - 38-39
     - UDP length, 8 plus the payload
   * - 40-41
     - UDP checksum, 0

.. list-table:: Header bytes, ARP reply
   :header-rows: 1

   * - Bytes
     - Content
   * - 0-5, 6-11
     - requester's hardware address, LOCAL_MAC
   * - 12-13
     - 0x0806
   * - 14-21
     - 0x0001, 0x0800, 6, 4, operation 0x0002
   * - 22-27, 28-31
     - LOCAL_MAC, LOCAL_IP
   * - 32-37, 38-41
     - requester's hardware and protocol addresses

The header checksum is the ones' complement of the ones' complement sum of
the ten header words. Both IP addresses are copied at the start of the
frame and used for the sum and the header, so an address written during a
frame cannot make the two disagree.

``ev_tx_datagram`` pulses for each UDP datagram, never for an ARP reply, and
``ev_list_sent`` for an object datagram with flag bit 0 set, both when the
last FCS byte enters the output register.

.. list-table:: Datagrams on the wire
   :header-rows: 1

   * - Datagram
     - Payload bytes
     - Byte times with preamble and gap
     - Time
   * - object, 22 records
     - 1440
     - 1506
     - 12.05 us
   * - object, header only
     - 32
     - 98
     - 0.78 us
   * - status
     - 80
     - 146
     - 1.17 us
   * - ARP reply
     - 28 and padding
     - 84
     - 0.67 us
   * - raw, 180 groups
     - 1472
     - 1538
     - 12.30 us

A list of 512 records leaves in 24 datagrams, about 281 us.

Status datagrams
----------------

A ``status_req`` is answered by exactly one ``status_ack``. ctl holds the
payload until the acknowledge. The Ethernet path first copies its ten words,
one per ctl clock, into the status memory, a block RAM of four EBR written on
``clk_ctl`` and read on ``clk_tx``, and only then passes the request to the
transmit clock. The framer reads word ``rd_index`` of the memory, two clocks
after the index, and sends the payload as one UDP datagram. The acknowledge
follows the last FCS byte. No timing path joins the two clocks, since the
words cross through the memory and the request through its synchronizer.
A request is acknowledged without a datagram when the link is not usable,
and when the transmit domain is in reset or has left it less than 32 clocks
ago. ctl sees that state through a synchronizer, and the transmit side
ignores requests arriving in the same window, so the memory is never
written while a datagram is being sent from it.

The framer ends every request with ``status_done`` and ``status_unsent``,
which is high when it dropped the request for a link that is not usable.
Both cross to ctl in one request-and-acknowledge channel, so the outcome
arrives with the event. An acknowledge without a datagram, for either
reason, pulses ``ev_status_dropped`` with ``status_ack``. The payload is 80
bytes, ten words.

Raw window
----------

``raw_arm`` arms the capture when no window is in progress and is ignored
otherwise. The next accepted frame is captured: every group of rows
RAW_Y to RAW_Y + RAW_HEIGHT - 1 and groups RAW_X to RAW_X + RAW_WIDTH - 1,
clipped to the active frame, is written in raster order into a memory of
2048 groups of 48 bits (six EBR). Capture stops at 2048 groups and ends at
the first row past the window or at the first flush row. The window is
then sent as datagrams of at most 180 groups, each group as four 16-bit
pixels, lane 0 first. The header carries the captured window: RAW_WIDTH
and RAW_HEIGHT are the clipped size and bytes 10-11 the groups captured. A
window with no group in the frame is still sent as one datagram with no
groups. ``raw_busy`` is high from the arm until the last datagram has been
sent or the window has been dropped.

The memory has no pointers. Ownership passes between the domains with the
arm, the capture-done pulse and the end of sending, and the transmit side
arms only when it has finished reading. The sending side runs in the
transmit clock but is reset only by ``rst_ctl`` through its own
``reset_sync``, and sees ``rst_tx`` and ``rst_pix`` through two-flop
synchronizers. A pixel reset while the window is armed or being captured
gives it up, a transmit reset while it is armed or being sent drops it, and
a window whose next datagram cannot be sent because the link is not usable
is dropped whole. Each of these returns the side to idle and pulses
``ev_raw_dropped`` into ctl through ``cdc_pulse``, once per window. A
transmit reset no longer clears the sending side directly, so the drop is
seen even though the framer is held in reset, and a datagram whose FCS was
sent in the same clock as the reset is counted as dropped.

Receive path
------------

Each RXC cycle gives one byte, the low nibble from the rising edge and the
high nibble from the falling edge, with RX_DV on the rising edge and RX_DV
xor RX_ER on the falling edge. Between frames, while both halves of RX_CTL
are low, the PHY drives its in-band status on RXD (an assumed PHY feature):
bit 0 link up, bits 2:1 speed, bit 3 full duplex. A value is taken on the
ninth idle cycle in a row that shows it.

A frame starts with any number of 0x55 bytes and the SFD. Its bytes up to
the end of RX_DV are run through the CRC, and it is good when the residue
is 0xDEBB20E3 and no RX_ER was seen. Good frames pulse ``ev_rx_frame`` and
the others ``ev_rx_fcs_error``. Frames are received only while
``link_usable`` from ctl, through a two-flop synchronizer, is high, and
other frames are neither counted nor answered.

A good frame is an ARP request for us when bytes 12-21 read 0x0806, 0x0001,
0x0800, 6, 4, 0x0001 and bytes 38-41 equal LOCAL_IP, whatever its
destination address. The sender's hardware and protocol addresses go into
a four-entry FIFO to the transmit side. A request that finds the FIFO full,
or its write side held by a reset of either domain, is dropped and pulses
a ``cdc_pulse`` into ctl. Requests waiting while the link is not usable are
discarded by the framer, one every 16 transmit clocks at most, so that each
discard reaches ctl as its own ``cdc_pulse`` event (a ``cdc_pulse`` needs
three ctl clocks, 60 ns, between events). ``arp_dropped`` is the sum of the
two pulses in a ctl clock. Requests that a reset empties from the FIFO are
not counted.

The receive clock is watched from ctl. When the heartbeat from the receive
domain has not changed for 1024 ctl clocks, the in-band status is reported
down, because the last value would otherwise be held by a stopped RXC. While
the receive domain is in reset the in-band status also reads down. Neither
affects transmission unless the control unit takes the link from the
in-band status.

RGMII timing
------------

The PHY is assumed to add its own delays on both clocks (RGMII-ID), so
clock and data are edge-aligned at the FPGA's transmit pins and centred on
RXC at its receive pins. Assumed figures are marked (A) and must be
confirmed against the PHY and the family data sheet.

Transmit
~~~~~~~~

TXD, TX_CTL and TXC leave from ODDRX1F cells on the same edges of
``clk_tx``, TXC from a cell driven 1 then 0. The PHY requires the skew of
data against clock at its pins within +/-0.5 ns (A, RGMII-ID transmit
skew).

.. list-table::
   :header-rows: 1

   * - Term
     - Value
   * - ODDRX1F output skew, data to clock, same bank (A)
     - +/-0.30 ns
   * - board trace mismatch, TXD to TXC (A)
     - +/-0.10 ns
   * - total skew at the PHY pins
     - +/-0.40 ns
   * - margin to +/-0.50 ns
     - 0.10 ns

Receive
~~~~~~~

RXC enters on PCLKT3_0 and drives the IDDRX1F cells through the primary
clock tree. Each data input passes a DELAYG set to 39 taps, the
SCLK_CENTERED setting that matches the primary clock insertion, about
1.0 ns at 25 ps a tap (A). With that setting the family data sheet gives
the setup and hold needed at the pins, tSU and tHO below.

.. list-table::
   :header-rows: 1

   * - Term
     - Value
   * - half period of RXC at 125 MHz, 45% duty (A)
     - 3.60 ns
   * - RXC delay after RXD at the PHY pins (A)
     - 1.0 to 2.6 ns
   * - RXD skew at the PHY pins (A)
     - +/-0.25 ns
   * - board trace mismatch (A)
     - +/-0.10 ns
   * - setup at the FPGA pins, 1.0 - 0.25 - 0.10
     - 0.65 ns
   * - hold at the FPGA pins, 3.60 - 2.6 - 0.25 - 0.10
     - 0.65 ns
   * - tSU, tHO for centred GDDRX1 input on a PCLK pin (A)
     - 0.52 ns each
   * - setup margin, hold margin
     - 0.13 ns each

The margins hold only at the assumed figures. A PHY whose receive clock
delay is programmable should be set to about 1.8 ns, the middle of the
window.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From, to
     - Signal
     - Mechanism
     - Bound on the routed delay
   * - pix, tx
     - object words
     - dual-clock EBR, read only after the commit count shows them
     - none
   * - pix, tx
     - commit count, 9 bits
     - Gray code, at most one step per pix clock, two flops
     - bus skew under 8 ns
   * - tx, pix
     - read pointer, 11 bits
     - Gray code, one step per transmit clock, two flops
     - bus skew under 13.4 ns
   * - tx, pix
     - ready to accept
     - level, two flops
     - none
   * - tx, pix
     - ``wr_hold``
     - asynchronous assertion into a reset synchronizer
     - none
   * - pix, tx
     - ``rst_pix`` as a level
     - two flops in the buffer and in the raw window
     - none
   * - pix, tx
     - taken count, 9 bits
     - Gray code, at most one step per pix clock, two flops
     - bus skew under 8 ns
   * - pix, tx
     - ``taken_records``
     - held since the last commit, read in DRAIN after the settle time
     - under 240 ns
   * - tx, tx
     - ``rst_tx`` into the raw window's sending side
     - two flops
     - none
   * - tx, tx
     - framer outputs cleared by ``rst_tx`` into the read sides reset by
       ``rst_ctl``
     - one capture flop each
     - none
   * - tx, ctl
     - dropped datagram and record count
     - request and acknowledge, count held until acknowledged
     - under 40 ns
   * - pix, tx
     - raw capture memory
     - dual-clock EBR, ownership passed by the pulses below
     - none
   * - ctl, tx, pix
     - raw arm
     - toggle pulse (``cdc_pulse``), twice
     - none
   * - pix, tx
     - raw capture done, with count, window and frame number
     - toggle pulse, data held until the next arm
     - under 16 ns
   * - tx, ctl
     - ``raw_busy``
     - level, two flops
     - none
   * - ctl, tx
     - addresses and ports, 192 bits
     - request and acknowledge, re-sent continuously
     - under 16 ns
   * - ctl, rx
     - LOCAL_IP
     - request and acknowledge, re-sent continuously
     - under 16 ns
   * - ctl, tx
     - status request
     - toggle pulse
     - none
   * - ctl, tx
     - ``status_payload``
     - held by ctl until ``status_ack``, copied into the dual-clock status
       memory before the request crosses
     - none
   * - tx, ctl
     - status done with ``status_unsent``
     - request and acknowledge
     - under 16 ns
   * - tx, ctl
     - transmit domain up
     - level, two flops
     - none
   * - tx, ctl
     - raw window dropped
     - toggle pulse, at most one per window
     - none
   * - rx, tx
     - ARP requests, 80 bits
     - four-entry FIFO, Gray pointers, reset as a whole
     - pointer skew under 8 ns
   * - rx, ctl
     - in-band link, speed, duplex
     - request and acknowledge, re-sent continuously
     - under 40 ns
   * - rx, ctl
     - receive clock heartbeat
     - toggle watched through two flops
     - none
   * - ctl, tx and ctl, rx
     - ``link_usable``
     - level, two flops
     - none
   * - rx, ctl
     - ARP request dropped at the FIFO
     - toggle pulse, at most one per received frame
     - none
   * - tx, ctl
     - ARP request discarded
     - toggle pulse, at most one per 16 transmit clocks
     - none
   * - rx, ctl
     - ``ev_rx_frame``, ``ev_rx_fcs_error``
     - toggle pulse, at most one per 84 byte times
     - none
   * - tx, ctl
     - ``ev_tx_datagram``, ``ev_list_sent``
     - toggle pulse, at most one per 84 byte times
     - none

A bound is the largest routed delay from the source flops to the first
destination flop that the mechanism tolerates: one destination period for a
Gray bus, two for data held across a request toggle. The
request-and-acknowledge channels (``eth_cdc_handshake``) and the ARP FIFO
are reset as a whole when either side is reset, and the writer side of the
FIFO is released only after its reader runs.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_ctl``
     - everything, including the buffer's read side, which restarts in HOLD
   * - ``rst_pix``
     - raw capture stops and an armed window is given up and counted. The
       object buffer drains, counts a commit that the closing held back and
       holds its write side as described above, ``mac_ready`` is low
   * - ``rst_tx``
     - the frame on the wire is cut, buffered object datagrams are dropped
       and counted, a raw window is dropped and counted, a pending status
       request is acknowledged and counted as dropped, waiting ARP
       requests are discarded without a count, ``mac_ready`` is low,
       identification restarts at 0
   * - ``rst_rx``
     - receive MAC and ARP FIFO reset, the in-band status reads down in
       ctl. Transmission goes on unless the control unit takes the link
       from the in-band status

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - object datagram and raw window both waiting
     - the object datagram goes first, the raw window waits at its next
       datagram boundary
   * - ``rst_pix`` while an object datagram is on the wire
     - it completes unchanged, the others are dropped and counted
   * - link lost while a datagram is on the wire
     - it completes, the others are dropped and counted
   * - ``rst_tx`` while a datagram is on the wire
     - the frame is cut and the datagram is counted as dropped
   * - write while ``mac_ready`` is low in the first clocks after a reset
     - ignored while the write side is held, a datagram cut by the
       opening is discarded at its commit
   * - ``status_req`` with the link down or in a transmit reset
     - acknowledged with ``ev_status_dropped``, no datagram
   * - commit in the last two pix clocks before a pixel reset
     - not sent, counted as a dropped datagram with its records
   * - ``raw_arm`` while a window is armed, captured or sent
     - ignored
   * - ``raw_arm`` during a transmit reset
     - lost, ``raw_busy`` stays low
   * - fifth ARP request while four wait
     - dropped and counted
   * - ARP drop at the FIFO and discard by the framer in one ctl clock
     - ``arp_dropped`` is 2

Out-of-context timing
---------------------

``eth_path`` with ``IO_CELLS`` at 0 was synthesized (``synth_ecp5
-nowidelut -abc9``) and placed and routed out of context with nextpnr
0.11, static placer and per-clock targets from the unit budgets, first
with ``--timing-allow-fail`` on four seeds and, after the link state moved
to the control unit and the loss counts were added, with the commands of
``flow/ooc.sh`` on seed 1 only, which has no timing waiver.

.. list-table:: Fmax in MHz
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Seed 1, loss counts
   * - ``clk_tx``
     - 166
     - 171.5
     - 194.0
     - 188.6
     - 184.5
     - 179.5
   * - ``clk_rx``
     - 166
     - 190.0
     - 173.8
     - 199.6
     - 187.6
     - 193.7
   * - ``clk_pix``
     - 99
     - 157.1
     - 159.0
     - 143.3
     - 143.7
     - 153.9
   * - ``clk_ctl``
     - 67
     - 260.0
     - 270.4
     - 289.4
     - 259.1
     - 263.2

In this build TXC is ``clk_tx`` itself, so nextpnr names the transmit clock
``rgmii_txc``. In the first seed 1 run the worst paths are the arbiter pick
of a raw datagram in ``clk_tx`` (5.83 ns), the ARP byte compare in
``clk_rx`` (5.26 ns), the free-space check at a commit in ``clk_pix``
(6.36 ns) and the receive clock watch in ``clk_ctl`` (3.85 ns). In the last
run the worst ``clk_tx`` path runs from the synchronized commit count
through the arbiter's object pick back into the buffer (5.57 ns). The longest routed crossing is 3.79 ns,
from pix into the transmit clock, inside every bound above. The seeds 2 to
4 were not repeated. The I/O cells, the DELAYG setting and the pin timing
were not part of these runs.

With the status memory (b9df5ae), seed 1 of ``flow/ooc.sh`` at 15164dd
reaches 177.09 MHz in ``clk_tx``, 199.72 MHz in ``clk_rx``, 148.21 MHz in
``clk_pix`` and 174.58 MHz in ``clk_ctl``, every one above its target.

The unit uses 2347 LUT4, 290 CCU2C, 20 distributed RAM cells, 2605 flops
and 10 EBR (2179 LUT4 and 2557 flops before the loss counts), and 14 EBR
with the status memory. The
unregistered EBR read output (5.05 ns clock to output on grade 7) cannot
meet 166 MHz into fabric, so ``eth_ram`` instantiates DP16KD with REGMODE_B
set to OUTREG.
