# Placer, router and placement path trials

Trials on the netlist of 2bddf70 (the synthesis of its release run, byte-identical to that of 57e5759) and on netlists of the status memory and input capture changes, run on the 15-core machine beside the release run of 57e5759 described in run record Release 1.1 place and route, four seeds. Every trial used nextpnr-ecp5 0.11.1, the committed LPF and the block RAM floorplan of its commit, except where a trial names another floorplan.

## Congestion after six router2 iterations

router2 was run with its congestion count as a measure of how much a placement leaves the router to untangle. No router2 run converged; the overuse settled at 17,000 to 26,000 wires and then rose again, so router2 is not a way to route this design. The release 1.0 netlist of 00055ad, which router1 routed in 556 to 683 s, gives the scale.

| Netlist | Placement | Overused wires, iteration 6 |
| --- | --- | --- |
| 00055ad (release 1.0) | static, seed 2 | 7,265 |
| 2bddf70 | static, seeds 1 to 4 | 24,998, 21,613, 23,066, 23,259 |
| 2bddf70 | static, seed 2, banks 2 and 3 stacked over banks 0 and 1 (cores in row 22, halo RAMs in row 46, halo window to row 70) | 17,578 |
| 2bddf70 | static, seed 2, banks 2 and 3 below (cores in row 70, halo RAMs in row 82, Ethernet and control RAMs in row 46) | 16,968 |
| 2bddf70 | static, seed 2, banks 0 and 1 moved to the left end of rows 46 and 70 | 23,329 |
| 2bddf70 | HeAP, seed 1 | 18,532 at iteration 4 (static seeds 1 and 2: 28,262 and 25,360) |

Moving the bank RAMs lowers the count by a fifth at most, and spreading the banks over the whole width does not lower it. With `--placer-heap-beta` at 0.5, 0.6 and 0.75, HeAP seed 1 gave the same estimates and router2 counts as with the default.

## router1 after HeAP

| Netlist | Placement | Estimated pix after placement | router1 |
| --- | --- | --- | --- |
| 2bddf70 | HeAP, seed 1 | 60.72 MHz | routed in 3,398 s |
| 2bddf70 | HeAP, seed 2 | 49.09 MHz | 72,153 arcs left at 4,041 s, stopped |
| 2bddf70 | static, seed 2, banks 2 and 3 below | 57.51 MHz | 28,018 arcs left at 4,130 s, stopped |
| 2bddf70 | static, seeds 1 to 4 (release run of 57e5759) | 65.27 to 69.66 MHz | 29,840 to 53,192 arcs left at about 6,950 s, stopped |

HeAP seed 1 of 2bddf70 met every clock, hold and crossing:

```
$glbnet$clk_tx                      147.60      125.00  PASS
$glbnet$RGMII_RXC$TRELLIS_IO_IN        170.82      125.00  PASS
$glbnet$CAM_PCLK$TRELLIS_IO_IN         76.79       74.25  PASS
$glbnet$clk_ctl                      93.01       50.00  PASS
hold violations: 0
crossing $glbnet$clk_ctl -> $glbnet$clk_tx: 4.60 ns, bound 8.00 ns
```

Its pix margin is 3.4%. The worst pix path runs from `cfg[196]` at (9, 59) into a shading multiplier that HeAP put in the multiplier row y = 10, 3.66 ns out and 4.18 ns back. HeAP seed 2 routed no faster than the static placer, so HeAP does not always shorten routing, and its placement was the one with capture's loop stretched (below). `flow/pnr.sh` places with HeAP from 9bb298a.

## Placement paths

nextpnr prints only a frequency after placement. `flow/placement_paths.py`, run as a pre-route hook, walks the placed netlist with the placer's own arc estimates and fixed cell delays and writes the longest paths of one clock, then stops nextpnr. On 2bddf70 seed 1 its longest pix path is 15.26 ns against nextpnr's 65.27 MHz (15.32 ns).

