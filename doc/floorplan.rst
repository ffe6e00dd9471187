Floorplan
=========

The design is placed by the HeAP placer of nextpnr-ecp5 (``--placer
heap``, seed 1) from 9bb298a, and by the static placer before it. The
figures of this document come from static placements unless they say
otherwise. The pins of the pin and bank plan are fixed, together with
the cells that have to sit at a pin or at a clock resource, and
``flow/ebr_floorplan.py`` binds all 183 block RAMs to fixed sites
before placement (``--pre-place``, from ``flow/pnr.sh``). No logic cell has a
region, group or location constraint. Every other placement follows from
where the pins and the bound block RAMs are, from where the device keeps its
multipliers, and from the number of connections between the units.

The figures of the sections Units, Block RAM without the floorplan, Longest
paths and Congestion come from the run record First full-size place and
route with label recycling (seed 1, synthesis of the RTL of commit daf8c5d,
nextpnr-ecp5 0.11.1, router1), which was placed without the block RAM
floorplan. They were read by ``flow/floorplan_report.py`` from the routed
netlist and the nextpnr log. Every clock met its target in that run, and no
hold violation was reported. The RTL since then adds the candidate list of
the labeler (5 EBR), registers the wide pipeline selects in one copy per
group of 32 bits and counts ``labels_given`` a clock late. The placement of
daf8c5d is the case that the block RAM floorplan was made for. The section
Release placement gives the figures of seed 1 of the release run of
00055ad, placed with the floorplan and routed with the global reset nets.

.. figure:: ../runs/placement-release.png

   The committed placement picture, seed 2 of the layout run of a43ad07
   (release 1.4), placed by HeAP with the block RAM floorplan. Each tile is
   coloured by the unit with the most cells in it: object list and
   accumulator banks red, halo attribution green, Ethernet yellow, labeler
   blue, control orange, red-plane reconstruction purple, top-level I/O
   registers cyan, pixel conditioning magenta, input capture lime, core
   mask and opening pink.

Device grid
-----------

Coordinates are nextpnr's tile coordinates, x from 0 at the left edge to 126
at the right and y from 0 at the top to 95 at the bottom. On the LFE5U-85F
the block RAMs are laid out in rows, not columns: 52 EBR in each of the rows
y = 22, 46, 70 and 82. The multipliers lie in the rows y = 10, 34 and 58.

.. list-table::
   :header-rows: 1

   * - Fixed resource
     - Site
     - Reason
   * - camera pins, banks 6 and 7
     - left edge, x = 0, y = 41 to 92
     - pin and bank plan, deserializer on the left of the board
   * - CAM_PCLK on PCLKT6_0
     - left edge
     - primary clock pin, no PLL in the pixel path
   * - RGMII, MDIO and PHY pins, bank 3
     - right edge, x = 126, y = 47 to 71
     - PHY on the right of the board
   * - RGMII_RXC on PCLKT3_0
     - right edge
     - primary clock pin for the receive clock
   * - oscillator PLL (EHXPLLL)
     - X124/Y94, lower right
     - CLK25 enters on the lower-right PLL input (W25, x = 126, y = 92)
   * - host port, bank 4
     - bottom edge, y = 95, x = 107 to 116
     - SPI, interrupt and lamp status along the bottom of the board
   * - five clock buffers (DCCA)
     - chosen by nextpnr
     - one per clock domain
   * - 183 block RAMs (DP16KD)
     - rows 22, 46, 70 and 82, see Block RAM floorplan
     - bound by ``flow/ebr_floorplan.py`` before placement

The camera input registers and their delays, the RGMII DDR cells and their
delays, and the SPI_MISO output register are packed into the I/O cells of
their pins (61 IOLOGIC and 1 SIOLOGIC), so none of them is placed in the
fabric.

.. list-table:: Device use, seed 1 of daf8c5d
   :header-rows: 1

   * - Resource
     - Used
     - Available
     - Share
   * - logic cells (TRELLIS_COMB)
     - 35,263
     - 83,640
     - 42%
   * - flip-flops (TRELLIS_FF)
     - 32,554
     - 83,640
     - 38%
   * - EBR (DP16KD)
     - 168
     - 208
     - 80%
   * - multipliers (MULT18X18D)
     - 37
     - 156
     - 23%
   * - I/O (TRELLIS_IO)
     - 79
     - 365
     - 21%

