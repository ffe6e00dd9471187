# Short rows

Rows of 4 to 960 groups at least 16 idle clocks apart are legal. Until c654955 the frame-start sweep held the candidate list, the merge engine and the collector for 2,048 clocks, which outlasts many short rows. These runs used a copy of the top-level testbench with a `+hblank` option that sets every line's idle clocks, built outside the repository and not committed. Each case is checked against the model, with LATE_FRAMES and WITHHELD_FRAMES expected zero.

| Case (idle clocks) | a76ccae | c654955 | 815ba06 |
| --- | --- | --- | --- |
| 7 groups, one 3x3 core at rows 0 to 2 (34) | late, header alone with flags 0x41 | pass | pass |
| the same (140) | pass | pass | not run |
| 4 groups, cores at rows 0 and 20 (16) | not run | stops on object_list's read-clear assertion | pass |
| 200 groups, 3x3 cores every 4 rows and columns, staggered (16) | stops on "label 1730 given ahead of the sweep" in label_collector | pass | pass |
| 12 groups, the same lattice, 200 rows (16) | not run | not run | pass |
| bloom, crowd, pairs, r11_edges, u_merge, rc_bricks, rc_capacity, rc_dense, rc_few_live, rc_overflow, rc_tournament (16) | rc_capacity, rc_dense and u_merge pass, the rest not run | pass | pass |
| overflow, 512 groups, label overflow (16) | LATE_FRAMES 2 | LATE_FRAMES 2 | LATE_FRAMES 2 |

At a76ccae the collector's own sweep yielded a clock to every labeler write and fell behind allocation in the lattice, a second fault beside the hold. c654955 lets every sweep write only in clocks that its table's writers leave free and drops the given-row sweep. With the hold gone, the collector read and cleared records while the accumulator sweep was still running, and object_list asserted that this never happens. 815ba06 makes a read-clear at or past its bank's sweep answer the cleared record, since no update can have reached that address, and asserts that instead.

The `overflow` scene is late in both frames with 528-clock rows at every commit, and on time with the testbench's default of 140 idle clocks. It is listed as a known issue.

The committed tests were then written from the specification: `short_lines_on_time` (7 groups, 34 idle clocks) and `shortest_lines` (4 groups, 16 idle clocks, six lamps from row 0 to row 58) pass at 815ba06. `short_lines_lattice` (200 groups by 64 rows, 3x3 cores every four rows and four columns, every second band two columns right, 3,192 one-label sets) fails there, unlike the scratch lattice above, whose bands are staggered by one column a group:

```
frame number 1 sends one header with flags 0041, 0011 expected
register 00a reads 00000002, expected 00000000
note: collector_late (labeler row 51, both frames)
```

A per-row debug build, not kept, showed the collector taking one-label sets in 4 clocks, 54 a row, but stalled for about 197 of the 216 clocks of every row that gives a band of labels, because its reset of a freed label's given row waits for a clock without a labeler allocation and it sends no member meanwhile. It frees about 167 sets in four rows against 200 arriving, and the backlog reached 802 candidates. The test stays in the suite of listed misses until the collector is mended. Neither a full-size frame nor a row period between 528 and 652 clocks was run with the overflow scene.

## Given-row port and 3-clock sets

