Budgets
=======

The figures below are derived from the design as built: the RTL, its clock
counts and the unit documents. Every figure that comes from outside the FPGA
design is assumed and marked (A). No deserializer, PHY, host or oscillator has
been chosen, so each assumed figure is typical of a class of part, and the
table below names the document it comes from. Where a standard sets the
limit, the standard is cited instead. Each assumed figure must be replaced by
its data sheet or board value before the board is released, and the budget
repeated.

Every margin is given at both ends of the range of each assumed figure, with
the other figures at the end that is worse for that margin. Where a source
gives only a limit, the other end of the range is the nominal value.

Interface timing
----------------

Assumed figures
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Range
     - Source
   * - deserializer data valid before and after the PCLK rising edge (A)
     - 3.0 ns to 6.7 ns each
     - typical of a parallel-output automotive video deserializer data sheet
       (FPD-Link III or GMSL class), switching characteristics of the LVCMOS
       outputs. 6.7 ns is half a PCLK period, the most that a part launching
       on the falling edge can give.
   * - first FV rise of a frame after the previous frame's last active line
       (A)
     - no earlier than 90 lines
     - the sensor's 4400 x 2250 timing of the specification, assumed to pass
       through the deserializer unchanged
   * - PHY receive data setup and hold at its pins, receive clock delay on
     - 1.2 ns to 2.0 ns each
     - RGMII specification version 2.0, timing specifics (TsetupT and TholdT
       with integrated delay, minimum and typical), assumed to be met by a
       gigabit PHY in RGMII-ID mode (A)
   * - data-to-clock skew accepted at the PHY's transmit pins, transmit clock
       delay on
     - -0.5 ns to +0.5 ns
     - RGMII specification version 2.0, timing specifics (TskewT)
   * - RGMII clock period and duty cycle at 1000 Mb/s
     - 7.2 ns to 8.8 ns, 45% to 55%
     - RGMII specification version 2.0, timing specifics (Tcyc, Duty_G)
   * - GTX_CLK frequency
     - 125 MHz +/-100 ppm
     - IEEE 802.3, clause 35, GMII transmit clock, which RGMII carries
   * - PHY transmit latency, RGMII to the line (A)
     - 0 to 1.0 us
     - typical of a gigabit PHY data sheet, latency section, rounded up
   * - MDC high and low time, period
     - at least 160 ns, 160 ns, 400 ns
     - IEEE 802.3, clause 22.2.2.11, management data clock
   * - MDIO driven by the PHY after MDC rises
     - 0 ns to 300 ns
     - IEEE 802.3, clause 22.3.4, MDIO timing relationship to MDC
   * - MDIO setup and hold at the PHY around MDC rising
     - at least 10 ns each
     - IEEE 802.3, clause 22.3.4
   * - SPI host: SCK duty cycle (A)
     - 45% to 55%
     - typical of an automotive microcontroller data sheet, SPI master timing
   * - SPI host: MOSI valid after its SCK falling edge (A)
     - 0 ns to 5.0 ns
     - as above
   * - SPI host: MISO setup before its SCK rising edge (A)
     - 2.0 ns to 5.0 ns
     - as above
   * - SPI host: CS_N lead time to the first SCK rise, lag time from the last
       SCK fall, CS_N high time (A)
     - at least 20 ns, at least 20 ns, at least 80 ns
     - as above
   * - 25 MHz oscillator frequency (A)
     - -50 ppm to +50 ppm
     - typical of a CMOS crystal oscillator data sheet, frequency stability
       over temperature, supply and ageing
   * - board mismatch of a clock and its data, RGMII (A)
     - -0.10 ns to +0.10 ns
     - board figure, no layout yet
   * - board skew between PCLK and CAM_D (A)
     - -0.2 ns to +0.2 ns
     - board figure, no layout yet
   * - board flight time, SPI and MDIO, one way (A)
     - 0.25 ns to 0.5 ns (SPI), up to 1.0 ns (MDIO)
     - board figure, no layout yet

The FPGA's own I/O figures below (input register setup and hold, the
generic DDR input window, the ODDRX1F output skew, buffer delays and the
DELAYG step) are also marked (A). They come from the ECP5 and ECP5-5G Family
Data Sheet, section External Switching Characteristics, and the ECP5 and
ECP5-5G High-Speed I/O Interface technical note, section on input and output
delay, and must be checked there for grade 7. nextpnr does not time the pads,
because the LPF sets no input or output delays.

Camera input
~~~~~~~~~~~~

CAM_D, CAM_FV and CAM_LV each pass a DELAYG in ``USER_DEFINED`` mode with
``DEL_VALUE`` set to ``CAM_INPUT_DELAY`` (60 in ``fritillary_top``) and are
registered in the input cell on the rising edge of ``clk_pix``. The pixel
clock comes from CAM_PCLK on PCLKT6_0 through the primary clock tree, with no
PLL. CAM_LOCK has no delay because it is synchronized.