The static placer pads each group of cells with spacers up to a density of
70%. Block RAM is the only group already above that (80.77%, and 88.0% with
the 183 EBR of the current RTL), so the EBR sites, more than the logic,
decide where the memory-heavy units can go.

Block RAM floorplan
-------------------

``flow/ebr_floorplan.py`` runs inside nextpnr before placement and binds the
memories below to fixed EBR sites with user strength, so the placer cannot
move them. The four EBR rows are over 80% full. Left to the placer, the eight
core and six halo block RAMs of an accumulator bank were spread along whole
rows, the logic at their ports spread over up to 69 tiles, and the record buses of
273 and 187 bits ran along the rows, which was where routing congested on
every seed. The plan gives each bank a column of its own, with its core RAMs
in row 46 and its halo RAMs in row 70 at the same x. The other large
memories are kept together in the same way, in the order of the pixel stream
from the camera pins on the left edge, and the Ethernet buffers sit at the
right, next to the PHY pins.

.. list-table:: EBR sites bound before placement
   :header-rows: 1

   * - Row
     - x of the sites
     - Memory
     - EBR
   * - 22
     - 4 to 58
     - labeler, merge engine and collector (``u_labeler``)
     - 25
   * - 22
     - 62 to 102
     - halo label window (``u_halo_attr.window``)
     - 18
   * - 46
     - 4 to 28
     - reconstruction line buffers (``u_red_recon``)
     - 12
   * - 46
     - 31 to 35
     - halo R and C delay FIFO (``u_halo_attr.rc_delay.fifo``)
     - 3
   * - 46
     - 37 and 40
     - row buffers of the core opening (``u_core_open``)
     - 2
   * - 46
     - 49 to 64, 69 to 84, 87 to 102, 105 to 120
     - core records of banks 0, 1, 2 and 3 (``u_bank.u_core``)
     - 8 each
   * - 70
     - 4 to 42
     - halo R and C delay slots 0 to 2 (``u_halo_attr.rc_delay.g_slot``)
     - 18
   * - 70
     - 49 to 62, 69 to 82, 87 to 100, 105 to 118
     - halo records of banks 0, 1, 2 and 3 (``u_bank.u_halo``)
     - 7 each
   * - 82
     - 4 to 28
     - halo R and C delay slots 3 and 4
     - 12
   * - 82
     - 31 and 33
     - column table of pixel conditioning (``u_pixel_cond.coltab``)
     - 2
   * - 82
     - 49 to 82
     - object store (``u_object_list.u_store``)
     - 15
   * - 82
     - 87 to 93
     - status memory (``u_eth.u_status_ram``)
     - 4
   * - 82
     - 96 and 98
     - read-back copy of the column table (``u_ctl.u_coltab``)
     - 2
   * - 82
     - 100 to 111
     - raw window capture (``u_eth.u_raw``)
     - 6
   * - 82
     - 114 to 120
     - object packet buffer (``u_eth.u_objects``)
     - 4

The plan takes 43 sites of row 22, 49 of row 46, 46 of row 70 and 45 of row
82, all 183, and 25 sites stay free. The status memory of the Ethernet path
(four EBR from b9df5ae) takes the four free sites left of the column table
copy. The 234-bit halo record takes seven
block RAMs at 512 x 36. The seventh of each bank sits on the site after its
sixth (x 62, 82, 100 and 118), which the six-RAM plan left free, so it lies
under the last core RAM of the same bank in row 46. The object store, whose
records now carry the amber moment, takes two more sites at x 80 and 82 of
row 82, which were free as well. The read-back copy of the column table
moved from x 35 and 37 of row 82 to x 96 and 98, by the SPI pins. Where it
sat by the pixel path, the placer drew control to the left of the die and the
Ethernet MAC after it, 80 to 90 tiles from the RGMII pins, and the Ethernet
clocks missed (run record Amber floorplan trials). A block RAM left to the placer stalled
the static placer's spreading of the few that remained (run record Block
RAM floorplan and global resets), so every one has a site. The script stops the run
with an error when a memory of the plan matches no block RAM, when a block
RAM matches no memory of the plan, when a group runs past the end of its row
or when a site is given twice, so a renamed memory cannot fall back to the
placer unnoticed. It prints the number of block RAMs it bound.

