# Reset-domain crossings

A flip-flop whose asynchronous reset asserts changes at a time with no timed relation to its clock. Any flip-flop on the same clock that is not reset by the same event and samples it through logic can take the old or the new value, and two such flip-flops can disagree. `flow/reset_domains.py` finds these paths in the synthesized netlist. It gives each asynchronous reset net the set of independent events that assert it, traced through DCCAs, inverters and reset flops whose reset drives them to the asserting level. A source flop fails when it reaches two or more asynchronously reset flops of one reset domain and one module whose events do not contain its own, through combinational cells only. One flop there is a capture register and passes. Flops without a reset and memory inputs are listed and pass.

## Rule

Four refinements, each covered by a passing and a failing case of `tests/unit/reset_domains`, remove the false alarms of the first version of the rule:

| Refinement | Passes | Still fails |
| --- | --- | --- |
| A LUT that is the OR of its inputs, each at its asserting level, asserts with any of them, so its events are the union of theirs. Any other LUT is an event of its own. | counters reset by `rst_main \|\| !running` | `rst_main \|\| (!running && hold)` |
| A destination flop on an `async_reg` net (the first stage of `cdc_sync` or `reset_sync`) is a synchronizer. It is a capture register, never counts toward two or more and is listed apart. | capture flop beside an `async_reg` stage | the same netlist without the attribute |
| Destinations are grouped by reset domain and by module, taken from the file of the flop's source line (or, where synthesis kept none, the file of the other flops of its instance). A flop of unknown module counts in every module of its domain. | one flop in each of two modules | two flops of `reset_reader` |
| A clock declared quiet for a reset event passes paths whose source events are all quiet, into rising-edge flops only. SPI_SCK is declared quiet for SPI_CS_N. A declaration that matches no reset of a flop on its clock stops the check (exit 2). | `spi_quiet` under the declaration | a second clear event, hold registers on the falling edge, no declaration |

The SPI_SCK declaration rests on SPI mode 0 (Interface specification, SPI frame). SCK is low whenever SPI_CS_N changes, so its last rise comes at least an SCK high time (18 ns at 25 MHz, Budgets, SPI) before SPI_CS_N rises and its first rise at least 20 ns after SPI_CS_N falls. The interface gives no separate host figure from the last SCK edge to SPI_CS_N rising.

## Run at a76ccae

`make synth` (yosys 0.69, 126 s, `flow/global_resets.py` applied), then `make reset-check`, which ran the check in 5 s and exited 1 with 30 failing source flops in 16 groups. `make unit-test` passed, the reset check's 18 tests in 10 s. `make test` and `.ci/run` were not run in full.

| Rule | Failing flops | Groups |
| --- | --- | --- |
| first version | 144 | 27 |
| with OR-combined resets | 54 | 21 |
| with synchronizers | 54 | 21 |
| with modules | 51 | 18 |
| with the quiet SPI clock | 30 | 16 |

The OR rule clears the `u_tx_config` destination side into the framer (80), the SPI output clear (8), `arp_push` and `arp_pop`. The module rule clears `rd_req` and the two framer state flops, each of which reaches one flop in `dgram_buffer.sv` and one in `raw_window.sv`, whose reset synchronizers synthesis merged. The quiet clock clears the 21 SPI_CS_N sources into the `rst_ctl` hold registers on SPI_SCK. The synchronizer rule changes no verdict at a76ccae. It takes `u_link_ok.meta`, `u_pix_rst_seen.meta` and `u_tx_rst.meta` out of the counts.

```
  rst_pix to rst_pix_hard on clk_pix: 14 sources, 10 capture registers, 4 failing, 42 flip-flops
  rst_tx to u_eth.u_objects.rst_buf = u_eth.u_raw.rst_raw on clk_tx: 9 sources, 10 capture registers, 4 failing, 75 flip-flops
  rst_tx to u_eth.u_objects.rst_buf = u_eth.u_raw.rst_raw on clk_tx, synchronizers: 1 source, 1 flip-flop
  u_eth.u_arp_fifo.rd_side_rst to rst_tx on clk_tx: 7 sources, 0 capture registers, 7 failing, 2 flip-flops
  u_eth.u_link_ctl.dst_chan_rst = u_eth.u_rx_config.src_chan_rst to rst_ctl on clk_ctl: 5 sources, 4 capture registers, 1 failing, 4 flip-flops
  u_eth.u_objects.ptr_rst to rst_pix on clk_pix: 13 sources, 0 capture registers, 13 failing, 20 flip-flops
  u_eth.u_status_done.dst_chan_rst = u_eth.u_tx_config.src_chan_rst to rst_ctl on clk_ctl: 2 sources, 1 capture register, 1 failing, 3 flip-flops
  SPI_CS_N to rst_ctl on SPI_SCK, quiet clock: 37 sources, 50 flip-flops
reset_domains: FAIL, 30 failing source flip-flops
```

The flip-flop counts of the summary are distinct destination flops. The full report is `build/reset/reset_domains.txt`.

## Failing sources

Many flops lose their names in the abc9 mapping, so the signals below were read from the source lines in the report.

