Clock and reset plan
====================

Clocks
------

The image has five clock domains, all asynchronous to each other. No clock is
divided in the fabric: slower rates such as MDC and the 1 us tick of the
control unit are clock enables.

.. list-table::
   :header-rows: 1

   * - Domain
     - Rate
     - Source
     - Out-of-context target
   * - pix
     - 74.25 MHz
     - CAM_PCLK on PCLKT6_0 (H2), straight to a primary clock, no PLL
     - 99 MHz
   * - eth_tx
     - 125 MHz
     - CLK25 on W25 through EHXPLLL, CLKOP
     - 166 MHz
   * - ctl
     - 50 MHz
     - same EHXPLLL, CLKOS
     - 67 MHz
   * - eth_rx
     - 125 MHz
     - RGMII_RXC on PCLKT3_0 (H25), primary clock
     - 166 MHz
   * - sck
     - up to 25 MHz
     - SPI_SCK through fabric routing to a global
     - 33 MHz

The out-of-context target of each domain is a third above its clock, because
the full device takes back part of the margin once every unit competes for
routing.

The PLL takes 25 MHz at CLKI with the feedback from CLKOP. With CLKI_DIV 1,
CLKFB_DIV 5 and CLKOP_DIV 4 the VCO runs at 500 MHz, inside the 400 to 800 MHz
range, and CLKOP is 125 MHz. CLKOS_DIV 10 gives 50 MHz. The pixel clock has no
PLL, so a loss of lock of the deserializer stops the pixel domain outright and
its return needs no relock time (design review R7).

Clock crossings
---------------

Every crossing uses one of four mechanisms: a two-flop synchronizer on a
quasi-static level (``cdc_sync``), a toggle carried through a two-flop
synchronizer for single events (``cdc_pulse``), a request and acknowledge
handshake over a held bus, or a dual-clock memory, read behind Gray-coded
pointers or, for the status memory, only after a request that follows its
writes and before the acknowledge that allows the next ones.
The routed delay of each crossing path is bounded by the receiving clock's
period, so a synchronized toggle or a held bus is never sampled in two states
at once. ``flow/timing_summary.py`` reads every cross-domain maximum delay from
the routed nextpnr log and fails when one is unlisted in
``flow/cdc_bounds.txt`` or exceeds its bound.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What
     - Mechanism
   * - ctl
     - pix
     - frame configuration
     - request and acknowledge into a pending copy, latched at frame accept
   * - ctl
     - pix
     - ENABLE, soft reset
     - ``cdc_sync``, reset through ``reset_sync``
   * - ctl
     - pix
     - column offset table
     - dual-clock EBR, written only while ENABLE is 0
   * - pix
     - ctl
     - frame events, dropped record counts
     - ``cdc_pulse``, count held until acknowledged
   * - pix
     - ctl
     - pixel clock heartbeat
     - divider toggle through ``cdc_sync``
   * - pix
     - eth_tx
     - object packet buffer, raw window memory
     - dual-clock EBR, commit pointers in Gray code
   * - eth_tx
     - pix
     - free space, ``mac_ready``
     - Gray-coded read pointer, ``cdc_sync``
   * - ctl
     - eth_tx
     - addresses and ports
     - request and acknowledge over a held bus
   * - ctl
     - eth_tx
     - status datagram
     - dual-clock EBR filled before the request, request and acknowledge
   * - eth_tx, eth_rx
     - ctl
     - counters, link status, LIST_SENT
     - ``cdc_pulse``, ``cdc_sync``
   * - eth_rx
     - eth_tx
     - ARP requests, link status
     - asynchronous FIFO, ``cdc_sync``
   * - sck
     - ctl
     - SPI request
     - toggle through ``cdc_sync``, address and data held since the toggle
   * - ctl
     - sck
     - SPI read data
     - hold register stable for the dummy byte before the shift register loads
   * - pins
     - all
     - LOCK, LAMP_STATUS, PHY_INT_N
     - ``cdc_sync`` in the domain that uses them
   * - pins
     - ctl
     - RESET_N
     - ``reset_sync``

Resets
------

RESET_N and the PLL lock reset the ctl domain. Each other domain has its own
reset, asserted asynchronously and released synchronously to its own clock.