Two placements of seed 1 of one netlist, without and with the floorplan, were
compared before routing. The routing demand was estimated as in RUDY: the
half-perimeter wire length of each net is spread evenly over the tiles of its
bounding box and summed per tile.

.. list-table:: Placement of seed 1 without and with the floorplan
   :header-rows: 1

   * - Figure
     - Without
     - With
   * - peak routing demand per tile (RUDY)
     - 267, along EBR row 46
     - 187
   * - wire length after placement
     - 389,132
     - 351,452

The cells that connect to a bank's core RAMs span 42 to 69 tiles in x without
the floorplan and 12 to 15 with it (10th to 90th percentile). The bank as a
whole still spreads wider, because its queues and halo pipeline sit between
the rows.

Release placement
-----------------

In the release run of fadcbdb (run record Release 1.1 place and route,
four seeds) Ethernet lies along the right edge by its pins and control by the
SPI pins at the bottom right (seed 2: framer median x 121, y 45, receive MAC
x 120, y 27, control x 114, y 78). Input capture was split: its counters and
state logic were drawn towards the consumers of what its accept loads
(``cfg``, the frame number), the emit logic stayed by the camera pins, and the
loop between the two halves was the worst pix path of every seed. With the
accept formed from registers (2bddf70) the worst pix path of seed 2 runs from
``cfg`` into pixel conditioning instead. The figures below are those of
release 1.0.

Seed 1 of the release run of 00055ad (run record Release place and route,
four seeds), placed with the block RAM floorplan and routed with the global
reset nets, read by ``flow/floorplan_report.py``. Every clock met its
target, pix at 88.46 MHz, with no hold violation. The wire length after
placement was 361,558, router1 took 683 s, and the other three seeds of the
run routed in 556 to 667 s.

.. list-table:: Placement, seed 1 of the release run
   :header-rows: 1

   * - Unit (name prefix)
     - Cells
     - x, 5% to 95%
     - y, 5% to 95%
     - Centre
   * - input capture (``u_capture``)
     - 1,129
     - 14 to 102
     - 26 to 84
     - 32, 53
   * - pixel conditioning (``u_pixel_cond``)
     - 1,170
     - 12 to 44
     - 52 to 77
     - 27, 63
   * - red-plane reconstruction (``u_red_recon``)
     - 3,464
     - 5 to 29
     - 45 to 64
     - 16, 55
   * - core mask and opening (``u_core_open``)
     - 490
     - 22 to 40
     - 30 to 67
     - 34, 42
   * - labeler, merge engine and collector (``u_labeler``)
     - 4,284
     - 13 to 56
     - 18 to 31
     - 37, 24
   * - halo attribution (``u_halo_attr``)
     - 9,011
     - 20 to 97
     - 17 to 72
     - 64, 40
   * - accumulator bank 0
     - 6,145
     - 36 to 88
     - 37 to 73
     - 55, 55
   * - accumulator bank 1
     - 6,113
     - 36 to 90
     - 37 to 72
     - 70, 55
   * - accumulator bank 2
     - 6,718
     - 39 to 105
     - 35 to 72
     - 85, 53
   * - accumulator bank 3
     - 6,869
     - 36 to 118
     - 31 to 72
     - 93, 53
   * - rest of the object list (``u_object_list``)
     - 12,027
     - 21 to 85
     - 32 to 92
     - 58, 65
   * - Ethernet (``u_eth``)
     - 6,353
     - 79 to 124
     - 61 to 92
     - 110, 79
   * - control (``u_ctl``)
     - 5,748
     - 35 to 105
     - 76 to 93
     - 83, 84

The Ethernet logic now lies at the right edge, next to the PHY pins and its
buffers in row 82, and each accumulator bank sits over its own column of
core and halo records. Input capture spreads widest, because its frame
events and the raw window's pixel copy reach the labeler at the top and the
raw window at the right.

