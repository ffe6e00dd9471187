# Release simulations

## Release 1.2, run of 415fd81

The same `make full` as the seeds (run record Release 1.2 place and route, four seeds), in a fresh clone with an empty build folder and HOME, 6,363 s, exit status 2 for the classification bar alone.

| Part | Result |
| --- | --- |
| CI testbench | 67 of 67, the seven pin-level tests among them |
| Full-size frames | `full_frame` and `full_capacity` pass, list 389.5 us after the last active line, 3,737 s and 3,728 s wall |
| Link tests | `poll_link_up` 1,878 s, `poll_link_down` 1,137 s, `poll_link_100` 1,681 s, `phy_reset` 1,958 s, `mdio_host` 778 s, all pass |
| Line coverage | 3,364 of 3,546 lines, 94.9%, over 67 passing runs |
| Netlist smoke test | passes, list 46.6 us after the last line |
| Four-state run | 0 unknown control output samples of 170,195 |
| Order check | `heartbeat` 200 s, `arp_skew_1000` 105 s, `raw_window` 138 s |
| Planted faults | 4 of 4 caught |
| Label lifecycle model | 3,444,846 states, no error, 53 s |
| Classification | 80.41%, 85.25% inside, missed |

The clone predates `shortest_lines` and the suite of listed misses. On the main tree at d202591, `shortest_lines` and `short_lines_on_time` pass and `short_lines_lattice` fails in the misses suite, as the run record Short rows gives.

## Release 1.1, run of e1bf7bb

`make full` in a fresh clone of e1bf7bb with an empty build folder and an empty HOME, on the project's 15-core machine, one start with nothing changed or rerun during it; it ended with exit status 2 after 6,190 s, because the classification bar is missed. Every simulation had ended 58 minutes after the start. Tools as in the run of fadcbdb below. The status checker of b9df5ae (`tb_status_check`) ran in every CI and coverage test.

| Run | Result |
| --- | --- |
| CI suite, 61 tests on short frames | 61 passed |
| Model tests | 201 passed |
| Pin check tests, pin check on the LPF and on the packed netlist, pack | 12 passed; pin check and pack passed, 79 ports |
| Halo attribution at stream offsets 0, 17 and 511 (blanking 140 and 16), -1 and 512 | 12,622 updates over 2 frames equal to the model inside the range; -1 and 512 differ |
| Truncation counts at their limit | passed |
| Order check: `heartbeat`, `raw_window`, `arp_skew_1000` in the coverage build | 3 passed, 84 to 119 s wall |
| Planted faults | all four caught: 1 by `r2_bloom_u` in 12 s, 2 by `traffic_regs` in 138 s, 3 by `lock_loss` in 106 s, each the first test named for it, against a limit of 13,444 s; 4 by the pin check and the pack stage |
| Full-size frames, crowd (`full_frame`) and label capacity (`full_capacity`) | both passed, list 389.3 us and 389.4 us after the last active line, 2,452 s and 2,431 s wall |
| `poll_link_up`, `poll_link_down`, `poll_link_100`, `phy_reset`, `mdio_host` | all passed, 15.4 to 30.5 ms simulated, 575 to 1,211 s wall |
| Line coverage over the CI tests | 3,312 of 3,488 lines, 95.0% against 90%, over 61 runs that all passed in the coverage build; lowest `mdio_master.sv` 34.4%, `phy_link.sv` 45.1%, `halo_select.sv` 52.6% |
| Netlist smoke test | passed, 436 us simulated, list 46.6 us after the last line, 53 s wall |
| Four-state run in Icarus | no unknown control output in 170,195 samples |
| Classification, scored seeds 4 to 6 | 7,712 of 9,591 (80.41%) and 2,294 of 2,691 (85.25%): missed, the same figures as the runs of 2bddf70 and fadcbdb |
| Label lifecycle model check | 3,444,846 states with no error in 52 s; each of the seven failure-mode variants shows its counterexample |

