# Release 1.1 place and route, four seeds

## Run of e1bf7bb

Part of one `make full` in a fresh clone of e1bf7bb with an empty build folder and an empty HOME (run record Release simulations has the rest). e1bf7bb is 57e5759 with the status memory (b9df5ae), input capture's register stages (15164dd) and HeAP in `flow/pnr.sh` with a seed limit of 10,800 s (9bb298a). Yosys 0.69 (`synth_ecp5 -nowidelut -abc9`), nextpnr-ecp5 0.11.1 with `--placer heap`, router1, `--detailed-timing-report`, the block RAM floorplan with the status memory at x 87 to 93 of row 82, the committed LPF, no allow-fail option. The four seeds ran side by side with the release simulations, which had all ended 58 minutes after the start. After packing: 36,615 logic cells, 38,737 flip-flops, 183 of 208 DP16KD, 51 of 156 MULT18X18D, 79 I/O. `make full` ended with exit status 2 after 6,190 s.

```
$ git diff 00055ad e1bf7bb -- constraints/fritillary.lpf | grep -cE '^[+-].*(LOCATE|IO_TYPE)'
0
```

| Seed | pix estimate after placement | pix MHz | clk_tx | RXC | ctl | sck | Hold | Worst crossing against its bound | Router1 | Result |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 66.21 | 85.86 | 153.05 | 156.10 | 99.64 | 129.20 | 0 | clk_tx to clk_ctl 5.80 ns of 8.00 | 1,805 s | every clock met |
| 2 | 67.10 | 89.85 | 141.02 | 156.94 | 96.12 | 134.44 | 0 | clk_ctl to clk_tx 4.65 ns of 8.00 | 3,461 s | every clock met |
| 3 | 67.95 | 78.80 | 164.66 | 173.46 | 96.70 | 132.28 | 0 | pix to clk_tx 4.61 ns of 8.00 | 5,555 s | every clock met, pix 6.1% over |
| 4 | 64.96 | 83.91 | 164.69 | 166.72 | 95.86 | 137.10 | 0 | clk_tx to clk_ctl 4.94 ns of 8.00 | 4,056 s | every clock met |

```
== build/pnr/seed1
$glbnet$SPI_SCK$TRELLIS_IO_IN        129.20       25.00  PASS
$glbnet$clk_tx                      153.05      125.00  PASS
$glbnet$RGMII_RXC$TRELLIS_IO_IN        156.10      125.00  PASS
$glbnet$CAM_PCLK$TRELLIS_IO_IN         85.86       74.25  PASS
$glbnet$clk_ctl                      99.64       50.00  PASS
hold violations: 0
crossing $glbnet$clk_ctl -> $glbnet$clk_tx: 3.93 ns, bound 8.00 ns
crossing $glbnet$clk_tx -> $glbnet$clk_ctl: 5.80 ns, bound 8.00 ns
reset rst_pix: 6.61 ns arrival against the 13.47 ns period ... of 5562 LSR pins
reset rst_ctl: 7.85 ns arrival against the 20.00 ns period ... of 2637 LSR pins
```

Every seed meets every clock with no hold violation and every crossing inside its bound, and every seed packs, so the target of seed 1 and one other is met on all four. pix is at least 10% over 74.25 MHz on seeds 1, 2 and 4 and 6.1% over on seed 3. The seeds took 38, 65, 99 and 74 minutes from placement to bitstream, so seed 3 misses the aim of about 75 minutes. `make full` ended with exit status 2 only because the classification bar is missed (run record Release simulations).

### pix

Seeds 1, 2 and 4 are 13.0% to 21.0% over 74.25 MHz and seed 3 is 6.1% over. The worst pix path of seed 3 runs from `cfg[189]` at (9, 56) into a shading multiplier of pixel conditioning that HeAP put at (13, 10), 3.43 ns out and 3.89 ns back, 12.69 ns in all. The worst pix path of seed 1 runs from the classifier's `a2` register at (16, 59) into a multiplier that HeAP put in the multiplier row y = 10, 4.16 ns out and 3.53 ns back into the squaring adder at (14, 47), 11.65 ns with 7.69 ns of routing. The same pattern, a multiplier placed in the top row away from its logic, limits seed 1 of the 2bddf70 trial (run record Placer, router and placement path trials). Routed pix is 1.16 to 1.34 times the placer's estimate on the four seeds.

