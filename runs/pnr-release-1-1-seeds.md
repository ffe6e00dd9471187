# Release 1.1 place and route, four seeds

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

## Ethernet

The Ethernet clocks are met on every routed seed, 15% to 52% over 125 MHz, and every crossing is inside its bound. At 476d4cd they missed on every seed (clk_tx 108.57 to 109.64 MHz). The MAC now sits at the right edge by its pins (seed 2: framer median x 121, y 45; receive MAC x 120, y 27; control x 114, y 78), where the floorplan change put it.

## pix

pix lost its margin. It was 87.01 to 87.73 MHz at 476d4cd and is 71.48 to 77.23 MHz here. The worst path of every seed is the same loop inside input capture: from the frame-timing counters (`blanking_d` and the state register's compare) at about (84, 85), next to control, through the state logic at about (29, 80), next to the camera pins, and back to the counters, 10.8 to 11.7 ns of routing in 13.0 to 14.0 ns:

```
routing  3.48  7.49 Net u_capture.state_d_TRELLIS_FF_DI_Q_LUT4_Z_C[1] (83,85) -> (27,76)
routing  3.00 13.08 Net u_capture.blanking_d_LUT4_Z_B_LUT4_Z_C_LUT4_Z_D_LUT4_C_Z[3] (33,81) -> (83,85)
Info: 2.33 ns logic, 11.66 ns routing
```

Control reads these counters (the frame timing registers), so with control moved to the right the placer drew them after it, 50 tiles from the rest of capture (capture spans x 15 to 95 on seed 2). Registered copies of the counters for control, so that the counters themselves stay with capture, are the fix to try next. It was not made, because the seeds of this run took until the end of the session.

## Routing time

router1 took 4,576 to 7,948 s a seed, against 556 to 683 s at release 1.0, so the aim of four seeds within about 75 minutes side by side is missed. The seed limit of `flow/pnr.sh` was raised to 9,000 s for this reason. The router2 congestion map of the trials puts the overuse on the accumulator banks, first the halo queues' round-robin grant and the read-modify-write bases (run record Amber floorplan trials).

The picture `placement-release.png` is seed 2 of this run.
