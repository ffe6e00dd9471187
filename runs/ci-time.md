# CI time

`.ci/run` in a fresh clone with an empty HOME, alone on an idle machine of the project's usual kind (15 cores), with an empty build folder and an empty compiler cache. Time from the start of `.ci/run` to its exit, as it prints it.

| Commit | `.ci/run` | Testbench suite | Coverage build for the order check | Result |
| --- | --- | --- | --- | --- |
| 00055ad (release 1.0) | 1,236 s | 10.7 minutes, the last 4 with only `loss_commit_reset` (321 s) running | 4.4 minutes, after the suite | over the 20-minute aim by 36 s |
| fa156ab | 1,001 s | 8.5 minutes | built beside the suite's simulator | inside the aim |
| 77054a5 (the RTL of 2bddf70) | 1,058 s | not timed apart from the whole | built beside the suite's simulator | inside the aim |
| 71f59d9 (the build inputs of e1bf7bb, release 1.1) | 1,110 s | not timed apart from the whole | built beside the suite's simulator | inside the aim |

Both runs passed every check: 54 testbench tests, 135 model tests, the pin check and its 12 tests, the halo offset test, synthesis and pack, the order check's three tests, and all four planted faults caught.

At 00055ad the runner started the tests in list order, because every CI test has the same simulated time limit, so the longest one, near the end of the list, started last, and the coverage build of the order check started only after the suite. fa156ab starts the nine tests that took 150 s or more first (`expect_s` in `tests/tb/run_tests.py`) and builds the coverage simulator on four cores in the first part of `make test`. Building the two simulators side by side took the first one from 3.2 to 5.6 minutes, which the shorter suite more than repays. The RTL, testbench and flow are otherwise the same as at 00055ad.

```
00055ad  make test: exit 0 after 1236 s
fa156ab  make test: exit 0 after 1001 s
77054a5  make test: exit 0 after 1058 s
71f59d9  make test: exit 0 after 1110 s
```

The run of 71f59d9 passed 61 testbench tests with the status word checker in each, 201 model tests, the pin check and its 12 tests, the halo offset and truncation count tests, synthesis and pack, the order check's three tests and all four planted faults. 71f59d9 differs from e1bf7bb only in documents and run records.

At 77054a5 the run passed 61 testbench tests, 201 model tests, the pin check and its 12 tests, the halo offset and truncation count tests, synthesis and pack, the order check's three tests, and all four planted faults caught.

## 9765744, after the pin-level mends

`.ci/run` in a fresh clone of 9765744 with an empty HOME, on the idle machine after the release run, passed every check and missed the aim of twenty minutes:

```
9765744  make test: exit 0 after 1291 s
```

It ran 68 testbench tests (seven more than at 71f59d9: `objects_first`, `short_lines_on_time`, `shortest_lines`, `valid_rise_next_frame`, `valid_needs_complete_frame`, `flag5_across_pix_reset`, `raw_arm_after_pix_reset`), the reset-domain check and its 18 tests, 201 model tests, the pin check and its 12 tests, the halo offset and truncation count tests, synthesis and pack, the order check's three tests and all four planted faults. The slowest tests were `loss_commit_reset` (433 s), `rc_fold_reset_pix` (350 s), `rc_fold_lock_loss` (344 s) and `rc_late` (342 s). The new tests took 30 to 125 s each and carry the default start order (`expect_s`), so `objects_first` was not started early. Reordering them and checking the planted-fault limits were not tried.


## 331c085, after the collector mend

`.ci/run` in a fresh clone of 331c085 with an empty HOME, at `nice -n 19` while two routers of the release run of 71d427a were still running, passed every check and missed the aim of twenty minutes:

```
331c085  make test: exit 0 after 1397 s
```

It ran 72 testbench tests (four more than at 9765744: `short_lines_lattice`, `lattice_widest`, `lattice_112`, `lattice_narrow`, 124 to 164 s each), the reset-domain check and its 18 tests, 201 model tests, the pin check and its 12 tests, the halo offset and truncation count tests, synthesis and pack, the order check's three tests and all four planted faults. The slowest tests were `loss_commit_reset` (443 s), `rc_late`, `rc_fold_lock_loss` and `rc_fold_reset_pix` (357 to 358 s). The routers held two of the 15 cores throughout, so the figure is not one of an idle machine; an earlier attempt at normal priority beside three routers was stopped after 18 minutes because it slowed them. 331c085 differs from 71d427a, the release commit, only in the Makefile's release parts and documents.

## 08aa462, with the late-rule tests

`.ci/run` in a fresh clone of 08aa462 with an empty HOME, alone on the machine after the release 1.4 layout had finished, passed every check in 24 minutes 36 s (`real 24m36.403s`), missing the aim of twenty minutes.

It ran 75 testbench tests (three more than at 331c085: `fishbone_late`, `rc_held_reuse` and `rc_held_long`), the reset-domain check and its 18 tests, 201 model tests, the pin check and its 12 tests, the halo offset and truncation count tests, synthesis and pack, the order check's three tests and all four planted faults. The slowest tests were `loss_commit_reset` (493 s), `rc_fold_reset_pix` (384 s), `rc_late` (380 s, its hold now 48 rows) and `rc_fold_lock_loss` (374 s). This is the first idle-machine figure since 9765744 (1,291 s with 68 tests). Starting the slow tests first and shortening `rc_late` were not tried.