.. list-table:: Camera input at 74.25 MHz (13.47 ns)
   :header-rows: 1

   * - Term
     - Value
   * - deserializer data valid before PCLK rises (A)
     - 3.0 ns to 6.7 ns
   * - deserializer data valid after PCLK rises (A)
     - 3.0 ns to 6.7 ns
   * - board skew, data after PCLK (A)
     - -0.2 ns to +0.2 ns
   * - primary clock skew along the left edge (A)
     - -0.2 ns to +0.2 ns
   * - input register setup, primary clock, grade 7 (A)
     - 0.0 ns
   * - input register hold, primary clock, grade 7 (A)
     - 3.0 ns
   * - DELAYG step (A)
     - 25 ps

At the worst end of every range the data is valid from 2.6 ns before to
2.6 ns after the clock edge at the input registers. A data delay ``d`` moves
that window later. Setup needs ``2.6 - d >= 0.0`` and hold needs
``2.6 + d >= 3.0``, so ``d`` must lie between 0.4 ns and 2.6 ns, which is 16
to 104 steps. The setting of 60 steps (1.5 ns) is the middle of that range.
nextpnr writes ``DEL_VALUE`` directly into the 7-bit delay field of the input
logic, so any value from 0 to 127 is accepted. The setting stays inside the
window for any step size from 7 ps to 43 ps, and it is the only setting that
depends on the camera figures.

.. list-table:: Camera input margins at 60 steps
   :header-rows: 1

   * - Figure
     - Setup margin
     - Hold margin
   * - valid before PCLK at 3.0 ns, at 6.7 ns
     - 1.1 ns, 4.8 ns
     - 1.1 ns, 1.1 ns
   * - valid after PCLK at 3.0 ns, at 6.7 ns
     - 1.1 ns, 1.1 ns
     - 1.1 ns, 4.8 ns
   * - board skew at -0.2 ns, at +0.2 ns
     - 1.5 ns, 1.1 ns
     - 1.1 ns, 1.5 ns
   * - clock skew at -0.2 ns, at +0.2 ns
     - 1.5 ns, 1.1 ns
     - 1.1 ns, 1.5 ns

RGMII transmit
~~~~~~~~~~~~~~

TXD, TX_CTL and TXC leave from ODDRX1F cells clocked by ``clk_tx``. TXC comes
from a cell with D0 at 1 and D1 at 0, so it rises with the first nibble and
clock and data are edge-aligned at the pins. The PHY adds the clock delay
(RGMII-ID) and accepts the data-to-clock skew of the RGMII specification
version 2.0, timing specifics, at its pins (TskewT, +/-0.5 ns).

.. list-table::
   :header-rows: 1

   * - Term
     - Worst end
     - Other end
   * - ODDRX1F output skew, data to clock, same bank (A)
     - +/-0.30 ns
     - 0
   * - board mismatch, TXD to TXC (A)
     - +/-0.10 ns
     - 0
   * - skew at the PHY pins
     - +/-0.40 ns
     - +/-0.10 ns or +/-0.30 ns
   * - margin to +/-0.50 ns
     - 0.10 ns
     - 0.20 ns with no board mismatch, 0.40 ns with no output skew

TXC is ``clk_tx`` itself, 8.0 ns from the PLL with a duty cycle set by the
ODDRX1F, so Tcyc (7.2 ns to 8.8 ns) and Duty_G (45% to 55%) hold with the
oscillator anywhere in its range.

RGMII receive
~~~~~~~~~~~~~

With RGMII-ID the PHY delays RXC after RXD, so data arrives centred on RXC.
RXC enters on PCLKT3_0 and clocks the IDDRX1F cells through the primary clock
tree. Each of RXD[3:0] and RX_CTL passes a DELAYG with ``DEL_MODE`` set to
``SCLK_CENTERED`` and ``DEL_VALUE`` set to 39 in ``rgmii_rx``. The nextpnr
packer turns ``SCLK_CENTERED`` into 39 steps and lets an explicit
``DEL_VALUE`` override it, so the two settings agree and the delay is 39 steps
(0.98 ns at 25 ps (A)), which matches the clock insertion of the primary tree
as the data sheet setup and hold figures below assume.

