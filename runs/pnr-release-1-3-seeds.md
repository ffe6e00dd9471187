# Release 1.3 place and route, four seeds

One uninterrupted `make full` in a fresh clone of 71d427a with an empty build folder and an empty HOME. It carries the collector's dual-port given-row table and 3-clock sets (2c46f27, b6dcfcd) and its output queue in front of the fold (c76fec7). Seeds placed with HeAP and the block RAM floorplan, as at release 1.2. An earlier run of b6dcfcd was stopped in router1 after its placement estimates fell to 58.62 to 61.97 MHz (run record Placer, router and placement path trials, Collector start and the fold's member_ready).

| Seed | pix (MHz) | % over 74.25 | clk_tx | RXC | ctl | sck | hold | worst crossing | router1 | synthesis to bitstream |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 85.04 | 14.5 | 135.17 | 179.15 | 104.85 | 130.68 | 0 | clk_ctl to RXC 5.20 of 8.00 ns | 7,988 s | 146 min |
| 2 | 87.71 | 18.1 | 135.23 | 159.16 | 96.93 | 127.13 | 0 | clk_ctl to clk_tx 4.72 of 8.00 ns | 9,611 s | 174 min |
| 3 | 84.00 | 13.1 | 151.75 | 155.59 | 98.46 | 134.70 | 0 | clk_tx to clk_ctl 4.89 of 8.00 ns | 3,245 s | 66 min |
| 4 | 88.62 | 19.4 | 144.74 | 154.46 | 97.95 | 134.12 | 0 | clk_tx to clk_ctl 4.89 of 8.00 ns | 6,688 s | 123 min |

After placement nextpnr estimated pix at 62.84, 68.62, 67.30 and 68.95 MHz on seeds 1 to 4 (68.79, 65.92, 64.52 and 66.09 at release 1.2). Routing took every seed above its clock; seed 2's worst pix path starts at input capture's `cfg[202]` and runs into a pixel conditioning multiplier (11.40 ns, 5.18 ns of it logic).

```
$glbnet$CAM_PCLK$TRELLIS_IO_IN         85.04       74.25  PASS
$glbnet$clk_tx                      135.17      125.00  PASS
hold violations: 0
crossing $glbnet$clk_ctl -> $glbnet$RGMII_RXC$TRELLIS_IO_IN: 5.20 ns, bound 8.00 ns
```

The worst pix paths are those of the releases before: on seed 1 from the fold's `object_halo` into the classifier's `scale_next` (11.76 ns, 9.01 ns of it routing), on seed 3 pixel conditioning's `gained5` into a shading multiplier, on seed 4 the classifier's `scale1` into a multiplier and back into `a2`. No collector path is among them. Every seed is at least 10% over 74.25 MHz, the least seed 3 at 13.1% (4.0% on seed 3 of 415fd81).

Router1 took longer than at release 1.2 (2,279 to 5,467 s) on seeds 1, 2 and 4, and seed 2's nextpnr ended about 10 minutes inside the 180-minute limit of `flow/pnr.sh`, so those three seeds miss the aim of about 75 minutes from synthesis to bitstream. The release simulations and coverage ran beside the routers as in every release run. In the last 45 minutes of seed 2 a CI run at `nice -n 19` shared the machine; an earlier CI run at normal priority, stopped after 18 minutes, coincided with seed 1's overused-arc count falling about 40% more slowly, so it was not kept.

After packing the design uses 36,853 logic cells and 38,878 flip-flops (36,765 and 38,897 at 415fd81), 183 of 208 EBR, 51 multipliers and 79 I/O. The LPF's LOCATE and IO_TYPE lines are unchanged since 00055ad. Every seed met timing and packed to a bitstream. Seed 1 of this run was the picture `placement-release.png` until release 1.4 replaced it.

## Simulations and checks in the same run

| Part | Result |
| --- | --- |
| CI checks | 72 of 72 testbench tests, 201 model tests, pin check and its 12 tests, halo offset, truncation count and the 18 reset-domain check tests, the reset-domain check on the netlist (`reset_domains: PASS, 0 failing source flip-flops`), synthesis and pack |
| Planted faults | 4 of 4 caught: 1 by `r2_bloom_u`, 2 by `traffic_regs`, 3 by `lock_loss`, 4 by the pin check and pack |
| Order check | `heartbeat` 111 s, `arp_skew_1000` 103 s, `raw_window` 146 s, all pass |
| Full-size frames | `full_frame` and `full_capacity` equal to the model, list 389.5 us after the last active line, 3,320 s and 3,317 s wall |
| Link tests | `poll_link_up`, `poll_link_down`, `poll_link_100`, `phy_reset`, `mdio_host` pass |
| Line coverage | 94.9% of 3,556 lines over 72 passing runs |
| Netlist smoke test | passes, list 46.6 us after the last line |
| Four-state run | no unknown control output in 170,195 samples |
| Label lifecycle model check | 3,444,846 states, 10,631,549 rules, no error, 53 s |
| Classification | 80.41% of 9,591 sources, 85.25% inside, bar of 95% missed as at release 1.1 |
| Suite of listed misses, run afterwards on the clone's simulator with `make -C tests/tb misses` | `fishbone_late` fails as collector-late, 42 s, as listed |

`make full` ended with exit status 2 after 10,448 s. The classification bar is the only part that failed. At 71d427a the top-level `make full` did not run the suite of listed misses; 331c085 adds it to the release simulations.