```
PASS full_frame, wall 2452 s, sim 32575 us, worst list latency 389.3 us
PASS full_capacity, wall 2431 s, sim 32575 us, worst list latency 389.4 us
PASS raw_window, wall 119 s, sim 1600 us, worst list latency 51.4 us
line coverage 95.0% over 61 passing runs meets the bar of 90%
xprop: 0 unknown control output samples of 170195
pass  lifecycle:  3444846 states, 10631549 rules fired in 52s.
FAIL bar missed on the scored seeds (all): 7712 of 9591 (80.41%)
```

The status checker was seen to fail on two planted faults, each built in a separate build folder from a saved copy of the file and run on `status_irq`, `lock_loss`, `reset_tx` and `heartbeat`: `status_send` pulsed when the copy starts (every test failed on "status memory word 1 written after status_send"; the word compare passed, because the framer asks for words 1 to 9 only after the header, when the copy has ended), and the framer's read latency one clock short (`status_irq` failed on "status word 0 is 0000000000000000, ctl held 0000000100000102"). Input capture's register stages (15164dd) came with no check of their own. The frame size copy assertion that was already in capture now compares copies loaded from the stage with `cfg`, and `raw_window` compares the raw window datagrams, taken through the new stage, with the pixels of the frame that was sent.

## Release 1.1, run of 2bddf70

`make full` in a fresh clone of 2bddf70 with an empty build folder and an empty HOME, on the project's 15-core machine, one start with nothing changed or rerun during it; it ended with exit status 2 after 11,011 s, because no seed closed (run record Release 1.1 place and route, four seeds) and the classification bar is missed. Every simulation had ended 55 minutes after the start. Tools as in the run of fadcbdb below.

| Run | Result |
| --- | --- |
| CI suite, 61 tests on short frames | 61 passed |
| Model tests | 201 passed |
| Pin check tests, pin check on the LPF and on the packed netlist, pack | 12 passed; pin check and pack passed |
| Halo attribution at stream offsets 0, 17 and 511 (blanking 140 and 16), -1 and 512 | 12,622 updates over 2 frames equal to the model inside the range; -1 and 512 differ |
| Truncation counts at their limit | passed |
| Order check: `heartbeat`, `raw_window`, `arp_skew_1000` in the coverage build | 3 passed |
| Planted faults | all four caught: 1 by `r2_bloom_u` in 12 s, 2 by `traffic_regs` in 127 s, 3 by `lock_loss` in 92 s, each the first test named for it, against a limit of 13,064 s; 4 by the pin check and the pack stage |
| Full-size frames, crowd (`full_frame`) and label capacity (`full_capacity`) | both passed, list 389.3 us and 389.4 us after the last active line, 2,378 s and 2,376 s wall |
| `poll_link_up`, `poll_link_down`, `poll_link_100`, `phy_reset`, `mdio_host` | all passed, 15.4 to 30.5 ms simulated, 549 to 1,180 s wall |
| Line coverage over the CI tests | 3,278 of 3,452 lines, 95.0% against 90%, over 61 runs that all passed in the coverage build |
| Netlist smoke test | passed, list 46.6 us after the last line, 52 s wall |
| Four-state run in Icarus | no unknown control output in 170,195 samples |
| Classification, scored seeds 4 to 6 | 7,712 of 9,591 (80.41%) and 2,294 of 2,691 (85.25%): missed, the same figures as the run of fadcbdb |
| Label lifecycle model check | 3,444,846 states with no error in 53 s; each of the seven failure-mode variants shows its counterexample |

```
PASS full_frame, wall 2378 s, sim 32575 us, worst list latency 389.3 us
PASS full_capacity, wall 2376 s, sim 32575 us, worst list latency 389.4 us
line coverage 95.0% over 61 passing runs meets the bar of 90%
xprop: 0 unknown control output samples of 170195
pass  lifecycle:  3444846 states, 10631549 rules fired in 53s.
FAIL bar missed on the scored seeds (all): 7712 of 9591 (80.41%)
```

