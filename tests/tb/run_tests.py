import argparse
import concurrent.futures
import json
import pathlib
import subprocess
import sys
import threading
import time
import zlib
from dataclasses import dataclass, field

from check import check_run


@dataclass
class Test:
    name: str
    sequence: str
    case: str = None
    plusargs: list = field(default_factory=list)
    timeout_us: float = 20000.0
    wall_s: float = 900.0
    forwarding: bool = False
    set_rate: bool = False
    status_period_us: float = None
    # wall seconds of the slow tests in the CI run of 00055ad on 13 jobs, of
    # the amber tests in a run of the whole suite on 4 jobs, of the lattice
    # tests run alone on 4 jobs and of the collector hold tests run alone on
    # 3 jobs, so that the slow ones start first; it orders the run and limits
    # nothing
    expect_s: float = 100.0


CI = [
    Test("pairs", "frames", "pairs"),
    Test("bloom", "frames", "bloom"),
    Test("u_merge", "frames", "u_merge"),
    Test("distant", "frames", "distant"),
    Test("traffic_regs", "frames", "traffic_regs"),
    Test("crowd", "frames", "crowd"),
    Test("r6_band", "frames", "r6_band"),
    Test("overflow", "frames", "overflow", expect_s=163.0),
    Test("r1_halo", "frames", "r1_halo"),
    Test("r2_bloom_u", "frames", "r2_bloom_u"),
    Test("r11_edges", "frames", "r11_edges"),
    Test("r12_lanes", "frames", "r12_lanes", forwarding=True),
    Test("stalls", "stalls", "multi"),
    Test("geometry", "geometry", "geometry"),
    Test("fv_early", "fv_early", "multi"),
    Test("lock_loss", "lock_loss", "multi", status_period_us=100.0),
    Test("heartbeat", "heartbeat", "multi"),
    Test("frame_timeout", "frame_timeout", "multi", status_period_us=150.0),
    Test("lock_during_datagram", "lock_during_datagram", "multi"),
    Test("reset_pix", "reset_pix", "multi"),
    Test("reset_tx", "reset_tx", "multi"),
    Test("link_down", "link_down", "multi"),
    Test("reset_rx", "reset_rx", "multi"),
    Test("reset_ctl", "reset_ctl", "multi"),
    Test("spi", "spi"),
    Test("arp_skew_1000", "arp", "multi", ["+rx_skew_ps=1000"]),
    Test("arp_skew_2600", "arp", "multi", ["+rx_skew_ps=2600"]),
    Test("status_irq", "status_irq", "multi"),
    Test("raw_window", "raw_window", "multi"),
    Test("valid_rise_next_frame", "valid_rise_next_frame", "valid_rise"),
    Test("valid_needs_complete_frame", "valid_needs_complete_frame", "valid_geometry"),
]

# label recycling
CI_LABELS = [
    Test("rc_capacity", "frames", "rc_capacity"),
    Test("rc_right_edge", "frames", "rc_right_edge"),
    Test("rc_boundary", "frames", "rc_boundary", expect_s=166.0),
    Test("rc_overflow", "frames", "rc_overflow"),
    Test("rc_reuse", "frames", "rc_reuse"),
    Test("rc_few_live", "frames", "rc_few_live"),
    Test("rc_dense", "frames", "rc_dense"),
    Test("rc_late", "collector_late", "rc_starved", expect_s=259.0),
    Test("rc_candidates_held", "candidates_held", "rc_combs", expect_s=182.0),
    # label rows 27 to 57 of rc_starved: the 1,920 labels of stamps 4 and 14
    # are on the free list for rows 41 and 51 while the 126 sets of stamp 24
    # pass their release row. held_bands is held from label row 0 to 57.
    Test("rc_held_reuse", "collector_held", "rc_starved",
         ["+hold_row=32", "+hold_rows=30", "+overdue_rows=12", "+reuse=1"], expect_s=96.0),
    Test("rc_held_long", "collector_held", "held_bands",
         ["+hold_row=2", "+hold_rows=60", "+overdue_rows=30", "+reuse=0"], expect_s=42.0),
    Test("rc_fold_reset_pix", "fold_reset_pix", "rc_rake", expect_s=257.0),
    Test("rc_fold_lock_loss", "fold_lock_loss", "rc_rake", status_period_us=100.0, expect_s=257.0),
    Test("rc_pairs", "pair_depth", "rc_tournament", expect_s=156.0),
    Test("rc_pair_overflow", "pair_overflow", "rc_bricks"),
    Test("rc_queue_overflow", "queue_overflow", "rc_bank_flood"),
    Test("rc_comb_rows", "candidate_bound", "rc_comb_rows"),
    Test("rc_staircases", "candidate_bound", "rc_staircases"),
    Test("rc_bursts", "candidate_bound", "rc_bursts"),
    Test("rc_stranded", "stranded", "rc_stranded",
         ["+stranded_sets=2", "+stranded_members=2046", "+control_labels=2146"], expect_s=150.0),
    Test("short_lines_on_time", "short_lines", "short_lines"),
    Test("shortest_lines", "shortest_rows", "shortest_lines", ["+list_flags=0001"]),
    Test("short_lines_lattice", "shortest_rows", "short_lattice", ["+list_flags=0011"], expect_s=128.0),
    Test("lattice_widest", "shortest_rows", "lattice_widest", ["+list_flags=0011"], expect_s=159.0),
    Test("lattice_narrow", "shortest_rows", "lattice_narrow", ["+list_flags=0011"], expect_s=152.0),
    Test("lattice_112", "shortest_rows", "lattice_112", ["+list_flags=0011"], expect_s=131.0),
    Test("fishbone_late", "shortest_rows", "fishbone", ["+list_flags=0001"], expect_s=40.0),
]