.. list-table::
   :header-rows: 1

   * - Term
     - Worst end
     - Other end
   * - PHY setup at its pins, TsetupT
     - 1.2 ns
     - 2.0 ns
   * - PHY hold at its pins, TholdT
     - 1.2 ns
     - 2.0 ns
   * - board mismatch, RXD to RXC (A)
     - 0.10 ns
     - 0
   * - setup and hold of a centred GDDRX1 input on a PCLK pin (A)
     - 0.52 ns each
     - 0.52 ns each
   * - setup margin, TsetupT - 0.10 - 0.52
     - 0.58 ns
     - 1.38 ns at 2.0 ns, 0.68 ns with no mismatch
   * - hold margin, TholdT - 0.10 - 0.52
     - 0.58 ns
     - 1.38 ns at 2.0 ns, 0.68 ns with no mismatch

TsetupT and TholdT are measured from the edges that the PHY sends, so the
RXC period and duty cycle are already in them. A PHY with a programmable
receive clock delay should be set to the middle of the half period, about
2.0 ns. A PHY that meets only the receiver window of the original RGMII
timing (TskewR, clock 1.0 ns to 2.6 ns after data at the receiver) leaves
0.38 ns of setup and hold at a 45% duty cycle, after the board mismatch. The
testbench PHY model puts RXC 1.0 ns and 2.6 ns after RXD (tests
``arp_skew_1000`` and ``arp_skew_2600``), which checks the choice of edges
but not the margins, because the cell models have no delay.

SPI
~~~

The host drives SPI in mode 0 at up to 25 MHz (40 ns). SPI_SCK reaches a
global clock through fabric routing. MOSI is sampled by fabric flops on its
rising edge, and MISO is launched on its falling edge from a flop placed in
the output register of the SPI_MISO cell. Both paths have the SCK low time,
18 ns to 22 ns over the host's duty cycle.

.. list-table:: MISO, from an SCK falling edge at the ball to the host's sampling edge
   :header-rows: 1

   * - Term
     - Worst end
     - Other end
   * - SCK low time (A)
     - 18.0 ns
     - 22.0 ns
   * - SCK ball to the output register, fabric route and global (A)
     - 5.0 ns
     - 5.0 ns
   * - output register clock to output (A)
     - 0.5 ns
     - 0.5 ns
   * - LVCMOS33 output buffer, default slew rate (A)
     - 5.0 ns
     - 5.0 ns
   * - board flight, both ways (A)
     - 1.0 ns
     - 0.5 ns
   * - host setup (A)
     - 5.0 ns
     - 2.0 ns
   * - margin
     - 1.5 ns
     - 5.5 ns at 22 ns low time, 4.5 ns at 2.0 ns setup, 2.0 ns at 0.5 ns
       flight

The MISO margin is 1.5 ns at the worst end of every range. A fast slew rate
on SPI_MISO would gain about 2 ns.

.. list-table:: MOSI, sampled on the SCK rising edge
   :header-rows: 1

   * - Term
     - Worst end
     - Other end
   * - host output delay after its SCK falling edge (A)
     - 5.0 ns for setup, 0 for hold
     - 0 for setup, 5.0 ns for hold
   * - board flight (A)
     - 0.5 ns for setup, 0.25 ns for hold
     - 0.25 ns, 0.5 ns
   * - MOSI ball to the shift register, fabric route (A)
     - 3.0 ns for setup, 1.0 ns for hold
     - 1.0 ns, 3.0 ns
   * - SCK ball to the shift register clock (A)
     - 5.0 ns
     - 5.0 ns
   * - flop setup and hold (A)
     - 0.2 ns each
     - 0.2 ns each
   * - setup margin, 18 - 5.0 - 0.5 - 3.0 + 5.0 - 0.2
     - 14.3 ns
     - 18.3 ns at 22 ns low time, 19.3 ns with no host delay
   * - hold margin, 18 + 0 + 0.25 + 1.0 - 5.0 - 0.2, SCK high time 18 ns
     - 14.05 ns
     - 18.05 ns at 22 ns high time, 19.05 ns at 5.0 ns host delay

CS_N clears the bit counter and the shift registers asynchronously, so it
needs no sampling budget, only the host's lead time from CS_N falling to the
first SCK rise (at least 20 ns), its lag time from the last SCK fall (at least
20 ns) and its high time (at least 80 ns). No SCK edge therefore meets the
clear, which keeps the SCK-domain registers that read the bit counter from
taking a counter caught in its clear. The
routed delay from any input ball into the SCK domain, the clear from
SPI_CS_N included, is at most 5.38 ns (commit 0b122be, seed 1, the
``<async>`` to SPI_SCK crossing of the routed timing report), so the lead
time leaves at least 14.6 ns at 20 ns, and more at any longer lead time.

The read data must be in its hold register at the SCK falling edge after
edge 24, which is 8.5 SCK periods (340 ns at 25 MHz) after edge 16, where
the read request toggles. The ctl side needs at most 145 ns for the toggle,
its synchronizer, the register file read and the hold register (control
unit, SPI frame and timing), which leaves 195 ns at 25 MHz and more at any
slower SCK. The oscillator tolerance changes the 145 ns by less than 10 ps.