The worst pix path runs from the frame-start event of input capture
(``ev_accepted``, 855 loads, reaching 117 tiles) into the candidate list's
hit register in the labeler, 11.30 ns with 8.97 ns of routing, one hop of
4.35 ns from (38, 81) to (21, 19). The worst paths of the other clocks stay
inside their units: ctl 10.85 ns in the register file, eth_tx 5.94 ns in the
object packet buffer's taken count, eth_rx 5.57 ns in the receive MAC, and
sck 4.18 ns in the SPI shift logic. The worst crossing, clk_ctl to clk_tx,
is 4.20 ns against 8 ns.

Units
-----

This section describes the placement of seed 1 of daf8c5d, without the
floorplan. The table gives the extent of each unit as the range that holds
90% of its logic cells, flip-flops, RAMs and multipliers, because a few cells
of every unit are pulled out towards the units it talks to. Cells that
nextpnr made itself for carry chains carry no hierarchical name and are
counted with the unit that most of their neighbours belong to.

.. list-table:: Placement, seed 1 of daf8c5d
   :header-rows: 1

   * - Unit (name prefix)
     - Cells
     - x, 5% to 95%
     - y, 5% to 95%
     - Centre
   * - input capture (``u_capture``)
     - 935
     - 6 to 43
     - 31 to 81
     - 30, 58
   * - pixel conditioning (``u_pixel_cond``)
     - 1,170
     - 19 to 41
     - 54 to 70
     - 27, 61
   * - red-plane reconstruction (``u_red_recon``)
     - 3,477
     - 21 to 47
     - 39 to 61
     - 35, 51
   * - core mask and opening (``u_core_open``)
     - 490
     - 13 to 45
     - 35 to 71
     - 29, 48
   * - labeler and merge engine (``u_labeler``)
     - 5,026
     - 16 to 51
     - 18 to 38
     - 31, 28
   * - halo attribution (``u_halo_attr``)
     - 8,991
     - 38 to 96
     - 8 to 51
     - 62, 26
   * - accumulator bank 0 (``u_object_list.g_bank[0]``)
     - 6,676
     - 45 to 110
     - 13 to 73
     - 83, 41
   * - accumulator bank 1 (``u_object_list.g_bank[1]``)
     - 6,052
     - 56 to 115
     - 18 to 80
     - 88, 52
   * - accumulator bank 2 (``u_object_list.g_bank[2]``)
     - 6,036
     - 50 to 110
     - 21 to 79
     - 78, 54
   * - accumulator bank 3 (``u_object_list.g_bank[3]``)
     - 6,501
     - 38 to 104
     - 18 to 78
     - 72, 54
   * - rest of the object list (``u_object_list``)
     - 11,102
     - 49 to 108
     - 47 to 88
     - 79, 70
   * - Ethernet (``u_eth``)
     - 6,382
     - 9 to 86
     - 73 to 93
     - 41, 85
   * - control (``u_ctl``)
     - 5,647
     - 11 to 47
     - 65 to 91
     - 29, 81
   * - top-level I/O registers and reset synchronizers
     - 115
     - 31 to 120
     - 75 to 90
     - 103, 84

The front units lie at the left of the die, next to the camera pins. Input
capture runs along those pins. Pixel conditioning and the red-plane
reconstruction sit around the DSP row at y = 58, which holds the 11
multipliers of pixel conditioning (x 17 to 45) and the 4 of the
reconstruction (x 32 to 49). The core opening lies between them and the
labeler, with its two row buffers at the left end of EBR row 70.

The labeler lies in the upper left along EBR row 22, which holds 17 of its
20 EBR. With label recycling it has more than twice the cells it had before
(5,026 against 2,358). The merge engine's parent and hint tables, which sit
on the labeler's feedback loop, lie in adjacent sites at x 10 to 17.

Halo attribution lies in the top centre, between the labeler and the
accumulator banks. Its label window fills 18 sites of row 22, and its 8
multipliers lie in the DSP row at y = 34 (x 58 to 82). The R and C delay
needs 33 EBR, more than the rows near the unit have free, so its slots are
spread over all four EBR rows and single cells of the unit reach from y = 5
to y = 86.

The object list holds more than half of the cells in the table (36,367 of
68,602) and fills the centre and the right of the die. The four accumulator
banks overlap almost completely. Their centres lie within 16 tiles of each
other in x and 13 in y, and each bank spreads over 59 to 66 tiles
horizontally. The placer does not separate them, because 28 of the 32 EBR of
the core records share row 70 (x 42 to 120), and each bank reaches along the
row to its own sites. This is why the block RAM floorplan gives each bank
columns of its own. The rest of the object list (core delta, fold, object
store, classifier and list writer) lies below the banks. Its 13 multipliers
are in the DSP rows at y = 34 (2) and y = 58 (11).

