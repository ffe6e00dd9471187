# Amber floorplan trials

The netlist of 476d4cd (RTL of 795fc51) was placed again to bring the Ethernet MAC back to its pins, after the four seeds of that commit missed clk_tx and RXC (run record Amber accumulators and classifier, four seeds). Every trial used the same synthesis (22,637 LUT4, 38,498 flip-flops, 179 DP16KD, 51 MULT18X18D), nextpnr-ecp5 0.11.1 and the committed LPF, and ran side by side with other trials and testbench runs on a 15-core machine. The figures marked as estimates are the placer's, printed before routing, which on this design sits well below the routed pix figure (87 MHz routed at 476d4cd).

## HeAP placer and placement regions

| Trial | Seed | Result |
| --- | --- | --- |
| HeAP, no region | 1 | placed in 247 s, estimate pix 66.23 MHz, clk_tx 98.21 MHz; stopped during routing |
| HeAP, region x 96 to 125, y 32 to 80 for `u_eth` except the raw window, `rst_tx` and `rst_rx` | 1 | strict legalisation still running after 20 minutes, stopped |
| HeAP, the same region and a region x 80 to 125, y 55 to 94 for control | 1 | `Unable to find legal placement for cell 'u_eth.u_arp_discard...'` after 187,467,980 attempts |
| the same two regions | 3 | strict legalisation still running after 20 minutes, stopped |

The HeAP placer without a region gives a worse pix estimate than the static placer and still misses clk_tx. Both placers legalise a region cell by random search around its solver position, and the solver position of a MAC cell lies outside the region, so legalisation does not finish. Regions were dropped.

## Block RAM sites

The static placer keeps control next to the units it configures and the MAC next to control (1,362 links between them in the figures of the floorplan document), so the MAC follows control. Three changes of the block RAM floorplan were tried. Each was placed alone on seed 1 (`--no-route`) and the median tile of each unit read from the placed netlist:

| Floorplan | `u_eth.u_framer` | `u_eth.u_rx_mac` | `u_ctl` | Estimate pix, clk_tx, RXC (MHz) |
| --- | --- | --- | --- | --- |
| 476d4cd, seed 3 (routed) | x 35, y 64 | x 40, y 51 | x 37, y 83 | routed 87.47, 108.62, 120.37 |
| A: halo RAMs of bank 3 to row 22, column table copy to x 96 | x 120, y 68 | x 121, y 51 | x 99, y 85 | 66.66, 131.30, 111.41 |
| B: column table copy to x 96 | x 120, y 39 | x 122, y 29 | x 115, y 72 | 49.77, 104.07, 152.77 |
| C: B with `rst_tx` and `rst_rx` bound at (116, 72) and (120, 52) | x 117, y 33 | x 123, y 29 | x 116, y 65 | 60.19, 106.43, 165.76 |
| D: B with the object packet buffer in row 22 at x 111 to 120 | x 77, y 24 | x 91, y 23 | x 90, y 32 | 58.44, 112.44, 120.03 |

Every change that moves the read-back copy of the column table to the right puts the MAC back at the right edge. D draws control and the MAC to the top centre with the packet buffer, so it is worse.

Floorplan A was routed on all four seeds. router1 did not converge: after about 4,600 s each seed still had 52,439 to 89,393 arcs to route (the log's last lines below), against 556 to 683 s for the whole of router1 at release 1.0. A router2 run of seed 1 (`--router2-heatmap`) put 35% of the overuse of its fifth iteration on the accumulator banks, first the round-robin grant of the halo queues and the read-modify-write bases, and 4% on the classifier's mantissa selects. Moving the halo RAMs of bank 3 to row 22 crowds that row beside the labeler and the halo window, so A was dropped.

```
A, seed 1:     362000 |   114733     246664 |  433   567 |     89393|      30.43    4636.12|
A, seed 2:     497000 |   169672     324692 |  450   550 |     52439|      60.52    4619.32|
```

Floorplan B was routed on the four seeds of the same netlist. Each was stopped by the trial's own 6,000 s time-out, with 8,563 to 39,452 arcs still to route, so it gave no routed figure. B is the flow's from here on (`flow/ebr_floorplan.py`). In the release run of fadcbdb it brought clk_tx to 143.47 to 153.12 MHz and RXC to 158.68 to 190.04 MHz on all four seeds, but it moved input capture's frame-timing counters with control, and that loop limits pix (run record Release 1.1 place and route, four seeds).

## Halo queue selects, not kept

One-hot lane selects with a registered copy per 32 bits and a read-slot copy per lane in `accum_halo_queue` lowered the out-of-context figures (accumulator bank 118.15 to 103.07 MHz, object list 105.73 to 101.16 MHz), so the change was not kept.

## Control out of context

`make ooc` at 795fc51 never finished `ctl_top` on seed 1: the static placer's block RAM overlap stayed at 25% past 170,000 iterations. Seed 2 of the same netlist met both targets (ctl 115.37 MHz against 67, sck 137.51 MHz against 33), so `flow/ooc.sh` now runs that unit on seed 2.
