Interface specification
=======================

This document gives what is seen at the pins, in the registers and in the
datagrams. Processing rules are in the specification, pins and banks in the
pin and bank plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bank
     - Standard
     - Function
   * - CAM_PCLK
     - in
     - 6 (H2, PCLKT6_0)
     - LVCMOS18
     - pixel clock, 74.25 MHz
   * - CAM_D[47:0]
     - in
     - 6, 7
     - LVCMOS18
     - four RAW12 pixels, lane ``l`` on bits ``12l+11`` to ``12l``
   * - CAM_FV, CAM_LV
     - in
     - 7
     - LVCMOS18
     - frame valid, line valid, active high
   * - CAM_LOCK
     - in
     - 7
     - LVCMOS18
     - deserializer lock, asynchronous
   * - CLK25
     - in
     - 3 (W25, LRC_GPLL0T_IN)
     - LVCMOS25
     - 25 MHz oscillator
   * - RGMII_RXC, RGMII_RX_CTL, RGMII_RXD[3:0]
     - in
     - 3 (RXC on H25, PCLKT3_0)
     - LVCMOS25
     - RGMII receive
   * - RGMII_TXC, RGMII_TX_CTL, RGMII_TXD[3:0]
     - out
     - 3
     - LVCMOS25
     - RGMII transmit
   * - PHY_MDC
     - out
     - 3
     - LVCMOS25
     - management clock, 2.27 MHz (440 ns) while a management frame runs, low otherwise
   * - PHY_MDIO
     - inout
     - 3
     - LVCMOS25
     - management data
   * - PHY_RST_N
     - out
     - 3
     - LVCMOS25
     - PHY reset, low while ctl is in reset and for 10 ms after it ends
   * - PHY_INT_N
     - in
     - 3
     - LVCMOS25
     - PHY interrupt, asynchronous
   * - SPI_SCK, SPI_CS_N, SPI_MOSI
     - in
     - 4
     - LVCMOS33
     - host SPI, mode 0, up to 25 MHz
   * - SPI_MISO
     - out, tristate
     - 4
     - LVCMOS33
     - driven while SPI_CS_N is low
   * - IRQ_N
     - out
     - 4
     - LVCMOS33
     - interrupt, low while any enabled status bit is set
   * - RESET_N
     - in
     - 4
     - LVCMOS33
     - board reset, asynchronous
   * - CAM_VALID
     - out
     - 4
     - LVCMOS33
     - high while the object list can be trusted
   * - LIST_STROBE
     - out
     - 4
     - LVCMOS33
     - 1 us pulse when a frame's list has left the MAC
   * - LAMP_STATUS[1:0]
     - in
     - 4
     - LVCMOS33
     - lamp controller status, asynchronous, readable in STATUS

SPI frame
---------

SPI runs in mode 0 (SCK idle low, data sampled on the rising edge, MISO
changed on the falling edge), most significant bit first. Every transfer is
one register access framed by SPI_CS_N.

.. list-table::
   :header-rows: 1

   * - Access
     - Host sends
     - Image returns
   * - write
     - command (16 bits: bit 15 = 0, bits 14:0 word address), data (32 bits)
     - nothing
   * - read
     - command (16 bits: bit 15 = 1, bits 14:0 word address), 8 dummy bits, 32 don't-care bits
     - 32 data bits after the dummy byte

A write takes effect when the 48th bit has been sampled. Bits past the 48th
(write) or 56th (read) are ignored. A transfer cut short by SPI_CS_N rising
has no effect. The host must keep SPI_CS_N high for at least 80 ns between
transfers, leave at least 20 ns from SPI_CS_N falling to the first SCK rise
and at least 20 ns from the last SCK fall to SPI_CS_N rising (assumed host
figures, see the budgets). A transfer while ctl is in reset
has no effect and a read returns zero. The ctl reset is released through a
two-flop synchronizer, so with the PLL locked SPI_CS_N may fall for the first
transfer 60 ns after RESET_N rises. After power-up the PLL's lock time comes
first, because ctl stays in reset until the PLL has locked.

Registers
---------

