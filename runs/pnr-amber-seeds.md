# Amber accumulators and classifier, four seeds at 476d4cd

Command: `make seeds` in the working tree at 476d4cd (the halo path with `sum_rr`, the classifier with its mantissas, and the release 1.0 findings merged), nextpnr-ecp5 with `--placer static`, router1, `--detailed-timing-report`, the four seeds side by side on a machine that also ran two testbench suites of 3 to 5 jobs. Synthesis gave 22,637 LUT4, 3,898 CCU2C, 724 TRELLIS_DPR16X4, 38,498 flip-flops, 179 DP16KD and 51 MULT18X18D. After packing: 36,573 logic cells, 38,447 flip-flops.

| Seed | pix MHz | clk_tx | RXC | ctl | sck | Router1 | Result |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 87.73 | 108.57 | 134.68 | 74.53 | 92.25 | 3,850 s | clk_tx missed, crossings clk_ctl to RXC 8.69 ns and clk_tx to clk_ctl 8.85 ns over their 8.00 ns bound |
| 2 | | | | | | stopped at 5,400 s with 13,333 arcs overused | not routed |
| 3 | 87.47 | 108.62 | 120.37 | 83.33 | 85.94 | 1,738 s | clk_tx and RXC missed, clk_ctl to RXC 8.52 ns, clk_tx to clk_ctl 9.29 ns |
| 4 | 87.01 | 109.64 | 123.59 | 81.22 | 93.98 | 2,112 s | clk_tx and RXC missed, clk_ctl to RXC 8.23 ns, clk_tx to clk_ctl 8.90 ns |

No hold violation on the three routed seeds. pix gains on release 1.0 (82.90 to 88.46 MHz there), and the frame-start net is no longer on its worst path, which is now the round-robin grant of a bank's halo queue. The reset release figures that `flow/timing_summary.py --resets` prints:

```
reset rst_pix: 7.42 ns arrival against the 13.47 ns period ... of 5216 LSR pins
reset rst_ctl: 8.39 ns arrival against the 20.00 ns period ... of 2631 LSR pins
```

## Cause

The Ethernet paths are long wires, not logic. On seed 3 the worst clk_tx path is the transmit reset, 6.61 ns of routing from `rst_tx` at (23,90) to (121,57), and the worst RXC path leaves `u_rgmii_rx` at x 124 for the receive MAC at x 47 (7.02 ns of its 8.31 ns are routing). The object list now fills the middle of the device (40,719 cells against 37,196 at release 1.0), and the placer drew control and the MAC to the left edge, 80 to 90 tiles from the RGMII pins:

| Unit, median tile | Release 1.0, seed 1 | 476d4cd, seed 3 |
| --- | --- | --- |
| `u_eth.u_framer` | x 119, y 76 | x 35, y 64 |
| `u_eth.u_rx_mac` | x 120, y 62 | x 40, y 51 |
| `u_eth.u_tx_config` | x 112, y 80 | x 27, y 68 |
| `u_ctl` | x 87, y 85 | x 37, y 83 |

The router took 3 to 6 times as long as at release 1.0 (556 to 683 s), so the four seeds no longer finish within about 75 minutes side by side. The placement picture of seed 3, since replaced by that of the release, showed the MAC split between the left and right edges and control on the left.

## First fix tried, failed

A placement region for every `u_eth` cell except the raw window, and for `rst_tx` and `rst_rx`, x 92 to 125 and y 50 to 94, set in `flow/ebr_floorplan.py` with `ctx.createRectangularRegion` and `ctx.constrainCellToRegion`. A placement-only run of seed 3 (`--no-route`) stayed in the static placer's strict legalisation of 44,473 cells until its 1,800 s limit. The region was taken out again, so 476d4cd's flow is unchanged. Not tried: the region with a wider box, the HeAP placer, or reducing the 5,300 flip-flops that the amber halo queues and the classifier's object delay added.