Two assertions came with the changes of this release run and the one after it, and each was seen to fail once on a bad input, in a separate copy of the tree, on one test: input capture's `ready` against armed and an idle sequencer (`pairs` failed with it when `ready` was reset to 0), and the framer's check that the status payload has not changed within a transmit clock of its request (`status_irq` failed with it when the request was passed to the framer without its synchronizer). After ba5ae0b, which adds the second, the CI suite (61 passed) and the four-state run (0 unknown of 170,195) were run again in the working tree; the other simulations of this table were not. ba5ae0b, with its assertion, was taken back in 2accf00 (run record Release 1.1 place and route, four seeds), so the RTL is that of 2bddf70 again.

## Release 1.1, run of fadcbdb

`make full` in a fresh clone of fadcbdb with an empty build folder and an empty HOME, on the project's 15-core machine, one start with nothing changed or rerun during it. The simulations below ran beside the four seeds (run record Release 1.1 place and route, four seeds). Coverage, the classification and the model check started once the CI checks had ended, as the Makefile now schedules them. Verilator 5.046, Icarus Verilog 13, Python 3.11, rumur 2025.02.02 (installed by `make model`).

| Run | Result |
| --- | --- |
| CI suite, 61 tests on short frames | 61 passed |
| Model tests | 201 passed |
| Pin check tests, pin check on the LPF and on the packed netlist, pack | 12 passed; pin check and pack passed, 79 ports |
| Halo attribution at stream offsets 0, 17 and 511 (blanking 140 and 16), -1 and 512 | 12,622 updates over 2 frames equal to the model inside the range; -1 and 512 differ |
| Truncation counts at their limit | passed |
| Order check: `heartbeat`, `raw_window`, `arp_skew_1000` in the coverage build | 3 passed |
| Planted faults | all four caught: 1 by `r2_bloom_u` in 12 s, 2 by `traffic_regs` in 138 s, 3 by `lock_loss` in 101 s, each the first test named for it, against a limit of 16,088 s; 4 by the pin check and the pack stage |
| Full-size frame, crowd scene (`full_frame`), 3840x2160 in the 4400x2250 timing | passed, list 389.3 us after the last active line, 32.6 ms simulated, 2,683 s wall |
| Full-size label-capacity frame (`full_capacity`) | passed, list 389.4 us after the last active line, 2,702 s wall |
| `poll_link_up`, `poll_link_down`, `poll_link_100`, `phy_reset`, `mdio_host` | all passed, 15.4 to 30.5 ms simulated, 526 to 1,450 s wall |
| Line coverage over the CI tests | 3,274 of 3,448 lines, 95.0% against 90%, over 61 runs that all passed in the coverage build; lowest `mdio_master.sv` 34.4%, `phy_link.sv` 45.1%, `halo_select.sv` 52.6% |
| Netlist smoke test on the synthesized netlist | passed, 436 us simulated, list 46.6 us after the last line, 62 s wall |
| Four-state run in Icarus | no unknown control output in 170,195 samples |
| Classification, scored seeds 4 to 6 | 7,712 of 9,591 (80.41%) and 2,294 of 2,691 (85.25%) without the label-capacity scenes, against 95%: missed, the same figures as the run record Model classification on full-size scenes |
| Label lifecycle model check | 3,444,846 states with no error in 50 s; each of the seven failure-mode variants shows its counterexample |

```
PASS full_frame, wall 2683 s, sim 32575 us, worst list latency 389.3 us
PASS full_capacity, wall 2702 s, sim 32575 us, worst list latency 389.4 us
line coverage 95.0% over 61 passing runs meets the bar of 90%
xprop: 0 unknown control output samples of 170195
pass  lifecycle:  3444846 states, 10631549 rules fired in 50s.
FAIL bar missed on the scored seeds (all): 7712 of 9591 (80.41%)
```

The classification run exits nonzero because the bar is missed, so `make full` ends with a failure whatever the seeds give. The scenes of release 1.0, scored under the new rule, give 6,245 of 9,188 (67.97%), as before.

## Release 1.0

