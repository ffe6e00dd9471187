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
