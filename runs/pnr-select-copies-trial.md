# Trial of the select copies on all four seeds

The release run of 6620706 left seed 1 unconverged after 5,347 s (51,234 overused wires), seed 3 unconverged after 5,825 s (13,279), seed 4 failing clk_tx at 122.19 MHz, and seed 2 meeting every clock with pix at 77.37 MHz, its worst path the `labels_given` counter. The recycling trial's router2 congestion map had put the hot spots on the bank read-modify-write selects, the R and C delay slot select and the fold's bank select.

## Change

The netlist was synthesized in a worktree of a28834f with the select copies of `accum_rmw`, `halo_rc_delay` and `collect_fold` (one registered copy per 32 bits, kept by `setattr keep` in `flow/synth.tcl`), `labels_given` counted from the registered `given_write`, and the datagram buffer's count compare a clock ahead. The framer change and the reset of the fold's bank copy of commit 7263a54 were not in it. Synthesis gave 22,738 LUT4, 32,933 flip-flops and 168 EBR. Command: `make synth`, then `make -j4 seed-1 seed-2 seed-3 seed-4` (nextpnr-ecp5 0.11.1, `--placer static`, router1). The machine ran at a load of 15 to 18 on 15 cores throughout, with four other engineers' simulations and two placement experiments beside the seeds.

## Result

| Seed | Before (6620706) | This trial | Router1 time |
| --- | --- | --- | --- |
| 1 | not converged at 5,347 s | every clock met, pix 88.29 MHz | 4,946 s |
| 2 | every clock met, pix 77.37 MHz | every clock met, pix 92.52 MHz | 3,622 s |
| 3 | not converged at 5,825 s | not converged, 36,815 overused wires when stopped at 8,047 s | |
| 4 | clk_tx 122.19 MHz, failed | every clock met, pix 76.77 MHz | 3,430 s |

No seed that finished had a hold violation, and every crossing stayed inside its bound. clk_tx reached 138.89, 127.65 and 137.89 MHz.

```
seed 2  Info: Max frequency for clock  '$glbnet$CAM_PCLK$TRELLIS_IO_IN': 92.52 MHz (PASS at 74.25 MHz)
seed 4  Info: Max frequency for clock  '$glbnet$CAM_PCLK$TRELLIS_IO_IN': 76.77 MHz (PASS at 74.25 MHz)
```

Seed 4's worst pix path ran from the collector's `parent_q` through six LUTs of the table address mux to the merge engine's parent RAM, placed 69 tiles away (2.31 ns logic, 10.71 ns routing). Seed 2's worst clk_tx path was the framer's ARP pick (1.71 ns logic, 6.13 ns routing), which the framer change of 7263a54 takes through registers.

## What followed

The wire length after placement fell only from 402,642 to 389,132 on seed 1, and routing still took about an hour a seed. A routing-demand estimate of the seed-1 placement (half-perimeter wire per tile, summed over nets) peaked along EBR row 46, on the read and write buses of the core accumulators, whose eight block RAMs the placer had spread over up to 80 tiles of one row. That led to the block RAM floorplan (runs/pnr-ebr-floorplan-trial.md).