Ethernet and control lie along the bottom left, away from their pins at the
right edge and the bottom right. The object list takes the right of the die,
and the placer keeps control near the units it configures and Ethernet near
control (1,362 links between them), at the cost of the few links to the pins
(10 between Ethernet and the PHY pins, 48 from the host pins into control).
The links to the PHY start or end at the DDR registers in the I/O cells or at
a fabric register, so each has a whole 8 ns period for its routing.

Block RAM without the floorplan
-------------------------------

The table gives the sites that the placer chose for seed 1 of daf8c5d. The
labeler then had 20 EBR, with a candidate queue of 3 EBR in place of the
input queue and candidate list of the current RTL.

.. list-table:: EBR sites, seed 1 of daf8c5d
   :header-rows: 1

   * - Memory
     - EBR
     - Row, x of the sites
   * - halo label window (``u_halo_attr.window``)
     - 18
     - row 22, x 19 to 96
   * - halo R and C delay slots (``u_halo_attr.rc_delay``)
     - 30
     - 19 in row 46 (x 4 to 118), 7 in row 70 (x 19 to 69), 2 in row 22
       (x 26 and 35) and 2 in row 82 (x 28 and 35)
   * - halo R and C delay FIFO
     - 3
     - one in each of rows 22 (x 64), 46 (x 44) and 70 (x 44)
   * - core records of banks 0 to 3 (``u_bank.u_core``)
     - 8 each
     - 7 of each bank in row 70, over x 42 to 116, 55 to 118, 58 to 109
       and 49 to 120. The eighth is in row 46 for bank 0 (x 64) and in row
       82 for banks 1 to 3 (x 58, 51 and 64).
   * - halo records of bank 0 (``u_bank.u_halo``)
     - 6
     - row 22, x 84 to 111
   * - halo records of banks 1 and 3
     - 6 each
     - row 46, x 62 to 120 and 35 to 87
   * - halo records of bank 2
     - 6
     - 5 in row 46 (x 49 to 78) and 1 in row 70 (x 40)
   * - labeler parent and hint tables (``u_merge``)
     - 2, 2
     - row 22, x 15 and 17, and x 10 and 13
   * - labeler next table (``u_merge.u_next``)
     - 2
     - row 22, x 22 and 73
   * - labeler pair queue (``u_merge.u_queue``)
     - 2
     - row 22 (x 31) and row 46 (x 19)
   * - labeler row buffer
     - 3
     - row 22, x 44, 53 and 69
   * - labeler free FIFO (``u_free``)
     - 2
     - row 22, x 8 and 71
   * - collector given-row and last-row tables (``u_collector``)
     - 2, 2
     - row 22, x 4 and 6, and x 24 and 80
   * - collector candidate queue
     - 3
     - row 22 (x 37) and row 46 (x 96 and 98)
   * - reconstruction line buffers
     - 12
     - 11 in row 46 (x 8 to 24 and 73 to 105) and 1 in row 70 (x 28)
   * - core opening rows
     - 2
     - row 70, x 13 and 15
   * - column table in pixel conditioning
     - 2
     - row 70, x 22 and 24
   * - column table read-back copy (``u_ctl.u_coltab``)
     - 2
     - row 70 and row 82, both at x 17
   * - object store (``u_store``)
     - 13
     - 5 in row 70 (x 46 to 111) and 8 in row 82 (x 75 to 102)
   * - object packet buffer, raw window
     - 4, 6
     - row 82, x 40 to 46, and x 19 to 33

168 of the 208 EBR are used, with 44 in row 22, 52 in row 46, 48 in row 70
and 24 in row 82. Row 46 is full. Six of the reconstruction's line buffers
lie near the unit at x 8 to 24, and the other five lie at x 73 to 105, far
to the right of it.

The labeler's recycling tables (free FIFO, next table, given-row and
last-row tables and candidate queue) add 11 EBR to the 9 of the labeler
before recycling. The free FIFO, the next table and the last-row table each
have one EBR near the labeler and the other 51 to 63 tiles to the right in
row 22, among the sites of the halo label window. Two EBR of the candidate
queue lie at x 96 and 98 in row 46. None of these EBR is on the worst pix
path.