# link, losses and control; the polled link tests spend their first 15.2 ms
# in the PHY reset, the PHY ready time and the first poll
CI_LINK = [
    Test("loss_pix_reset", "loss_pix_reset", "multi"),
    Test("loss_commit_reset", "loss_commit_reset", "multi", expect_s=321.0),
    Test("loss_tx_reset", "loss_tx_reset", "multi"),
    Test("loss_arp", "loss_arp", "multi"),
    Test("loss_raw", "loss_raw", "multi"),
    Test("raw_refuse", "raw_refuse", "multi"),
    Test("coltab_busy", "coltab_busy", "multi"),
    Test("objects_first", "objects_first", "objects_first"),
    Test("flag5_across_pix_reset", "flag5_across_pix_reset", "flag5"),
    Test("raw_arm_after_pix_reset", "raw_arm_after_pix_reset", "raw_rearm"),
]

# amber class
CI_AMBER = [
    Test("amber_kinds", "frames", "amber_kinds", expect_s=16.0),
    Test("amber_fit_steps", "fit_steps", "amber_window", expect_s=30.0),
    Test("a2_halos", "frames", "a2_halos", expect_s=13.0),
    Test("a2_zero", "frames", "a2_zero", expect_s=12.0),
    Test("a3_sets", "candidate_bound", "a3_sets", set_rate=True, expect_s=44.0),
    Test("signals", "frames", "signals", expect_s=35.0),
    Test("sodium", "frames", "sodium", expect_s=59.0),
]

CI += CI_LABELS + CI_LINK + CI_AMBER

RELEASE = [
    Test("poll_link_up", "poll_link_up", "multi", timeout_us=32000.0, wall_s=5400.0),
    Test("poll_link_down", "poll_link_down", "multi", timeout_us=26000.0, wall_s=5400.0),
    Test("poll_link_100", "poll_link_100", "multi", timeout_us=30000.0, wall_s=5400.0),
    Test("phy_reset", "phy_reset", timeout_us=36000.0, wall_s=5400.0),
    Test("mdio_host", "mdio_host", "multi", timeout_us=22000.0, wall_s=5400.0),
    Test("full_frame", "full_frame", "full", timeout_us=45000.0, wall_s=14400.0),
    Test("full_capacity", "full_frame", "full_capacity", timeout_us=45000.0, wall_s=14400.0),
]

SMOKE = [
    Test("netlist_smoke", "smoke", "multi", timeout_us=2000.0, wall_s=7200.0),
]

SUITES = {"ci": CI, "release": RELEASE, "smoke": SMOKE}


# simulators in flight
class Runner:
    def __init__(self):
        self.lock = threading.Lock()
        self.processes = set()
        self.stopping = None

    def start(self, command, log, cwd):
        with self.lock:
            if self.stopping:
                return None
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd)
            self.processes.add(process)
            return process

    def finish(self, process):
        with self.lock:
            self.processes.discard(process)

    def stop(self, reason):
        with self.lock:
            self.stopping = self.stopping or reason
            for process in self.processes:
                process.kill()


