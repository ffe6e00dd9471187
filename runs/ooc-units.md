# Out-of-context timing of every unit

## Labeler with the dual-port given table

The `labeler` entry of `flow/ooc.sh` was run alone, same settings (seed 1), on the RTL of 2c46f27, where the given-row table is a true dual-port RAM and a job can start in the clock that sends the last member of the one before. The other units have no RTL change and were not rerun.

```
unit          clock     domain    achieved MHz  target MHz  result
labeler       clk       pix             109.51       99.00  pass
```

109.11 MHz at 815ba06. 3,621 LUT4 and 25 DP16KD. The worst path runs from the labeler's `member_ready` input through the transfer and the new start in the last member's clock, into the candidate list's pop and read address and on to a stamp table address (9.13 ns, 2.14 ns of it logic). The placer's first estimate was 90.77 MHz. Out of context `member_ready` is an input port, so this run did not show how far that path reaches in the full device (run record Placer, router and placement path trials, Collector start and the fold's member_ready).

The same entry was run again on the RTL of c76fec7, where a two-entry output queue with a registered full flag stands between the collector and `member_ready`: 101.18 MHz against 99, 3,660 LUT4 and 25 DP16KD. The worst path stays inside the candidate list, from its write stage's label through the read-address select into a stamp table address (9.89 ns, 2.11 ns of it logic).

```
unit          clock     domain    achieved MHz  target MHz  result
labeler       clk       pix             101.18       99.00  pass
```

## Status memory and capture's register stages

The `cam_capture` and `eth_path` entries of `flow/ooc.sh` were run alone, same settings, in the working tree of 15164dd: the Ethernet path with the status memory (b9df5ae), input capture with its stages of cfg_next, LOCK and the enable and the raw window's stage of the group stream. The other eight units have no RTL change since fadcbdb and were not rerun.

```
unit          clock     domain    achieved MHz  target MHz  result
cam_capture   clk       pix             131.15       99.00  pass
eth_path      clk_pix   pix             148.21       99.00  pass
eth_path      clk_tx    eth_tx          177.09      166.00  pass
eth_path      clk_rx    eth_rx          199.72      166.00  pass
eth_path      clk_ctl   ctl             174.58       67.00  pass
out-of-context timing met on all 2 units
```

Input capture went from 135.63 MHz at 4325b0c to 131.15 MHz, and the Ethernet path's clk_tx from 184.23 MHz at fadcbdb to 177.09 MHz. Both stay above their targets, which are a third above the clocks.

## Ethernet path with the status payload copied into the transmit clock

The `eth_path` entry of `flow/ooc.sh` was run alone, same settings, at ba5ae0b, where the framer copies the status payload into clk_tx when its request arrives. 3,257 logic cells and 3,248 flip-flops. The other units were not rerun. The copy was taken back in 2accf00 for its effect on the placement of the whole design, so the Ethernet path is as at fadcbdb again.

| Clock | Domain | ba5ae0b (MHz) | fadcbdb (MHz) | Target (MHz) |
| --- | --- | --- | --- | --- |
| clk_pix | pix | 151.61 | 156.13 | 99 |
| clk_tx | eth_tx | 194.25 | 184.23 | 166 |
| clk_rx | eth_rx | 195.85 | 199.40 | 166 |
| clk_ctl | ctl | 246.79 | 258.00 | 67 |

## Input capture with the accept formed from registers

The `cam_capture` entry of `flow/ooc.sh` was run alone, with the same `flow/ooc/synth.tcl` and nextpnr options on seed 1, at 4325b0c, where the accept takes a registered `ready` in place of the sequencer state. It went from 127.81 MHz at fadcbdb to 135.63 MHz against 99; 358 logic cells and 515 flip-flops. The worst path now runs from the row counter through the geometry check into `ready` (2.12 ns logic, 5.25 ns routing), inside the sequencer. The other nine units have no RTL change since fadcbdb and were not rerun.

```
unit          clock     domain    achieved MHz  target MHz  result
cam_capture   clk       pix             135.63       99.00  pass
```

## Release 1.1

Command `nice -n 19 make ooc` in the working tree at fadcbdb, the release 1.1 commit, while the release run and four other place-and-route runs shared the machine. Settings as in the runs below (`synth_ecp5 -nowidelut -abc9`, the `copy_*` registers kept, `--placer static`, every clock a third above its domain's clock), with `ctl_top` on seed 2 and the rest on seed 1. On 795fc51 the same command never finished `ctl_top`: after 170,000 iterations of the static placer its block RAM overlap was still 25%, so that run was stopped and the unit given seed 2 in `flow/ooc.sh` (run record Amber floorplan trials).

```
out-of-context timing met on all 10 units
```

| Unit | Clock | Domain | Achieved (MHz) | Target (MHz) | Release 1.0 (MHz) |
| --- | --- | --- | --- | --- | --- |
| labeler | clk | pix | 106.63 | 99 | 101.99 |
| accum_bank | clk | pix | 118.15 | 99 | 111.20 |
| object_list | clk | pix | 105.73 | 99 | 100.96 |
| halo_attr | clk | pix | 152.86 | 99 | 159.54 |
| red_recon | clk | pix | 161.92 | 99 | 157.90 |
| pixel_cond | clk | pix | 130.77 | 99 | 130.77 |
| pixel_cond | clk_ctl | ctl | no interior path | 67 | no interior path |
| cam_capture | clk | pix | 127.81 | 99 | 134.44 |
| core_open | clk | pix | 148.28 | 99 | 143.88 |
| eth_path | clk_pix | pix | 156.13 | 99 | 148.61 |
| eth_path | clk_tx | eth_tx | 184.23 | 166 | 191.57 |
| eth_path | clk_rx | eth_rx | 199.40 | 166 | 184.98 |
| eth_path | clk_ctl | ctl | 258.00 | 67 | 260.28 |
| ctl_top | clk_ctl | ctl | 115.37 | 67 | 112.37 |
| ctl_top | clk_sck | sck | 137.51 | 33 | 116.63 |
| ctl_top | clk_pix | pix | 304.51 | 99 | 289.77 |
| ctl_top | clk_tx | eth_tx | 1117.32 | 166 | 1206.27 |
| ctl_top | clk_rx | eth_rx | 736.38 | 166 | 510.20 |

The object list is the tightest unit at 105.73 MHz, 6.8% over its target, and the labeler follows at 106.63 MHz. Each unit was placed on one seed.

## Labeler alone, before and after shortening the collector's paths

The labeler entry of `flow/ooc.sh` was run alone, with the same `flow/ooc/synth.tcl` and nextpnr options, on seeds 1, 2 and 3 (`--seed`), first on the RTL of 795fc51 and then with the changes listed in the labeler unit document under implementation results. On 795fc51 the labeler missed its target on the flow's seed:

```
Info: 2.86 ns logic, 7.38 ns routing
ERROR: Max frequency for clock 'clk': 97.71 MHz (FAIL at 99.00 MHz)
```

The path starts at the collector's set_done queue count (`waiting_used`, which the netlist names after `member_last`) and runs through `waiting_full`, the collector's start of a job, the candidate list's fetch and candidate scheduling and the input queue's pop into the carry chain of that queue's `used` count (6 LUTs and 7 carry cells). The end flop is a bit of `used`, which the netlist names after `above_touched_next`. Seed 3 failed on a second path of the same kind, from the released position through the free FIFO's compare into the allocation select, and seed 2 ended on a third, from the input register's row start through the release compare into the release table.

| Seed | 795fc51 (MHz) | With the changes (MHz) |
| --- | --- | --- |
| 1 | 97.71 | 106.63 |
| 2 | 107.38 | 109.87 |
| 3 | 93.91 | 113.05 |
| 4 to 9 | 99.68 to 104.78 | 104.62 to 115.90 |

The worst paths now run at 8.85 to 9.38 ns, through the candidate list and the collector's table reads. A form without the candidate list's split read address gave 110.22, 109.65 and 110.28 MHz on seeds 1 to 3 but 99.94 MHz on seed 4, from the collector's start of a job into that address with 2.18 ns on its last net, so the split was added for the worst case over the nine seeds. The testbench passed 61 of 61 tests, and every test's datagrams and register accesses, with their times, equal those of the same tests on 795fc51. The other nine units and the full `make ooc` were not rerun.

## Run with the candidate list and the select copies

Command `nice -n 19 make ooc`, on commit 430100b, whose RTL is that of the release commit 5c149c9. The machine was running the release place and route and simulations at the same time, so the figures are timing, not run time. The settings are those of the runs below: `synth_ecp5 -nowidelut -abc9` with the `copy_*` registers kept, `--placer static --seed 1`, every clock a third above its domain's clock.

Every unit meets every target. The closest is still `object_list` at 100.96 MHz, through the round-robin grant of a halo lane queue (2.54 ns logic, 7.36 ns routing). The labeler, with the candidate list, reaches 101.99 MHz, its worst path from the merge engine into `above_touched_next` (2.92 ns logic, 6.89 ns routing), not in the new list.

| Unit | Clock | Domain | Achieved (MHz) | Target (MHz) | Run with recycling (MHz) |
| --- | --- | --- | --- | --- | --- |
| labeler | clk | pix | 101.99 | 99 | 111.62 |
| accum_bank | clk | pix | 111.20 | 99 | 113.66 |
| object_list | clk | pix | 100.96 | 99 | 101.08 |
| halo_attr | clk | pix | 159.54 | 99 | 157.88 |
| red_recon | clk | pix | 157.90 | 99 | 157.90 |
| pixel_cond | clk | pix | 130.77 | 99 | 130.77 |
| pixel_cond | clk_ctl | ctl | no interior path | 67 | no interior path |
| cam_capture | clk | pix | 134.44 | 99 | 132.36 |
| core_open | clk | pix | 143.88 | 99 | 143.88 |
| eth_path | clk_pix | pix | 148.61 | 99 | 153.92 |
| eth_path | clk_tx | eth_tx | 191.57 | 166 | 179.47 |
| eth_path | clk_rx | eth_rx | 184.98 | 166 | 193.65 |
| eth_path | clk_ctl | ctl | 260.28 | 67 | 263.16 |
| ctl_top | clk_ctl | ctl | 112.37 | 67 | 112.37 |
| ctl_top | clk_sck | sck | 116.63 | 33 | 116.63 |
| ctl_top | clk_pix | pix | 289.77 | 99 | 289.77 |
| ctl_top | clk_tx | eth_tx | 1206.27 | 166 | 1206.27 |
| ctl_top | clk_rx | eth_rx | 510.20 | 166 | 510.20 |

The labeler lost 9.6 MHz of its margin to the candidate list, and it now keeps 3% over its out-of-context target. The global resets and the block RAM floorplan belong to the full-size flow and are not part of these runs.

## Run with label recycling

Command, from the repository root (Yosys 0.69, nextpnr-ecp5 0.11.1, ten units in parallel on a shared machine):

```
make ooc
```

The run was made on the RTL of commit 68aae2e. The only RTL change between that commit and the release commit 729c28c removes an unused type from the package. Each unit is synthesized alone with the flow's `synth_ecp5 -nowidelut -abc9` and placed and routed out of context with `--placer static --seed 1` and no allow-fail option, every clock at a third above its domain's clock (pix 99 MHz, eth_tx and eth_rx 166 MHz, ctl 67 MHz, sck 33 MHz).

Every unit meets every target. The closest is again `object_list` at 101.08 MHz, through the round-robin drain of a halo lane queue (2.54 ns logic, 7.35 ns routing), which the label recycling did not change. The new read-clear slots, the row mark and the object store are not on it.

| Unit | Clock | Domain | Achieved (MHz) | Target (MHz) | Before recycling (MHz) |
| --- | --- | --- | --- | --- | --- |
| labeler | clk | pix | 111.62 | 99 | 130.68 |
| accum_bank | clk | pix | 113.66 | 99 | 113.33 |
| object_list | clk | pix | 101.08 | 99 | 101.33 |
| halo_attr | clk | pix | 157.88 | 99 | 154.80 |
| red_recon | clk | pix | 157.90 | 99 | 157.90 |
| pixel_cond | clk | pix | 130.77 | 99 | 130.77 |
| pixel_cond | clk_ctl | ctl | no interior path | 67 | no interior path |
| cam_capture | clk | pix | 132.36 | 99 | 132.36 |
| core_open | clk | pix | 143.88 | 99 | 143.88 |
| eth_path | clk_pix | pix | 153.92 | 99 | 157.13 |
| eth_path | clk_tx | eth_tx | 179.47 | 166 | 171.47 |
| eth_path | clk_rx | eth_rx | 193.65 | 166 | 190.01 |
| eth_path | clk_ctl | ctl | 263.16 | 67 | 260.01 |
| ctl_top | clk_ctl | ctl | 112.37 | 67 | 117.97 |
| ctl_top | clk_sck | sck | 116.63 | 33 | 131.86 |
| ctl_top | clk_pix | pix | 289.77 | 99 | 291.72 |
| ctl_top | clk_tx | eth_tx | 1206.27 | 166 | 619.58 |
| ctl_top | clk_rx | eth_rx | 510.20 | 166 | 1218.03 |

The labeler's worst path now runs from the merge engine's hint write address into the candidate logic (`above_touched_next`), 2.75 ns logic and 6.21 ns routing. Two earlier runs of changed units failed their targets and were fixed before this run: the labeler reached 91.2 MHz until the oldest waiting set was held in a fixed register and the late check registered a clock ahead, and `object_list` reached 87.4 MHz until the red bit of the displaced object was kept in a register instead of distributed RAM. `ctl_top` reached 74.6 MHz until the raw-window size product was registered.

## Run before label recycling


Command, from the repository root (Yosys 0.69, nextpnr-ecp5 0.11.1, ten units in parallel, 5 min 59 s wall clock):

```
make ooc
```

The run was made on commit 33910cf. No tracked file differed from that commit. The untracked files were the out-of-context flow itself, the budgets document, the planted faults and the testbench, none of them RTL.

Each unit is synthesized alone from `rtl/` with the source list and `synth_ecp5 -nowidelut -abc9` of the full design, then placed and routed out of context with `--placer static --seed 1` and no allow-fail option. Every clock port carries its domain's out-of-context target from the clock and reset plan (pix 99 MHz, eth_tx and eth_rx 166 MHz, ctl 67 MHz, sck 33 MHz). `eth_path` is built with `IO_CELLS=0`. The `syn_useioff` attribute is removed from every flop before placement, which affects only the SPI MISO flop in `ctl_top`.

### Result

Every unit meets every target. The closest is `object_list` at 101.33 MHz against 99 MHz, with 232 ps of slack in its slack histogram. Its worst path runs through the round-robin drain of the halo queue in accumulator bank 2. It has ten LUT levels, and 7.33 ns of its 9.87 ns are routing:

```
Info:   clk-to-q  0.46  0.46 Source g_bank[2].u_bank.u_queue.g_lane[1].wr_ptr_TRELLIS_FF_Q_1.Q
Info:    routing  1.31  9.54 Net g_bank[2].u_bank.u_queue.pop_LUT4_Z_3_D_LUT4_Z_2_A_CCU2C_B0_B1_LUT4_A_Z_LUT4_Z_2_D[3] (27,60) -> (36,62)
Info: 2.54 ns logic, 7.33 ns routing
Info: Max frequency for clock 'clk': 101.33 MHz (PASS at 99.00 MHz)
```

In `accum_bank` alone the same queue logic reaches 113.33 MHz. Placed as four banks it loses about 12 MHz, most of it in routing (7.33 ns against 6.49 ns).

The table gives the routed worst path of each clock from its nextpnr log. Where Yosys named a flop after the logic around it, the register is given from the source line that the netlist records for that flop. Logic includes clock-to-output and setup.

| Unit | Clock | Domain | Achieved (MHz) | Target (MHz) | Start | End | Logic (ns) | Routing (ns) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| labeler | clk | pix | 130.68 | 99 | `u_merge.u_hint` EBR, DOB0 | `u_merge.f4_result` | 5.67 | 1.98 |
| accum_bank | clk | pix | 113.33 | 99 | `u_queue` lane pointer (`wr_ptr`, `rd_ptr`) | `u_queue` lane pointer, CE | 2.33 | 6.49 |
| object_list | clk | pix | 101.33 | 99 | `g_bank[2].u_bank.u_queue.g_lane[1].wr_ptr` | `g_bank[2].u_bank.u_queue` grant register (`grant_lane`, `pop_slot`) | 2.54 | 7.33 |
| halo_attr | clk | pix | 154.80 | 99 | `range_r` | `product_rc`, through a MULT18X18D | 3.96 | 2.50 |
| red_recon | clk | pix | 157.90 | 99 | `g_lane[1].lap5` | `g_lane[1].grad6`, through a MULT18X18D | 3.96 | 2.38 |
| pixel_cond | clk | pix | 130.77 | 99 | `dy_sq3` | `shade4`, through a MULT18X18D and a carry chain | 5.18 | 2.46 |
| pixel_cond | clk_ctl | ctl | no interior path | 67 | | | | |
| cam_capture | clk | pix | 132.36 | 99 | flop of the state block at `cam_capture.sv` line 203 | flop of the same block, CE | 1.92 | 5.64 |
| core_open | clk | pix | 143.88 | 99 | `u_core_rows` EBR, DOB3 | `erode_col_next` | 5.46 | 1.49 |
| eth_path | clk_pix | pix | 157.13 | 99 | `u_objects` flop of the pointer block at `dgram_buffer.sv` line 133 | `u_objects.commit_count`, CE | 2.11 | 4.26 |
| eth_path | clk_tx | eth_tx | 171.47 | 166 | `u_raw` flop of the transmit block at `raw_window.sv` line 180 | `u_framer` flop fed by `raw_start` | 1.50 | 4.33 |
| eth_path | clk_rx | eth_rx | 190.01 | 166 | `u_rx_mac` flop of the frame block at `eth_rx_mac.sv` line 87 | `u_rx_mac.expected_q` | 1.50 | 3.76 |
| eth_path | clk_ctl | ctl | 260.01 | 67 | `u_rx_alive_ctl.quiet` | `u_rx_alive_ctl.quiet`, CE | 1.08 | 2.76 |
| ctl_top | clk_ctl | ctl | 117.97 | 67 | `u_spi.bus_address` | `u_regfile.read_word_q` | 1.92 | 6.56 |
| ctl_top | clk_sck | sck | 131.86 | 33 | `u_spi` bit counter (rising edge) | `u_spi` output shift register (falling edge) | 1.08 | 2.71 |
| ctl_top | clk_pix | pix | 291.72 | 99 | `u_cfg_sync.u_request` synchronizer | `cfg_next`, CE | 0.67 | 2.76 |
| ctl_top | clk_tx | eth_tx | 619.58 | 166 | `u_clock_reset.u_tx.stages` | `rst_tx` | 0.46 | 1.15 |
| ctl_top | clk_rx | eth_rx | 1218.03 | 166 | `u_clock_reset.u_rx.stages` | `rst_rx` | 0.46 | 0.36 |

The `clk_sck` path runs from a rising to a falling edge, so nextpnr rates it against half a period. In `eth_path` the transmit clock is reported under the name `rgmii_txc`, because with `IO_CELLS=0` the clock output is the same net as `clk_tx`. The `clk_ctl` port of `pixel_cond` drives only the write port of the column table EBR, whose inputs come straight from unit ports, so nextpnr reports "Clock 'clk_ctl' has no interior paths".

### Cells

Counts from the Yosys `stat` of each unit after `synth_ecp5`.

| Unit | LUT4 | CCU2C | TRELLIS_FF | DP16KD | MULT18X18D | Other |
| --- | --- | --- | --- | --- | --- | --- |
| labeler | 1,507 | 66 | 1,321 | 9 | 0 | |
| accum_bank | 1,564 | 267 | 2,442 | 14 | 0 | 132 TRELLIS_DPR16X4 |
| object_list | 9,108 | 1,453 | 12,425 | 58 | 13 | 528 TRELLIS_DPR16X4 |
| halo_attr | 3,291 | 355 | 4,757 | 51 | 8 | |
| red_recon | 847 | 487 | 1,525 | 12 | 4 | |
| pixel_cond | 173 | 83 | 715 | 2 | 11 | |
| cam_capture | 219 | 51 | 454 | 0 | 0 | |
| core_open | 60 | 53 | 221 | 2 | 0 | |
| eth_path | 2,179 | 291 | 2,557 | 10 | 0 | 20 TRELLIS_DPR16X4 |
| ctl_top | 1,767 | 337 | 2,450 | 2 | 0 | |

`object_list` contains the four `accum_bank` instances, so the two rows overlap.

### Failed first run

The first `make ooc` on the same tree placed and routed every unit with the same figures, but its summary failed two units. The check looked up each clock by its port name in the nextpnr report. It found no `clk_tx` in `eth_path`, where the net is named `rgmii_txc`, and no `clk_ctl` in `pixel_cond`, which has no interior path. The check now takes every net name that Yosys gives the clock port's bit, and accepts a missing clock only where the routed log says that it has no interior paths.

| Unit | First summary | Second summary |
| --- | --- | --- |
| pixel_cond | FAIL, clock clk_ctl missing from the report | pass, no interior path |
| eth_path | FAIL, clock clk_tx missing, clock rgmii_txc has no target | clk_tx 171.47 MHz, pass |
| other eight | pass | pass, same figures |

The failing side of the check was exercised on edited copies of the `core_open` and `pixel_cond` results. A clock below its target, a nextpnr exit code of 1, a `stat` whose cell counts do not add up, a clock with neither a figure nor a no-path line and a unit with no results each made it exit 1. `flow/ooc.sh` also exits 1 when `yosys` is not on the path. A real timing miss was tried once with `core_open` at 900 MHz, where nextpnr 0.11.1 exits 1 and still writes its report.

### Not checked

- Hold time. The out-of-context logs contain no hold analysis.
- Paths from and to unit ports, which are untimed out of context. The column table write port of `pixel_cond` is timed only in the full design.
- Cross-domain delays. nextpnr prints them, but they are bounded only in the full-design runs.
- The DDR and delay I/O cells of `eth_path`, which fabric flops replace here.
- Clock distribution. Every unit reports 0 of 56 DCCA in use, so clock insertion delay and skew differ from the full design.
- Seeds other than 1. `accum_bank` alone is built with `BANK` 0 only, and banks 1 to 3 are placed only inside `object_list`.

## Units changed by the pin-level mends

`flow/ooc.sh` with its unit list cut to the changed units, seed 1 unless named, static placer, same targets. ctl_top (health state, the dropped-count capture) was started at ac01b16 and stopped after about 45 minutes, unfinished, so it was not rerun; its change adds a few flops and no logic on its paths.

| Unit | Commit | Clock | Fmax (MHz) | Target | Earlier figure |
| --- | --- | --- | --- | --- | --- |
| eth_path | e776200 | clk_tx / pix / rx / ctl | 179.34 / 157.01 / 190.80 / 165.62 | 166 / 99 / 166 / 67 | 177.09 clk_tx at 15164dd |
| eth_path | ac01b16 | clk_tx / pix / rx / ctl | 169.23 / 152.30 / 199.52 / 165.04 | 166 / 99 / 166 / 67 | |
| cam_capture | ac01b16 | pix | 123.93 | 99 | 131.15 at 15164dd |
| object_list | a76ccae | pix | 105.73 | 99 | 105.73 at fadcbdb |
| object_list | ac01b16 | pix | 97.35, missed | 99 | |
| object_list | ac01b16, seed 2 | pix | 105.69 | 99 | |
| accum_bank | 815ba06 | pix | 101.60 | 99 | 118.15 at fadcbdb |
| labeler | 815ba06 | pix | 109.11 | 99 | 106.63 at a76ccae |

The object list's seed 1 miss and the bank's lower figure have the same worst path, in logic that these commits left alone: a write pointer of a halo queue lane placed 47 columns (object list) or 21 rows (bank) away from the queue's round-robin grant, 2.70 ns and 2.30 ns of routing, then eight LUT levels through the grant into the pop. The a76ccae netlist placed the same unit at 105.73 MHz on seed 1, and the ac01b16 netlist reached 105.69 MHz on seed 2, so the miss comes with the placement, not with the list writer's capture flops or the read-clear select. The full-design seeds time these paths in place.


## Labeler and object list with the late rule at the allocation

The `labeler` and `object_list` entries of `flow/ooc.sh` were run alone on the RTL of a43ad07, where the labeler registers `starved_due` from the allocation and the object list zeroes flag 1 and the label counts of a late frame.

```
unit          clock     domain    achieved MHz  target MHz  result
labeler       clk       pix             108.17       99.00  pass
object_list   clk       pix              98.20       99.00  FAIL
```

The labeler's worst path runs from the merge engine's hint write address into a stamp table address of the candidate list (9.24 ns, 2.14 ns of it logic), 3,192 LUT4, 220 CCU2C and 25 DP16KD in the synthesis statistics. The object list on seed 1 misses as at ac01b16 (97.35 MHz), its worst path again in the bank halo queues' push and grant logic, which no change touched. On seed 2 it reaches 102.79 MHz (105.69 at ac01b16).

On the full device, the placement path hook on seed 4 of a43ad07 (estimate 60.26 MHz) lists pixel conditioning's lane 2 multiplier output and the raw window's count enables as the 25 worst pix paths; none runs through the labeler or the object list.
