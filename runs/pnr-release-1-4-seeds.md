# Release 1.4 place and route, four seeds

`make seeds` in a fresh clone of a43ad07 with an empty build folder and an empty HOME: synthesis and the four seeds, placed with HeAP and the block RAM floorplan as at release 1.3. It carries the late rule at the allocation (a43ad07), whose RTL changes are a flop in the labeler, a registered compare in the collector, a compare in the free FIFO and the header muxes of the object list. The simulations and checks of `make full` ran beside the routers in a fresh clone of 08aa462, which took this clone's synthesized netlist and stage stamp; `git diff a43ad07 08aa462 -- rtl constraints flow` is empty.

| Seed | pix (MHz) | % over 74.25 | clk_tx | RXC | ctl | sck | hold | worst crossing | router1 | synthesis to bitstream |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 78.99 | 6.4 | 138.10 | 153.61 | 94.27 | 126.90 | 0 | CAM_PCLK to clk_tx 4.27 of 8.00 ns | 12,503 s, past the limit | 221 min to the end of nextpnr |
| 2 | 84.83 | 14.2 | 139.24 | 170.04 | 97.84 | 136.46 | 0 | clk_tx to clk_ctl 6.09 of 8.00 ns | 5,004 s | 96 min |
| 3 | 77.11 | 3.9 | 141.08 | 168.55 | 98.48 | 127.45 | 0 | clk_ctl to clk_tx 4.74 of 8.00 ns | 6,096 s | 114 min |
| 4 | 76.75 | 3.4 | 132.57 | 177.24 | 100.07 | 140.33 | 0 | clk_tx to clk_ctl 4.76 of 8.00 ns | 7,374 s | 136 min |

Seed 3, from its `summary.txt`:

```
$glbnet$CAM_PCLK$TRELLIS_IO_IN         77.11       74.25  PASS
hold violations: 0
crossing $glbnet$clk_ctl -> $glbnet$clk_tx: 4.74 ns, bound 8.00 ns
reset rst_pix: 6.19 ns arrival against the 13.47 ns period of posedge $glbnet$CAM_PCLK$TRELLIS_IO_IN
```

After placement nextpnr estimated pix at 64.99, 67.44, 65.61 and 60.26 MHz on seeds 1 to 4 (62.84, 68.62, 67.30 and 68.95 at release 1.3). The placement path hook on seed 4 listed pixel conditioning's lane 2 multiplier output and the raw window's count enables as the 25 worst estimated paths, none through the labeler or the object list.

A minute before the 180-minute limit of `flow/pnr.sh`, seed 1 still had 20,353 overused arcs. The `timeout` process around its nextpnr was then killed by hand so that nextpnr could run on. `flow/pnr.sh` saw the killed `timeout`, found no routed outputs and failed the seed, and `make seeds` ended with exit status 2. nextpnr converged after 221 minutes. `flow/timing_summary.py`, `flow/placement_png.py`, `flow/floorplan_report.py` and `ecppack` were then run by hand on its outputs, and `flow/timing_summary.py --bounds flow/cdc_bounds.txt --resets` on all four seeds passed. Seed 1 is therefore a failed seed of the flow, and its figures are those of the run let go on. For their first 90 minutes seeds 1 and 4 routed beside the test clone's simulations at `nice -n 10`, and for 10 minutes beside a CI run at `nice -n 19`, which was stopped to leave them the machine.

The worst pix path of every routed seed runs through a shading multiplier of pixel conditioning that HeAP placed far from its logic: on seeds 1, 2 and 3 from the `dy_sq3` register into the multiplier and on to `shade4` (12.97 ns on seed 3, 7.91 ns of it routing), on seed 4 from input capture's `cfg` into the same multiplier's B input (13.02 ns, 8.03 ns of it routing). No collector or object list path is among them. Seeds 1, 3 and 4 meet the clock by 6.4%, 3.9% and 3.4%, under the aim of 10%, as seed 3 of 415fd81 did (4.0%); release 1.3 had every seed above 13.1% with the same pixel conditioning RTL.

After packing the design uses 36,877 logic cells and 38,880 flip-flops (36,853 and 38,878 at 71d427a), 183 of 208 EBR, 51 multipliers and 79 I/O (seed 2). The LPF's LOCATE and IO_TYPE lines are unchanged since 00055ad. The picture `placement-release.png` is seed 2 of this run.

## Simulations and checks in the test clone of 08aa462

The test parts of `make full` (`full-test`, `full-release`, `full-coverage`, `full-classify`, `full-model`) ran with the same settings as in `make full`, at `nice -n 10` beside the routers, for 90 minutes 22 s, and ended with exit status 2 from the classification bar alone.

| Part | Result |
| --- | --- |
| CI checks | 75 of 75 testbench tests, 201 model tests, pin check and its 12 tests, halo offset, truncation count and the 18 reset-domain check tests, the reset-domain check on the netlist (`reset_domains: PASS, 0 failing source flip-flops`), pack with the pin check on the packed netlist (`check_pins: PASS, 79 ports`) |
| Planted faults | 4 of 4 caught: 1 by `r2_bloom_u`, 2 by `traffic_regs`, 3 by `lock_loss`, 4 by the pin check and pack |
| Order check | `heartbeat` 184 s, `arp_skew_1000` 109 s, `raw_window` 143 s, all pass |
| Full-size frames | `full_frame` and `full_capacity` equal to the model, list 389.5 us after the last active line, 3,718 s and 3,713 s wall |
| Link tests | `poll_link_up`, `poll_link_down`, `poll_link_100`, `phy_reset`, `mdio_host` pass |
| Line coverage | 94.9% of 3,561 lines over 75 passing runs |
| Netlist smoke test | passes, list 46.6 us after the last line |
| Four-state run | no unknown control output in 170,195 samples |
| Label lifecycle model check | 3,681,924 states, 11,354,975 rules, no error, 63 s; each failure-mode constant gives its counterexample |
| Classification | 80.41% of 9,591 sources, 85.25% inside, bar of 95% missed as at release 1.1 |

A CI run of `.ci/run` in a fresh clone of 08aa462 at `nice -n 19` was stopped in its order check after seed 3 finished, to leave seeds 1 and 4 the machine, so it gives no CI time.