The pix and ctl resets reach about 5,050 and 2,630 flip-flops. In the
synthesis stage ``flow/global_resets.py`` moves every flip-flop reset input
of the two nets onto a DCCA, and nextpnr routes them on two of the eight
fabric globals. Their few other loads, the synchronizers that carry a reset
into another domain and three LUTs, stay on the fabric net. Left in the
fabric, the two nets spanned the die and the router spent most of its time
ripping them up (runs/pnr-ebr-floorplan-trial.md).

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - While asserted
   * - ``rst_ctl``
     - RESET_N low, PLL unlocked
     - every domain is held in reset, SPI accesses have no effect,
       PHY_RST_N is low
   * - ``rst_pix``
     - ``rst_ctl``, CONTROL.PIX_RESET, camera invalid
     - no frame is accepted, the object buffer write side is held in reset
       until the transmit side has finished its current datagram and
       acknowledged, ctl keeps counting and reporting
   * - ``rst_pix_hard``
     - ``rst_ctl`` only
     - clears the heartbeat divider and the frame number, so the heartbeat runs
       while ``rst_pix`` is held (design review R5)
   * - ``rst_tx``
     - ``rst_ctl``, CONTROL.TX_RESET
     - no datagram is sent, ``mac_ready`` is low, the builder drops and counts
       records, buffered datagrams are dropped and counted
   * - ``rst_rx``
     - ``rst_ctl``, CONTROL.RX_RESET
     - no frame is received, link status reads down
   * - SPI_CS_N high
     - the host
     - clears only the SPI bit counter and shift register, asynchronously

A dual-clock buffer is reset as a whole, and its writer is released only after
its reader acknowledges, so neither pointer is left behind by the other. A
toggle receiver takes the sender's toggle as its reference when either side
leaves reset, and after its own release it waits two clocks for its
synchronizer to show that toggle, so a toggle lost to a reset is never counted
as an event and a toggle left over is never taken for one (design review R3).

Several resets share a clock: ``rst_pix`` and ``rst_pix_hard`` in pix, and in
the transmit clock ``rst_tx`` and the read sides that only ``rst_ctl`` resets.
A reset that asserts without the other clears its flops at a time with no
relation to the clock, so a signal from them enters the other reset domain
through one flop, and a module never lets two of its flops take such a signal
directly. Multi-bit state is taken from a copy one clock older than that flop.
``flow/reset_domains.py`` checks this on the synthesized netlist in ``make
test``: it traces the events that assert each reset and fails any flop that
reaches two or more reset flops of one module in a domain not asserted by
every one of its events. Synchronizer stages count as capture flops, and SCK
is declared free of edges while SPI_CS_N clears the SPI slave (interface, SPI
frame). Registers without a reset and memory inputs are listed, not checked.

Release timing
~~~~~~~~~~~~~~

nextpnr times the release of ``rst_pix`` and ``rst_ctl`` as a data path. Its
ECP5 model takes the LSR pin of a flip-flop as a register input with the
setup figure of the slice, and the DCCA as a buffer of zero delay, so the
path from each reset flip-flop through its DCCA to every LSR pin on the
global is checked against the period of the flip-flop's own clock, setup and
hold. Recovery and removal, the figures that the data sheet gives for an
asynchronous reset, are not analysed. The per-pin figures appear only in a
report written with ``--detailed-timing-report``, from which
``flow/timing_summary.py --resets`` prints the worst pin of each reset. In the
seed 1 runs of the release RTL and of 06a4883, the worst path of every clock
lay elsewhere, so a report without that option names no reset path. The
figures below come from 06a4883, seed 1, with the option:

.. list-table::
   :header-rows: 1

   * - Reset flip-flop
     - LSR pins on the DCCA
     - Worst arrival
     - Clock period
   * - ``rst_pix``
     - 5,055
     - 6.86 ns
     - 13.47 ns (pix)
   * - ``rst_ctl``
     - 2,577
     - 8.22 ns
     - 20.00 ns (ctl)

The arrival runs from the clock edge through the reset flip-flop, the fabric
route to the DCCA and the global to the LSR pin, before the 0.36 ns setup.
The 54 reset inputs of ``rst_ctl`` in other clock domains stay on the fabric
net and are timed as crossings against ``flow/cdc_bounds.txt``.
