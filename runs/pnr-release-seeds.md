# Release place and route, four seeds

## Release 1.0

`make full` in a fresh clone of 00055ad with an empty build folder and an empty HOME, on a machine of the project's usual kind (15 cores), uninterrupted. Synthesis (Yosys 0.69, `synth_ecp5 -nowidelut -abc9`, the `copy_*` registers kept, `flow/global_resets.py` moving 5,053 reset inputs of `rst_pix` and 2,577 of `rst_ctl` onto their DCCAs, 54 of `rst_ctl` in other clock domains kept on the fabric net) took under two minutes. nextpnr-ecp5 0.11.1 then ran seeds 1 to 4 side by side, `--placer static`, every block RAM bound by `flow/ebr_floorplan.py`, the committed LPF, and no `--timing-allow-fail` or `--lpf-allow-unconstrained`, while the CI checks and the release simulations ran at lower priority on the other cores.

Every seed meets every clock, with no hold violation and every crossing inside its bound, and packs. pix is at least 11.7% above 74.25 MHz on every seed. Each seed took 14 to 16 minutes of wall time from the start of placement to its bitstream.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| pix (CAM_PCLK) | 74.25 | 88.46 | 82.90 | 84.93 | 83.31 |
| eth_tx (clk_tx) | 125 | 168.24 | 165.02 | 163.75 | 164.77 |
| eth_rx (RGMII_RXC) | 125 | 179.47 | 161.37 | 190.48 | 173.22 |
| ctl (clk_ctl) | 50 | 92.18 | 91.42 | 95.47 | 99.72 |
| SPI_SCK | 25 | 119.47 | 119.76 | 120.92 | 135.39 |
| pix estimate after placement | | 66.19 | 62.07 | 66.14 | 61.12 |
| wire length after placement | | 361,558 | 359,940 | 361,316 | 362,767 |
| router1 time | | 683 s | 556 s | 606 s | 667 s |
| crossing clk_ctl to clk_tx (bound 8.0 ns) | | 4.20 ns | 4.52 ns | 4.29 ns | 4.47 ns |

```
seed 1  Info: Max frequency for clock  '$glbnet$CAM_PCLK$TRELLIS_IO_IN': 88.46 MHz (PASS at 74.25 MHz)
seed 1  Info: Router1 time 682.61s
seed 1  hold violations: 0
seed 1  crossing $glbnet$clk_ctl -> $glbnet$clk_tx: 4.20 ns, bound 8.00 ns
```

| Resource | Used | Device |
| --- | --- | --- |
| TRELLIS_COMB | 35,709 | 83,640 |
| TRELLIS_FF | 33,138 | 83,640 |
| DP16KD | 173 | 208 |
| MULT18X18D | 37 | 156 |
| DCCA | 7 | 56 |
| TRELLIS_IO | 79 | 365 |

The worst pix path of seeds 1, 3 and 4 runs from the frame-start event of input capture (`u_capture.ev_accepted`) into the candidate list's hit registers (`stamp_hit`, `next_hit`), 2.33 to 2.54 ns of logic and 8.97 to 9.67 ns of routing: capture sits low on the die and the collector's block RAMs on EBR row 22. Seed 2's runs through the round-robin grant of a halo lane queue in accumulator bank 2 (2.33 ns logic, 9.73 ns routing), the path that is also the tightest out of context. A registered copy of the frame-start event beside the collector would take the first path off the limit; it was not made for this release.

Against the earlier runs, the clk_ctl to clk_tx crossing fell from 8.03 to 8.28 ns to 4.20 to 4.52 ns once the reset inputs of other domains stayed off the global reset net (ca35cbe), and router1 fell from 1,266 to 1,558 s (first run with the floorplan and global resets, below) and from 3,430 to 4,946 s (runs/pnr-select-copies-trial.md) to 556 to 683 s. Seed 1 of this run placed Ethernet next to the PHY pins on the right edge. Its placement picture was replaced by that of release 1.1.

## First run with the floorplan and global resets, stopped