Each bank's core and halo records lie in different rows, 24 rows apart for
banks 1 to 3 and 48 for bank 0. This costs nothing, because the two records
have separate read-modify-write pipelines. The object store takes 13 EBR,
against 2 before label recycling, and lies under the banks in rows 70 and
82.

Longest paths
-------------

No worst routed path of a clock crosses between units. Each one starts and
ends inside one unit.

.. list-table:: Worst routed path of each clock, seed 1
   :header-rows: 1

   * - Clock
     - Path
     - Delay
     - Routing
     - Span in tiles
   * - pix (74.25 MHz)
     - labeler's label choice (counter or free FIFO head) into the enable of
       the ``labels_given`` count
     - 11.99 ns, 83.37 MHz
     - 9.87 ns
     - 25 x 54
   * - ctl (50 MHz)
     - SPI bus address through the register file's read word into the read
       data register
     - 10.58 ns, 94.50 MHz
     - 8.25 ns
     - 16 x 15
   * - eth_tx (125 MHz)
     - taken count of the object packet buffer into ``tx_accepting``
     - 7.38 ns, 135.48 MHz
     - 4.84 ns
     - 0 x 5
   * - eth_rx (125 MHz)
     - RGMII receive register through the in-band status decoder into the
       receive MAC state
     - 6.80 ns, 147.06 MHz
     - 5.51 ns
     - 23 x 27
   * - sck (25 MHz)
     - SPI MISO bit into the output register, falling to rising edge
     - 5.57 ns, 89.78 MHz
     - 4.80 ns
     - 78 x 6

The pix critical path has 8 LUT levels. It starts at (19, 32) inside the
labeler, but the ``labels_given`` flip-flops at its end were placed at
(44, 77), 39 tiles below the labeler's extent. The two hops that reach them
take 4.10 ns of the 9.87 ns of routing. The path leaves 1.48 ns of slack
against the 13.47 ns period, a margin of 12% over 74.25 MHz against 26%
before label recycling. In the placement estimate, before routing, pix was
at 66.46 MHz. The current RTL counts ``labels_given`` a clock late from the
registered given-table write, so the allocation select no longer reaches the
count.

The eth_rx path crosses from the RGMII side at x = 102 to the receive MAC at
(86, 91) in one hop of 2.80 ns. The sck path is the widest. It runs from the
SPI logic at x = 32 to the SPI_MISO output register at x = 110 in one hop of
4.43 ns, against half of a 40 ns period.

.. list-table:: Longest connections between units, nets of at most 64 loads
   :header-rows: 1

   * - From
     - To
     - Links
     - Tiles
     - Net
   * - pixel conditioning
     - red-plane reconstruction
     - 241
     - 107
     - ``cond_tag``, registered, to a line buffer at x = 105
   * - SPI_CS_N pin
     - control
     - 48
     - 100
     - ``SPI_CS_N``
   * - control
     - Ethernet
     - 1,362
     - 88
     - ``local_ip``, a configuration register
   * - control
     - CAM_VALID pin
     - 3
     - 85
     - ``CAM_VALID``
   * - RGMII receive pins
     - Ethernet
     - 10
     - 78
     - ``u_rgmii_rx.fall_q``, from the DDR input register
   * - control
     - rest of the object list
     - 56
     - 72
     - ``cfg_next``, registered
   * - accumulator bank 3
     - accumulator bank 1
     - 220
     - 65
     - ``u_core.delta1``, registered
   * - Ethernet
     - rest of the object list
     - 47
     - 63
     - ``accept_ok``, object buffer acceptance
   * - camera pins
     - input capture
     - 50
     - 59
     - ``cam_fv``, from the input register
   * - halo attribution
     - core opening
     - 3
     - 56
     - ``u_core_open.tag``, registered

Every long link between units starts at a register or at a pin whose signal
is slow or synchronized, so each has nearly a whole period of its clock for
its routing. The one exception is ``accept_ok``, which leaves its unit from a
single gate. The 107-tile ``cond_tag`` link is the cost of the full EBR row
46. It ends at the far line buffers of the reconstruction and stays off the
pix critical set because it starts and ends at a register.