MDIO
~~~~

MDC runs at 2.27 MHz from a count of 22 ctl clocks, 220 ns high and 220 ns
low. The master changes MDIO in the ctl clock in which MDC falls, and in a
read it takes each bit through a two-flop synchronizer in the clock in which
MDC rises, so the pin is sampled 400 ns after the previous MDC rising edge.

.. list-table:: MDIO read
   :header-rows: 1

   * - Term
     - Worst end
     - Other end
   * - MDC flop to the PHY_MDC ball, route and LVCMOS25 buffer (A)
     - 5.0 ns
     - 5.0 ns
   * - board flight, both ways (A)
     - 2.0 ns
     - 2.0 ns
   * - PHY, MDC rising to MDIO valid (IEEE 802.3, clause 22.3.4)
     - 300 ns
     - 0 ns
   * - PHY_MDIO ball to the first synchronizer flop (A)
     - 3.0 ns
     - 3.0 ns
   * - setup margin against 400 ns
     - 90 ns
     - 390 ns

The hold side has at least 40 ns with a PHY that drives MDIO 0 ns after MDC
rises, because the sample is taken 40 ns before the next MDC rising edge
leaves the FPGA, and 340 ns with one that takes 300 ns. In a write MDIO and
MDC leave from fabric flops in the same ctl clock, so MDIO changes 220 ns
before and after the MDC rising edge at which the PHY samples it. Against the
10 ns setup and hold of clause 22.3.4 and a skew of 0 to 5 ns between the
two outputs (A), each side has 205 ns to 210 ns. MDIO needs its board pull-up
(A), because the master drives it only during a frame.

MDC's high and low times of 220 ns leave 60 ns each over the 160 ns of
clause 22.2.2.11, and its period of 440 ns leaves 40 ns over the clause's
minimum of 400 ns. A count of 20 ctl clocks was used first, which put the
period exactly on the minimum and 20 ps short of it with the oscillator
50 ppm fast.

Oscillator
~~~~~~~~~~

The 25 MHz oscillator feeds the lower-right PLL (VCO 500 MHz), which makes
``clk_tx`` at 125 MHz and ``clk_ctl`` at 50 MHz, so both carry the
oscillator's tolerance. The pixel clock comes from the deserializer and is
not affected.

.. list-table::
   :header-rows: 1

   * - Use
     - Limit
     - At -50 ppm
     - At +50 ppm
   * - GTX_CLK (TXC) frequency, IEEE 802.3, clause 35
     - 125 MHz +/-100 ppm
     - 50 ppm inside
     - 50 ppm inside
   * - MDC period, IEEE 802.3, clause 22.2.2.11
     - at least 400 ns
     - 440.02 ns
     - 439.98 ns
   * - heartbeat timeout of 10 us and frame timeout of 40 ms
     - below two frame times
     - 10.0005 us, 40.002 ms
     - 9.9995 us, 39.998 ms

At the nominal frequency the GTX_CLK margin is 100 ppm and the MDC period is
40 ns above its minimum.

Object-list latency
-------------------

The specification requires the object list to leave the PHY within 1.0 ms of
the last active line. Times below are counted from the end of that line. A
pixel clock is 13.47 ns, a byte time on the wire 8 ns.

The end-of-frame work runs in this order. Input capture emits the seven flush
rows at line rate, each of 140 idle clocks and 960 groups. The labeler takes
frame row ``H - 1`` while capture emits flush row ``H + 3``, so the last pair
is queued about 4,432 clocks after the last active line. The pair queue
drains while the three remaining flush rows push the last frame rows through
halo attribution. The collector then takes the candidates still queued and,
in a frame with label overflow, sweeps the labels still live. Most objects
are already collected and stored during the frame, so no pass over labels is
left. The first datagram and the wire follow.

.. list-table:: Worst-case latency after the last active line, 3840 x 2160, 512 records
   :header-rows: 1

   * - Step
     - Count
     - Time
     - Ends at
   * - flush rows ``H`` to ``H + 3`` and the pipeline to the labeler's label
       loop
     - 4,432 clocks
     - 59.7 us
     - 59.7 us
   * - pair queue drain, 1,025 pairs at the rank bound (26 clocks a pair)
     - 26,650 clocks
     - 358.9 us
     - 418.6 us
   * - flush rows ``H + 4`` to ``H + 6`` and the last halo updates, during
       the drain
     - 3,312 clocks
     - 44.6 us
     - (104.3 us)
   * - collection of 2,046 live labels as one-label sets found by the sweep
       of a frame with label overflow (without overflow, 6,138 clocks)
     - 14,325 clocks
     - 192.9 us
     - 611.5 us
   * - datagram 0 written, header and 22 records
     - 186 clocks
     - 2.5 us
     - 614.0 us
   * - commit to the start of the frame on the wire
     - 4 pixel and about 16 transmit clocks
     - 0.2 us
     - 614.2 us
   * - raw window datagram of 180 groups already on the wire
     - 1,538 byte times
     - 12.3 us
     - 626.5 us
   * - 512 records in 24 datagrams
     - 35,120 byte times
     - 281.0 us
     - 907.5 us
   * - PHY transmit latency (A)
     -
     - 1.0 us
     - 908.5 us