`make full` was started in a fresh clone of 5c149c9 with an empty build folder and an empty HOME. Seeds 1 to 3 met every clock with no hold violation, but each failed one crossing bound, so the run was stopped 47 minutes after it started, with seed 4 still routing (8,169 overused wires after 1,557 s) and the release simulations running.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 |
| --- | --- | --- | --- | --- |
| pix (CAM_PCLK) | 74.25 | 84.41 | 83.51 | 85.71 |
| eth_tx (clk_tx) | 125 | 160.69 | 157.70 | 155.91 |
| eth_rx (RGMII_RXC) | 125 | 151.45 | 155.59 | 159.72 |
| ctl (clk_ctl) | 50 | 94.62 | 93.44 | 95.74 |
| SPI_SCK | 25 | 99.90 | 90.99 | 85.32 |
| router1 time | | 1,558 s | 1,266 s | 1,463 s |

```
FAIL seed1: crossing $glbnet$clk_ctl -> $glbnet$clk_tx 8.03 ns exceeds 8.0 ns
FAIL seed2: crossing $glbnet$clk_ctl -> $glbnet$clk_tx 8.21 ns exceeds 8.0 ns
FAIL seed3: crossing $glbnet$clk_ctl -> $glbnet$clk_tx 8.28 ns exceeds 8.0 ns
```

The path was the assertion of `rst_ctl` into a reset synchronizer of the transmit domain, routed from the reset flop to its DCCA at the top edge of the die and down the global (seed 3: 0.82 ns logic, 7.46 ns routing, ending at `u_eth.u_raw.u_rst_raw.stages` LSR). ca35cbe keeps the reset inputs of flip-flops in other clock domains (54 of `rst_ctl`) on the fabric net, and the release run was started again from that commit. Before it was stopped, the CI suite had passed 31 tests with no failure and the four-state run had reported no unknown control output in 170,195 samples.

## Earlier attempt at 6620706

`make full`, started in a fresh clone of 729c28c with an empty build folder, synthesized the design (Yosys 0.69, `synth_ecp5 -nowidelut -abc9`) and started nextpnr-ecp5 0.11.1 on seeds 1 to 4 side by side, `--placer static`, the committed LPF, and no `--timing-allow-fail` or `--lpf-allow-unconstrained`. The RTL, constraints and flow are the same at the release commit 6620706. The machine also ran the CI checks, the release simulations and coverage meanwhile.

Only seed 2 finished before the run had to be stopped to land the work, about two hours after it started. Seeds 1, 3 and 4 were still routing, in the slow phase that router1 showed in the first run with recycling, with 51,903, 17,390 and 7,180 overused wires left after about 100 minutes of routing. Their results are therefore not known, and the requirement of every clock met on the committed seed 1 and on one other is not shown by this run.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| pix (CAM_PCLK) | 74.25 | not finished | 77.37 | not finished | not finished |
| eth_tx (clk_tx) | 125 | not finished | 142.82 | not finished | not finished |
| eth_rx (RGMII_RXC) | 125 | not finished | 169.92 | not finished | not finished |
| ctl (clk_ctl) | 50 | not finished | 104.19 | not finished | not finished |
| sck (SPI_SCK) | 25 | not finished | 99.94 | not finished | not finished |

Seed 2 meets every clock with no hold violation, every crossing lies inside its bound (largest 7.55 ns, an input pin into the SPI clock domain, bound 20 ns), router1 took 2,910 s and the bitstream packed. The pix margin is thin, 4%. Its worst pix path runs from the labeler's new-label select into the `labels_given` counter, 2.33 ns of logic and 10.59 ns of routing, because the counter's flops were placed far from the labeler. A register between the allocation and the counter would take it off the path. On the netlist of daf8c5d, seed 1 met every clock with pix at 83.37 MHz (run record First full-size place and route with label recycling).

```
Info: Max frequency for clock  '$glbnet$CAM_PCLK$TRELLIS_IO_IN': 77.37 MHz (PASS at 74.25 MHz)
Info: Router1 time 2909.72s
hold violations: 0
```

