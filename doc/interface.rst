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
     - management clock, 2.5 MHz
   * - PHY_MDIO
     - inout
     - 3
     - LVCMOS25
     - management data
   * - PHY_RST_N
     - out
     - 3
     - LVCMOS25
     - PHY reset, low while ctl is in reset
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
transfers and leave at least 20 ns from SPI_CS_N falling to the first SCK rise
(both assumed host figures, see the budgets). A transfer while ctl is in reset
has no effect and a read returns zero.

Registers
---------

Registers are 32 bits wide at word addresses. Unused bits read as zero and
are ignored on write. A field written out of its range is clamped to it. A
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
     - 0x00010000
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
     - 0 CAM_VALID, 1 LOCK, 2 HEARTBEAT, 3 PIX_IN_RESET, 4 LINK_UP,
       6:5 LINK_SPEED (0 10, 1 100, 2 1000 Mb/s), 7 FULL_DUPLEX,
       8 TX_IN_RESET, 9 RX_IN_RESET, 10 RAW_BUSY, 11 MDIO_BUSY,
       13:12 LAMP_STATUS
   * - 0x004
     - IRQ_STATUS
     - RW1C
     - 0
     - 0 CAM_INVALID, 1 CAM_VALID_RISE, 2 LIST_SENT, 3 OVERFLOW_FRAME,
       4 LINK_CHANGE, 5 PHY_INT, 6 GEOMETRY_ERROR, 7 RECORDS_DROPPED,
       8 COLTAB_REJECT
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
     - FV rises ignored while not armed
   * - 0x008
     - GEOMETRY_ERRORS
     - RO
     - 0
     - accepted frames marked bad
   * - 0x009
     - OVERFLOW_FRAMES
     - RO
     - 0
     - frames with label, pair queue or accumulator queue overflow
   * - 0x00A
     - WITHHELD_FRAMES
     - RO
     - 0
     - frames whose objects were withheld
   * - 0x00B
     - DROPPED_RECORDS
     - RO
     - 0
     - records dropped because the MAC could not take them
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
     - frames received with a good FCS
   * - 0x00F
     - RX_FCS_ERRORS
     - RO
     - 0
     - frames received with a bad FCS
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
     - 154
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
     - 15:0, in units of 1024 pixel clocks from the start of the
       classification pass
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
     - 9:0 groups, 1 to 960
   * - 0x033
     - RAW_HEIGHT
     - RW frame
     - 64
     - 11:0 rows; width times height at most 2048 groups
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
     - 15:0 last read data
   * - 0x03F
     - SCRATCH
     - RW
     - 0
     - free for the host
   * - 0x1000 to 0x1EFF
     - COLUMN_OFFSET
     - RW
     - 0
     - 8:0 signed offset of column ``address - 0x1000``, read back without
       sign extension

A write to COLUMN_OFFSET while CONTROL.ENABLE is 1 is ignored and sets
IRQ_STATUS.COLTAB_REJECT. The table is read by the pixel domain through a
dual-clock memory, so it must be written only while processing is disabled.
The table is cleared after ctl reset, which takes 76.8 us, and writes in that
time are rejected in the same way. After clearing ENABLE the host must wait for the LIST_SENT interrupt of the
frame in flight, or two frame times, before writing the table, because a frame
accepted before ENABLE fell is still read through it.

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
       4 truncated, 5 records of an earlier frame dropped
   * - 14-15
     - tainted objects, not sent
   * - 16-17
     - truncated white objects
   * - 18-19
     - truncated red objects
   * - 20-21
     - truncated amber objects, 0 in this release
   * - 22-23
     - labels given in the frame
   * - 24-25
     - untainted objects found
   * - 26-31
     - zero

The records follow the header. A frame's list is sent as datagrams 0, 1, ...
with 22 records each, the last carrying the remainder and flag 0. A frame with
no record to send still sends datagram 0 with no records. Flags 1 to 5 are the
same in every datagram of a frame, and flag 5 is set in every datagram of the
frame after one whose records the list builder dropped. Datagrams dropped later
in the packet buffer are counted in DROPPED_RECORDS only. A withheld frame (flag 2 or 3)
sends datagram 0 alone with no records, still reporting the label overflow
flag, tainted roots, labels given and untainted objects, with the truncation
flag and counts at zero. MAX_RECORDS values above 512 act as 512. When the
list deadline passes before datagram 0 has been written, datagram 0 is sent
with no records and the last flag, and every record is dropped. Flag 5 stays
pending until a later frame writes its datagram 0.

.. list-table:: Object record, 64 bytes read as one 512-bit little-endian number
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - class (0 white, 1 red, 2 amber in the amber release)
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
     - amber moment, 47 bits, zero in this release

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
   * - 56-63
     - zero

A status datagram is sent every STATUS_PERIOD while the camera is invalid,
once when CAM_VALID changes, and once for each CONTROL.STATUS_SEND.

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
covers the clipped window. CONTROL.RAW_ARM captures the raw input of the window in the next
accepted frame and sends it once.

The MAC answers an ARP request for LOCAL_IP with a reply from LOCAL_MAC. The
arbiter picks at datagram boundaries in the order: object list, status, ARP
reply, raw window.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - register write in the same ctl clock as the frame-start shadow copy
     - the copy takes the value before the write, the write applies from the
       next accepted frame
   * - COLUMN_OFFSET write while ENABLE is 1
     - ignored, COLTAB_REJECT set
   * - several lanes, or core and halo updates, on one label in one clock
     - every update is applied, order free, because the fields are sums,
       minima and maxima
   * - SPI access during ctl reset
     - no effect, read returns zero, the next transfer after reset works
   * - datagram pending when the link drops, the transmit domain is reset or
       the pixel domain is reset
     - a datagram on the wire completes (except at a transmit reset, which
       cuts it), datagrams not started are dropped and their records counted
       in DROPPED_RECORDS
   * - status request while the link is down or the transmit domain is in reset
     - acknowledged, no datagram is sent
   * - IRQ_STATUS write 1 in the clock an event sets the same bit
     - the bit stays set
   * - RAW_ARM while a window is being captured or sent
     - ignored