`make full` in a fresh clone of 00055ad with an empty build folder and an empty HOME, on a machine of the project's usual kind (15 cores), uninterrupted: one start, nothing changed or rerun during it. It ended with exit status 0 after 3,279 s. The four seeds (run record Release place and route, four seeds) finished within 20 minutes of the start; the simulations below ran beside them at lower priority, with the job counts of the Makefile (two CI jobs, two coverage jobs, four release runs at once). Verilator 5.046, Icarus Verilog 13, Python 3.11.

| Run | Result |
| --- | --- |
| CI suite, 54 tests on short frames | 54 passed |
| Model tests | 135 passed |
| Pin check tests, pin check on the LPF and on the packed netlist, pack | 12 passed; pin check and pack passed |
| Halo attribution at stream offsets 0, 17 and 511 (blanking 140 and 16), -1 and 512 | 12,622 updates over 2 frames equal to the model inside the range; -1 and 512 differ |
| Order check: `heartbeat`, `raw_window`, `arp_skew_1000` in the coverage build | 3 passed |
| Planted faults | all four caught: 1 by `r2_bloom_u` in 12 s, 2 by `traffic_regs` in 120 s, 3 by `lock_loss` in 89 s, each the first test named for it, against a limit of 11,600 s; 4 by the pin check and the pack stage |
| Full-size frame, crowd scene (`full_frame`), 3840x2160 in the 4400x2250 timing | passed: datagrams equal to the model and records to the two-pass reference, 600 sets, list 389.3 us after the last active line, 32.6 ms simulated, 2,213 s wall |
| Full-size label-capacity frame (`full_capacity`) | passed: datagrams equal to the model and records to the two-pass reference, 2,300 sets, list 389.4 us after the last active line, 2,213 s wall |
| `poll_link_up` | passed, 23.0 ms simulated, 989 s wall |
| `poll_link_down` | passed, 19.1 ms simulated, 713 s wall |
| `poll_link_100` | passed, 25.1 ms simulated, 1,060 s wall |
| `phy_reset` | passed, 30.5 ms simulated, 1,034 s wall |
| `mdio_host` | passed, 15.4 ms simulated, 509 s wall |
| Line coverage over the CI tests | 3,247 of 3,418 lines, 95.0% against 90%, over 54 runs that all passed in the coverage build; lowest `mdio_master.sv` 34.4%, `phy_link.sv` 45.1% (their PHY start-up paths run only in the link tests, which coverage does not include), `halo_select.sv` 52.6% |
| Netlist smoke test on the synthesized netlist | passed, 440 us simulated, list 50.5 us after the last line, 51 s wall |
| Four-state run in Icarus | no unknown control output in 170,195 samples |
| Classification on 21 full-size scenes (model) | 9,135 of 9,188 sources, 99.42% against 95%; scored scenes 98.78%, label-capacity scenes 99.64% |

```
PASS full_frame, wall 2213 s, sim 32575 us, worst list latency 389.3 us
PASS full_capacity, wall 2213 s, sim 32575 us, worst list latency 389.4 us
line coverage 95.0% over 54 passing runs meets the bar of 90%
caught 2: rtl rtl/pixel_cond.sv eq_to_ne: ... (by traffic_regs, named; build 16 s, tests 120 s of 11600 s)
make full: exit 0 after 3279 s
```

The coverage build, which evaluates processes in another order than the CI build, passed all 54 tests, where it had failed 35 to 37 before the block RAM model took its clocks from its pins (429403c). After the seeds finished, the simulations used four to eight of the 15 cores, so the full-size frames, not the routers, set the length of the run.

## Earlier attempt at 6620706

`make full` was started in a fresh clone of 729c28c with an empty build folder and an empty HOME, as the release run (run record Release place and route, four seeds, has its place-and-route part). Its CI checks and release simulations failed to start: the CI run and the release simulations built the shared simulator into one folder at the same time, which left invalid precompiled headers, and the coverage run then lost case folders that the CI run was rewriting. `make full` now builds both first (3c9eb83, 6620706). The fix was pulled into the same clone and the CI checks and release simulations were run there again, beside the four seeds, which the fix does not touch. Three more failures were found and fixed in that clone before the runs below: the four-state run could not elaborate the design with unknown device cells in the installed Yosys and now reads them as blackboxes (5717251), `mdio_host` ran on the in-band link by mistake and now runs on the polled link (82bcb4d), and two planted faults timed out, see below. The RTL is the same in 729c28c and 6620706.