| Resource | Used | Device |
| --- | --- | --- |
| TRELLIS_COMB | 35,254 | 83,640 |
| TRELLIS_FF | 32,554 | 83,640 |
| DP16KD | 168 | 208 |
| MULT18X18D | 37 | 156 |
| TRELLIS_IO | 79 | 365 |

The placement picture of this run was replaced by that of the next one.

## Before label recycling


`make seeds` synthesized the design at commit 96b5dae (Yosys 0.69, `synth_ecp5 -nowidelut -abc9`) and placed and routed it with nextpnr-ecp5 0.11.1 on seeds 1 to 4 side by side, `--placer static`, the committed LPF, and no `--timing-allow-fail` or `--lpf-allow-unconstrained`. The RTL that synthesis reads is unchanged from 96b5dae through 8df6bcb, which only removed a simulation model from `rtl/` that synthesis never read. Each seed took 30 to 41 minutes with four running at once, and every seed packed with `ecppack`.

### Clocks

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| pix (CAM_PCLK) | 74.25 | 93.27 | 92.04 | 92.93 | 97.33 |
| eth_tx (clk_tx) | 125 | 154.04 | 169.89 | 172.38 | 144.28 |
| eth_rx (RGMII_RXC) | 125 | 186.60 | 173.88 | 167.50 | 145.54 |
| ctl (clk_ctl) | 50 | 96.93 | 101.55 | 101.97 | 103.16 |
| sck (SPI_SCK) | 25 | 120.37 | 125.25 | 126.01 | 97.81 |

Every clock meets its target on the committed seed 1 and on all three others. nextpnr reported no hold violation on any seed. `flow/timing_summary.py --bounds flow/cdc_bounds.txt` found every cross-domain maximum delay inside the shorter period of its two clocks: the largest were 6.39, 6.29, 6.33 and 7.90 ns (seed 4, an input pin to the SPI clock domain, bound 20 ns).

```
Info: Max frequency for clock  '$glbnet$CAM_PCLK$TRELLIS_IO_IN': 93.27 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock                  '$glbnet$clk_tx': 154.04 MHz (PASS at 125.00 MHz)
hold violations: 0
```

### Worst pix paths

| Seed | Path | Logic, routing |
| --- | --- | --- |
| 1 | halo queue pop in accumulator bank 0, round-robin drain into its own enable | 2.54 ns, 8.18 ns |
| 2 | merge engine pair queue write pointer through `lab_idle` into the send-list issue state | 2.33 ns, 8.53 ns |
| 3 | transmit-ready synchronizer of the object buffer into the writer's wait state | 2.49 ns, 8.27 ns |
| 4 | halo queue pop in accumulator bank 2 | 2.33 ns, 7.94 ns |

All four are control paths of the object list that cross most of the die, with three quarters of the delay in routing. The object list occupies the right half of the die (the placement picture of that run, no longer committed: red object list, green halo attribution, yellow Ethernet, blue control, orange reconstruction, purple labeler).

### Utilisation

| Resource | Used | Device | Requirements estimate |
| --- | --- | --- | --- |
| logic cells (TRELLIS_COMB) | 30,003 | 83,640 | 48,200 LUTs |
| flip-flops | 26,382 | 83,640 | |
| EBR (DP16KD) | 146 | 208 | 150 |
| multipliers (MULT18X18D) | 36 | 156 | 80 |
| PLL | 1 | 4 | 1 |
| I/O | 79 | 259 in the package | about 80 |

The per-unit split against the estimates is in the budgets document, resources section.

### Repeat from a clean clone

`.ci/run` in a fresh clone of commit 8df6bcb with an empty HOME placed and routed the same netlist with seed 1 (with `--timing-allow-fail`, as CI does) and reported exactly the figures of seed 1 above, 93.27 MHz on pix, so the run is reproducible from the committed files.

### Not checked

nextpnr's timing model is the only timing signoff here: no data-sheet corner, and the I/O paths to and from the pins are covered by the interface budgets, not by nextpnr, because the LPF sets no input or output delays.