The list leaves the PHY at most 908.5 us after the last active line, which is
91.5 us inside the 1.0 ms limit. Taken one after another with no overlap (the
whole 103.7 us of the seven flush rows, then the drain and the rest), the same
steps add up to 952.5 us, a margin of 47.5 us. The worst cases of the drain
and the collection add, because the engine and the collector take turns on
the label tables. Neither has been reached in simulation: the deepest
directed pair case drained 899 pairs in 5,392 clocks (72.6 us, 6.0 clocks a
pair), because a run takes its label from the hint table in every row and its
finds stay near the roots. The figures of each step come from the labeler and
merge engine and the object list unit documents.

Candidates that the collector drops after the last row are not in the table.
The candidate list holds at most one per label, so dropped at the first check
they add at most 2,046 x 3 = 6,138 clocks (82.7 us), which leaves the list
8.8 us inside the limit, but a dropped candidate whose set went on walks its
members, and that walk is bounded only by the set's size.

The halo queues of the accumulators add nothing, because they hold at most
64 entries per bank and empty within 64 clocks of the last halo update, long
before the pair queue. Both bounds are now hard: union by rank keeps every
label within 10 levels of its root, and the sweep visits each label once.

On the wire each datagram carries 8 bytes of preamble and SFD, a 14-byte
Ethernet header, a 20-byte IPv4 header, an 8-byte UDP header, the 32-byte list
header, its records, a 4-byte FCS and a 12-byte gap:

.. list-table::
   :header-rows: 1

   * - Datagram
     - Payload
     - Byte times
     - Time
   * - 22 records, datagrams 0 to 22
     - 1,440 bytes
     - 1,506
     - 12.05 us
   * - 6 records, datagram 23
     - 416 bytes
     - 482
     - 3.86 us
   * - raw window, 180 groups
     - 1,472 bytes
     - 1,538
     - 12.30 us

The list takes 23 x 1,506 + 482 = 35,120 byte times, 281.0 us. The
requirements quote about 0.27 ms for 512 records with framing. The records
alone are 32,768 bytes (262.1 us), and the datagram format adds 2,352 bytes
of headers, preamble and gaps, so 281.0 us is used here. The limit of 1.0 ms
is unchanged. The raw window datagram is the longest one the arbiter can find
on the wire, because the object list goes first at every datagram boundary and
a status datagram (1.04 us) or an ARP reply (0.67 us) is shorter. From
datagram 1 on the builder writes about five times faster than the wire
drains, so the wire sets the pace and no gap opens between object datagrams.

The testbench measures this latency in test ``full_frame`` of the release
suite, with the 1 us PHY latency added, and fails above 1.0 ms. That test has
not been run, so the figure above is calculated only.

Vertical blanking
~~~~~~~~~~~~~~~~~

Capture is re-armed when the list walk ends, which is when the last datagram
has been written into the object packet buffer. That happens before the
datagram leaves the wire, so at most 907.5 us after the last active line. The
vertical blanking lasts 90 lines (1,333.3 us), and with FV rising no earlier
than the start of the next frame's first line (A), capture is armed at least
1,333.3 - 907.5 = 425.8 us before the next FV rise. The next frame is
processed, not skipped.

The list deadline bounds the walk even when the wire cannot keep up.
LIST_DEADLINE at its reset value of 48 gives 49,152 clocks (662.0 us) from the
start of the list walk. In the schedule above the walk starts up to 611.5 us
after the last active line and takes less than 907.5 - 611.5 = 296.0 us, so
the deadline does not pass. A longer walk is cut when the deadline passes, at
most 611.5 + 662.0 = 1,273.5 us after the last active line, and ends once the
datagram being written then is complete, by 1,273.5 + 2.5 = 1,276.0 us. That
is still 57.3 us before the next FV rise. The object packet buffer holds 1,024
words, so at most five full datagrams of 180 words and a shorter one, which
leave the wire within 6 x 12.05 = 72.3 us. With the assumed 1 us of PHY
latency the last record of a cut list leaves the PHY by 1,276.0 + 72.3 + 1.0 =
1,349.3 us. At its reset value the deadline therefore keeps the walk inside
the vertical blanking, but it does not hold the list to the 1.0 ms limit,
which rests on the latency table alone. Records not yet written when the
deadline passes are dropped and counted.