| Source file, signal (reset) | Destination file, signals (reset) | Source flops | a76ccae | 9060764 |
| --- | --- | --- | --- | --- |
| `eth_tx_framer.sv` `obj_done` (rst_tx) | `dgram_buffer.sv` `dstate`, `rd_ptr`, `read_count` (read side, 20 flops) | 1 | fails | passes |
| `eth_tx_framer.sv` `raw_done` (rst_tx) | `raw_window.sv` send state at line 196 (read side, 49 flops) | 1 | fails | passes |
| `eth_tx_framer.sv` `link_ok` (rst_tx) | `raw_window.sv` line 196 and `dropped` (51 flops) | 1 | fails | passes |
| `eth_tx_framer.sv` `tx_up` (rst_tx) | `raw_window.sv` line 196 (2 flops) | 1 | fails | passes |
| `cam_capture.sv` `fv_q`, `enable_stage`, `ready` (rst_pix) | `cam_capture.sv` `frame_number` (rst_pix_hard, 32 flops) | 3 | fails | fails |
| `object_list.sv` `ev_dropped` (rst_pix) | `ctl_events.sv` `dropped_hold` (rst_pix_hard, 10 flops) | 1 | fails | fails |
| `eth_cdc_fifo.sv` read side of `u_arp_fifo`: `rd_running`, `rd_gray`, the output of `u_wr_ptr` (rd_side_rst) | `eth_tx_framer.sv` `arp_ready`, `arp_idle` (rst_tx) | 7 | fails | fails |
| `eth_cdc_handshake.sv` destination side of `u_link_ctl` (channel reset with rst_rx) | `eth_path.sv` `inband_up`, `inband_speed`, `inband_duplex` (rst_ctl) | 1 | fails | fails |
| `eth_cdc_handshake.sv` destination side of `u_status_done` (channel reset with rst_tx) | `eth_path.sv` `status_wait`, `status_ack`, `ev_status_dropped` (rst_ctl) | 1 | fails | fails |
| `dgram_buffer.sv` write side: `u_pix_rst_seen`, `u_tx_ready`, `open`/`closed`, the write-pointer block at line 135 (ptr_rst, asserted by `wr_hold`) | `list_writer.sv` `dropped_count` and the block at line 121 (rst_pix, 20 flops) | 13 | fails | fails |

## Run at 9060764

The head of main, 9060764, was checked out detached in a second worktree with its own build folder. `make synth` ran there (112 s), and this branch's check, run on its netlist, exited 1 with 26 failing source flops in 12 groups. The framer's four signals now pass through capture flops (`rst_tx to u_eth.u_objects.rst_buf = u_eth.u_raw.rst_raw on clk_tx: 9 sources, 13 capture registers, 0 failing, 7 flip-flops`). The other six rows of the table fail as at a76ccae. The worktree was removed after the run.

## Run at 815ba06

After the capture flops of ac01b16 and the merges, `make synth` and `make reset-check` on the main tree at 815ba06 exited 0 in about 5 s for the check:

```
reset_domains: PASS, 0 failing source flip-flops
  rst_pix to rst_pix_hard on clk_pix: 17 sources, 17 capture registers, 0 failing, 3 flip-flops
  rst_tx to u_eth.u_objects.rst_buf = u_eth.u_raw.rst_raw on clk_tx: 9 sources, 13 capture registers, 0 failing, 7 flip-flops
  u_eth.u_arp_fifo.rd_side_rst to rst_tx on clk_tx: 7 sources, 7 capture registers, 0 failing, 1 flip-flop
  u_eth.u_objects.ptr_rst to rst_pix on clk_pix: 13 sources, 13 capture registers, 0 failing, 11 flip-flops
  u_eth.u_link_ctl.dst_chan_rst = u_eth.u_rx_config.src_chan_rst to rst_ctl on clk_ctl: 1 source, 1 capture register, 0 failing, 1 flip-flop
  u_eth.u_status_done.dst_chan_rst = u_eth.u_tx_config.src_chan_rst to rst_ctl on clk_ctl: 2 sources, 2 capture registers, 0 failing, 2 flip-flops
```

Each of the ten rows of the table above passes there, through `accept_hard` (frame number), `dropped_take` (dropped count), `arp_empty_q`, `link_valid_q`, `status_done_q` and `status_unsent_q`, and `mac_ready_q` and `free_words_q` in the list writer.

## Not checked

A split between two modules that later compare their copies is not caught, because destinations in different modules are counted apart. Two instances of one module are one group, which can only add failures. A flop with neither a source line nor a kept name counts in every module of its domain. Events are causes, not times, so a reset that asserts a clock after another one on the same cause is taken as the same event. Any flop on an `async_reg` net is a synchronizer, so the attribute on a flop that is not the first stage of a synchronizer would hide a split. The quiet SPI clock rests on the host keeping to mode 0 and on the assumed duty cycle of the budgets.

The check runs on the netlist before placement, and reads of distributed RAM are a boundary. The remaining crossings were not confirmed in simulation, which cannot show a split at zero delay.
