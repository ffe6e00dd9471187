# Reset-domain crossings at a76ccae

A flip-flop whose asynchronous reset asserts changes at a time with no timed relation to its clock. Any flip-flop on the same clock that is not reset by the same event and samples it through logic can take the old or the new value, and two such flip-flops can disagree. `flow/reset_domains.py` finds these paths in the synthesized netlist. It gives each asynchronous reset net the set of independent events that assert it, traced through DCCAs and through reset flops whose reset drives them to the asserting level (a LUT, a port or a flop fed from logic is an event of its own). A source flop fails when it reaches two or more asynchronously reset flops of a reset domain whose events do not contain its own, through combinational cells only. One flop in that domain is a capture register and passes. Flops without a reset and memory inputs are listed and pass.

## Run

At a76ccae (RTL and flow unchanged in this branch): `make synth` (yosys 0.69, 94 s, `flow/global_resets.py` applied), then `make reset-check`, which ran the check on `build/synth/fritillary_top.json` in 5 s and exited 1. The full report, with the listing of data registers and memory inputs, is `build/reset/reset_domains.txt` (27,382 lines). The test `tests/unit/reset_domains` (7 tests, 3 s) passed, and `make unit-test` passed with it. `make test` and `.ci/run` were not run in full.

The event sets agree with `clock_reset.sv`:

| Reset net | Flip-flops | Asserted by |
| --- | --- | --- |
| `rst_ctl` | 2,691 | `ctl_request` |
| `rst_pix` | 5,562 | `ctl_request`, `pix_request` |
| `rst_pix_hard` | 334 | `ctl_request` |
| `rst_tx` | 793 | `ctl_request`, `tx_request` |
| `rst_rx` | 68 | `ctl_request`, `rx_request` |
| `u_eth.u_objects.rst_buf` = `u_eth.u_raw.rst_raw` | 237 | `ctl_request` |
| `u_eth.u_objects.ptr_rst` | 138 | `ctl_request`, `wr_hold` |
| `SPI_CS_N` | 37 | `SPI_CS_N` |

Synthesis merges the two identical synchronizers `u_rst_buf` (dgram_buffer) and `u_rst_raw` (raw_window), so the two read sides form one reset domain. The handshake and FIFO channel resets (`chan_rst_in`, `rd_side_rst`, `wr_side_rst`) and the SPI output clear are LUTs of two resets, so each is an event of its own.

```
reset_domains: FAIL, 144 failing source flip-flops
  rst_tx to u_eth.u_objects.rst_buf = u_eth.u_raw.rst_raw on clk_tx: 9 sources, 2 capture registers, 7 failing, 133 flip-flops
  rst_pix to rst_pix_hard on clk_pix: 14 sources, 10 capture registers, 4 failing, 116 flip-flops
  u_eth.u_arp_fifo.rd_side_rst to rst_tx on clk_tx: 7 sources, 0 capture registers, 7 failing, 14 flip-flops
  u_eth.u_objects.ptr_rst to rst_pix on clk_pix: 13 sources, 0 capture registers, 13 failing, 160 flip-flops
  u_eth.u_link_ctl.dst_chan_rst = u_eth.u_rx_config.src_chan_rst to rst_ctl on clk_ctl: 5 sources, 4 capture registers, 1 failing, 8 flip-flops
  u_eth.u_status_done.dst_chan_rst = u_eth.u_tx_config.src_chan_rst to rst_ctl on clk_ctl: 2 sources, 1 capture register, 1 failing, 4 flip-flops
  SPI_CS_N to rst_ctl on SPI_SCK: 37 sources, 16 capture registers, 21 failing, 347 flip-flops
  SPI_CS_N to u_ctl.u_spi.out_clear on SPI_SCK: 6 sources, 0 capture registers, 6 failing, 192 flip-flops
  rst_ctl to u_ctl.u_spi.out_clear on SPI_SCK: 2 sources, 0 capture registers, 2 failing, 64 flip-flops
  rst_rx to u_eth.u_arp_fifo.wr_side_rst on clk_rx: 1 source, 0 capture registers, 1 failing, 5 flip-flops
  rst_tx to u_eth.u_arp_fifo.rd_side_rst on clk_tx: 1 source, 0 capture registers, 1 failing, 5 flip-flops
  u_eth.u_status_done.src_chan_rst = u_eth.u_tx_config.dst_chan_rst to rst_tx on clk_tx: 193 sources, 113 capture registers, 80 failing, 273 flip-flops
```

## Failing sources

Many flops lose their names in the abc9 mapping. The report then gives the cell name and source line, and the signals below were read from those lines and from each flop's inputs and destinations.

