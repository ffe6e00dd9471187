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
| `make test` | lint, model tests, pin check, halo offset and truncation count unit tests, top-level testbench on short frames (61 tests), synthesis and nextpnr's pack step with the pin check on the packed netlist, then the planted faults beside the order check (three tests on a build that evaluates processes in another order) | CI |
| `make full` | everything of `make test`, four seeds placed and routed with no timing waiver, every clock, hold and crossing checked, bitstreams packed, the release simulations (two full-size frames, five link tests with the PHY's 15 ms start-up, coverage, netlist smoke test, four-state run), the classification run and the label lifecycle model check | release, outside CI |
| `make ooc` | each unit alone, out of context, at a third above its clock | outside CI |
| `make model` | the label lifecycle model check with rumur | outside CI |

The test command is `make test`. `build/` holds every result. A stage is redone
only when the content of its inputs changes (`flow/stage.py`), and `make full`
rebuilds every result from the committed files.

`make full` took 3,279 s in the release run of release 1.0. While the four
routers run, one core each, the release suite (both full-size frames first),
the netlist smoke test, the four-state run and the CI checks share the other
cores, and coverage, the classification and the model check take the cores
given back once the seeds and the CI checks have ended (`CORES`,
`FULL_RELEASE_JOBS`, `FULL_TB_JOBS`, `FULL_TEST_JOBS`, `FULL_COVERAGE_JOBS` in
the Makefile). This schedule has not yet run in full. A seed whose router has not converged
after 150 minutes is stopped and fails (`PNR_LIMIT` in `flow/pnr.sh`). Each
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

## Release 1.1, amber class, not closed

Release 1.1 adds the amber class: the halo sum of R squared in every lane,
bank queue, record and the fold (record bits 511:465), a classifier on 18-bit
mantissas with an amber window and a fit test, AMBER_WINDOW and
FIT_THRESHOLD, and a saturating count of truncated amber objects. It is built
and tested on short frames, but it is not closed: the Ethernet clocks miss on
every routed seed, and no release run of it has been made. Release 1.0's
figures above stand for comparison.

| Target | Figure | Result | Commit |
| --- | --- | --- | --- |
| Every clock and hold met on seed 1 and one other | seeds 1, 3 and 4 routed with no hold violation, pix 87.73, 87.47 and 87.01 MHz, but clk_tx 108.57 to 109.64 and RXC 120.37 to 134.68 MHz against 125, and two crossings over their 8.00 ns bound; seed 2 stopped after 90 minutes (run record Amber accumulators and classifier, four seeds) | missed | 476d4cd |
| Four seeds side by side within about 75 minutes | router1 1,738 to 3,850 s, seed 2 over 5,400 s | missed | 476d4cd |
| Classification, 95% of sources | 80.41% of 9,591 sources on the scored seeds 4 to 6, 85.25% without the label-capacity glints; each source's exact red fraction reaches 89.30%, the rule about the means 69.63% (run record Model classification, release 1.1) | missed | 84a087d |
| Release 1.0 scenes under the new rule | 6,245 of 9,188 (67.97%) against 9,135 at release 1.0; 2,177 whites of red fraction 0.28 to 0.40 now amber, 721 red glints now white | regressed, every miss listed in the run record | 84a087d |
| Accumulators and classifier grow by at most a tenth | 18,012 to 18,504 LUT4 sites, +2.7% (`flow/unit_resources.py` against `flow/resources_release_1_0.json`); classifier alone 192 to 452, 3 to 13 multipliers | met | 476d4cd |
| EBR and multipliers | 179 of 208 EBR (173 at release 1.0: 4 more halo RAMs, 2 more in the object store), 51 of 156 multipliers (37) | reported | 476d4cd |
| Every changed unit a third above its clock out of context | object list 105.73 MHz, one accumulator bank 118.15, halo attribution 152.86, labeler 100.14, input capture 136.67, control 113.47 (ctl) and 119.42 (sck), each run on its own branch before the merge | met, not rerun on the merged commit | 476d4cd |
| Same pins | no LOCATE or IO_TYPE line of the LPF changed since 00055ad | met | ff548fa |
| CI tests | `.ci/run` in a fresh clone of aefebfc with an empty HOME: 61 of 61 testbench tests, 201 model tests, 12 pin tests, order check, all four planted faults caught, in 931 s; it failed only because the halo offset unit test did not build without `rtl/select_copy.sv`, fixed in the next commit and passing there when run alone | met after the fix, CI not rerun | aefebfc |
| Label lifecycle model check | 3,444,846 states with no error in 53 s, every failure mode shows its counterexample, rumur installed by the target | met, on a branch of 69c30c6 before the merge | 7906d68 |

## Status

Figures come from the commits named. 00055ad is the release commit; the
out-of-context figures come from 430100b, whose RTL is that of the release.

| Unit or deliverable | State | Figures | Commit |
| --- | --- | --- | --- |
| Pin and bank plan, LPF, pin check | met | 79 ports, every one with a pin and standard, banks 3, 4, 6, 7; checked on the packed netlist too | d5b2437, 00055ad |
| Input capture | met | 134.44 MHz out of context against 99 MHz | 430100b |
| Pixel conditioning, 4 lanes | met | 130.77 MHz | 430100b |
| Red-plane reconstruction, 4 lanes | met | 157.90 MHz | 430100b |
| Core mask and opening, 4 lanes | met | 143.88 MHz | 430100b |
| Four-wide labeler with merge engine, collector and candidate list | met | 101.99 MHz; union by rank, drain of a full pair queue at most 358.9 us; one pending candidate per label, so the candidate list cannot fill | 430100b, c52c1c1 |
| Halo ring attribution | met | 159.54 MHz; pairing at stream offsets 0, 17 and 511 equal to the model | 430100b |
| Banked label accumulators | met | one bank 111.20 MHz | 430100b |
| Collector fold, classifier, object store and list builder (with the banks) | met | 100.96 MHz against 99 MHz, the tightest unit | 430100b |
| Ethernet MAC, UDP framer, ARP, link poll | met | eth_tx 191.57, eth_rx 184.98 MHz against 166 MHz | 430100b |
| Control, SPI, health, loss of lock, MDIO, PHY reset, raw window | met | ctl 112.37 MHz against 67, sck 116.63 MHz against 33 | 430100b |
| Full-size place and route, four seeds | met | release run: all four seeds meet every clock with no hold violation and every crossing bounded, pix 88.46, 82.90, 84.93 and 83.31 MHz, router1 556 to 683 s, packed (run record Release place and route, four seeds) | 00055ad |
| Label recycling in the bit-exact model and the two-pass reference | met | 135 model tests pass, including the review findings L1 to L7 and L9 (L8 is a property of the RTL queue, tested in the testbench) | 00055ad |
| Label lifecycle model check | met | 3,444,846 states with no error in 68 s on one thread, and each of the six failure-mode constants shows its counterexample | c52c1c1 |
| Top-level testbench on short frames | met | 54 of 54 pass in the release run | 00055ad |
| Order check | met | three tests pass on the build that evaluates processes in another order; all 54 pass there in the coverage run | 00055ad |
| Link poll, PHY reset and host MDIO at the PHY's 15 ms start-up | met | `poll_link_up`, `poll_link_down`, `poll_link_100`, `phy_reset` and `mdio_host` pass in the release run | 00055ad |
| Full-size frames in Verilator | met | crowd and label-capacity frames at 3840x2160 equal to the model and the two-pass reference, list 389.3 and 389.4 us after the last active line | 00055ad |
| Line coverage | met | 95.0% of 3,418 lines against 90%, over 54 passing runs | 00055ad |
| Four-state run (Icarus) | met | no unknown control output in 170,195 samples | 00055ad |
| Netlist smoke test | met | passes on the synthesized netlist, list 50.5 us after the last line | 00055ad |
| Halo attribution at both ends of its stream offset | met | offsets 0, 17 and 511 equal to the model, -1 and 512 differ | 00055ad |
| Classification on synthetic scenes | met | 99.42% of 9,188 sources against 95% (run record Release simulations) | 00055ad |
| Planted faults | met | all four caught in the release run, each decided within its limit | 00055ad |
| Object-list latency | met | 908.5 us worst case calculated, against 1.0 ms; 389.4 us measured at full size | 68aae2e, 00055ad |
| Loss of lock | met | camera invalid 47 ns after LOCK falls, 10.06 us after the pixel clock stops, in simulation, against two frame times; `lock_loss` passes in the release run | d5b2437, 00055ad |
| Out-of-context timing of every unit | met | every unit a third above its clock (run record Out-of-context timing of every unit) | 430100b |
| Floorplan | met | `doc/floorplan.rst`; every block RAM bound to a site by `flow/ebr_floorplan.py` | 39ec61f |
| Interface budgets with sources | met | every assumed figure names its source, margins at both ends of each range; RGMII transmit 0.10 ns, receive 0.58 ns at the worst ends | c2f40cd |
| CI time | met | `.ci/run` 1,001 s (16.7 minutes) alone on an idle machine in a fresh clone with an empty HOME, against 20 minutes (run record CI time) | fa156ab |
| Amber class (release 1.1) | built, not closed | halo sum of R squared, classifier with amber window and fit test, new registers, amber truncation count; Ethernet clocks missed on the routed seeds, no release run | 476d4cd, ff548fa |

## Known issues

Missed targets, failing tests, unbuilt parts and weaknesses found along the
way, each with its reason.

| Issue | Reason |
| --- | --- |
| Routing depends on the reset nets, the floorplan and the seed | Without the global reset nets and the block RAM floorplan, two of four seeds did not converge in 90 minutes (runs/pnr-select-copies-trial.md, runs/pnr-ebr-floorplan-trial.md). The release run routed all four seeds, router1 taking 556 to 683 s. A larger design or another nextpnr version may need the floorplan widened. |
| Recovery and removal of the reset release are not analysed | nextpnr times the path from each reset flip-flop through its DCCA to the LSR pins with the slice's setup and hold, and `flow/timing_summary.py --resets` prints the worst per seed (rst_pix 7.42 ns against 13.47 ns and rst_ctl 8.39 ns against 20.00 ns on seed 3 of 476d4cd). No recovery or removal figure from the data sheet is checked. |
| Ethernet clocks missed with the amber accumulators | The object list fills the middle of the device, and the placer drew the MAC, framer and control 80 to 90 tiles from the RGMII pins: clk_tx 108.57 to 109.64 MHz and RXC 120.37 to 134.68 MHz against 125 on seeds 1, 3 and 4 of 476d4cd, with the clk_ctl to RXC and clk_tx to clk_ctl crossings up to 9.29 ns against 8.00 ns. A placement region for the Ethernet stalled the static placer; a wider region, the HeAP placer and fewer flip-flops in the halo queues and the classifier's object delay are untried. |
| Routing takes 3 to 6 times as long with the amber accumulators | router1 1,738 to 3,850 s on the routed seeds of 476d4cd against 556 to 683 s at release 1.0, and seed 2 was stopped at 90 minutes. Synthesis has 5,300 more flip-flops, mostly the per-lane heads of the halo queues and the five-stage object delay beside the classifier. |
| Amber classification bar missed | With the assumed RCCC sensor the red fractions of the source kinds overlap in their spectra: amber LEDs of 587 to 597 nm span 0.25 to 0.57, across cool and 4000 K white LEDs, low-pressure sodium and halogen, and a filament behind an amber lens (0.79 to 0.87) sits with red. Three attempts: through the origin 80.41%, about the means 69.63%, and each source's exact red fraction 89.30%, all against 95%. The window holds only for the assumed red edge. |
| Release 1.0 scenes regress under the amber rule | 67.97% against 99.42%. Release 1.0's whites had hand-picked red fractions of 0.28 to 0.40, which the spectral derivation places in the amber window, and the red threshold rose from 0.602 to 0.707 to keep halogen white, which loses 721 red glints. |
| The scene mix was committed with the thresholds | The scene kinds and their shares were in the generator before the first tuning run but were committed in the same commit as the thresholds (84a087d). After the first tuning run the lit-road light under each hard-scene taillight was moved, and the rerun gave the same thresholds. The shares exercise each overlap; they are not taken from fleet statistics. |
| An amber window from 0 accepts a halo with no red | With AMBER_LOW at 0, a halo whose R is 0 everywhere has a fit test of 0 >= 0 and is classed amber. The reset value is 107. |
| The collector-late, held-candidate and pair overflow tests force internal signals | No legal frame made the collector late or filled the pair queue: a brick wall peaked at 959 pairs. `rc_late` and `rc_candidates_held` hold the halo gate shut and `rc_pair_overflow` holds the merge engine off. |
| The worst drain and the worst collection are calculated, not simulated | The deepest directed pair case drained 899 pairs in 72.6 us against the 358.9 us bound, and no frame collected 2,046 live labels through the sweep. The 908.5 us latency rests on the unit figures. |
| A frame with label overflow can lose up to 229,152 label allocations to stranded sets | A set whose last runs began with label 2047 gets no candidate and is collected by the end-of-frame sweep, so its labels are not given again in that frame. The specification bounds the loss (label recycling, stranded sets) and `rc_stranded` tests it; such a frame is already marked overflowed. |
| Classification misses | 28 distant lamps under about 1.9 px radius lose their core to the 3x3 opening, and 25 glints of radius 2.3 have halo slopes within 0.026 of the threshold, where the classes overlap by 0.050. |
| Ethernet losses that are not counted | ARP requests that a transmit or receive reset empties from the FIFO, and datagrams sent into a failed link before the next poll sees it (LINK_DOWNS counts the failure). A commit lost at a pixel reset is counted on a design argument (commits at least four pixel clocks apart), which simulation cannot show. |
| Control cases without a test | The 1 us PIPE_BUSY guard after ENABLE falls, records dropped by the list deadline, two loss events in one ctl clock and the rise of `mac_ready` when the link is usable again. Some loss counts are checked against a bound, because what was committed to the buffer is not visible at the pins. |
| The four-state run does not exercise MDIO | The PHY's 15 ms start-up holds management frames back, and the run ends before that, so MDC and MDIO stay idle in it. |
| The order check covers three tests | The build that evaluates processes in another order (the coverage build) runs `heartbeat`, `raw_window` and `arp_skew_1000` in CI, and all CI tests in `make full` through coverage. A race outside the paths that these exercise shows only in `make full`. |
| I/O timing rests on assumed figures | No PHY, deserializer or host part is chosen. RGMII transmit keeps 0.10 ns at the worst ends of the assumed ranges. The testbench cell models have no delay, so the RGMII skew tests check function only. |
| Resource estimates exceeded | At release 1.0 the accumulators use 13,875 LUT4 against 7,600, control 3,876 against 2,000 with 8 EBR against 6, the labeler 25 EBR against 10, the object store 13 EBR against 2, pixel conditioning 11 multipliers against 8 and halo attribution 8 against 0. The whole design uses 173 EBR against 150 and 34,509 LUT4 against 48,200 (budgets, resources). |
| The labeler keeps 1% out of context | It reaches 100.14 MHz against 99 MHz at 7906d68, after the frame-start copies took it to 97.02 and the candidate list's bypass compares were moved off the collector's pop. |
| The label lifecycle model is small and came with the RTL | It checks two labels and one bank, leaves out the cycle-level read-clear pipeline, and was written alongside the recycling RTL, not before it. |
| Out-of-context runs used seed 1 only | Each unit was placed once. |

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
