# Block RAM floorplan and global resets

After the select copies (runs/pnr-select-copies-trial.md) routing still took about an hour a seed, and seed 3 did not converge. A routing-demand estimate of a seed-1 placement (RUDY: each net's half-perimeter wire length spread over its bounding box and summed per tile, computed from the placed netlist) peaked along EBR row 46, on the read and write buses of the core accumulators.

## Floorplan, placement only

`flow/ebr_floorplan.py` binds the block RAMs before placement: each bank's core RAMs in row 46 and halo RAMs in row 70 at the same sites across, the other memories together in pixel-stream order. The same netlist as the select-copy trial was placed with seed 1, without and with it (`--no-route --write placed.json`):

| Figure | Without | With |
| --- | --- | --- |
| peak RUDY per tile | 267 (x 84, y 45) | 187 (x 75, y 68) |
| wire length after placement | 389,132 | 351,452 |
| x span of the cells at a bank's core RAM ports (10th to 90th percentile) | 42 to 69 tiles | 12 to 15 tiles |

A first version left nine small RAMs to the placer; on the next netlist the static placer's RAM overlap then stayed at 16.7% for over 20 minutes without legalizing, so every RAM now has a site and the script fails when one has none. A region constraint for the Ethernet logic was also tried: the static placer's strict legalization ran for over 20 minutes without finishing and the attempt was dropped.

## Floorplan, full runs

Netlist: c52c1c1 RTL with the framer change (173 EBR). `make -j4 seed-1 seed-2 seed-3 seed-4` on a machine at a load of 6 to 10.

| Seed | Result | Router1 time |
| --- | --- | --- |
| 1 | 135,685 overused wires after 1,967 s, stopped | |
| 2 | pix 67.85 MHz, failed; clk_tx 152.02, RGMII_RXC 180.41 MHz | 1,026 s |
| 3 | 144,893 overused wires after 2,000 s, stopped | |
| 4 | every clock met, pix 78.63, clk_tx 141.86 MHz | 994 s |

Seeds 2 and 4 routed in about 17 minutes, against 57 to 82 minutes without the floorplan, and clk_tx rose from 127.65 to 152.02 MHz on seed 2. The worst pix path of both ran from the broadcast `cfg` register, placed among its consumers, into the capture's row-end compares (seed 2: 2.67 ns logic, 12.07 ns routing), which b33b690 moved onto registers of the capture's own. Seeds 1 and 3 did not converge.

router2 was tried on the seed-1 placement of this netlist: 54,435 overused wires at iteration 1, a low of 1,679 at iteration 21, then 10,177 at iteration 42, when it was stopped. router1 stays in the flow.

## Global resets

With the capture change (b33b690 RTL) the router behaved the same way on every seed: after 970 to 1,870 s the seeds stood at 77,901 to 136,630 overused wires and spent up to 90 s per thousand iterations. The two largest fabric nets were `rst_pix` (5,053 reset inputs) and `rst_ctl` (2,631), each spanning the die. `flow/global_resets.py` (5c149c9) moves their reset inputs onto a DCCA in the synthesis stage, and nextpnr routes them on fabric globals 5 and 6. On the same netlist and seed 1:

| Figure | Without | With global resets |
| --- | --- | --- |
| arcs to route | 169,780 | 164,994 |
| router1 after about 950 s | 136,630 overused at 974 s, 83,000 iterations | 59,405 overused at 544 s, 211,000 iterations |

The run with global resets was stopped at 544 s of routing, because the release run of the same netlist started. Its figures are in runs/pnr-release-seeds.md.

## Not checked

Async reset recovery and removal are not analysed by nextpnr, with or without the global network. The RUDY figures are an estimate from placement; the router's own congestion was not mapped for these runs.