| Netlist | Placement | nextpnr pix estimate | Longest path | Where it ends |
| --- | --- | --- | --- | --- |
| 2bddf70 | static, seed 1 | 65.27 MHz | 15.26 ns | bank 3 halo read-modify-write, from the fold's `take` |
| 2bddf70 with unit copies of cfg (not kept) | static, seed 1 | 49.42 MHz | 21.67 ns | input capture's sequencer, at (87, 86) |
| status memory (b9df5ae) | static, seed 1 | 52.77 MHz | 20.58 ns | input capture's sequencer, at (103, 81) |
| b9df5ae with capture's stage of cfg_next, LOCK and enable only | static, seeds 1 to 4 | 51.98 to 54.16 MHz | 19.71 to 20.67 ns | input capture's sequencer, at x 101 to 104 |
| the same | HeAP, seeds 1 and 2 | 62.32, 66.13 MHz | 17.48, 16.56 ns | capture's `cap_pix`, from the group counter at (59, 56) |
| 15164dd (with the raw window's stage) | static, seeds 1 and 2 | 67.78, 66.23 MHz | 16.03 ns on seed 1 | labeler collector |
| 15164dd | HeAP, seeds 1 to 4 | 66.04, 63.83, 61.99, 69.29 MHz | 14.82 to 16.99 ns | pixel conditioning shading, classifier, bank 3 queue, bank 3 clear copy |

On every low estimate the path is the same loop in input capture, the cause that 4325b0c was made for:

```
19.71 ns  end u_capture.blanking_d_..._TRELLIS_FF_CE_4.CE (103,83)
     19.71  net 2.48  u_capture.blanking_d_LUT4_Z_B_LUT4_Z_D_LUT4_D_Z_LUT4_C.F (83,81)
     16.82  net 3.98  u_capture.emit_LUT4_Z.F (42,83)
     10.01  net 6.25  u_capture.watch_d_..._LUT4_Z.F (105,83)
      2.96  net 2.41  u_capture.blanking_d_..._TRELLIS_FF_CE_2_Q_TRELLIS_FF_Q.Q (117,89)
```

The flip-flops at the right are the ten bits of the sequencer's `group_count`, read back from the synthesized netlists of the cfg copies and of the stage-only change, which name them after their enable net. `group_count` feeds `cap_tag.group`, which the raw window by the Ethernet MAC compares with its window, so a netlist change on the right side drew the counter there while the emit and state logic stayed by the camera pins. 15164dd gives the raw window a register stage of its own, and from then on no estimated worst path is in capture.

## Not tried or not finished

The router1 times of the 15164dd netlist were not measured before its release run. A duplicate of `accept` for the far loads of capture was written and synthesized but not placed, and was taken out again. The placement path figures are estimates with fixed cell delays, not timing results.

## Collector start and the fold's member_ready

The release run of b6dcfcd, where the collector starts the next job in the clock that sends the last member, placed its four seeds at pix estimates of 61.97, 59.72, 60.26 and 58.62 MHz (68.79, 65.92, 64.52 and 66.09 at release 1.2) and was stopped in router1. The path hook on seed 4 of that netlist (`PATHS_CLOCK=CAM_PCLK`, run beside the stopped run at `nice -n 19`) put every one of the 25 worst estimated paths on one chain:

```
17.21 ns  end u_labeler.u_collector.u_list.next_wdata_..._TRELLIS_FF_Q.CE (14,12)
      3.96  net 3.41  u_object_list.g_bank[1].u_bank.u_queue.any_..._TRELLIS_FF_Q.Q (63,15)
      6.75  net 1.99  u_labeler.u_collector.member_last_..._LUT4_Z.F (40,24)
      8.92  net 1.77  u_object_list.u_fold.running_LUT4_A.F (31,20)
     11.52  net 2.20  u_labeler.u_collector.table_addr_..._LUT4_C.F (17,20)
     15.96  net 0.85  u_labeler.u_collector.u_list.next_we_..._LUT4_C.F (14,12)
```

A bank queue's flag in the object list decides the fold's `member_ready`, which decided the collector's transfer, the new start and the candidate list's pop, read address and table writes, across 50 tiles. The labeler out of context (109.51 MHz) had not shown it, because there `member_ready` is an input port. c76fec7 puts a two-entry output queue with a registered full flag between the collector and the fold. The same hook on seed 4 of c76fec7's netlist estimates pix at 71.09 MHz, with no collector path among the worst 25; the worst is the raw window's count enable, 14.79 ns.
