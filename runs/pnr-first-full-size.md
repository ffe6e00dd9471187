# First full-size place and route

The whole design was synthesized (`flow/synth.tcl`, Yosys 0.69, `synth_ecp5 -nowidelut -abc9`) from the working tree at commit 1f37804 plus an intermediate, uncommitted version of the object list (committed later as 33910cf). nextpnr-ecp5 0.11.1 then placed and routed it with `--placer static --seed 1 --timing-allow-fail` and the committed LPF. A second run of the same netlist used `--router router2`.

## Result

| Clock | Target MHz | router1, seed 1 |
| --- | --- | --- |
| CAM_PCLK (pix) | 74.25 | 91.07 |
| clk_tx | 125 | 145.77 |
| RGMII_RXC | 125 | 210.17 |
| clk_ctl | 50 | 109.69 |
| SPI_SCK | 25 | 132.63 |

No hold violation was reported, and every cross-domain maximum delay was at most 6.34 ns (pix to ctl), inside the shorter period of its two clocks. Utilisation was 30,020 of 83,640 logic cells, 146 of 208 EBR and 36 of 156 multipliers.

```
Info: Max frequency for clock  '$glbnet$CAM_PCLK$TRELLIS_IO_IN': 91.07 MHz (PASS at 74.25 MHz)
Info: 2.12 ns logic, 8.86 ns routing
```

The worst pix path ran from the pair queue write pointer in the merge engine, through `lab_idle`, into the end-of-frame state machine of the object list: 10.98 ns, of which 8.86 ns routing, because the labeler was placed at the left edge and the object list over the right half of the die.

Placement took about 8 minutes and routing with router1 about 30 minutes. router2 reached 4,835 overused wires after 15 iterations and then rose again (6,618 at iteration 22), so it was stopped and router1 kept for the flow. An earlier run with an incomplete netlist had reached only 68.4 MHz on pix, through a combinational all-queues-empty term in the object list, which its later version registers.

## Follow-up

The release seeds run without `--timing-allow-fail` through `make seeds`. Registering `lab_idle` at the labeler boundary would take the longest cross-die path out of the pix domain if the margin shrinks.