At 9765744 the collector's reset of a freed label's given row shared the table's write port with the labeler's allocations and waited one entry deep behind them, and no member was sent while it waited. 2c46f27 makes the given-row table a true dual-port RAM (port A for allocations, port B for the collector's reads and resets, 2 DP16KD as before) and starts the next job in the clock that sends the last member, so a one-label set takes 3 clocks instead of 4. The lattice tests of 06c1ea2 were written from the specification against the old and the new simulator.

| Test (16 idle clocks a row) | 9765744 | 2c46f27 |
| --- | --- | --- |
| `short_lines_lattice`, 200 groups by 64 rows | fails, flags 0041, LATE_FRAMES 2 | passes, 128 s |
| `lattice_widest`, 409 groups by 64 rows, 2,043 labels live at peak | fails, flags 0043, 1,705 candidates pending at most | passes, 159 s, 817 pending at most |
| `lattice_112`, 112 groups by 120 rows | fails, collector late | passes, 131 s |
| `lattice_narrow`, 8 groups by 1,200 rows | passes | passes, 152 s |
| `overflow` scene through the `shortest_rows` sequence, run once from a script outside the repository | LATE_FRAMES 2 (above) | on time, flags 0013, LATE_FRAMES 0 |

The whole CI suite of 68 tests ran on the new RTL before the commit: 67 passed, and `a3_sets` failed because its check still required sets to reach the fold at least 4 clocks apart (`sets handed to the fold less than 4 clocks apart: [(3, 3830, 959)]`, a run of 959 sets 3 clocks apart). With the check at 3 clocks, as the specification now states, it passes. In the overflow scene's run IRQ_STATUS read 0x01e, which under the sequence's mask 0x8c8 leaves OVERFLOW_FRAME, set by the scene's label overflow, and LATE_FRAME clear. The sequence expects neither, so that run is a probe, not a test. Rows of 410 groups give label overflow in the lattice, which `lattice_widest` checks with the model.

## Sets of several labels ending together

After 2c46f27 the remaining waits of the collector were probed with frames built from the model and run through the `shortest_rows` sequence at 16 idle clocks a row on the simulator of b6dcfcd, from scripts outside the repository. Each frame was checked to have no label, pair or queue overflow and no taint. A fishbone is a row of 3-column spines 8 columns apart, each with a 3x5 blob every 6 rows on its right that takes a new label and joins through a 3x3 connector, every spine ending on one row, so every set is stamped on that row.

| Frame | Sets x labels | Collector clocks (3 + 4 (k - 1) each) | Result |
| --- | --- | --- | --- |
| fishbone, 32 groups by 70 rows, 8 blobs | 15 x 9 | 525 | on time |
| fishbone, 32 by 76, 9 blobs | 15 x 10 | 585 | on time |
| fishbone, 32 by 82, 10 blobs | 15 x 11 | 645 | late, flags 0041 in both frames |
| fishbone, 32 by 202, 30 blobs | 15 x 31 | 1,845 | late |
| fishbone, 160 by 172, 24 blobs | 79 x 25 | 7,821 | late, at labeler row 162 (stamp 146 + 16) |
| dead root and hooks ending every 6 rows, 32 by 180 and 32 by 312 | 15 x 10, 15 x 32 | walks expected | on time: the hints carry the root's label into the spine, so each hook is dropped at the root check |

The simulator's set spacing matched `3 + 4 (k - 1)` in every run. Between the gate and the release row the collector has about 10 rows, 480 clocks at 32 groups, and the late frames need more. No collector that sends one member a clock meets a burst of `L` labels once `L` exceeds about `10 (W + 16)`, so the fixed release row itself, not the collector's clock count alone, sets this limit. The 10-blob frame is the committed test `fishbone_late` (a5c9f0f), kept in the suite of listed misses. Bank waits of the fold and candidate-list backlogs were reasoned about but not simulated.

## Late rule at the allocation

a43ad07 keeps the release rule and moves the late rule to the allocation: a frame is late only when a run gets 2047 while a set due for release is still with the collector or its labels have not reached the head of the free list. A frame that never spends the counter can no longer be late. The header of a late frame now reports flag 1 and the label counts as zero, because its labels stop following the rule at that run. The tests of 08aa462 were written from the new specification text and run on the simulator of a43ad07 with the testbench of 08aa462, and against three RTL variants built outside the repository and not committed.

| Test | 7522b36 (row-start rule) | a43ad07 | `starved_due` tied to 0 | late on any free-list allocation with a set due |
| --- | --- | --- | --- | --- |
| `fishbone_late`, 15 sets of 11 labels ending together at 32 groups | fails, flags 0041, late in both frames | passes, 31 s | not run | not run |
| `rc_candidates_held`, combs of 4 labels, gate held rows 2 to 35 | fails as late | passes, every frame exact | not run | not run |
| `rc_held_long`, `held_bands`, 264 labels, gate held rows 2 to 62, sets 38 rows past release | fails as late | passes, 49 s | not run | passes, no free-list use |
| `rc_held_reuse`, `rc_starved`, gate held rows 32 to 62 while rows 41 and 51 take 1,200 free labels | fails as late | passes, 97 s | not run | fails, late, 1 datagram of 24 |
| `rc_late`, `rc_starved`, gate held rows 2 to 50 | late on row 20, fails its row check | late on row 41 as required, passes | fails, frame sent with flags 0x12, LATE_FRAMES 0 | not run |

The 7522b36 column is the three label RTL files of that commit in the current tree. With the old hold to camera row 22, `rc_late` is no longer late at a43ad07: no run needs a free label before row 41, and the counter is spent on row 21. The branch of the rule for a released label still on its way to the head of the list is reached by no test.

The lifecycle model takes the same rule at its allocation: 3,681,924 states, no error, 58 s, and every failure-mode constant still gives its counterexample.