The crossings between clock domains are bounded in the routed timing by the
clock and reset plan, section Clock crossings. In this run pix to ctl takes
5.58 ns against 13.47 ns. The largest crossing delay is 6.18 ns, from an
asynchronous input into the sck domain, against 20 ns. The asynchronous
inputs make the longest single connections into their synchronizers.
PHY_INT_N runs 89 tiles from its pin at the right edge into control in
4.94 ns against 20 ns, and CAM_LOCK reaches its pix synchronizer in 2.85 ns
against 13.47 ns.

Congestion
----------

Routing took router1 432,059 iterations and 4,859 s, against 2,641 s before
label recycling. Both runs shared the machine with other work, so the times
compare only roughly. The wire length after placement grew from 290,636 to
402,642.

Router2 was run on the same netlist and placement seed, only to find the
congestion (run record First full-size place and route with label
recycling). After 28 iterations it still had 1,819 overused wires and was
no longer converging, so it was stopped and router1 stays in the flow. Its
congestion map puts the hot spots in the accumulator banks and their EBR
rows. The first lies around x 45 to 48, y 60 to 75, near the row-70 sites at
x 40 to 49 (core records of banks 0 and 3, a halo record of bank 2, the
object store and an R and C delay FIFO). The second lies around x 84 to 89,
y 36 to 40, above the row-46 sites at x 84 to 89 (halo records of banks 1
and 3 and a reconstruction line buffer).

The most congested nets are the forwarding and read-clear selects of the
bank read-modify-write pipelines (``u_halo.fwd1``, ``cleared_slot``,
``clear2``), the row select of the R and C delay in halo attribution, and
the fold's tag. Each bank select fans out to every bit of a 187-bit or
273-bit record.

.. list-table:: Nets of more than 64 loads, seed 1
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Reach in tiles
   * - ``rst_pix``
     - top level
     - 4,727
     - 151
   * - ``rst_ctl``
     - top level
     - 2,636
     - 111
   * - ``ev_accepted``
     - input capture
     - 781
     - 105
   * - ``rst_pix_hard``
     - top level
     - 307
     - 99
   * - select derived from the collector's ``member``
     - rest of the object list
     - 463
     - 98
   * - ``u_core.cleared_slot``, bank 1
     - accumulator bank 1
     - 492
     - 85
   * - ``u_fold`` halo select
     - rest of the object list
     - 460
     - 84
   * - ``u_fold.tag``
     - rest of the object list
     - 920
     - 81
   * - ``u_core.fwd2``, bank 3
     - accumulator bank 3
     - 273
     - 77
   * - ``u_core.cleared_slot``, bank 0
     - accumulator bank 0
     - 492
     - 76
   * - ``u_core.clear2``, banks 0 and 3
     - accumulator banks 0 and 3
     - 273
     - 71 and 70

``rst_pix`` is asserted asynchronously and released synchronously to
``clk_pix``. Whether nextpnr times its release at every load was not
checked.

The current RTL registers these selects, the slot select of the R and C
delay and the fold's first-member flag in one copy per group of 32 bits, each
a ``select_copy`` instance. ``flow/synth.tcl`` marks their registers
(``copy_select``) ``keep``, so synthesis does not merge them again. The fold
has no bank select, because each bank returns zero outside its read-clear
and the fold merges the four returned records with an or. No placement or routing
figure with the copies alone is given here.

Placement constraints
---------------------

Beyond the pins, the only placement constraints are the block RAM sites of
the section Block RAM floorplan. No logic cell is constrained. A region for
the Ethernet logic was tried with the static placer and with HeAP, and in
neither did strict legalization finish (run record Amber floorplan trials).
``flow/pnr.sh`` stops a seed whose router has not converged after 9,000 s and
fails it with the router's last line. In the free
placement of daf8c5d the smallest margins were 8% on eth_tx, inside the
object packet buffer, and 12% on pix, and all but one of the long links
between units started at a register or a synchronized pin. A region for the
accumulator banks was not tried. The congested nets fan out inside each bank
to its record EBR, which the floorplan places side by side, and a region
would pack the same nets into fewer tiles.

The figures of the free placement rest on seed 1 alone. The other seeds of a
release are reported in the run record Release place and route, four seeds.