Loss of lock
------------

Detection
~~~~~~~~~

The control domain reports the camera invalid on any of three faults. The
specification requires CAM_VALID to fall within two frame times (66.67 ms) of
the cause.

.. list-table:: Cause to CAM_VALID low, registers at their reset values
   :header-rows: 1

   * - Cause
     - Path
     - Worst case
     - Margin
   * - LOCK falls
     - two-flop synchronizer (60 ns), state and output register (20 ns)
     - 0.1 us
     - 66.67 ms
   * - pixel clock stops with LOCK high
     - last heartbeat change up to 0.22 us before the stop, HEARTBEAT_TIMEOUT
       (10 us) plus up to 1 us of the microsecond tick, synchronizer and
       output register
     - 11.1 us
     - 66.66 ms
   * - no frame accepted
     - FRAME_TIMEOUT (40,000 us, 1.2 frame times) after the last accepted
       frame start, plus up to 1 us of tick
     - 40.001 ms
     - 26.67 ms

The heartbeat path has a minimum of about 9.8 us, because the timeout counts
whole microseconds from the last change seen. The pixel reset follows
CAM_VALID by two ctl clocks and is asserted asynchronously, so it takes effect
with the pixel clock stopped.

Each path has a testbench test, which logs the time from the cause to the
fall of CAM_VALID. The tests were run in a Verilator 5.046 build of
``tb_top`` on the ``multi`` case (64 groups by 48 rows):

.. list-table::
   :header-rows: 1

   * - Test
     - Cause
     - Accepted range
     - Simulated
   * - ``lock_loss``
     - LOCK falls in active video
     - below two frame times
     - 0.054 us
   * - ``lock_during_datagram``
     - LOCK falls while datagram 1 of a list is on the wire
     - below two frame times
     - 0.054 us
   * - ``heartbeat``
     - pixel clock stops with LOCK high
     - 9 us to two frame times
     - 10.04 us
   * - ``frame_timeout``
     - no frame, FRAME_TIMEOUT set to 500 us
     - 495 us to 560 us
     - 500.6 us

Each figure lies within the worst case above, the last one with the worst case
scaled to the test's FRAME_TIMEOUT (500 us to 501.1 us).

Recovery
~~~~~~~~

The pixel domain is held in reset for at least 1 us after the camera is
declared invalid, and then only while LOCK is low or the heartbeat is
stopped. The heartbeat divider is cleared only by ctl reset, so it runs again
with the first pixel clocks.

.. list-table:: LOCK and the pixel clock back, to the release of the pixel reset
   :header-rows: 1

   * - Step
     - Time
   * - next change of the heartbeat bit, 16 pixel clocks at most
     - 0.22 us
   * - synchronizer into ctl
     - 0.06 us
   * - elapsed count, health state and hold register, three ctl clocks
     - 0.06 us
   * - reset release in pix, two pixel clocks
     - 0.03 us
   * - total
     - 0.37 us

Capture is armed at the release, so the first frame whose FV rises at least
0.37 us after LOCK and the clock are back is processed. A frame whose FV was
already high is skipped. The frame-start sweeps restore the label tables in
at most 2,048 clocks (27.6 us) from ``frame_start``, because nothing else
writes them before the labeler takes its first row at capture row 4, at least
4,400 clocks (59.3 us) after row 0 starts. They end 31.7 us before it. The
accumulator sweep takes 512 clocks (6.9 us).

In ``lock_loss`` LOCK returns 20 us before FV rises. That frame was processed
exactly, its list was sent and CAM_VALID rose after it, which is the case that
a relocking PLL on the pixel clock would have lost. ``heartbeat`` and
``reset_pix`` (a 50 us register reset, longer than the heartbeat timeout) also
resumed with the first frame after the release.

CAM_VALID rises when the list of that first frame has been sent. From its FV
rise this is the 2,160 active lines (32.00 ms at 14.815 us), the list latency
(at most 908.5 us) and the event crossing into ctl, at most about 32.91 ms.
When LOCK returns just after an FV rise, that frame is skipped and the next
one starts up to one frame time (33.33 ms) later, so CAM_VALID rises at most
66.3 ms after LOCK returns.

Resources
---------

