# Release 1.2 place and route, four seeds

One uninterrupted `make full` in a fresh clone of 415fd81 with an empty build folder and an empty HOME. It carries the seven mends at the pins: the object list's boundaries (e776200), CAM_VALID on complete lists and flag 5 across pixel resets (e776200), the receiver's settle in `cdc_pulse` (54834fa), the capture flops at every reset-domain crossing (e776200, ac01b16), the frame-start sweeps that share the table ports (c654955) and the read-clear past the accumulator sweep (815ba06). Seeds placed with HeAP and the block RAM floorplan, as at release 1.1.

| Seed | pix (MHz) | % over 74.25 | clk_tx | RXC | ctl | sck | hold | worst crossing | router1 | synthesis to bitstream |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 83.84 | 12.9 | 136.87 | 178.03 | 100.89 | 143.02 | 0 | clk_tx to clk_ctl 6.00 of 8.00 ns | 3,246 s | 65 min |
| 2 | 83.40 | 12.3 | 145.33 | 166.58 | 96.08 | 137.74 | 0 | clk_tx to clk_ctl 4.79 of 8.00 ns | 3,754 s | 72 min |
| 3 | 77.22 | 4.0 | 137.10 | 177.15 | 96.21 | 117.76 | 0 | clk_tx to clk_ctl 5.56 of 8.00 ns | 5,467 s | 104 min |
| 4 | 86.93 | 17.1 | 142.69 | 179.89 | 100.65 | 137.44 | 0 | clk_tx to clk_ctl 4.45 of 8.00 ns | 2,279 s | 50 min |

After placement nextpnr estimated pix at 68.79, 65.92, 64.52 and 66.09 MHz and clk_tx at 101.75, 101.03, 105.57 and 113.28 MHz on seeds 1 to 4, all below their clocks; routing took every seed above them. A placement path hook run on seed 1 (`flow/placement_paths.py`, clk_tx, outside `make full`) put the worst estimated clk_tx paths on the assertion of `rst_tx` into the ARP FIFO's reset synchronizer, 9.75 ns from (77, 89) to (124, 44), and on the framer's object pick into its request and done registers, 8.80 ns. In every routed seed the worst clk_tx path stays inside the object buffer's read side, from a flop that synthesis named after `addr_valid`'s input logic, through a carry chain, into `addr_valid`, 7.30 ns on seed 1 (2.58 ns logic, 4.72 ns routing) and 7.30 ns on seed 3.

```
$glbnet$clk_tx                      136.87      125.00  PASS
$glbnet$CAM_PCLK$TRELLIS_IO_IN         83.84       74.25  PASS
hold violations: 0
crossing $glbnet$clk_tx -> $glbnet$clk_ctl: 6.00 ns, bound 8.00 ns
reset rst_pix: 7.77 ns arrival against the 13.47 ns period ... of 5667 LSR pins
reset rst_ctl: 7.42 ns arrival against the 20.00 ns period ... of 2645 LSR pins
```

The worst pix paths are the pattern of release 1.1: on seed 1 `cfg[203]` from (13, 55) into a shading multiplier of pixel conditioning that HeAP placed at (22, 10), 3.68 ns out and 2.88 ns back; on seeds 2 and 4 the classifier's `scale1` into a multiplier of the top row and back into `a2`; on seed 3, the slowest, pixel conditioning's `dy_sq3` from (14, 56) into a shading multiplier at (14, 10), 3.36 ns out and 4.22 ns back, which leaves pix 4.0% over 74.25 MHz against the aim of 10%. No multiplier has a placement constraint, and a register after the multipliers was not tried.

Seed 3 also misses the aim of about 75 minutes: router1 took 5,467 s and the seed 104 minutes from synthesis to bitstream, as at release 1.1 (5,555 s, 99 minutes from placement).

After packing the design uses 36,765 logic cells, 38,897 flip-flops (36,615 and 38,737 at e1bf7bb), 183 of 208 EBR, 51 multipliers and 79 I/O. The LPF's LOCATE and IO_TYPE lines are unchanged since 00055ad. Every seed that met timing packed to a bitstream. The picture `placement-release.png` is seed 1 of this run.

## Simulations and checks in the same run

| Part | Result |
| --- | --- |
| CI checks | 67 of 67 testbench tests, 201 model tests, pin check and its 12 tests, halo offset, truncation count and the 18 reset-domain check tests, the reset-domain check on the netlist (`reset_domains: PASS, 0 failing source flip-flops`), synthesis and pack |
| Planted faults | 4 of 4 caught: 1 by `r2_bloom_u`, 2 by `traffic_regs`, 3 by `lock_loss`, 4 by the pin check and pack |
| Order check | `heartbeat` 200 s, `arp_skew_1000` 105 s, `raw_window` 138 s, all pass |
| Full-size frames | `full_frame` and `full_capacity` equal to the model, list 389.5 us after the last active line, 3,737 s and 3,728 s wall |
| Link tests | `poll_link_up`, `poll_link_down`, `poll_link_100`, `phy_reset`, `mdio_host` pass |
| Line coverage | 94.9% of 3,546 lines over 67 passing runs |
| Netlist smoke test | passes, list 46.6 us after the last line |
| Four-state run | no unknown control output in 170,195 samples |
| Label lifecycle model check | 3,444,846 states, 10,631,549 rules, no error, 53 s |
| Classification | 80.41% of 9,591 sources, 85.25% inside, bar of 95% missed as at release 1.1 |

`make full` ended with exit status 2 after 6,363 s. The classification bar is the only part that failed. The clone predates `shortest_lines`, `short_lines_lattice` and the suite of listed misses (d202591), so this run has 67 CI tests and no misses part; those tests ran on the main tree at d202591 (run record Short rows).

While the run was routing, niced out-of-context runs, a placement path hook and short-row simulations shared the machine, and the order check passed within its limit.