### Status payload crossing

The status payload no longer crosses through the framer's ten-word select. The worst clk_ctl to clk_tx path of every routed seed is now `rst_ctl` into the reset synchronizer of the status done handshake, 3.93 to 4.65 ns against 8.00 ns, where the select path of seed 2 of 2bddf70 took 8.47 ns.

### Routing time

router1 took 1,805 to 5,555 s after HeAP. With the static placer, seed 2 of the same RTL without the status memory and the capture stages took 9,166 s and the other seeds had not finished at 10,800 s.

Seed 1 of this run was the picture `placement-release.png` until the next release run replaced it. HeAP spreads the accumulator banks (red) over most of the die, where the static placer kept them between rows 46 and 70.

## Run of 57e5759, stopped

One `make full` in a fresh clone of 57e5759 with an empty build folder and an empty HOME. 57e5759 is 2bddf70 with the seed limit raised to 16,200 s, and its synthesis was byte-identical to that of 2bddf70, so seed 2 would have repeated the crossing miss of 8.47 ns. The machine also ran the trials of run record Placer, router and placement path trials, and router1 progressed more slowly than in the run of 2bddf70: at about 5,900 s seed 2 had 52,878 arcs left against 29,003 at 5,262 s before. The run was stopped after 7,000 s of router1, when the netlist of 15164dd had passed its tests and HeAP had routed seed 1 of 2bddf70 in 3,398 s, to give the machine to the release run of e1bf7bb.

```
seed 1: Info:     593000 |   196035     394173 |  501   466 |     48029|      17.72    6891.39|
seed 2: Info:     622000 |   203321     415231 |  502   498 |     29840|      40.28    6949.94|
seed 3: Info:     567000 |   194714     369354 |  618   381 |     45978|      50.97    7008.17|
seed 4: Info:     572000 |   183880     385493 |  396   604 |     53192|      17.95    6977.18|
```

Its CI checks failed: in the order check, `raw_window` reached the runner's 900 s wall-clock limit, where `heartbeat` took 115 s and `arp_skew_1000` 366 s against 73 s and 81 s in the CI build of the same run, because the trials beside it held the load average at 17 to 23 on 15 cores. The same three tests passed in the run of 2bddf70 on the same RTL. The 61 CI tests, the four planted faults, the full-size frames, the link tests, the four-state run (no unknown control output in 170,195 samples) and the coverage run (95.0% over 61 passing runs) passed, and classification missed its bar as before (80.41%). No seed was routed, so the run decides nothing about timing.

```
PASS arp_skew_1000, wall 366 s, sim 1140 us, worst list latency 51.4 us
FAIL raw_window, wall 900 s: wall-clock time-out after 900 s
```

## Run of 2bddf70

Part of one `make full` in a fresh clone of 2bddf70 with an empty build folder and an empty HOME (run record Release simulations has the rest). 2bddf70 is fadcbdb with input capture's accept formed from registers (4325b0c) and the seed limit of `flow/pnr.sh` raised from 9,000 s to 10,800 s. Tools and options as in the run of fadcbdb below. The four seeds ran side by side with the release simulations, which had all ended 55 minutes after the start. After packing: 36,564 logic cells, 38,464 flip-flops, 179 of 208 DP16KD, 51 of 156 MULT18X18D, 79 I/O. `make full` ended with exit status 2 after 11,011 s.

```
$ git diff 00055ad 2bddf70 -- constraints/fritillary.lpf | grep -cE '^[+-].*(LOCATE|IO_TYPE)'
0
```

| Seed | pix MHz | clk_tx | RXC | ctl | sck | Hold | Worst crossing against its bound | Router1 | Result |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | not routed | | | | | | | stopped at 10,256 s with 24,547 arcs left | stopped |
| 2 | 85.75 | 138.91 | 179.21 | 78.82 | 124.04 | 0 | clk_ctl to clk_tx 8.47 ns of 8.00 | 9,166 s | crossing missed |
| 3 | not routed | | | | | | | stopped at 10,380 s with 16,787 arcs left | stopped |
| 4 | not routed | | | | | | | stopped at 10,352 s with 20,375 arcs left | stopped |