The machine ran four place-and-route seeds, the 50 CI tests, the release suite, coverage and the planted faults at once, with the simulations at lower priority, so the wall times below are long.

| Run | Result |
| --- | --- |
| CI suite, 50 tests on short frames | 50 passed, 27 minutes with the seeds running |
| Model tests | 128 passed |
| Halo attribution at stream offsets 0, 17, 511, -1 and 512 | equal to the model inside the range, different outside |
| Planted faults | faults 1 (RTL, caught by `r2_bloom_u`) and 4 (constraints, caught by the pin check and the pack stage) caught; faults 2 and 3 (RTL) not decided, their checks timed out after 1,800 s |
| Full-size frame, crowd scene (`full_frame`) | not finished when the run was stopped, after about 90 minutes of wall time on the loaded machine |
| Full-size label-capacity frame (`full_capacity`) | not finished when the run was stopped, after about 90 minutes of wall time on the loaded machine |
| `poll_link_up` | passed, 23.0 ms simulated, 4,274 s wall |
| `poll_link_down` | passed, 19.1 ms simulated, 3,726 s wall |
| `poll_link_100` | passed, 25.1 ms simulated, 4,414 s wall |
| `phy_reset` | passed, 30.5 ms simulated, 4,365 s wall |
| `mdio_host` | failed at 729c28c (the link read from in-band status, so STATUS read 0xd006), passed at 6620706 after the fix, 15.4 ms simulated |
| Line coverage over the CI tests | 3,074 of 3,251 lines, 94.6% against 90%; 37 of the 50 tests failed in the coverage build, see below |
| Netlist smoke test on the synthesized netlist | passed, 440 us simulated, list 50.5 us after the last line, 1,277 s wall |
| Four-state run in Icarus | no unknown control output in 170,195 samples, after the fix of its netlist step |

### Planted faults

The planted faults ran after the CI suite, while the four seeds, the release suite and coverage ran too. Faults 1 and 4 were caught. The checks of faults 2 (`pixel_cond.sv`, `==` to `!=`) and 3 (`ctl_status.sv`, `||` to `&&`) timed out after 1,800 s, which is a failure, not a pass. A rerun of those two could not be made in the same clone, because the fault runner refuses a baseline older than the testbench inputs, which the `mdio_host` fix had changed. Both were caught by `traffic_regs` and `lock_loss` in the CI run of 0b122be with the new CI flow, before label recycling.

### Coverage build

In the coverage build 37 of the 50 CI tests failed, while all 50 pass in the normal build of the same sources. The first differences are header counts (byte 16, truncated white objects, 0x16 against 0), lists that did not arrive and datagrams with version 0. The coverage simulator was built from the sources of 41532fd, the same RTL and testbench as the normal build apart from the list of link tests. The cause was not investigated. The line figure counts the lines that those runs executed.

## Before label recycling


The release simulations of `make -C tests/tb full` ran on the RTL of commit 96b5dae, which synthesis reads unchanged through the current head, with Verilator 5.046 and Icarus Verilog 13.

| Run | Result |
| --- | --- |
| Full-size frame, 3840x2160 in the 4400x2250 timing, crowd scene | matches the model byte for byte and every record matches the two-pass reference, 512 records in 24 datagrams, list 417.5 us after the last active line, 1,726 s wall for 32.6 ms simulated, 1.0 GB peak |
| Line coverage over the 29 CI tests | 2,631 of 2,713 lines, 97.0% against 90%; lowest `ctl_top.sv` 54.5% and `halo_select.sv` 52.6% |
| Four-state run in Icarus on the RTL converted by Yosys | no unknown control output in 170,195 samples |
| Netlist smoke test on `build/synth/fritillary_top.json` | failed, then passed after the fix below |

### Netlist smoke test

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