Registers are 32 bits wide at word addresses. Unused bits read as zero and
are ignored on write. Addresses that the map does not name read zero and
ignore writes. A field written out of its range is clamped to it. A
frame register written at least 0.5 us before FV rises applies to that frame. Counters are 32 bits, saturate at all ones and are
cleared only by ctl reset. Configuration registers marked *frame* reach the
pixel domain in the shadow load at the next accepted frame start.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4C4D5044
     - identifier
   * - 0x001
     - VERSION
     - RO
     - 0x00010001
     - major in 31:16, minor in 15:0
   * - 0x002
     - CONTROL
     - RW
     - 0
     - 0 ENABLE (accept frames), 1 PIX_RESET, 2 TX_RESET, 3 RX_RESET,
       4 RAW_ARM (write 1, reads 0), 5 STATUS_SEND (write 1, reads 0)
   * - 0x003
     - STATUS
     - RO
     -
     - 0 CAM_VALID, 1 LOCK, 2 HEARTBEAT (set while the pixel clock
       heartbeat has changed within HEARTBEAT_TIMEOUT), 3 PIX_IN_RESET,
       4 LINK_UP, 6:5 LINK_SPEED (0 10, 1 100, 2 1000 Mb/s), 7 FULL_DUPLEX,
       8 TX_IN_RESET, 9 RX_IN_RESET, 10 RAW_BUSY, 11 MDIO_BUSY,
       13:12 LAMP_STATUS, 14 PIPE_BUSY, 15 PHY_READY
   * - 0x004
     - IRQ_STATUS
     - RW1C
     - 0
     - 0 CAM_INVALID, 1 CAM_VALID_RISE, 2 LIST_SENT, 3 OVERFLOW_FRAME,
       4 LINK_CHANGE, 5 PHY_INT, 6 GEOMETRY_ERROR, 7 RECORDS_DROPPED,
       8 COLTAB_REJECT, 9 DATAGRAM_DROPPED, 10 RAW_REFUSED,
       11 LATE_FRAME
   * - 0x005
     - IRQ_ENABLE
     - RW
     - 0
     - same bits as IRQ_STATUS
   * - 0x006
     - FRAME_COUNT
     - RO
     - 0
     - accepted frames
   * - 0x007
     - SKIPPED_FRAMES
     - RO
     - 0
     - FV rises not accepted (capture not armed, ENABLE 0, or a frame still
       being emitted)
   * - 0x008
     - GEOMETRY_ERRORS
     - RO
     - 0
     - accepted frames marked bad
   * - 0x009
     - OVERFLOW_FRAMES
     - RO
     - 0
     - frames with label, pair queue or accumulator queue overflow (flag 1
       or 2)
   * - 0x00A
     - WITHHELD_FRAMES
     - RO
     - 0
     - frames whose objects were withheld (flag 2, 3 or 6)
   * - 0x00B
     - DROPPED_RECORDS
     - RO
     - 0
     - records dropped because the MAC could not take them, by the list
       builder or in the packet buffer
   * - 0x00C
     - LOCK_LOSSES
     - RO
     - 0
     - transitions to camera invalid
   * - 0x00D
     - TX_DATAGRAMS
     - RO
     - 0
     - UDP datagrams sent (ARP replies are not counted)
   * - 0x00E
     - RX_FRAMES
     - RO
     - 0
     - frames received with a good FCS and no RX_ER
   * - 0x00F
     - RX_FCS_ERRORS
     - RO
     - 0
     - frames received with a bad FCS or with RX_ER after the SFD
   * - 0x010
     - ACTIVE_WIDTH
     - RW frame
     - 960
     - groups per line, 4 to 960
   * - 0x011
     - ACTIVE_HEIGHT
     - RW frame
     - 2160
     - lines per frame, 8 to 2160
   * - 0x012
     - CFA_PHASE
     - RW frame
     - 0
     - 1 red row parity, 0 red column parity
   * - 0x013
     - BLACK_LEVEL
     - RW frame
     - 0
     - 11:0 red, 27:16 clear
   * - 0x014
     - GAIN
     - RW frame
     - 0x04000400
     - 13:0 red, 29:16 clear, unsigned 4.10
   * - 0x015
     - SHADE
     - RW frame
     - 0
     - 15:0 row shading coefficient
   * - 0x016
     - GRAD_GAIN
     - RW frame
     - 8
     - 5:0 reconstruction gradient gain
   * - 0x017
     - CORE_THRESHOLD
     - RW frame
     - 4000
     - 11:0
   * - 0x018
     - SAT_LEVEL
     - RW frame
     - 4000
     - 11:0
   * - 0x019
     - HALO_FLOOR
     - RW frame
     - 256
     - 11:0
   * - 0x01A
     - RED_THRESHOLD
     - RW frame
     - 181
     - 8:0, halo slope in 1/256
   * - 0x01B
     - MIN_HALO
     - RW frame
     - 8
     - 15:0
   * - 0x01C
     - BAND_TOP
     - RW frame
     - 960
     - 11:0 first row of the priority band
   * - 0x01D
     - BAND_BOTTOM
     - RW frame
     - 1200
     - 11:0 last row of the priority band
   * - 0x01E
     - MAX_RECORDS
     - RW frame
     - 512
     - 9:0, at most 512
   * - 0x01F
     - LIST_DEADLINE
     - RW frame
     - 48
     - 15:0, in units of 1024 pixel clocks from the start of the list
       walk
   * - 0x020
     - LOCAL_MAC_HI
     - RW
     - 0x0000_02A0
     - 15:0 address bits 47:32
   * - 0x021
     - LOCAL_MAC_LO
     - RW
     - 0xDB00_0001
     - address bits 31:0
   * - 0x022
     - LOCAL_IP
     - RW
     - 0xC0A8_0A02
     - 192.168.10.2
   * - 0x023
     - DEST_MAC_HI
     - RW
     - 0x0000_FFFF
     - 15:0 address bits 47:32
   * - 0x024
     - DEST_MAC_LO
     - RW
     - 0xFFFF_FFFF
     - address bits 31:0
   * - 0x025
     - DEST_IP
     - RW
     - 0xC0A8_0A01
     - 192.168.10.1
   * - 0x026
     - UDP_PORTS
     - RW
     - 0xA5A0_A5A0
     - 31:16 source port, 15:0 destination port (42400)
   * - 0x027
     - STATUS_PERIOD
     - RW
     - 33333
     - microseconds between status datagrams while the camera is invalid
   * - 0x028
     - HEARTBEAT_TIMEOUT
     - RW
     - 10
     - microseconds without a pixel clock heartbeat before camera invalid
   * - 0x029
     - FRAME_TIMEOUT
     - RW
     - 40000
     - microseconds without an accepted frame start before camera invalid
   * - 0x02A
     - AMBER_WINDOW
     - RW frame
     - 0x007F_006B
     - 8:0 lower and 24:16 upper amber threshold, halo slope in 1/256
   * - 0x02B
     - FIT_THRESHOLD
     - RW frame
     - 176
     - 8:0 least fit of an amber object, squared correlation in 1/256
   * - 0x030
     - RAW_X
     - RW frame
     - 0
     - 9:0 first group of the raw window
   * - 0x031
     - RAW_Y
     - RW frame
     - 0
     - 11:0 first row
   * - 0x032
     - RAW_WIDTH
     - RW frame
     - 16
     - 9:0 groups, 1 to 960, see below for the product limit
   * - 0x033
     - RAW_HEIGHT
     - RW frame
     - 64
     - 11:0 rows, see below for the product limit
   * - 0x038
     - MDIO_CMD
     - RW
     - 0
     - 31 START (write 1, reads BUSY), 30 READ, 29:25 PHY address,
       20:16 register, 15:0 write data
   * - 0x039
     - MDIO_DATA
     - RO
     - 0
     - 15:0 last read data of a host command
   * - 0x03A
     - LINK_CONTROL
     - RW
     - 0x101
     - 4:0 PHY address of the link poll, 8 POLL (poll the PHY), 9 INBAND
       (take the link state from the in-band status)
   * - 0x03B
     - LINK_POLL_PERIOD
     - RW
     - 1000
     - 15:0 microseconds from the end of one poll to the start of the next
   * - 0x03C
     - PHY_LINK
     - RO
     - 0
     - 15:0 basic status of the last poll (second read), 16 link up,
       18:17 resolved speed, 19 full duplex, 20 in-band link up,
       22:21 in-band speed, 23 in-band full duplex, 24 a poll has
       completed since PHY_READY rose
   * - 0x03F
     - SCRATCH
     - RW
     - 0
     - free for the host
   * - 0x040
     - LATE_FRAMES
     - RO
     - 0
     - frames withheld because the collector was late (flag 6)
   * - 0x041
     - DROPPED_DATAGRAMS
     - RO
     - 0
     - object and status datagrams dropped in the Ethernet path, header-only
       datagrams included
   * - 0x042
     - RAW_DROPPED
     - RO
     - 0
     - raw windows given up or dropped before their last datagram was sent
   * - 0x043
     - ARP_DROPPED
     - RO
     - 0
     - ARP requests for LOCAL_IP dropped because four were waiting, the
       transmit domain was in reset or the link was not usable
   * - 0x044
     - LINK_DOWNS
     - RO
     - 0
     - falls of STATUS.LINK_UP, and polls that found a latched link loss
       while LINK_UP stayed high
   * - 0x1000 to 0x1EFF
     - COLUMN_OFFSET
     - RW
     - 0
     - 8:0 signed offset of column ``address - 0x1000``, read back without
       sign extension

