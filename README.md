# fritillary-adb

Production image of the adaptive-driving-beam camera board: a lamp detector on
an LFE5U-85F-7BG554 that finds oncoming headlights and leading taillights in
RCCC RAW12 video (3840x2160 at 30 fps, four pixels per clock at 74.25 MHz) and
sends up to 512 object records per frame over gigabit Ethernet, controlled by
the vehicle microcontroller over SPI.

The pixel path conditions the four lanes, reconstructs the red plane, masks and
opens the saturated cores, labels them in one pass with a merge engine behind
it, gives the halo within three pixels of a core to that core, and accumulates
per label in four banks. At the end of each frame the labels are folded into
their roots, classified red or white and sent as UDP datagrams, priority band
first.

## Documents

| Document | Contents |
| --- | --- |
| `doc/specification.rst` | processing rules, widths, bounds, end-of-frame schedule, resets, loss of lock |
| `doc/interface.rst` | ports, SPI frame, register map, datagram and record layouts, where requests meet |
| `doc/pin_bank_plan.rst` | banks, VCCIO, every pin |
| `doc/clock_reset_plan.rst` | clocks, PLL, crossings, resets |
| `doc/budgets.rst` | I/O timing, object-list latency, loss-of-lock arithmetic, resources |
| `doc/design_review.rst` | faults found in the plan and the design, with their tests |
| `doc/rtl_structure.rst` | module boundaries |
| `doc/units/*.rst` | one reference page per unit, the model, the testbench |

## Running

| Command | What it runs | Where |
| --- | --- | --- |
| `bash .ci/run` | installs what it needs, then `make test` | CI |
| `make test` | lint, model tests, pin check, top-level testbench on short frames, synthesis, a place and route with timing allowed to fail, and a pack | CI |
| `make full` | four seeds placed and routed with no timing waiver, every clock, hold and crossing checked, bitstreams packed, the full-size frame, coverage, netlist smoke test, four-state run and the classification run | release, outside CI |
| `make ooc` | each unit alone, out of context, at a third above its clock | outside CI |

The test command is `make test`. `build/` holds every result. A stage is redone
only when the content of its inputs changes (`flow/stage.py`), and `make full`
rebuilds every result from the committed files.

## Status

Figures come from the commits named. The RTL that synthesis reads is the same
from 96b5dae to the current head.

| Unit or deliverable | State | Figures | Commit |
| --- | --- | --- | --- |
| Pin and bank plan, LPF, pin check | met | 79 ports, every one with a pin and standard, banks 3, 4, 6, 7 | d5b2437 |
| Input capture | met | 132.4 MHz out of context against 99 MHz | 33910cf |
| Pixel conditioning, 4 lanes | met | 130.8 MHz | 33910cf |
| Red-plane reconstruction, 4 lanes | met | 157.9 MHz | 33910cf |
| Core mask and opening, 4 lanes | met | 143.9 MHz | 33910cf |
| Four-wide labeler with merge engine | met | 130.7 MHz | 33910cf |
| Halo ring attribution | met | 154.8 MHz | 33910cf |
| Banked label accumulators | met | one bank 113.3 MHz | 33910cf |
| Classifier and object-list builder (with the banks) | met | 101.3 MHz against 99 MHz, the tightest unit | 33910cf |
| Ethernet MAC, UDP framer, ARP | met | eth_tx 171.5, eth_rx 190.0 MHz against 166 MHz | 33910cf |
| Control, SPI, health, loss of lock, MDIO, raw window | met | ctl 118.0 MHz against 67, sck 131.9 MHz against 33 | 33910cf |
| Full-size place and route, four seeds | met | every clock met on all four seeds, no hold violation, every crossing bounded, all four packed (run record Release place and route, four seeds) | 96b5dae |
| Bit-exact model and two-pass reference | met | 89 model tests pass | 8df6bcb |
| Top-level testbench on short frames | met | 29 of 29 pass in 4 min 44 s | 8df6bcb |
| Full-size frame in Verilator | met | matches the model and the reference, list 417.5 us after the last active line, 1,726 s of simulation | 8df6bcb |
| Line coverage | met | 97.0% of 2,713 lines against 90% | 8df6bcb |
| Four-state run (Icarus) | met | no unknown control output in 170,195 samples | 8df6bcb |
| Netlist smoke test | met | passes after a fix to the block RAM simulation model (run record Release simulations) | 15ed617 |
| Classification on synthetic scenes | open | 91.17% of 9,188 sources against 95%, see known issues | 8df6bcb |
| Planted faults | met | every fault in `tests/mutation/faults.tsv` is caught | 15ed617 |
| Object-list latency | met | 417.5 us simulated at full size, 536.4 us worst case calculated, against 1.0 ms | 8df6bcb |
| Loss of lock | met | camera invalid 47 ns after LOCK falls, 10.06 us after the pixel clock stops, in simulation, against two frame times | d5b2437 |
| CI time | open | 37.7 minutes for `.ci/run` in a fresh clone with an empty HOME, exit 0, see known issues | 429e434 |
| Amber release | not built | the record layout holds the amber moment in bits 511:465 | 6b660c4 |

