# fritillary-adb

Production image of the adaptive-driving-beam camera board: a lamp detector on
an LFE5U-85F-7BG554 that finds oncoming headlights and leading taillights in
RCCC RAW12 video (3840x2160 at 30 fps, four pixels per clock at 74.25 MHz) and
sends up to 512 object records per frame over gigabit Ethernet, controlled by
the vehicle microcontroller over SPI.

The pixel path conditions the four lanes, reconstructs the red plane, masks and
opens the saturated cores, labels them in one pass with a merge engine behind
it, gives the halo within three pixels of a core to that core, and accumulates
per label in four banks. Labels are recycled within the frame: a few rows
after a set of labels has ended, the collector folds its records into one
object, classifies it white, red or amber and stores it, and the labels are given
again 16 rows after the set ended. At the end of the frame the stored list is
sent as UDP datagrams, priority band first. Link state and speed are polled
from the PHY over MDIO.

## Documents

| Document | Contents |
| --- | --- |
| `doc/specification.rst` | processing rules, label recycling, widths, bounds, end-of-frame schedule, resets, loss of lock |
| `doc/interface.rst` | ports, SPI frame, register map, datagram and record layouts, where requests meet |
| `doc/pin_bank_plan.rst` | banks, VCCIO, every pin |
| `doc/clock_reset_plan.rst` | clocks, PLL, crossings, resets |
| `doc/floorplan.rst` | where each unit is placed, EBR sites, longest paths between units |
| `doc/budgets.rst` | I/O timing with sources and both ends of each range, object-list latency, loss-of-lock arithmetic, resources |
| `doc/design_review.rst` | faults found in the plan, the design and the recycling revision, with their tests |
| `doc/rtl_structure.rst` | module boundaries |
| `doc/units/*.rst` | one reference page per unit, the label protocol model, the bit-exact model, the testbench |

## Running