Column table. The table is read by the pixel domain through a dual-clock
memory, so the register file accepts a write to COLUMN_OFFSET only while
the pixel pipeline is idle, shown by STATUS.PIPE_BUSY low. PIPE_BUSY is high
while ENABLE is 1, for 1 us after ENABLE is cleared, and from the acceptance
of a frame until that frame's list has been built or the pixel domain has
been reset. It is also high for the 76.8 us in which the table is cleared
after ctl reset. A write while PIPE_BUSY is high is ignored and sets
IRQ_STATUS.COLTAB_REJECT. A host that clears ENABLE and then polls PIPE_BUSY
can write the table as soon as it reads low. Reads are never refused, and
return zero during the clear.

Raw window size. The capture memory holds 2,048 groups. A write to
RAW_WIDTH or RAW_HEIGHT whose value (after the RAW_WIDTH clamp to 1..960)
would make RAW_WIDTH times RAW_HEIGHT exceed 2,048 is ignored, the register
keeps its value and IRQ_STATUS.RAW_REFUSED is set. To change the window
shape the host writes first the dimension that shrinks. The limit applies to
the registers, before the window is clipped to the active frame.

Datagrams
---------

Every datagram is an IPv4 UDP datagram from LOCAL_MAC, LOCAL_IP and the
source port to DEST_MAC, DEST_IP and the destination port, with the don't
fragment bit set, a TTL of 64, an identification that counts datagrams and a
UDP checksum of zero. Multi-byte fields of the payload are little-endian. The
payload starts with a 32-byte header whose first eight bytes are common.

