# Release simulations

The release simulations of `make -C tests/tb full` ran on the RTL of commit 96b5dae, which synthesis reads unchanged through the current head, with Verilator 5.046 and Icarus Verilog 13.

| Run | Result |
| --- | --- |
| Full-size frame, 3840x2160 in the 4400x2250 timing, crowd scene | matches the model byte for byte and every record matches the two-pass reference, 512 records in 24 datagrams, list 417.5 us after the last active line, 1,726 s wall for 32.6 ms simulated, 1.0 GB peak |
| Line coverage over the 29 CI tests | 2,631 of 2,713 lines, 97.0% against 90%; lowest `ctl_top.sv` 54.5% and `halo_select.sv` 52.6% |
| Four-state run in Icarus on the RTL converted by Yosys | no unknown control output in 170,195 samples |
| Netlist smoke test on `build/synth/fritillary_top.json` | failed, then passed after the fix below |

## Netlist smoke test

The first run on the synthesized netlist gave 23 labels and no object in frame 1 against 72 labels and 48 objects in the model:

```
FAIL netlist_smoke, wall 56 s, sim 413 us, worst list latency 23.2 us: frame number 1 (case frame 0, exact): 1 datagrams, expected 3
```

Signals logged every pixel clock in both simulations agreed up to the red-plane reconstruction, whose line buffer output in the netlist arrived one clock early. The cause was the DP16KD simulation model in `tests/tb/ecp5_cells.sv`: it updated its read data with blocking assignments in the clock process, so a flip-flop sampling DOB on the same edge saw the new word, and Verilator resolved that race the wrong way for every block RAM without an output register. The RTL simulation was not affected because its only instantiated DP16KD (`eth_ram`) uses the output register. The model now computes the read word into a local variable and assigns it nonblocking. After the fix:

```
PASS netlist_smoke, wall 93 s, sim 443 us, worst list latency 53.8 us
1 passed, 0 failed
```

The 29 CI tests also pass with the corrected model. Coverage and the full-size frame were run with the earlier model, which gives the same results for RTL simulation.