The whole design was synthesized with the source list of the project flow,
``read_slang --keep-hierarchy`` and ``synth_ecp5 -top fritillary_top
-noflatten -nowidelut -abc9``, and the cells of each unit were read from
``stat`` including its submodules. ``flow/unit_resources.py`` runs this
synthesis and prints the table. The LUT4 and flip-flop figures come from the
RTL before the candidate list, the registered select copies and the registered
``labels_given`` count. The EBR figures include the candidate list, which adds
5 EBR to the labeler. LUT4 figures count every LUT4 as one, every CCU2C as two
and every TRELLIS_DPR16X4 as six, which is the number of logic cells
(TRELLIS_COMB) that nextpnr packs for one, as a 16 x 16 memory of four of them
shows (24 cells). The raw window capture (``raw_window``, 501 LUT4, 454
flip-flops, 6 EBR) is counted with control, as in the estimate, and the rest
of ``eth_path`` with Ethernet. The label collector and the free-label FIFO sit
inside ``labeler`` and are counted with it. Input capture has no row in the
estimate. The top level itself holds 50 flip-flops, the camera input
registers.

.. list-table:: Units against the requirements estimate
   :header-rows: 1

   * - Unit
     - LUT4 built
     - LUT4 estimate
     - EBR built
     - EBR estimate
     - MULT18X18D built
     - MULT18X18D estimate
     - Flip-flops
   * - input capture (``cam_capture``)
     - 322
     -
     - 0
     -
     - 0
     -
     - 454
   * - pixel conditioning (``pixel_cond``)
     - 339
     - 3,600
     - 2
     - 2
     - 11
     - 8
     - 715
   * - red-plane reconstruction (``red_recon``)
     - 1,821
     - 6,400
     - 12
     - 12
     - 4
     - 36
     - 1,525
   * - core mask and opening (``core_open``)
     - 166
     - 1,600
     - 2
     - 4
     - 0
     - 0
     - 221
   * - labeler, merge engine and collector (``labeler``)
     - 3,064
     - 9,500
     - 25
     - 10
     - 0
     - 0
     - 2,194
   * - halo attribution (``halo_attr``)
     - 4,309
     - 11,000
     - 51
     - 54
     - 8
     - 0
     - 4,866
   * - label accumulators (four ``accum_bank``, ``accum_core_delta``)
     - 13,875
     - 7,600
     - 56
     - 56
     - 10
     - 24
     - 15,141
   * - classifier, fold, store and list builder (``collect_fold``,
       ``object_store``, ``list_writer``, rest of ``object_list``)
     - 4,119
     - 3,500
     - 13
     - 2
     - 3
     - 12
     - 4,843
   * - Ethernet (``eth_path`` without ``raw_window``)
     - 2,618
     - 3,000
     - 4
     - 4
     - 0
     - 0
     - 2,150
   * - control, health and raw window (``ctl_top``, ``raw_window``)
     - 3,876
     - 2,000
     - 8
     - 6
     - 1
     - 0
     - 3,487
   * - total
     - 34,509
     - 48,200
     - 173
     - 150
     - 37
     - 80
     - 35,646

Six units exceed an estimate. The label accumulators use 13,875 LUT4 against
7,600, which is 6,275 over. The sixteen halo lane queues alone take 528
TRELLIS_DPR16X4, which is 3,168 LUT4 sites, and each bank adds two
read-modify-write pipelines with forwarding at three distances, of 1,206 and
817 LUT4 sites. Control and the raw window use 3,876 LUT4 against 2,000
(1,876 over), 8 EBR against 6 and one multiplier where the estimate has none.
The register file alone takes 2,444 LUT4, and its multiplier forms the raw
window size that is checked before a window is accepted. The column table
keeps a read-back copy in 2 EBR, and the PHY management poller (``phy_link``)
adds 263 LUT4.

Label recycling added 27 EBR in two units. The labeler uses 25 EBR against
10, of which the collector takes 12 (given and last tables 4, candidate input
queue 2, candidate list 6), the merge engine 8, the row buffer 3 and the
free-label FIFO 2. The classifier, fold, store and list builder use 13 EBR
against 2, all of them in the object store, and 4,119 LUT4 against 3,500
(619 over), of which the collector fold takes 2,369. Pixel conditioning uses
11 multipliers against 8, the 8 of the lanes and 3 for the row gain. Halo
attribution uses 8 multipliers, where the estimate has none, for ``R * C``
and ``C * C`` in each lane.

Every other figure is inside its estimate. The design as a whole uses 72% of
the LUT4 and 46% of the multipliers that were estimated, and 173 EBR against
150, which is 23 over. Recycling was expected to bring the device to about 168
of its 208 EBR, which was the count built until the candidate list added 5.