def run_one(test, sim, cases, out_root, coverage, runner):
    out = out_root / test.name
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("events.txt", "datagrams.txt", "sim.log", "coverage.dat", "result.json"):
        (out / stale).unlink(missing_ok=True)
    seed = zlib.crc32(test.name.encode()) % 100000 + 1
    command = [str(sim), f"+test={test.sequence}", f"+out={out}", f"+seed={seed}",
               f"+cam_seed={seed}", f"+rx_seed={seed + 3}", f"+timeout_us={test.timeout_us}"]
    case_dir = None
    if test.case:
        case_dir = cases / test.case
        try:
            info = json.loads((case_dir / "case.json").read_text())
        except (OSError, ValueError) as error:
            return test, [f"case {test.case} cannot be read: {error}"], {}, 0.0
        command += [f"+case={case_dir}", f"+width={info['width']}", f"+height={info['height']}",
                    f"+frames={info['frames']}"]
    command += test.plusargs
    if coverage:
        command.append(f"+verilator+coverage+file+{out / 'coverage.dat'}")

    started = time.monotonic()
    log = out / "sim.log"
    try:
        with open(log, "w") as handle:
            process = runner.start(command, handle, out)
            if process is None:
                return test, None, {}, 0.0
            try:
                code = process.wait(timeout=test.wall_s)
            except subprocess.TimeoutExpired:
                process.kill()
                process.wait()
                return test, [f"wall-clock time-out after {test.wall_s:.0f} s"], {}, time.monotonic() - started
            finally:
                runner.finish(process)
    except OSError as error:
        return test, [f"simulator cannot run: {error}"], {}, time.monotonic() - started
    elapsed = time.monotonic() - started
    if runner.stopping:
        return test, None, {}, elapsed

    try:
        problems, info = check_run(out, case_dir, log, forwarding=test.forwarding,
                                   status_period_us=test.status_period_us, set_rate=test.set_rate)
    except Exception as error:  # a crash of the check is a failure of the test
        problems, info = [f"check crashed: {type(error).__name__}: {error}"], {}
    if code != 0:
        problems.insert(0, f"simulator exit code {code}")
    (out / "result.json").write_text(json.dumps({"problems": problems, "info": info,
                                                 "wall_s": elapsed}, indent=2) + "\n")
    return test, problems, info, elapsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, type=pathlib.Path)
    parser.add_argument("--cases", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--suite", default="ci", choices=sorted(SUITES))
    parser.add_argument("--only", nargs="*", help="test names")
    parser.add_argument("--first", nargs="*", default=[], help="tests started before the others, in this order")
    parser.add_argument("--jobs", type=int, default=15)
    parser.add_argument("--coverage", action="store_true")
    parser.add_argument("--stop-on-failure", action="store_true",
                        help="stop at the first failure of a test not named by --known-failures")
    parser.add_argument("--known-failures", nargs="*", default=[])
    parser.add_argument("--time-limit", type=float, help="seconds for the whole run")
    args = parser.parse_args()
    args.sim = args.sim.resolve()
    args.cases = args.cases.resolve()
    args.out = args.out.resolve()

    tests = SUITES[args.suite]
    names = {test.name for test in tests}
    unknown = (set(args.only or []) | set(args.first)) - names
    if unknown:
        raise SystemExit(f"unknown tests: {', '.join(sorted(unknown))}")
    if args.only:
        tests = [test for test in tests if test.name in args.only]
    if not args.sim.exists():
        print(f"FAIL all: simulator {args.sim} does not exist")
        print(f"0 passed, {len(tests)} failed")
        return 1

    # named tests first, then the longest, so that the slow tests do not start last
    rank = {name: place for place, name in enumerate(args.first)}
    order = sorted(tests, key=lambda test: (rank.get(test.name, len(rank)), -test.timeout_us, -test.expect_s))
    runner = Runner()
    passed = failed = 0
    unfinished = {test.name for test in order}
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs)
    futures = [pool.submit(run_one, test, args.sim, args.cases, args.out, args.coverage, runner) for test in order]
    timer = None
    if args.time_limit:
        timer = threading.Timer(args.time_limit, runner.stop, ("time limit",))
        timer.start()
    try:
        for future in concurrent.futures.as_completed(futures):
            test, problems, info, elapsed = future.result()
            if problems is None:
                continue
            unfinished.discard(test.name)
            figures = [f"wall {elapsed:.0f} s"]
            if "sim_us" in info:
                figures.append(f"sim {info['sim_us']:.0f} us")
            if "worst_latency_us" in info:
                figures.append(f"worst list latency {info['worst_latency_us']:.1f} us")
            if problems:
                failed += 1
                more = f" (+{len(problems) - 1} more in {args.out / test.name / 'result.json'})" if len(problems) > 1 else ""
                print(f"FAIL {test.name}, {', '.join(figures)}: {problems[0]}{more}", flush=True)
                if args.stop_on_failure and test.name not in args.known_failures:
                    runner.stop("new failure")
                    print(f"STOP at the first new failure, {len(unfinished)} tests not run", flush=True)
                    break
            else:
                passed += 1
                print(f"PASS {test.name}, {', '.join(figures)}", flush=True)
    finally:
        if timer:
            timer.cancel()
        for future in futures:
            future.cancel()
        pool.shutdown(wait=True)

    # a stop at the time limit is a failure of every test it cut short
    if runner.stopping == "time limit" and unfinished:
        print(f"TIMEOUT after {args.time_limit:.0f} s: {len(unfinished)} tests unfinished "
              f"({', '.join(sorted(unfinished))})", flush=True)
        failed += len(unfinished)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