| Command | What it runs | Where |
| --- | --- | --- |
| `bash .ci/run` | installs what it needs, then `make test` | CI |
| `make test` | lint, model tests, pin check, halo offset, truncation count and reset-domain check unit tests, top-level testbench on short frames (75 tests), synthesis with the reset-domain check on its netlist (`flow/reset_domains.py`), nextpnr's pack step with the pin check on the packed netlist, then the planted faults beside the order check (three tests on a build that evaluates processes in another order) | CI |
| `make full` | everything of `make test`, four seeds placed and routed with no timing waiver, every clock, hold and crossing checked, bitstreams packed, the release simulations (two full-size frames, five link tests with the PHY's 15 ms start-up, coverage, netlist smoke test, four-state run), the classification run and the label lifecycle model check | release, outside CI |
| `make ooc` | each unit alone, out of context, at a third above its clock | outside CI |
| `make model` | the label lifecycle model check with rumur | outside CI |

The test command is `make test`. `build/` holds every result. A stage is redone
only when the content of its inputs changes (`flow/stage.py`), and `make full`
rebuilds every result from the committed files.

Release 1.4 ran the seeds and the other parts of `make full` in two clones
side by side (Release 1.4), the other parts in 90 minutes. `make full` took
10,448 s in the release run of release 1.3 (6,363 s at
release 1.2, 6,190 s at release 1.1, 11,011 s and 8,721 s in the two before it with the static placer,
3,279 s at release 1.0),
most of it the four routers, one core each. Beside them
the release suite (both full-size frames first), the netlist smoke test, the
four-state run and the CI checks share the other cores, and coverage, the
classification and the model check take the cores that the CI checks give
back (`CORES`, `FULL_RELEASE_JOBS`, `FULL_TB_JOBS`, `FULL_TEST_JOBS`,
`FULL_COVERAGE_JOBS` in the Makefile). A seed whose router has not converged
after 180 minutes is stopped and fails (`PNR_LIMIT` in `flow/pnr.sh`). Each
planted fault runs the tests named for it in `tests/mutation/faults.tsv`
first, with a limit taken from the baseline's wall times, and an unfinished
check is a failure.

## Release 1.0

Release 1.0 is commit 00055ad. Every figure of this section comes from one
uninterrupted `make full` in a fresh clone of that commit with an empty build
folder and an empty HOME, which ended with exit status 0 after 3,279 s (run
records Release place and route, four seeds, and Release simulations). The
CI time alone needs an idle machine and was measured afterwards (run record
CI time).

| Target | Figure | Result |
| --- | --- | --- |
| Every clock and hold met on seed 1 and one other, no waiver | all four seeds meet every clock with no hold violation and every crossing inside its bound, and pack | met |
| pix at least 10% above 74.25 MHz on every seed | 88.46, 82.90, 84.93 and 83.31 MHz on seeds 1 to 4, 11.7% above at the least | met |
| Other clocks | eth_tx 163.75 to 168.24 MHz against 125, eth_rx 161.37 to 190.48 against 125, ctl 91.42 to 99.72 against 50, sck 119.47 to 135.39 against 25 | met |
| Four seeds side by side within about 75 minutes | router1 556 to 683 s; each seed 14 to 16 minutes from placement to bitstream | met |
| CI checks in the release clone | 54 of 54 testbench tests, 135 model tests, pin check and its 12 tests, halo offset test, synthesis and pack | met |
| Order check (another evaluation order) | `heartbeat`, `raw_window` and `arp_skew_1000` pass in the coverage build, and all 54 coverage runs pass | met |
| Planted faults, each decided | all four caught: 1 by `r2_bloom_u`, 2 by `traffic_regs`, 3 by `lock_loss`, 4 by the pin check and pack | met |
| Full-size frames against the model, crowd and label capacity | both pass; list 389.3 us and 389.4 us after the last active line, against 1.0 ms | met |
| Link tests at the PHY's 15 ms start-up | `poll_link_up`, `poll_link_down`, `poll_link_100`, `phy_reset` and `mdio_host` pass | met |
| Line coverage over passing runs | 95.0% of 3,418 lines against 90%, all 54 runs passing | met |
| Netlist smoke test | passes, list 50.5 us after the last line | met |
| Four-state run | no unknown control output in 170,195 samples | met |
| Classification | 99.42% of 9,188 sources against 95% | met |
| Device use | 35,709 logic cells, 33,138 flip-flops, 173 of 208 EBR, 37 multipliers, 79 I/O | EBR over the 150 estimate, see known issues |
| CI time, `.ci/run` in a fresh clone with an empty HOME, alone | 1,001 s at fa156ab, which starts the slow tests first (1,236 s at 00055ad) | met |

## Release 1.1

Release 1.1 adds the amber class: the halo sum of R squared in every lane,
bank queue, record and the fold (record bits 511:465), a classifier on 18-bit
mantissas with an amber window and a fit test, AMBER_WINDOW and FIT_THRESHOLD,
and a saturating count of truncated amber objects. Release 1.1 is commit
e1bf7bb. Its release run closed every seed: all four meet every clock, hold
and crossing with no waiver. It misses two aims and one target, each listed in
the known issues: pix is 6.1% over on seed 3 against the aim of 10%, seed 3
took 99 minutes from placement to bitstream against the aim of about 75, and
classification reaches 80.41% against 95%.

Every figure of this section comes from one uninterrupted `make full` in a
fresh clone of e1bf7bb with an empty build folder and an empty HOME, which
ended with exit status 2 after 6,190 s, because the classification bar is
missed (run records Release 1.1 place and route, four seeds, and Release
simulations), unless it names another commit. e1bf7bb reads the status words from a dual-clock block RAM (b9df5ae),
keeps input capture's sequencer out of far loads (15164dd) and places with
HeAP (9bb298a). The earlier release runs of 2bddf70 and fadcbdb are kept in
the run records. Release 1.0's figures above stand for comparison.

| Target | Figure | Result |
| --- | --- | --- |
| Every clock and hold met on seed 1 and one other, no waiver | all four seeds meet every clock with no hold violation and every crossing inside its bound, and pack | met |
| pix at least 10% above 74.25 MHz on every seed | 85.86, 89.85, 78.80 and 83.91 MHz on seeds 1 to 4, 15.6%, 21.0%, 6.1% and 13.0% over | missed on seed 3, met on the other three |
| Ethernet clocks and crossings | clk_tx 141.02 to 164.69 MHz, RXC 156.10 to 173.46 MHz against 125; every crossing inside its bound, the closest, clk_tx to clk_ctl, at 5.80 ns of 8.00 on seed 1; the status payload reaches the transmit clock through the status memory, so no timing path joins clk_ctl and clk_tx there (the worst clk_ctl to clk_tx path is now `rst_ctl` into a reset synchronizer, 4.65 ns at most, against the select path's 8.47 ns on seed 2 of 2bddf70) | met |
| Four seeds side by side within about 75 minutes | router1 1,805, 3,461, 5,555 and 4,056 s on seeds 1 to 4 (9,166 s and more with the static placer on 2bddf70, 556 to 683 s at release 1.0) | missed: seeds 1, 2 and 4 took 38, 65 and 74 minutes from placement to bitstream, seed 3 took 99 |
| Same pins | no LOCATE or IO_TYPE line of the LPF has changed since 00055ad; pin check passes on the LPF and the packed netlist, 79 ports | met |
| CI checks in the release clone | 61 of 61 testbench tests, 201 model tests, pin check and its 12 tests, halo offset and truncation count tests, synthesis and pack | met |
| Order check | `heartbeat`, `raw_window` and `arp_skew_1000` pass in the coverage build, and all 61 coverage runs pass | met |
| Planted faults | all four caught: 1 by `r2_bloom_u`, 2 by `traffic_regs`, 3 by `lock_loss`, 4 by the pin check and pack | met |
| Full-size frames against the model, crowd and label capacity | both pass; list 389.3 us and 389.4 us after the last active line, against 1.0 ms | met |
| Link tests at the PHY's 15 ms start-up | `poll_link_up`, `poll_link_down`, `poll_link_100`, `phy_reset` and `mdio_host` pass | met |
| Line coverage over passing runs | 95.0% of 3,488 lines against 90%, all 61 runs passing | met |
| Netlist smoke test | passes, list 46.6 us after the last line | met |
| Four-state run | no unknown control output in 170,195 samples | met |
| Classification, 95% of sources | 80.41% of 9,591 sources on the scored seeds 4 to 6, 85.25% without the label-capacity glints; each source's exact red fraction reaches 89.30%, the rule about the means 69.63% (run record Model classification on full-size scenes) | missed |
| Release 1.0 scenes under the new rule | 6,245 of 9,188 (67.97%) against 9,135 at release 1.0; 2,177 whites of red fraction 0.28 to 0.40 now amber, 721 red glints now white | regressed, every miss listed in the run record |
| Label lifecycle model check | 3,444,846 states with no error in 52 s, each of the seven failure-mode variants shows its counterexample | met |
| Accumulators and classifier grow by at most a tenth | 18,012 to 18,448 LUT4 sites, +2.4% (`flow/unit_resources.py` at e1bf7bb against `flow/resources_release_1_0.json`, budgets, resources); classifier alone 192 to 452, 3 to 13 multipliers | met |
| EBR and multipliers | 183 of 208 EBR (173 at release 1.0: 4 more halo RAMs, 2 more in the object store, 4 for the status memory), 51 of 156 multipliers (37) | reported |
| Every changed unit a third above its clock out of context | input capture 131.15 MHz and the Ethernet path 148.21, 177.09, 199.72 and 174.58 MHz at 15164dd; the other eight units at fadcbdb, tightest the object list at 105.73 MHz and the labeler at 106.63 MHz against 99 (run record Out-of-context timing of every unit) | met |
| Device use | 36,615 logic cells, 38,737 flip-flops, 183 EBR, 51 multipliers, 79 I/O after packing | reported |
| CI time, `.ci/run` alone | 1,110 s in a fresh clone of 71f59d9, whose build inputs are those of e1bf7bb, with an empty HOME on the idle machine (run record CI time) | met |

## Release 1.2

Release 1.2 mends seven faults seen at the pins, each with a top-level test
or check that fails on a76ccae and passes on 415fd81:

| Fault | Mend | Test |
| --- | --- | --- |
| Status, ARP and raw datagrams took the boundary between two object datagrams, so a list could pass 1.0 ms | the object buffer raises `more` while its next committed datagram is on its way to `avail`, and the framer keeps the boundary for it (e776200) | `objects_first` |
| Narrow frames with short lines were withheld as collector-late | the frame-start sweeps write only in clocks that their tables' own writers leave free and hold nothing (c654955); a read-clear past its bank's sweep answers the cleared record (815ba06) | `short_lines_on_time`; `shortest_lines` added at e812b50 |
| CAM_VALID rose one list late when the next frame was accepted first | the health monitor keeps the built list across a later accept (e776200) | `valid_rise_next_frame` |
| A frame with a geometry error raised CAM_VALID | CAM_VALID rises only on a list whose last datagram has flag 3 clear (e776200) | `valid_needs_complete_frame` |
| A pixel reset cleared the pending flag 5 | `drop_pending` is reset by ctl reset only (e776200) | `flag5_across_pix_reset` |
| A receiver-only reset made `cdc_pulse` count a toggle never sent | the receiver waits two clocks after its own release (54834fa) | `raw_arm_after_pix_reset` |
| Signals cleared by one asynchronous reset reached several flops of another reset domain | one capture flop per signal wherever the reset-domain check found it (e776200, ac01b16) | `flow/reset_domains.py` in `make test`: 30 failing source flops at a76ccae, none at 415fd81 (run record Reset-domain crossings) |

Release 1.2 is commit 415fd81. Its release run closed every seed: all four
meet every clock, hold and crossing with no waiver. It misses what release 1.1
missed, each listed in the known issues: pix is 4.0% over on seed 3 against
the aim of 10%, seed 3 took 104 minutes from synthesis to bitstream against
the aim of about 75, and classification reaches 80.41% against 95%. Beyond
those, the object list misses its out-of-context aim on seed 1, and
`short_lines_lattice`, written after the clone, fails as collector-late.

Every figure of this section comes from one uninterrupted `make full` in a
fresh clone of 415fd81 with an empty build folder and an empty HOME, which
ended with exit status 2 after 6,363 s, because the classification bar is
missed (run record Release 1.2 place and route, four seeds), unless it names
another commit.

| Target | Figure | Result |
| --- | --- | --- |
| Every clock and hold met on seed 1 and one other, no waiver | all four seeds meet every clock with no hold violation and every crossing inside its bound, and pack | met |
| pix at least 10% above 74.25 MHz on every seed | 83.84, 83.40, 77.22 and 86.93 MHz on seeds 1 to 4, 12.9%, 12.3%, 4.0% and 17.1% over | missed on seed 3, met on the other three |
| Ethernet clocks and crossings | clk_tx 136.87 to 145.33 MHz, RXC 166.58 to 179.89 MHz against 125; every crossing inside its bound, the closest clk_tx to clk_ctl at 6.00 ns of 8.00 on seed 1 | met |
| Four seeds side by side within about 75 minutes | router1 3,246, 3,754, 5,467 and 2,279 s on seeds 1 to 4; 65, 72, 104 and 50 minutes from synthesis to bitstream | missed: seed 3 took 104 minutes, seed 2 72 |
| Same pins | no LOCATE or IO_TYPE line of the LPF has changed since 00055ad; pin check passes on the LPF and the packed netlist, 79 ports | met |
| CI checks in the release clone | 67 of 67 testbench tests, 201 model tests, pin check and its 12 tests, halo offset, truncation count and the 18 reset-domain check tests, the reset-domain check on the netlist, synthesis and pack | met |
| Tests added after the clone | `shortest_lines` passes and `short_lines_lattice` fails (collector-late) on the main tree at d202591 (run record Short rows) | `short_lines_lattice` missed, see known issues |
| Order check | `heartbeat`, `raw_window` and `arp_skew_1000` pass in the coverage build, and all 67 coverage runs pass | met |
| Planted faults | all four caught: 1 by `r2_bloom_u`, 2 by `traffic_regs`, 3 by `lock_loss`, 4 by the pin check and pack | met |
| Full-size frames against the model, crowd and label capacity | both pass; list 389.5 us after the last active line in both, against 1.0 ms | met |
| Link tests at the PHY's 15 ms start-up | `poll_link_up`, `poll_link_down`, `poll_link_100`, `phy_reset` and `mdio_host` pass | met |
| Line coverage over passing runs | 94.9% of 3,546 lines against 90%, all 67 runs passing | met |
| Netlist smoke test | passes, list 46.6 us after the last line | met |
| Four-state run | no unknown control output in 170,195 samples | met |
| Classification, 95% of sources | 80.41% of 9,591 sources, 85.25% without the label-capacity glints, as at release 1.1 | missed |
| Label lifecycle model check | 3,444,846 states with no error in 53 s | met |
| Every changed unit a third above its clock out of context | labeler 109.11 MHz and accumulator bank 101.60 MHz at 815ba06; Ethernet path 169.23 MHz in clk_tx against 166 and input capture 123.93 MHz at ac01b16; the object list 97.35 MHz on seed 1 and 105.69 MHz on seed 2 at ac01b16, against 99; control not rerun (run record Out-of-context timing of every unit) | missed for the object list on seed 1, see known issues |
| Device use | 36,765 logic cells, 38,897 flip-flops, 183 EBR, 51 multipliers, 79 I/O after packing | reported |
| CI time, `.ci/run` alone | 1,291 s in a fresh clone of 9765744 (68 tests, the reset-domain check) with an empty HOME on the idle machine, against 20 minutes; 1,110 s at 71f59d9 with 61 tests (run record CI time) | missed |

## Release 1.3

Release 1.3 mends frames dense with sets at short rows, which were withheld as
collector-late without any overflow:

| Fault | Mend | Test |
| --- | --- | --- |
| The collector's reset of a freed label's given row waited behind the labeler's allocations on the table's one write port, and no member was sent while it waited, so a lattice of one-label sets at 200 groups a row and 16 idle clocks fell behind and was withheld | the given-row table is a true dual-port RAM, allocations on port A and the collector's reads and resets on port B; a job starts in the clock that sends the last member of the one before, so a one-label set takes 3 clocks (2c46f27); a two-entry output queue with a registered full flag keeps the object list's `member_ready` off the collector's clocks (c76fec7) | `short_lines_lattice` moved into CI; `lattice_widest` (409 groups, the widest without label overflow), `lattice_112` and `lattice_narrow` added (06c1ea2); the first three fail on 9765744 |

The specification's label recycling section bounds the candidates at `W` in
any four rows and covers every frame whose sets each hold one label, at every
row period. Frames of sets of several labels that end together are not
covered, and `fishbone_late` showed one that was still withheld, mended in release 1.4.

Release 1.3 is commit 71d427a. Its release run closed every seed: all four
meet every clock, hold and crossing with no waiver, and pix is at least 13.1%
over 74.25 MHz on every seed, which meets the aim of 10% for the first time
since release 1.0. It misses the aim of about 75 minutes a seed (seeds 1, 2
and 4 took 146, 174 and 123 minutes from synthesis to bitstream) and the
classification bar, each listed in the known issues.

Every figure of this section comes from one uninterrupted `make full` in a
fresh clone of 71d427a with an empty build folder and an empty HOME, which
ended with exit status 2 after 10,448 s, because the classification bar
is missed (run record Release 1.3 place and route, four seeds), unless it
names another commit. At 71d427a `make full` did not yet run the suite of
listed misses (331c085 adds it), so `fishbone_late` was run on that clone's
simulator afterwards with `make -C tests/tb misses`.

| Target | Figure | Result |
| --- | --- | --- |
| Every clock and hold met on seed 1 and one other, no waiver | all four seeds meet every clock with no hold violation and every crossing inside its bound, and pack | met |
| pix at least 10% above 74.25 MHz on every seed | 85.04, 87.71, 84.00 and 88.62 MHz on seeds 1 to 4, 14.5%, 18.1%, 13.1% and 19.4% over | met |
| Ethernet clocks and crossings | clk_tx 135.17 to 151.75 MHz, RXC 154.46 to 179.15 MHz against 125; every crossing inside its bound, the closest clk_ctl to RXC at 5.20 ns of 8.00 on seed 1 | met |
| Four seeds side by side within about 75 minutes | router1 7,988, 9,611, 3,245 and 6,688 s on seeds 1 to 4; 146, 174, 66 and 123 minutes from synthesis to bitstream | missed: seeds 1, 2 and 4 |
| Same pins | no LOCATE or IO_TYPE line of the LPF has changed since 00055ad; pin check passes on the LPF and the packed netlist, 79 ports | met |
| CI checks in the release clone | 72 of 72 testbench tests, 201 model tests, pin check and its 12 tests, halo offset, truncation count and the 18 reset-domain check tests, the reset-domain check on the netlist (0 failing source flip-flops), synthesis and pack | met |
| Dense short rows on time | `short_lines_lattice`, `lattice_widest`, `lattice_112` and `lattice_narrow` pass among the 72 | met |
| Suite of listed misses | `fishbone_late` fails as collector-late (flags 0041 in both frames), as listed | missed, mended in release 1.4 |
| Order check | `heartbeat`, `raw_window` and `arp_skew_1000` pass in the coverage build, and all 72 coverage runs pass | met |
| Planted faults | all four caught: 1 by `r2_bloom_u`, 2 by `traffic_regs`, 3 by `lock_loss`, 4 by the pin check and pack | met |
| Full-size frames against the model, crowd and label capacity | both pass; list 389.5 us after the last active line in both, against 1.0 ms | met |
| Link tests at the PHY's 15 ms start-up | `poll_link_up`, `poll_link_down`, `poll_link_100`, `phy_reset` and `mdio_host` pass | met |
| Line coverage over passing runs | 94.9% of 3,556 lines against 90%, all 72 runs passing | met |
| Netlist smoke test | passes, list 46.6 us after the last line | met |
| Four-state run | no unknown control output in 170,195 samples | met |
| Classification, 95% of sources | 80.41% of 9,591 sources, 85.25% without the label-capacity glints, as at release 1.1 | missed |
| Label lifecycle model check | 3,444,846 states with no error in 53 s | met |
| Every changed unit a third above its clock out of context | labeler 101.18 MHz at c76fec7 against 99 (109.51 MHz at 2c46f27, before the output queue); no other unit changed (run record Out-of-context timing of every unit) | met |
| Device use | 36,853 logic cells, 38,878 flip-flops, 183 EBR, 51 multipliers, 79 I/O after packing | reported |
| CI time, `.ci/run` | 1,397 s in a fresh clone of 331c085 (72 tests), at `nice -n 19` beside two routers of this run, against 20 minutes; 1,291 s alone at 9765744 with 68 tests (run record CI time) | missed |

## Release 1.4

Release 1.4 ends the loss of frames whose sets of several labels end
together at short rows. The release rule is unchanged. The late rule now acts
only at a run that finds no label while a set due for release is still with
the collector, the one place where the collector's pace can change what the
frame sends.

| Fault | Mend | Test |
| --- | --- | --- |
| A frame was withheld as collector-late whenever a candidate was unfinished at its release row, even when no run needed the labels it held, so 15 sets of 11 labels ending on one row at 32 groups and 16 idle clocks lost the frame with no overflow | the labeler registers `starved_due` when a run gets 2047 while the collector's oldest unfinished candidate is due or a released label has not reached the head of the free FIFO, and only that sets `collector_late`; a late frame's header reports flag 1 and the label counts as zero in the RTL, the model and the two-pass reference (a43ad07) | `fishbone_late` moved into CI; `rc_candidates_held`, `rc_held_reuse` and `rc_held_long` hold the collector past release rows and must be on time; `rc_late` must be late on the row where the free list runs dry (08aa462); the four on-time tests fail with the old rule's RTL, `rc_late` fails with the rule tied off |

A frame that gives at most 2,046 labels can no longer be late, whatever the
collector's waits. In a frame that reuses labels the rule still depends on
the collector's pace, and the specification bounds that pace only for sets
that each hold one label (known issues).

Release 1.4 is commit 08aa462. The layout comes from `make seeds` in a fresh
clone of a43ad07 with an empty build folder and an empty HOME. The
simulations and checks of `make full` ran beside it in a fresh clone of
08aa462, which took the synthesized netlist of the seeds' clone with its
stage stamp, so synthesis was not repeated there. The two commits have the
same `rtl/`, `constraints/` and `flow/` (`git diff a43ad07 08aa462 -- rtl
constraints flow` is empty). Seed 1 would have reached the 180-minute limit
of `flow/pnr.sh`. The limit's `timeout` was killed by hand a minute before,
so the flow failed the seed and `make seeds` ended with exit status 2, while
its nextpnr ran on and converged after 221 minutes. The flow's steps after
nextpnr and `ecppack` were then run by hand on its outputs. `flow/timing_summary.py` checked the four seeds with the
crossing bounds and the reset report, as `make full` does, and passed (run
record Release 1.4 place and route, four seeds).

| Target | Figure | Result |
| --- | --- | --- |
| Every clock and hold met on seed 1 and one other, no waiver | seeds 2, 3 and 4 meet every clock with no hold violation and every crossing inside its bound, and pack; seed 1 reached the 180-minute limit of `flow/pnr.sh` and failed in the flow; its nextpnr, let run on by hand past the limit, converged after 221 minutes and meets every clock, hold and crossing (pix 78.99 MHz), and its configuration packs | missed for seed 1 in the flow, met by hand |
| pix at least 10% above 74.25 MHz on every seed | 78.99 MHz on seed 1 by hand and 84.83, 77.11 and 76.75 MHz on seeds 2 to 4, 6.4%, 14.2%, 3.9% and 3.4% over; the worst path of every routed seed runs through a shading multiplier of pixel conditioning | missed: seeds 1, 3 and 4 |
| Ethernet clocks and crossings | clk_tx 132.57 to 141.08 MHz, RXC 153.61 to 177.24 MHz against 125 on the four seeds; every crossing inside its bound, the closest clk_tx to clk_ctl at 6.09 ns of 8.00 on seed 2 | met |
| Four seeds side by side within about 75 minutes | router1 12,503 (by hand past the limit), 5,004, 6,096 and 7,374 s on seeds 1 to 4; 221, 96, 114 and 136 minutes from synthesis to the end of nextpnr | missed: every seed |
| Same pins | no LOCATE or IO_TYPE line of the LPF has changed since 00055ad; pin check passes on the LPF and the packed netlist, 79 ports | met |
| CI checks in the test clone | 75 of 75 testbench tests, 201 model tests, pin check and its 12 tests, halo offset, truncation count and the 18 reset-domain check tests, the reset-domain check on the netlist (0 failing source flip-flops) and pack | met |
| Sets of several labels ending together on time | `fishbone_late` passes among the 75, and `rc_held_long`, `rc_held_reuse` and `rc_candidates_held` keep sets past their release rows with the frame exact | met |
| Order check | `heartbeat`, `raw_window` and `arp_skew_1000` pass in the coverage build, and all 75 coverage runs pass | met |
| Planted faults | all four caught: 1 by `r2_bloom_u`, 2 by `traffic_regs`, 3 by `lock_loss`, 4 by the pin check and pack | met |
| Full-size frames against the model, crowd and label capacity | both pass; list 389.5 us after the last active line in both, against 1.0 ms | met |
| Link tests at the PHY's 15 ms start-up | `poll_link_up`, `poll_link_down`, `poll_link_100`, `phy_reset` and `mdio_host` pass | met |
| Line coverage over passing runs | 94.9% of 3,561 lines against 90%, all 75 runs passing | met |
| Netlist smoke test | passes, list 46.6 us after the last line | met |
| Four-state run | no unknown control output in 170,195 samples | met |
| Classification, 95% of sources | 80.41% of 9,591 sources, 85.25% without the label-capacity glints, as at release 1.1 | missed |
| Label lifecycle model check | 3,681,924 states with no error in 63 s | met |
| Every changed unit a third above its clock out of context | labeler 108.17 MHz against 99; object list 98.20 MHz on seed 1 and 102.79 MHz on seed 2, its worst path in the halo queues as at ac01b16 (run record Out-of-context timing of every unit) | missed on seed 1 for the object list, as before |
| Device use | 36,877 logic cells, 38,880 flip-flops, 183 EBR, 51 multipliers, 79 I/O after packing | reported |
| CI time, `.ci/run` | 1,476 s in a fresh clone of 08aa462 with 75 tests, alone on the machine after the layout, against 20 minutes; a run beside the routers was stopped to leave them the machine (run record CI time) | missed |

## Status

Figures come from the commits named. 08aa462 is the release 1.4 commit and
the commit of its simulations and checks, a43ad07 the commit of its layout,
with the same RTL, constraints and flow. 71d427a is the release 1.3 commit,
415fd81 the release 1.2 commit, e1bf7bb the release 1.1 commit and 00055ad the
release 1.0 commit.

| Unit or deliverable | State | Figures | Commit |
| --- | --- | --- | --- |
| Pin and bank plan, LPF, pin check | met | 79 ports, every one with a pin and standard, banks 3, 4, 6, 7; checked on the packed netlist too; unchanged since release 1.0 | d5b2437, 2bddf70 |
| Input capture | met | 123.93 MHz out of context against 99 MHz at ac01b16 (131.15 at 15164dd), the frame number counted from a capture flop of the accept (ac01b16); its accept formed from registers (4325b0c), its own stage of `cfg_next`, LOCK and the enable, and a separate stage of the group stream for the raw window (15164dd), after which no estimated worst pix path of any placement runs through it | 4325b0c, 15164dd, ac01b16 |
| Pixel conditioning, 4 lanes | met | 130.77 MHz | fadcbdb |
| Red-plane reconstruction, 4 lanes | met | 161.92 MHz | fadcbdb |
| Core mask and opening, 4 lanes | met | 148.28 MHz | fadcbdb |
| Four-wide labeler with merge engine, collector and candidate list | met, see known issues | 108.17 MHz out of context at a43ad07 (101.18 at c76fec7); the given-row table on two ports and a one-label set in 3 clocks (2c46f27), an output queue in front of the fold (c76fec7); the late rule acts only at a run that finds no label while a due set is still with the collector (a43ad07), so a frame that never spends the counter is never late; lattices of one-label sets at 8, 112, 200 and 409 groups and 15 sets of 11 labels ending together at 32 groups, all with 16 idle clocks, on time; frames that reuse labels are covered only for one-label sets | 2c46f27, c76fec7, a43ad07 |
| Halo ring attribution with the R squared sum | met | 152.86 MHz; pairing at stream offsets 0, 17 and 511 equal to the model | fadcbdb |
| Banked label accumulators with the amber moment | met | one bank 101.60 MHz at 815ba06 (118.15 at fadcbdb, the worst path a halo queue placement); a read-clear past the sweep answers the cleared record (815ba06); +6.1% LUT4 sites on release 1.0 | fadcbdb, 815ba06 |
| Collector fold, amber classifier, object store and list builder (with the banks) | met, seed 1 out of context missed | 98.20 MHz on seed 1 and 102.79 MHz on seed 2 at a43ad07 against 99 MHz (97.35 and 105.69 at ac01b16), the worst path in the halo queues, which no change touched; flag 5 held through pixel resets (e776200); a late frame reports flag 1 and the label counts as zero (a43ad07); the classifier takes an object every clock | e776200, ac01b16, a43ad07 |
| Ethernet MAC, UDP framer, ARP, link poll, status memory | met | eth_tx 169.23, eth_rx 199.52 MHz against 166 MHz out of context at ac01b16; clk_tx 136.87 to 145.33 MHz and RXC 166.58 to 179.89 MHz against 125 on the routed seeds of 415fd81, every crossing inside its bound; object datagrams of a list back to back (e776200); capture flops for signals of the transmit, receive and channel resets (e776200, ac01b16) | e776200, ac01b16, 415fd81 |
| Control, SPI, health, loss of lock, MDIO, PHY reset, raw window, AMBER_WINDOW and FIT_THRESHOLD | met | ctl 115.37 MHz against 67, sck 137.51 MHz against 33 (seed 2) at fadcbdb, not rerun after the health and dropped-count changes; ctl 96.08 to 100.89 MHz and sck 117.76 to 143.02 MHz on the routed seeds of 415fd81 | fadcbdb, e776200 |
| Full-size place and route, four seeds | met on three seeds in the flow | a43ad07: seeds 2 to 4 meet every clock, hold and crossing and pack, pix 76.75 to 84.83 MHz, router1 5,004 to 7,374 s; seed 1 failed the 180-minute limit and, let run on by hand, converged after 221 minutes with pix 78.99 MHz and every clock, hold and crossing met (run record Release 1.4 place and route, four seeds) | a43ad07 |
| Amber class in the bit-exact model and the two-pass reference | met | 201 model tests pass; the integer rule and the model's class agree on every object of the classification run | 84a087d, d27843d |
| Classification on synthetic scenes | missed | 80.41% of 9,591 sources on the scored seeds against 95%, unchanged in the test clone of 08aa462 (run record Model classification on full-size scenes) | 08aa462 |
| Label lifecycle model check | met | 3,681,924 states with no error in 63 s in the test clone of 08aa462, with the late rule at the allocation; each of the seven failure-mode variants shows its counterexample; the model resets the tables in one step and does not model the sweeps | a43ad07, 08aa462 |
| Top-level testbench on short frames | met | 75 of 75 pass in the test clone of 08aa462, among them `fishbone_late`; no test is kept as a listed miss | 08aa462 |
| Order check | met | three tests pass on the build that evaluates processes in another order; all 75 pass there in the coverage run | 08aa462 |
| Link poll, PHY reset and host MDIO at the PHY's 15 ms start-up | met | all five link tests pass in the test clone of 08aa462 | 08aa462 |
| Full-size frames in Verilator | met | crowd and label-capacity frames at 3840x2160 equal to the model and the two-pass reference, list 389.5 us after the last active line in both | 08aa462 |
| Line coverage | met | 94.9% of 3,561 lines against 90%, over 75 passing runs | 08aa462 |
| Four-state run (Icarus) | met | no unknown control output in 170,195 samples | 08aa462 |
| Netlist smoke test | met | passes on the synthesized netlist of a43ad07, list 46.6 us after the last line | 08aa462 |
| Halo attribution at both ends of its stream offset | met | offsets 0, 17 and 511 equal to the model, -1 and 512 differ | e1bf7bb |
| Planted faults | met | all four caught in the test clone of 08aa462, each decided within its limit | 08aa462 |
| Reset-domain check | met | `flow/reset_domains.py` on the synthesized netlist in `make test`: 30 failing source flops at a76ccae, none at 415fd81, 71d427a and a43ad07; 18 unit tests, each refinement with a case that must still fail (run record Reset-domain crossings) | 336aa53, 08aa462 |
| Object-list latency | met, walks not bounded | 908.5 us worst case calculated, against 1.0 ms, and 991.2 us with the candidates dropped after the last row, whose member walks are not bounded (known issues); 389.5 us measured at full size; a list leaves back to back ahead of status, ARP and raw datagrams (`objects_first`) | 68aae2e, 08aa462 |
| Loss of lock | met | camera invalid 47 ns after LOCK falls, 10.06 us after the pixel clock stops, in simulation, against two frame times; `lock_loss` passes in the release run; CAM_VALID rises after the first list without flag 3 (`valid_rise_next_frame`, `valid_needs_complete_frame`) | d5b2437, fadcbdb, 415fd81 |
| Out-of-context timing of every unit | missed on one seed | every unit a third above its clock at fadcbdb; the changed units again at ac01b16, 815ba06, c76fec7 and a43ad07, the labeler 108.17 MHz and the object list 98.20 MHz on seed 1 and 102.79 MHz on seed 2 at a43ad07; control not rerun (run record Out-of-context timing of every unit) | fadcbdb, ac01b16, 815ba06, a43ad07 |
| Floorplan | met | `doc/floorplan.rst`; all 183 block RAMs bound to sites by `flow/ebr_floorplan.py`, the status memory beside the column table copy; placed with HeAP from 9bb298a; the placement picture is seed 2 of a43ad07 | 7c27ab4, b9df5ae, 9bb298a |
| Interface budgets with sources | met | every assumed figure names its source, margins at both ends of each range; RGMII transmit 0.10 ns, receive 0.58 ns at the worst ends | c2f40cd |
| Resources against release 1.0 | met | accumulators and classifier rows +2.4% in LUT4 sites at e1bf7bb (budgets, resources) | e1bf7bb |
| CI time | missed | `.ci/run` 1,476 s alone at 08aa462 with 75 tests, against 20 minutes (1,397 s at 331c085 with 72, niced beside two routers) | 08aa462 |

## Known issues

Missed targets, failing tests, unbuilt parts and weaknesses found along the
way, each with its reason.

| Issue | Reason |
| --- | --- |
| Routing depends on the reset nets, the floorplan and the seed | Without the global reset nets and the block RAM floorplan, two of four seeds did not converge in 90 minutes (runs/pnr-select-copies-trial.md, runs/pnr-ebr-floorplan-trial.md). The release run of release 1.0 routed all four seeds, router1 taking 556 to 683 s. A larger design or another nextpnr version may need the floorplan widened. |
| Recovery and removal of the reset release are not analysed | nextpnr times the path from each reset flip-flop through its DCCA to the LSR pins with the slice's setup and hold, and `flow/timing_summary.py --resets` prints the worst per seed (at most rst_pix 8.36 ns against 13.47 ns and rst_ctl 7.66 ns against 20.00 ns, on seed 2 of fadcbdb; 3.91 ns and 4.65 ns on seed 2 of 2bddf70). No recovery or removal figure from the data sheet is checked. |
| pix margin rests on where HeAP puts the multipliers | pix is 78.99, 84.83, 77.11 and 76.75 MHz on seeds 1 to 4 of a43ad07 (seed 1 routed by hand past the flow's limit), so seeds 1, 3 and 4 are only 6.4%, 3.9% and 3.4% over 74.25 MHz, under the aim of 10%, with the same pixel conditioning RTL that gave at least 13.1% on every seed of 71d427a; seed 3 of 415fd81 was 4.0% over. The worst path of every routed seed of a43ad07 runs through a shading multiplier of pixel conditioning that HeAP placed far from its logic, from `dy_sq3` or from input capture's `cfg` (run record Release 1.4 place and route, four seeds). No multiplier has a placement constraint, and a register after the multipliers was not tried. |
| Routing time varies by seed | router1 took 5,004, 6,096 and 7,374 s on seeds 2 to 4 of a43ad07, which took 96, 114 and 136 minutes from synthesis to bitstream, so every seed misses the aim of about 75 minutes. Seed 1 reached the 180-minute limit of `flow/pnr.sh` with 20,353 overused arcs left and failed in the flow; let run on by hand, its router1 took 12,503 s, 221 minutes from synthesis. Seeds 1 and 4 routed beside the simulations of the test clone for their first 90 minutes. At 71d427a router1 took 3,245 to 9,611 s and at 415fd81 2,279 to 5,467 s. With the static placer the same design took 9,166 s and more a seed (2bddf70), and router2 never converged. The accumulator banks hold most of the congestion (router2 maps of 2bddf70: 40.6% in the banks, 10.0% on `halo_upd`); moving their block RAMs lowered the router2 overuse by a fifth at most (run record Placer, router and placement path trials). |
| Amber classification bar missed | With the assumed RCCC sensor the red fractions of the source kinds overlap in their spectra: amber LEDs of 587 to 597 nm span 0.25 to 0.57, across cool and 4000 K white LEDs, low-pressure sodium and halogen, and a filament behind an amber lens (0.79 to 0.87) sits with red. Three attempts: through the origin 80.41%, about the means 69.63%, and each source's exact red fraction 89.30%, all against 95%. The window holds only for the assumed red edge. |
| Release 1.0 scenes regress under the amber rule | 67.97% against 99.42%. Release 1.0's whites had hand-picked red fractions of 0.28 to 0.40, which the spectral derivation places in the amber window, and the red threshold rose from 0.602 to 0.707 to keep halogen white, which loses 721 red glints. |
| The scene mix was committed with the thresholds | The scene kinds and their shares were in the generator before the first tuning run but were committed in the same commit as the thresholds (84a087d). After the first tuning run the lit-road light under each hard-scene taillight was moved, and the rerun gave the same thresholds. The shares exercise each overlap; they are not taken from fleet statistics. |
| An amber window from 0 accepts a halo with no red | With AMBER_LOW at 0, a halo whose R is 0 everywhere has a fit test of 0 >= 0 and is classed amber. The reset value is 107. |
| A frame that reuses labels can still be withheld as collector-late | A frame is late only when a run finds the counter spent and the free list empty while a set due for release is still with the collector, so a frame that gives at most 2,046 labels is never late, whatever the collector's waits (specification, Label recycling). For a frame that reuses labels the specification shows no backlog only for sets that each hold one label, with the output queue free and the next head ready. For sets of several labels (4 clocks a label), the fold's waits for a free bank, the candidate list's pause while its input queue holds 512 or more, and long member walks it gives no bound, so such a frame can come within the collector's backlog of label overflow and then loses its records. No legal test frame reaches this; `rc_late` makes one by holding the halo gate shut. The RTL branch for a released label still on its way to the head of the free list is reached by no test. |
| A late frame reports no label counts | From the run that made it late, a frame's labels no longer follow the release rule, so the header of a frame with flag 6 reports flag 1 and the tainted, labels-given and untainted counts as zero (interface, object list header), and such a frame counts in OVERFLOW_FRAMES only with flag 2. The host cannot tell from it whether the frame also overflowed its labels. |
| The collector-hold and pair overflow tests force internal signals | No legal frame filled the pair queue: a brick wall peaked at 959 pairs, and no legal test frame makes the collector late. `rc_late`, `rc_candidates_held`, `rc_held_reuse` and `rc_held_long` hold the halo gate shut and `rc_pair_overflow` holds the merge engine off; `rc_late` stands for a collector starved while the free list runs dry at full-width rows. |
| Sweep lead at the shortest rows rests partly on assertions | The specification argues that the label-table sweeps stay ahead of allocation at every legal row period. For the accumulator records it only shows that a read-clear past the sweep answers the cleared record; that every update stays behind its bank's sweep is asserted in `accum_rmw` and held in the runs of the run record Short rows, not argued. |
| The reset-domain check has stated limits | `flow/reset_domains.py` counts destinations per module, so a split between two modules that later compare their copies is not caught; it takes any flop on an `async_reg` net as a synchronizer; registers without a reset and memory inputs are listed, not checked; SCK is declared quiet while SPI_CS_N clears the SPI slave, which rests on the host's assumed 20 ns lag from the last SCK fall (the testbench's host raises SPI_CS_N at the last SCK fall). A split cannot be shown in zero-delay simulation, so the crossings it found were mended on its listing alone (run record Reset-domain crossings). |
| The worst drain and the worst collection are calculated, not simulated | The deepest directed pair case drained 899 pairs in 72.6 us against the 358.9 us bound, and no frame collected 2,046 live labels through the sweep. The 908.5 us latency rests on the unit figures. Candidates that the collector drops after the last row are not in the latency table: at most one per label, they add up to 82.7 us at 3 clocks each, which leaves 8.8 us, and a dropped candidate whose set went on walks its members, which is bounded only by the set's size (budgets, object-list latency). |
| A frame with label overflow can lose up to 229,152 label allocations to stranded sets | A set whose last runs began with label 2047 gets no candidate and is collected by the end-of-frame sweep, so its labels are not given again in that frame. The specification bounds the loss (label recycling, stranded sets) and `rc_stranded` tests it; such a frame is already marked overflowed. |
| Classification misses | 28 distant lamps under about 1.9 px radius lose their core to the 3x3 opening, and 25 glints of radius 2.3 have halo slopes within 0.026 of the threshold, where the classes overlap by 0.050. |
| Ethernet losses that are not counted | ARP requests that a transmit or receive reset empties from the FIFO, and datagrams sent into a failed link before the next poll sees it (LINK_DOWNS counts the failure). A commit lost at a pixel reset is counted on a design argument (commits at least four pixel clocks apart), which simulation cannot show. |
| Control cases without a test | The 1 us PIPE_BUSY guard after ENABLE falls, records dropped by the list deadline, two loss events in one ctl clock and the rise of `mac_ready` when the link is usable again. Some loss counts are checked against a bound, because what was committed to the buffer is not visible at the pins. |
| A far load on a loop can stretch it again | The low pix estimates of fadcbdb (read from its routed seeds) and of b9df5ae and the unit copies of cfg (read with the placement path hook) were input capture's sequencer loop, drawn across the device by far loads; ba5ae0b and the dual-clock LUT memory were not looked at this way. The two causes found are the accept with the sequencer state (fixed in 4325b0c) and the raw window's compares on `cap_tag` (fixed in 15164dd). `flow/placement_paths.py` writes the longest estimated paths after placement and found the second cause, but it uses fixed cell delays and is not part of `make full`, so a new far load on another loop shows only in a routed seed. |
| CI takes 1,476 s against the aim of 20 minutes | The tests added at releases 1.2 and 1.3 and the reset-domain check took `.ci/run` from 1,110 s (71f59d9) to 1,291 s (9765744, 68 tests) and 1,397 s (331c085, 72 tests, measured at `nice -n 19` beside two routers, not on an idle machine). Release 1.4 adds three tests of 31 to 97 s, and `.ci/run` took 1,476 s alone at 08aa462 with 75 tests. The four lattice tests take 124 to 164 s each. Starting the slow ones first was not tried (run record CI time). |
| The order check has a wall-clock limit that load can reach | In the stopped release run of 57e5759, `raw_window` reached the runner's 900 s limit in the order check while trials held the load average at 17 to 23 on 15 cores, and `make test` failed; it takes 104 to 119 s on a machine that runs only the release. A timed-out test is a failure, so a release run needs the machine to itself (run record Release 1.1 place and route, four seeds). |
| The four-state run does not exercise MDIO | The PHY's 15 ms start-up holds management frames back, and the run ends before that, so MDC and MDIO stay idle in it. |
| The order check covers three tests | The build that evaluates processes in another order (the coverage build) runs `heartbeat`, `raw_window` and `arp_skew_1000` in CI, and all CI tests in `make full` through coverage. A race outside the paths that these exercise shows only in `make full`. |
| I/O timing rests on assumed figures | No PHY, deserializer or host part is chosen. RGMII transmit keeps 0.10 ns at the worst ends of the assumed ranges. The testbench cell models have no delay, so the RGMII skew tests check function only. |
| Resource estimates exceeded | At release 1.1 the label accumulators use 14,725 LUT4 sites against 7,600 and 60 EBR against 56, and the design 183 EBR against 150 (budgets, resources). At release 1.0 the accumulators use 13,875 LUT4 against 7,600, control 3,876 against 2,000 with 8 EBR against 6, the labeler 25 EBR against 10, the object store 13 EBR against 2, pixel conditioning 11 multipliers against 8 and halo attribution 8 against 0. The whole design uses 173 EBR against 150 and 34,509 LUT4 against 48,200 (budgets, resources). |
| The label lifecycle model is small and came with the RTL | It checks two labels and one bank, leaves out the cycle-level read-clear pipeline, and was written alongside the recycling RTL, not before it. |
| Out-of-context runs use one seed each | Each unit was placed once, control on seed 2 because the static placer never settled its block RAMs on seed 1, the others on seed 1. The labeler's spread over nine seeds was 104.62 to 115.90 MHz; at a43ad07 it reaches 108.17 MHz on seed 1 (101.18 at c76fec7), its worst path from the merge engine into the candidate list. Out of context the fold's `member_ready` is an input port, so the labeler run of 2c46f27 (109.51 MHz) did not show the path from the object list's bank queues through the collector's start that cost the full device about 10% of its pix estimate; only the placement path hook found it. The object list at a43ad07 reaches 98.20 MHz on seed 1, under its 99 MHz aim, and 102.79 MHz on seed 2 (97.35 and 105.69 at ac01b16); its worst path is a halo queue placement in logic that no change touched (run record Out-of-context timing of every unit). Control was not rerun after its small changes (health state, dropped-count capture). |

## Layout

| Folder | Contents |
| --- | --- |
| `rtl/` | the design, SystemVerilog |
| `constraints/` | pins, standards and clocks (LPF) |
| `flow/` | synthesis, pack, place and route, out-of-context runs, timing summary, floorplan and resource reports, stage runner |
| `formal/` | Murphi model of the label lifecycle and its runner |
| `model/` | bit-exact model (`lampmodel`) and testbench case writer |
| `tests/cases/` | scene generator and directed recycling and overflow scenes, built at test time |
| `tests/reference/` | two-pass labeling, reference objects and the run-level set rules |
| `tests/model/` | model tests and the classification run |
| `tests/tb/` | top-level testbench, device cell models for simulation |
| `tests/unit/` | halo attribution at both ends of its stream offset, truncation counts at their limit |
| `tests/pins/` | pin check tests |
| `tests/mutation/` | planted faults and their table |
| `runs/` | records of the runs that decided something |
| `scripts/` | pin check against the device database |

Python packages: numpy and pytest (`requirements-dev.txt`). The tools are
Yosys with read_slang, nextpnr-ecp5, ecppack, Verilator, Icarus Verilog and
ccache as installed on the build machine, and rumur for `make model`.