## Known issues

Missed targets, failing tests, unbuilt parts and weaknesses found along the
way, each with its reason.

| Issue | Reason |
| --- | --- |
| Classification bar missed: 8,377 of 9,188 sources (91.17%) against 95% over 21 full-size scenes (run record Model classification on full-size scenes) | 762 misses are glints of the three label-capacity scenes past label 2,046, which get no label by design and are flagged. 21 are small glints with steep glare whose halo slopes cross the threshold (highest white 0.626, lowest red 0.576 against 0.602). 28 are distant lamps under about 1.9 px radius whose core the 3x3 opening removes. Without the label-capacity scenes the figure is 98.78%. |
| CI takes 37.7 minutes against the 20-minute aim | CI must place, route and pack the whole design, and routing alone takes about 25 minutes with router1 (router2 stalled on congestion in the first full run). The testbench, the four planted faults and the place and route already run side by side. An earlier run at 8df6bcb that shared the machine with a second CI run took 57.5 minutes. |
| Tainted count can differ from the two-pass reference | The labeler knows a run above by its first pixel's label, so an object cut by an overflow run can remain several tainted sets, each counted in header bytes 14-15, while the reference counts components. No test scene does this; a frame that did would fail the reference check. |
| Cases without a test | A queue overflow in the RTL, a full pair-queue drain, a column-table write while a frame is in flight, and the two ends of the 0 to 511 clock offset between the label and R/C streams have no test (design review D3, D6, D7, D8). |
| I/O timing rests on assumed figures | RGMII margins are 0.10 ns (transmit) and 0.13 ns (receive) on assumed PHY and device figures, and the camera input and MISO budgets are assumed too. The testbench cell models have no delay, so the RGMII skew tests check function only. |
| Link status needs the PHY's in-band status | Without it the link never reads up and nothing is sent. An MDIO-based override is not built. |
| Silent losses in the Ethernet path | A datagram committed in the last two pixel clocks before a pixel reset, raw windows dropped by a reset or link loss, and ARP requests beyond four waiting are not counted. |
| Resource estimates exceeded | The label accumulators use 12,727 LUT4 against 7,600, control 2,999 against 2,000, pixel conditioning 11 multipliers against 8 and halo attribution 8 against 0. The whole design uses 30,003 logic cells against the 48,200 estimated. |
| Amber release not built | Its record layout is fixed. The budgets estimate about 1,600 more LUTs, at the limit of a tenth of the accumulators and classifier. |
| Pair queue drain has no hard bound | 96.6 us assumes every pair label at most one level below its root; long chains cost two clocks a level. The 1.0 ms budget leaves room for about 16 more levels a pair on average. |
| Release runs not repeated from a clean checkout | The four seeds, the full-size frame, coverage and the other release simulations ran in the working tree. The CI place and route in a fresh clone at 8df6bcb reproduced seed 1's figures exactly (pix 93.27 MHz), but `make full` as a whole has not been run from a clean checkout. |
| Smaller gaps | PHY_RST_N is as long as the ctl reset, not stretched. RAW_WIDTH times RAW_HEIGHT above 2,048 groups is not refused by the register file. The out-of-context runs used seed 1 only. |

## Layout

| Folder | Contents |
| --- | --- |
| `rtl/` | the design, SystemVerilog |
| `constraints/` | pins, standards and clocks (LPF) |
| `flow/` | synthesis, place and route, out-of-context runs, timing summary, stage runner |
| `model/` | bit-exact model (`lampmodel`) and testbench case writer |
| `tests/cases/` | scene generator, scenes are built at test time from seeds |
| `tests/reference/` | two-pass labeling and reference objects |
| `tests/model/` | model tests and the classification run |
| `tests/tb/` | top-level testbench, device cell models for simulation |
| `tests/pins/` | pin check tests |
| `tests/mutation/` | planted faults and their table |
| `runs/` | records of the runs that decided something |
| `scripts/` | pin check against the device database |

Python packages: numpy and pytest (`requirements-dev.txt`). The tools are
Yosys with read_slang, nextpnr-ecp5, ecppack, Verilator and Icarus Verilog as
installed on the build machine.