```
seed 1: stopped after 10800 s, router: Info:     776000 |   274409     497972 |  326   674 |     24547|       7.06   10256.91|
seed 3: stopped after 10800 s, router: Info:     789000 |   288080     497212 |  215   785 |     16787|       8.53   10379.62|
seed 4: stopped after 10800 s, router: Info:     812000 |   281312     527024 |  405   595 |     20375|      18.81   10352.42|
$glbnet$CAM_PCLK$TRELLIS_IO_IN         85.75       74.25  PASS
hold violations: 0
crossing $glbnet$clk_ctl -> $glbnet$clk_tx: 8.47 ns, bound 8.00 ns
reset rst_pix: 3.91 ns arrival against the 13.47 ns period ... of 5232 LSR pins
reset rst_ctl: 4.65 ns arrival against the 20.00 ns period ... of 2631 LSR pins
FAIL seed2: crossing $glbnet$clk_ctl -> $glbnet$clk_tx 8.47 ns exceeds 8.0 ns
```

The target is missed: no seed closes. Seed 2 meets every clock with no hold violation, but one crossing is over its bound, and the other three seeds were stopped by the seed limit before router1 converged.

### pix

The registered accept did what it was made for. Seed 2 reaches 85.75 MHz, 15.5% over 74.25 MHz (76.10 on the same seed of fadcbdb), and its worst pix path no longer runs inside input capture: it starts at a bit of the broadcast `cfg` register at (102, 63) and ends in pixel conditioning's multipliers at (18, 58), 4.70 ns on its first net (5.25 ns logic, 6.41 ns routing). The placer's estimates before routing rose from 57.29 to 59.45 MHz on the four seeds of fadcbdb to 65.27 to 69.66 MHz. One seed is not a spread; the other three were not routed.

### The control-to-transmit crossing

The crossing failed on seed 2 at 8.47 ns against 8.00 ns, on the path that was closest on seed 1 of fadcbdb (7.77 ns):

```
routing  6.12  6.58 Net u_ctl.link_up_..._LUT4_Z_1_B[1] (46,26) -> (104,84)
Sink u_eth.u_framer.status_word_TRELLIS_FF_Q_17.DI
Info: 1.08 ns logic, 7.38 ns routing
```

The source is a bit of the status payload in control (the netlist names it after `link_up`), placed at (46, 26) next to the counter it is loaded from, and the path runs through the four LUTs of the framer's ten-word select into `status_word` in clk_tx. nextpnr does not time crossings while it places, so nothing keeps these payload registers near the framer. ba5ae0b copied the payload into clk_tx when the request arrives, making the crossing register to register; its placement is below, and it was taken back in 2accf00.

### Routing time