.. list-table:: Common header
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - type (1 object list, 2 status, 3 raw window)
   * - 1
     - version, 1
   * - 2-3
     - datagram index within the frame's list or window
   * - 4-7
     - frame number, counting accepted frames from ctl reset, 1 for the first

.. list-table:: Object list header, bytes 8 to 31
   :header-rows: 1

   * - Bytes
     - Field
   * - 8-9
     - records in this datagram, 0 to 22
   * - 10-11
     - records in the frame's list
   * - 12-13
     - flags: 0 last datagram of the frame, 1 label overflow, 2 queue
       overflow (objects withheld), 3 geometry error (objects withheld),
       4 truncated, 5 records of an earlier frame dropped, 6 collector late
       (objects withheld)
   * - 14-15
     - tainted objects, which are collected sets with the taint bit and are
       not sent, saturating at 65,535
   * - 16-17
     - truncated white objects, saturating at 65,535
   * - 18-19
     - truncated red objects, saturating at 65,535
   * - 20-21
     - truncated amber objects, saturating at 65,535
   * - 22-23
     - label allocations in the frame, new and recycled labels alike,
       saturating at 65,535
   * - 24-25
     - untainted objects found, saturating at 65,535
   * - 26-31
     - zero

The records follow the header. A frame's list is sent as datagrams 0, 1, ...
with 22 records each, the last carrying the remainder and flag 0. If the list
deadline has passed when a datagram after datagram 0 is due to start, that
datagram and the rest are not written and their records are dropped. No
datagram of the frame then carries flag 0, LIST_STROBE does not pulse, and
bytes 10-11 (records in the frame's list) keep the full count. A frame with
no record to send still sends datagram 0 with no records. Flags 1 to 6 are the
same in every datagram of a frame, and flag 5 is set in every datagram of the
frame after one whose records the list builder dropped. Datagrams dropped later
in the packet buffer are counted in DROPPED_RECORDS and DROPPED_DATAGRAMS only.
A withheld frame (flag 2, 3 or 6) sends datagram 0 alone with no records,
still reporting the label overflow flag, tainted objects, label allocations
and untainted objects found, with the truncation flag and counts at zero. A
frame with flag 6 reports flag 1, tainted objects, label allocations and
untainted objects as zero as well, because from the run that made it late its
labels no longer follow the release rule. It is counted in LATE_FRAMES and
WITHHELD_FRAMES, and in OVERFLOW_FRAMES only when flag 2 is set as well. MAX_RECORDS values above 512 act as 512. When the
list deadline passes before datagram 0 has been written, datagram 0 is sent
with no records and the last flag, and every record is dropped. Flag 5 stays
pending until a later frame writes its datagram 0.

.. list-table:: Object record, 64 bytes read as one 512-bit little-endian number
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - class (0 white, 1 red, 2 amber)
   * - 2
     - low confidence
   * - 3
     - in the priority band
   * - 4
     - reserved, 0
   * - 16:5
     - xmin
   * - 28:17
     - ymin
   * - 40:29
     - xmax
   * - 52:41
     - ymax
   * - 75:53
     - area
   * - 109:76
     - sum_x
   * - 143:110
     - sum_y
   * - 189:144
     - sum_xx
   * - 233:190
     - sum_yy
   * - 277:234
     - sum_xy
   * - 300:278
     - halo count
   * - 335:301
     - halo sum_r
   * - 370:336
     - halo sum_c
   * - 417:371
     - halo sum_rc
   * - 464:418
     - halo sum_cc
   * - 511:465
     - halo sum_rr, the amber moment

Every sum is sent at full width, so the host can form a variance such as
``sum_xx - sum_x * sum_x / area`` exactly even for a 3x3 core.

.. list-table:: Status datagram payload, common header included
   :header-rows: 1

   * - Bytes
     - Field
   * - 8-11
     - STATUS
   * - 12-15
     - IRQ_STATUS
   * - 16-55
     - FRAME_COUNT to RX_FCS_ERRORS (0x006 to 0x00F), ten words
   * - 56-75
     - LATE_FRAMES to LINK_DOWNS (0x040 to 0x044), five words
   * - 76-79
     - zero

The payload is 80 bytes. A status datagram is sent every STATUS_PERIOD
while the camera is invalid, when CAM_VALID changes and on
CONTROL.STATUS_SEND. One status request is in flight at a time. Triggers that
arrive while it waits or is sent fold into one further datagram, which
samples the registers afresh. A status datagram that cannot be sent, because
the link is not usable or the transmit domain is in reset, is counted in
DROPPED_DATAGRAMS.

.. list-table:: Raw window header, bytes 8 to 31
   :header-rows: 1

   * - Bytes
     - Field
   * - 8-9
     - groups in this datagram, at most 180
   * - 10-11
     - groups in the window
   * - 12-13
     - RAW_X
   * - 14-15
     - RAW_Y
   * - 16-17
     - window width in groups after clipping
   * - 18-19
     - window height in rows after clipping
   * - 20-31
     - zero

Each group follows as four 16-bit pixels, lane 0 first, in raster order of
the window. The window is clipped to the active frame, and the group count
covers the clipped window. CONTROL.RAW_ARM captures the raw input of the
window in the next accepted frame and sends it once. A window that a pixel
reset gives up while it is armed or captured, or that is dropped because
the link is not usable or the transmit domain is reset before its last
datagram has been sent, is counted in RAW_DROPPED, and STATUS.RAW_BUSY
falls.

The MAC answers an ARP request for LOCAL_IP with a reply from LOCAL_MAC. Up
to four requests wait for their replies. A request that finds four waiting
or the transmit domain in reset, or that is waiting while the link is not
usable, is dropped and counted in ARP_DROPPED. The arbiter picks at datagram boundaries in the order: object
list, status, ARP reply, raw window.

PHY management and link state
-----------------------------

PHY_RST_N is low while ctl is in reset and for 10 ms after the ctl reset
ends, so every ctl reset, the one at power-up included, gives the PHY a reset
pulse of at least 10 ms (assumed, the PHY's minimum reset pulse). The board
must hold PHY_RST_N low with a pull-down while the FPGA is configured
(assumed). After PHY_RST_N rises, MDIO stays idle for a further 5 ms
(assumed, the PHY's time from reset to its first management access), and
then STATUS.PHY_READY rises. A host command written before PHY_READY waits
with MDIO_CMD.BUSY set and runs once the PHY is ready.

While LINK_CONTROL.POLL is 1 and PHY_READY is high, the control unit polls
the PHY at the address in LINK_CONTROL with seven clause 22 read frames of
28.16 us each, 197.1 us for the poll, and applies the results together at
the end of the poll.

.. list-table:: Link poll
   :header-rows: 1

   * - Read
     - Register
     - Bits used
   * - 1
     - basic status (1)
     - 2, latched low, so a 0 shows a link loss since the previous poll
   * - 2
     - basic status (1)
     - 2 link status now, 5 auto-negotiation complete
   * - 3
     - basic control (0)
     - 12 auto-negotiation enable, 6 and 13 forced speed, 8 forced duplex
   * - 4
     - auto-negotiation advertisement (4)
     - 8 to 5, 100 full, 100 half, 10 full, 10 half
   * - 5
     - link partner ability (5)
     - 8 to 5, as in register 4
   * - 6
     - 1000BASE-T control (9)
     - 9 advertise 1000 full, 8 advertise 1000 half
   * - 7
     - 1000BASE-T status (10)
     - 11 partner 1000 full, 10 partner 1000 half

The link is up when the second read shows bit 2 set and, with
auto-negotiation enabled, bit 5 set. With auto-negotiation enabled, the
speed and duplex are the first mode that both sides offer in the order 1000
full, 1000 half, 100 full, 100 half, 10 full, 10 half, taking register 9
bits 9 and 8 against register 10 bits 11 and 10, and register 4 bits 8 to 5
against register 5 bits 8 to 5. A link with no common mode reads down. With
auto-negotiation disabled they are the forced setting of register 0 (bits 6
and 13 of 1 and 0 give 1000 Mb/s, 0 and 1 give 100 Mb/s, 0 and 0 give
10 Mb/s, and the reserved 1 and 1 reads down). Speed and duplex read zero while the link is down.

The next poll starts LINK_POLL_PERIOD microseconds after the end of the
previous one, and a period of 0 polls without a pause. A host command waits
for the end of the frame in progress, at most 28.16 us, and runs before the
next frame of the poll. With the default period a change of the link at the
PHY reaches STATUS at most 1.37 ms later (169.0 + 1000 + 197.1 us), plus
28.16 us for each host command that runs in between. Clearing POLL stops the
poll at the end of the frame in progress and keeps the results of the last
complete poll, so a host can use paged PHY registers without the poll
reading the wrong page. The link reads down until the first poll after
PHY_READY has completed, about 15.2 ms after a ctl reset ends.

STATUS.LINK_UP, LINK_SPEED and FULL_DUPLEX show the poll results while
LINK_CONTROL.INBAND is 0, the default, and nothing in the image then depends
on the PHY's in-band status. With INBAND set they come from the in-band
status that the PHY drives on RXD between frames (bit 0 link, bits 2:1
speed, bit 3 duplex), taken on the ninth idle receive clock in a row that
shows it, and read down while the receive domain is in reset or RXC has
stopped for 1024 ctl clocks. Unlike the poll results, the in-band speed and
duplex are shown as sent while the in-band link bit is 0. The poll results
stay readable in PHY_LINK either way. LINK_CHANGE is set when LINK_UP,
LINK_SPEED or FULL_DUPLEX changes, and when a poll finds a latched link loss
while LINK_UP stays high.

The link is usable when STATUS shows LINK_UP, a speed of 1000 Mb/s and full
duplex. The image sends and receives only on a usable link.

.. list-table:: What the image does as the link changes
   :header-rows: 1

   * - Link
     - Transmit path
     - List builder
     - Receive path
   * - lost, or up at 100 or 10 Mb/s, or half duplex
     - a datagram on the wire completes. Every other object datagram in the
       packet buffer is dropped and counted, status requests are
       acknowledged without a datagram, waiting ARP requests are dropped and
       a raw window being sent is dropped, each counted as in the losses
       table below
     - ``mac_ready`` is low, so records not yet written are dropped and
       counted in DROPPED_RECORDS, the walk and clear complete, and flag 5
       is set in the next frame that writes its datagram 0
     - frames are neither counted nor answered
   * - usable again
     - datagrams are taken at the next datagram boundary, within 1 us of
       the change in STATUS
     - ``mac_ready`` rises within 1 us, and the next datagram 0 carries
       flag 5 if records were dropped
     - frames are received from the next preamble

Datagrams that leave the image after the link has failed at the PHY but
before a poll has seen it are lost on the wire without a count. LINK_DOWNS
counts the loss itself, and INBAND gives a faster drop with a PHY that
drives in-band status.

Losses
------

Every loss in the Ethernet path is counted and sets an IRQ_STATUS bit.

.. list-table::
   :header-rows: 1

   * - Loss
     - Counted in
     - IRQ_STATUS bit
   * - records that the list builder could not write (link not usable,
       transmit reset, list deadline)
     - DROPPED_RECORDS, and flag 5 in the next frame
     - RECORDS_DROPPED
   * - object datagram dropped from the packet buffer while the link is not
       usable, at a transmit reset (a datagram cut on the wire included) or
       at a pixel reset (a datagram committed in the last pixel clocks
       before it included)
     - DROPPED_DATAGRAMS, and its records in DROPPED_RECORDS
     - DATAGRAM_DROPPED, and RECORDS_DROPPED when it held records
   * - status datagram not sent
     - DROPPED_DATAGRAMS
     - DATAGRAM_DROPPED
   * - raw window given up or dropped
     - RAW_DROPPED
     - DATAGRAM_DROPPED
   * - ARP request that found four waiting or the transmit domain in reset,
       or was waiting while the link was not usable
     - ARP_DROPPED
     - DATAGRAM_DROPPED
   * - link failure at the PHY between two polls
     - LINK_DOWNS, the datagrams sent meanwhile are not counted
     - LINK_CHANGE

Two losses never merge into one count: counters add every event, also
when several arrive in one ctl clock. A pixel reset abandons the frame in
progress, and the records it has not yet written into the packet buffer are
neither sent nor counted, as the specification states for that reset. ARP
requests that a transmit or receive reset empties from the FIFO are not
counted.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - register write in the same ctl clock as the frame-start shadow copy
     - the copy takes the value before the write, the write applies from the
       next accepted frame
   * - COLUMN_OFFSET write while PIPE_BUSY is high (ENABLE 1, the 1 us
       after it is cleared, a frame in the pipeline, the clear after ctl
       reset)
     - ignored, COLTAB_REJECT set
   * - RAW_WIDTH or RAW_HEIGHT write that makes the product exceed 2,048
     - ignored, the register keeps its value, RAW_REFUSED set
   * - MDIO_CMD write while MDIO_CMD.BUSY is set
     - ignored, fields included
   * - host MDIO command while a poll frame runs, or before PHY_READY
     - waits with BUSY set, runs after the frame in progress and before the
       next poll frame, or once the PHY is ready
   * - several lanes, or core and halo updates, on one label in one clock
     - every update is applied, order free, because the fields are sums,
       minima and maxima
   * - SPI access during ctl reset
     - no effect, read returns zero, the next transfer after reset works
   * - datagram pending when the link drops, the transmit domain is reset or
       the pixel domain is reset
     - a datagram on the wire completes (except at a transmit reset, which
       cuts it), datagrams not started are dropped and counted in
       DROPPED_DATAGRAMS, their records in DROPPED_RECORDS
   * - object datagram committed in the last pixel clocks before a pixel
       reset
     - dropped and counted like the others
   * - status request while the link is not usable or the transmit domain is
       in reset
     - acknowledged, no datagram is sent, counted in DROPPED_DATAGRAMS
   * - fifth ARP request while four wait
     - dropped, counted in ARP_DROPPED
   * - collector late in a frame that also overflowed a queue
     - flags 2 and 6 both set, counted in LATE_FRAMES, WITHHELD_FRAMES and
       OVERFLOW_FRAMES
   * - two loss events for one counter in the same ctl clock
     - both counted
   * - IRQ_STATUS write 1 in the clock an event sets the same bit
     - the bit stays set
   * - RAW_ARM while a window is being captured or sent
     - ignored