.. list-table:: Device totals, LFE5U-85F
   :header-rows: 1

   * - Resource
     - Used
     - Device
     - Fill
   * - LUT4 sites, hierarchical synthesis as above
     - 34,509
     - 83,640
     - 41.3%
   * - LUT4 sites, flattened synthesis of the project flow
     - 33,530
     - 83,640
     - 40.1%
   * - logic cells after nextpnr packing of the flattened netlist
       (TRELLIS_COMB)
     - 35,254
     - 83,640
     - 42.1%
   * - flip-flops, hierarchical synthesis as above
     - 35,646
     - 83,640
     - 42.6%
   * - flip-flops after packing
     - 32,554
     - 83,640
     - 38.9%
   * - EBR (DP16KD)
     - 173
     - 208
     - 83.2%
   * - MULT18X18D
     - 37
     - 156
     - 23.7%
   * - PLL (EHXPLLL)
     - 1
     - 4
     - 25%
   * - I/O
     - 79
     - 259
     - 30.5%

The flattened synthesis is the one that ``flow/synth.tcl`` runs: 22,738 LUT4,
3,656 CCU2C, 580 TRELLIS_DPR16X4 and 32,605 flip-flops. Keeping the hierarchy
costs 979 LUT4 sites and 3,041 flip-flops, because logic is not optimized
across unit boundaries. Packing adds 1,724 logic cells to the flattened
count. Placement and routing were not part of this count.

Release 1.1 against release 1.0
-------------------------------

The amber moment adds a multiplier to each halo lane, 47 bits to every halo
queue entry, record and fold, and the classifier's mantissas and products.
``flow/unit_resources.py --baseline flow/resources_release_1_0.json
--check-growth`` counts both releases the same way as the table above and
fails when the label accumulators and the classifier row together grow by
more than a tenth. The table below is its output for commit e1bf7bb, and the
baseline file is its output for the RTL of release 1.0 (00055ad). The two
rows grow from 18,012 to 18,448 LUT4 sites, 2.4% (18,504 at fadcbdb, with the
same RTL in both units). The accumulators grow by 838 sites, mostly the wider
queue entries in distributed RAM, while the classifier, fold, store and list
builder shrink by 402, because the fold merges the banks with an or. The
classifier alone grows from 192 to 452 LUT4 sites and from 3 to 13
multipliers. The Ethernet path's four more EBR are the status memory, and
input capture's 356 more flip-flops against fadcbdb are its stage of
``cfg_next`` and the raw window's stage of the group stream.

.. list-table:: Units at release 1.0 and release 1.1
   :header-rows: 1

   * - Unit
     - LUT4 sites 1.0
     - LUT4 sites 1.1
     - EBR 1.0
     - EBR 1.1
     - MULT18X18D 1.0
     - MULT18X18D 1.1
     - Flip-flops 1.0
     - Flip-flops 1.1
   * - input capture (``cam_capture``)
     - 325
     - 327
     - 0
     - 0
     - 0
     - 0
     - 487
     - 870
   * - pixel conditioning (``pixel_cond``)
     - 339
     - 339
     - 2
     - 2
     - 11
     - 11
     - 715
     - 715
   * - red-plane reconstruction (``red_recon``)
     - 1,819
     - 1,818
     - 12
     - 12
     - 4
     - 4
     - 1,525
     - 1,525
   * - core mask and opening (``core_open``)
     - 166
     - 166
     - 2
     - 2
     - 0
     - 0
     - 221
     - 221
   * - labeler, merge engine and collector (``labeler``)
     - 3,574
     - 3,642
     - 25
     - 25
     - 0
     - 0
     - 2,415
     - 2,458
   * - halo attribution (``halo_attr``)
     - 4,309
     - 4,592
     - 51
     - 51
     - 8
     - 12
     - 4,866
     - 5,243
   * - label accumulators (four ``accum_bank``, ``accum_core_delta``)
     - 13,887
     - 14,725
     - 56
     - 60
     - 10
     - 10
     - 15,157
     - 18,341
   * - classifier, fold, store and list builder
     - 4,125
     - 3,723
     - 13
     - 15
     - 3
     - 13
     - 4,843
     - 6,546
   * - Ethernet (``eth_path`` without ``raw_window``)
     - 2,611
     - 2,613
     - 4
     - 8
     - 0
     - 0
     - 2,153
     - 2,096
   * - control, health and raw window
     - 3,876
     - 3,788
     - 8
     - 8
     - 1
     - 1
     - 3,487
     - 3,568
   * - whole design, with the top level
     - 35,031
     - 35,733
     - 173
     - 183
     - 37
     - 51
     - 35,919
     - 41,633

The EBR grow by 6: the seventh halo RAM of each bank and two more in the
object store for the amber moment and the class. Halo attribution takes four
more multipliers for ``R * R``, and the classifier ten more for its products.
The flip-flops grow by 5,415. Of these, 3,184 are in the accumulators, in the
wider records of the read-modify-write and the lane heads of the halo queues
held for the or-merge, and 1,703 in the classifier row, most of them the
five-clock object delay beside the classifier.