router1 needed 9,166 s on seed 2, and the other three seeds still had 16,787 to 24,547 arcs to route when the limit stopped them, against 4,576 to 7,948 s for the whole of router1 on fadcbdb. The netlists differ only in input capture, so the spread of router1 over seeds and netlists is that wide at this congestion. A router2 run of seed 2 of this netlist (`--router2-heatmap`, stopped after its seventh iteration) puts 40.6% of the congestion-by-net total of its sixth iteration (45,930; the log's line for that iteration reads 21,613 overused wires) in the four accumulator banks and 6.5% in the object store, 14.9% in control (nets that the netlist names after `cfg`, `counters`, `link_up`, `bus_write_data` and the heartbeat, which include the register read select and the status payload), 10.0% on `halo_upd`, the four lanes' halo updates that every bank takes, and 3.8% on nets named after bank 1's halo queue `pop`.

The picture `placement-release.png` is seed 2 of this run.

## Placement of ba5ae0b, not routed

The netlist of ba5ae0b (2bddf70 with the status payload copied into clk_tx, 640 more flip-flops in the framer) was placed in the working tree with the options of `flow/pnr.sh` and `--no-route` on seeds 1, 3 and 4, and on seed 2 with router2 and its congestion map, stopped after the sixth iteration. The estimates that nextpnr prints after placement, against those of the same seeds of 2bddf70 in its release run:

| Seed | pix, ba5ae0b | pix, 2bddf70 | clk_tx, ba5ae0b | clk_tx, 2bddf70 | RXC, ba5ae0b | RXC, 2bddf70 |
| --- | --- | --- | --- | --- | --- | --- |
| 1 | 57.49 | 65.27 | 124.35 | 96.25 | 163.40 | 145.45 |
| 2 | 52.97 | 67.73 | 85.11 | 98.26 | 67.90 | 149.88 |
| 3 | 62.07 | 65.54 | 121.29 | 105.80 | 120.98 | 143.23 |
| 4 | 52.97 | 69.66 | 120.32 | 109.08 | 157.78 | 144.57 |

Routed pix has been 1.25 to 1.30 times this estimate on every seed routed so far (fadcbdb's four, 2bddf70's seed 2), so ba5ae0b would put pix at about 66 to 81 MHz: under 74.25 MHz on seeds 2 and 4, and 71.9 to 74.7 MHz on seed 1. On its seed 4, 3,174 arcs of 60 tiles or more start in bank 3, against 181 on the routed seed 2 of 2bddf70; the bank sits on the right side, where the copy registers joined the framer. The router2 map of its seed 2 had 18,475 overused wires at the sixth iteration against 21,613 for 2bddf70, control's share falling from 14.9% to 9.2%. One seed per netlist does not show whether that is the copy or the seed. ba5ae0b was taken back (2accf00), and the crossing stays open; the trial below showed afterwards that the estimate drop is not the copy's alone.

A third netlist, with the status payload written word by word into a 16-word dual-clock LUT memory in ctl and read by the framer without a clock (16 LUT RAM cells and 6 flip-flops more than 2bddf70, no select between the clocks, 61 of 61 testbench tests passed in the working tree), was placed the same way on seeds 1 to 4: pix 50.47, 62.60, 54.38 and 60.45 MHz, clk_tx 101.92, 100.36, 103.31 and 107.24, RXC 133.60, 143.76, 157.90 and 128.63. So the drop of the pix estimate is not particular to the 640 copy registers: netlists that differ from 2bddf70 by a few cells place pix at 50 to 63 MHz, as fadcbdb did (57.29 to 59.45), and 2bddf70's 65.27 to 69.66 is the best of the four netlists placed. nextpnr prints no path after placement, so the paths behind the low estimates are not known; on fadcbdb they were capture's loop, which 2bddf70 removed. 2bddf70's RTL was kept for the next release run because it has the best estimates measured, and neither crossing fix was kept.

Another trial on the ba5ae0b netlist gave each halo lane queue its own copy of the read slot (`pop_slot`), since the map names bank 1's `pop` nets; on seed 2 it had 19,664 overused wires at the fifth iteration against 19,392 without the copies, and pix estimated at 57.04 MHz. It passed the 61 testbench tests and was not kept.

## Run of fadcbdb

Part of one `make full` in a fresh clone of fadcbdb with an empty build folder and an empty HOME (run record Release simulations has the rest). Yosys 0.69 (`synth_ecp5 -nowidelut -abc9`), nextpnr-ecp5 0.11.1 with `--placer static`, router1, `--detailed-timing-report`, the block RAM floorplan with the read-back copy of the column table by the SPI pins (run record Amber floorplan trials), the committed LPF, no allow-fail option. The four seeds ran side by side with the release simulations. After packing: 36,576 logic cells, 38,463 flip-flops, 179 of 208 DP16KD, 51 of 156 MULT18X18D, 79 I/O.

The pins are those of release 1.0. The LPF has not changed since 00055ad:

```
$ git diff 00055ad fadcbdb -- constraints/fritillary.lpf | grep -cE '^[+-].*(LOCATE|IO_TYPE)'
0
```

| Seed | pix MHz | clk_tx | RXC | ctl | sck | Hold | Worst crossing against its bound | Router1 | Result |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 73.57 | 152.81 | 163.32 | 76.49 | 109.15 | 0 | clk_ctl to clk_tx 7.77 ns of 8.00 | 7,948 s | pix missed |
| 2 | 76.10 | 148.41 | 158.68 | 85.41 | 114.13 | 0 | clk_ctl to RXC 5.53 ns of 8.00 | 4,576 s | every clock met |
| 3 | 77.23 | 153.12 | 190.04 | 88.12 | 113.61 | 0 | clk_ctl to clk_tx 6.82 ns of 8.00 | 6,524 s | every clock met |
| 4 | 71.48 | 143.47 | 168.83 | 83.31 | 107.14 | 0 | clk_ctl to clk_tx 7.44 ns of 8.00 | 5,454 s | pix missed |

```
$glbnet$clk_tx                      148.41      125.00  PASS
$glbnet$RGMII_RXC$TRELLIS_IO_IN        158.68      125.00  PASS
$glbnet$CAM_PCLK$TRELLIS_IO_IN         76.10       74.25  PASS
hold violations: 0
FAIL seed1: clock $glbnet$CAM_PCLK$TRELLIS_IO_IN 73.57 MHz below 74.25 MHz
FAIL seed4: clock $glbnet$CAM_PCLK$TRELLIS_IO_IN 71.48 MHz below 74.25 MHz
reset rst_pix: 8.36 ns arrival against the 13.47 ns period ... of 5231 LSR pins
reset rst_ctl: 7.66 ns arrival against the 20.00 ns period ... of 2631 LSR pins
```

The reset lines are seed 2's. On the other seeds the release reaches the LSR pins in 3.82 to 7.64 ns (rst_pix) and 4.13 to 4.59 ns (rst_ctl). Recovery and removal are not analysed.

The target is missed: seed 1 misses pix by 0.9%, and seed 4 by 3.7%. Seeds 2 and 3 meet every clock with no hold violation, so two seeds close but seed 1 is not one of them, and pix stays under the aim of 10% over 74.25 MHz on every seed. Every seed packs except the two that miss timing, for which `flow/pnr.sh` writes no bitstream. `make full` ended with exit status 2 after 8,721 s.

### Ethernet

The Ethernet clocks are met on every routed seed, 15% to 52% over 125 MHz, and every crossing is inside its bound. At 476d4cd they missed on every seed (clk_tx 108.57 to 109.64 MHz). The MAC now sits at the right edge by its pins (seed 2: framer median x 121, y 45; receive MAC x 120, y 27; control x 114, y 78), where the floorplan change put it.

### pix

pix lost its margin. It was 87.01 to 87.73 MHz at 476d4cd and is 71.48 to 77.23 MHz here. The worst path of every seed is the same loop inside input capture: from the frame-timing counters (`blanking_d` and the state register's compare) at about (84, 85), next to control, through the state logic at about (29, 80), next to the camera pins, and back to the counters, 10.8 to 11.7 ns of routing in 13.0 to 14.0 ns:

```
routing  3.48  7.49 Net u_capture.state_d_TRELLIS_FF_DI_Q_LUT4_Z_C[1] (83,85) -> (27,76)
routing  3.00 13.08 Net u_capture.blanking_d_LUT4_Z_B_LUT4_Z_C_LUT4_Z_D_LUT4_C_Z[3] (33,81) -> (83,85)
Info: 2.33 ns logic, 11.66 ns routing
```

The reading above, that control draws the counters because it reads them, was wrong. A later reading of seed 1's routed netlist found 388 of capture's 943 cells right of x 55: the blanking counter (`blank_count`, which the netlist names after `blanking_d`) at (77 to 82, 84), the frame number counter at (86 to 90, 89), the size copies and the state compare. Control does not read them. They are loaded on `accept`, which also loads the broadcast `cfg`, and `accept` was formed from the sequencer state, so the state logic and the counters were drawn towards the consumers of `cfg`, the frame number (list builder, raw window) and control, while the emit logic stayed by the camera pins. 4325b0c forms `accept` from registers only (run of 2bddf70 above).

### Routing time

router1 took 4,576 to 7,948 s a seed, against 556 to 683 s at release 1.0, so the aim of four seeds within about 75 minutes side by side is missed. The seed limit of `flow/pnr.sh` was raised to 9,000 s for this reason. The router2 congestion map of the trials puts the overuse on the accumulator banks, first the halo queues' round-robin grant and the read-modify-write bases (run record Amber floorplan trials).