| Source (file, signal) | Destination (file, signal) | Source flops | Judgement |
| --- | --- | --- | --- |
| `eth_tx_framer.sv` `obj_done` (rst_tx) | `dgram_buffer.sv` `dstate`, `rd_ptr`, `read_count` (20 flops) | 1 | crossing |
| `eth_tx_framer.sv` `raw_done` (rst_tx) | `raw_window.sv` send state, the block at line 196 (49 flops) | 1 | crossing |
| `eth_tx_framer.sv` `link_ok` (rst_tx) | `raw_window.sv` line 196 (50 flops) and `dropped`, `dgram_buffer.sv` `u_link_ok.meta` and `start_q` | 1 | crossing |
| `eth_tx_framer.sv` `tx_up` (rst_tx) | `raw_window.sv` `u_arm_pix.src_toggle` and two flops at line 196 | 1 | crossing |
| `eth_tx_framer.sv` `rd_req` (rst_tx) | `addr_valid` of `dgram_buffer.sv` and of `raw_window.sv` | 1 | false alarm, see below |
| `eth_tx_framer.sv` two state flops at line 207, through `obj_start` and `raw_start` | `start_q` of each read side | 2 | false alarm, see below |
| `cam_capture.sv` `fv_q`, `enable_stage`, `ready` (rst_pix), through `accept` | `cam_capture.sv` `frame_number` (rst_pix_hard, 32 flops) | 3 | crossing |
| `object_list.sv` `ev_dropped` (rst_pix) | `ctl_events.sv` `dropped_hold` (rst_pix_hard, 10 flops) | 1 | crossing |
| `eth_cdc_fifo.sv` read side of `u_arp_fifo`: `rd_running`, `rd_gray`, the output of `u_wr_ptr` (rd_side_rst, also asserted by RX_RESET) | `eth_tx_framer.sv` `arp_ready`, `arp_idle` (rst_tx) | 7 | crossing |
| `eth_cdc_handshake.sv` destination side of `u_link_ctl` (channel reset includes rst_rx) | `eth_path.sv` `inband_up`, `inband_speed`, `inband_duplex` (rst_ctl) | 1 | crossing |
| `eth_cdc_handshake.sv` destination side of `u_status_done` (channel reset includes rst_tx) | `eth_path.sv` `status_wait`, `status_ack`, `ev_status_dropped` (rst_ctl) | 1 | crossing |
| `dgram_buffer.sv` write side (ptr_rst, asserted by `wr_hold`): `u_pix_rst_seen`, `u_tx_ready`, `open`/`closed` (line 77), `free_words` (line 135) | `list_writer.sv` `dropped_count` and ten flops of the block at line 121 (rst_pix) | 13 | crossing |
| `spi_slave.sv` `bit_count`, `shift_in` (SPI_CS_N) | `command_hold`, `data_hold`, `request_toggle`, `frame_ok` (rst_ctl) on SPI_SCK | 21 | false alarm with a gap, see below |
| `spi_slave.sv` `bit_count` (SPI_CS_N), `frame_ok`, `command_hold[15]` (rst_ctl) | `miso_bit`, `shift_out` (`out_clear`) | 8 | false alarm, see below |
| `eth_rx_mac.sv` `arp_push` (rst_rx) | `eth_cdc_fifo.sv` `wr_bin`, `wr_gray` (wr_side_rst) | 1 | false alarm, see below |
| `eth_tx_framer.sv` `arp_pop` (rst_tx) | `eth_cdc_fifo.sv` `rd_bin`, `rd_gray` (rd_side_rst) | 1 | false alarm, see below |
| `eth_cdc_handshake.sv` destination side of `u_tx_config` (`dst_data` and the rest of line 54) | `eth_tx_framer.sv` registers at line 207 (rst_tx), two flops each | 80 | false alarm, see below |

The first four rows and the `cam_capture`, `ctl_events`, ARP FIFO, handshake and write-side rows (30 source flops) are crossings to mend at their cause. The first two are the case of the framer's done pulses, and `link_ok` and `tx_up` reach the same read sides the same way. In `cam_capture.sv` a pixel reset in the clock of an accept can leave `frame_number` partly incremented, and `dropped_hold` can be partly loaded. The ARP FIFO read side, the two handshake destination sides and the datagram buffer's write side are each cleared by an event (RX_RESET, TX_RESET, `wr_hold`) that does not reset the flops reading them.

## False alarms

The check treats a LUT as its own event, and `chan_rst_in = src_rst | dst_rst`, `wr_rst | rd_rst`, `wr_rst | !rd_running` and `out_clear = spi_cs_n || rst_ctl` are LUTs. Each of these resets asserts whenever the reset of its source asserts, so the destinations are reset by the same event. That accounts for the `u_tx_config` destination side into the framer (80), the SPI output clear (8), `arp_push` (1) and `arp_pop` (1). A trial copy of the check that follows a LUT computing an OR of asserting inputs reported 54 failing flops in 21 groups, the other 90 gone, and the same 30 crossings. It was not committed, because the rule takes a LUT as an event of its own.

`rd_req` and the two framer state flops reach exactly one flop in each read side. They fail only because synthesis merged `u_rst_buf` and `u_rst_raw` into one net, and no logic compares the two read sides' copies.

The SPI rows hold under mode 0, in which SCK is idle while SPI_CS_N changes, so the clear of `bit_count` and `shift_in` never meets an SCK edge. The interface specification gives the host's CS_N high time and the CS_N fall to first SCK rise, but no figure from the last SCK edge to SPI_CS_N rising. Without that figure, an SCK rise during the clear could take a `bit_count` passing through 47 or 15 and toggle `request_toggle`.

## Not checked

The check runs on the netlist before placement, so paths that nextpnr adds (none are expected) are outside it. Reads of distributed RAM are a boundary. A trial script found no asynchronously reset source reaching a TRELLIS_DPR16X4 read address whose output reaches a reset flop of another domain. The ten rows judged as crossings were not confirmed in simulation, which cannot show a split at zero delay.
