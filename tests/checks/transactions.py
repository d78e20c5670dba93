# Transaction comparison

import argparse
import collections
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

CHECKS = Path(__file__).resolve().parent
sys.path.insert(0, str(CHECKS))
from port_traces import BENCH, CASES, SRAM_MODEL, CheckError, bench_runs, digest, execute, locked_differences, \
    source_files  # noqa: E402

TRACE_MODULE = CHECKS / "transaction_trace.sv"
MAX_JOBS = 4

HEADER = "# kind cycle fields"
BEAT = {
    "result": re.compile(r"result (\d+) ([01]) ([01]) ([0-9a-f]{16})"),
    "ring": re.compile(r"ring (\d+) ([0-9a-f]{4})"),
    "cov": re.compile(r"cov (\d+) ([01]) ([01]) ([0-9a-f]{2}) ([0-9a-f]{16})"),
}
CLOCK = {"result": "clk", "ring": "ring_clk", "cov": "clk"}
FIELDS = {"result": ("first", "last", "data"), "ring": ("data",), "cov": ("first", "last", "exponent", "data")}
TITLE = {"result": "result beats", "ring": "ring reads", "cov": "cov handshakes"}
END = re.compile(r"# end clk (\d+) ring_clk (\d+)")

# Result beats and ring reads decide a run. The accepted covariance beats are listed beside them, because the
# bench may cut a matrix at another beat when a reset moves.
JUDGED = ("result", "ring")
SHOWN = ("cov",)
PRINTING = threading.Lock()


def say(message):
    with PRINTING:
        print(f"transactions: {message}", flush=True)


def build(side, copy, folder, cells, threads):
    """Build one copy with the transaction trace bound in; returns the simulator binary."""
    files, note = source_files(copy)
    say(f"{side}: {note}")
    say(f"{side}: building {len(files)} files from {copy} (rtl digest {digest(copy / 'rtl')})")
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(threads), "-Wno-fatal",
               "--top-module", "evd_tb", f"-I{copy / 'rtl'}", *map(str, files), str(copy / SRAM_MODEL),
               str(copy / BENCH), str(TRACE_MODULE), "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "-v", str(cells / "primitives.v"), "-v", str(cells / "sky130_fd_sc_hd.v"), "--Mdir", str(folder / "obj")]
    (folder / "command.txt").write_text(" ".join(command) + "\n")
    started = time.monotonic()
    status = execute(command, folder / "build.log", folder, 3600)
    binary = folder / "obj" / "Vevd_tb"
    if status != 0 or not binary.is_file():
        for line in (folder / "build.log").read_text(errors="replace").splitlines()[-10:]:
            say(f"{side}: {line}")
        raise CheckError(f"{side}: build {'timed out' if status is None else f'failed with status {status}'}, "
                         f"log in {folder / 'build.log'}")
    say(f"{side}: built in {time.monotonic() - started:.0f} s")
    return binary


def simulate(side, binary, copy, folder, name, arguments, period, timeout):
    """Run one bench run; returns an error, or None when the bench passed."""
    trace = folder / f"{name}.trace"
    log = folder / f"{name}.log"
    trace.unlink(missing_ok=True)
    command = [str(binary), *arguments, f"+period_ns={period:g}", f"+cases={copy / CASES}",
               f"+transaction_trace={trace}"]
    started = time.monotonic()
    status = execute(command, log, folder, timeout)
    seconds = time.monotonic() - started
    lines = log.read_text(errors="replace").splitlines()
    if status is None:
        error = f"timed out after {timeout} s"
    elif any(line.strip() == "BENCH FAIL" for line in lines):
        error = "BENCH FAIL"
    elif "BENCH PASS" not in (line.strip() for line in lines):
        error = f"no BENCH PASS (status {status})"
    elif status != 0:
        error = f"status {status}"
    elif any("%Error" in line or line.startswith("transaction_trace: FAIL") for line in lines):
        error = next(line for line in lines if "%Error" in line or line.startswith("transaction_trace: FAIL"))
    else:
        error = None
    say(f"{name} {side}: {'BENCH PASS' if error is None else 'FAIL ' + error} in {seconds:.1f} s")
    return error


def read_trace(path):
    """Read a trace into its beats by kind, each a (cycle, fields) pair, and check its end line."""
    beats = {kind: [] for kind in BEAT}
    last = dict.fromkeys(CLOCK.values(), -1)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    with open(path) as trace:
        header = trace.readline().rstrip("\n")
        if header != HEADER:
            raise CheckError(f"{path}:1: unparsed header {header[:80]!r}")
        ended = None
        for number, line in enumerate(trace, 2):
            line = line.rstrip("\n")
            if ended:
                raise CheckError(f"{path}:{number}: line after the end line")
            kind = line.split(" ", 1)[0]
            match = BEAT[kind].fullmatch(line) if kind in BEAT else None
            if match:
                cycle = int(match.group(1))
                clock = CLOCK[kind]
                if cycle < last[clock]:
                    raise CheckError(f"{path}:{number}: {clock} cycle {cycle} after cycle {last[clock]}")
                last[clock] = cycle
                beats[kind].append((cycle, match.groups()[1:]))
                continue
            match = END.fullmatch(line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line {line[:80]!r}")
            ended = {"clk": int(match.group(1)), "ring_clk": int(match.group(2))}
        if not ended:
            raise CheckError(f"{path}: cut short, no end line")
    for clock, cycle in last.items():
        if cycle >= ended[clock]:
            raise CheckError(f"{path}: {clock} cycle {cycle} logged, the end line counts {ended[clock]} edges")
    return beats


def describe(kind, beat):
    cycle, fields = beat
    return f"{CLOCK[kind]} cycle {cycle} " + " ".join(f"{name} {value}" for name, value in zip(FIELDS[kind], fields))


def compare_beats(kind, reference, test):
    """Compare two lists of beats in order; returns the problems and a line of counts and cycle offsets."""
    problems = []
    differing = [index for index, (first, second) in enumerate(zip(reference, test)) if first[1] != second[1]]
    if differing:
        index = differing[0]

        # show the ring word ahead, which is the command word when a register read differs
        before = f" after word {reference[index - 1][1][0]}" if kind == "ring" and index else ""
        problems.append(f"{TITLE[kind]} differ from beat {index}{before}: {describe(kind, reference[index])} in the "
                        f"reference, {describe(kind, test[index])} under test ({len(differing)} beats differ)")
    if len(reference) != len(test):
        problems.append(f"{len(reference)} {TITLE[kind]} in the reference, {len(test)} under test")

    # offsets of the test's beats against the reference's, in cycles of the beat's own clock
    offsets = collections.Counter(second[0] - first[0] for first, second in zip(reference, test))
    if offsets:
        common, times = offsets.most_common(1)[0]
        spread = (f"{CLOCK[kind]} offset min {min(offsets)} max {max(offsets)} most common {common} "
                  f"({times} of {sum(offsets.values())})")
    else:
        spread = "no offsets"
    outcome = "equal" if not problems else "DIFFER"
    return problems, f"{TITLE[kind]} {len(reference)} and {len(test)}, {outcome}, {spread}"


def check(reference, test, out, jobs, timeout, threads, picked):
    """Build both copies, run the bench runs on each and compare their transactions; returns the results by run."""
    cells = Path(os.environ.get("PDK_ROOT", "")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    if "PDK_ROOT" not in os.environ or not (cells / "sky130_fd_sc_hd.v").is_file():
        raise CheckError(f"no cell models at {cells} (PDK_ROOT {os.environ.get('PDK_ROOT')})")
    if shutil.which("verilator") is None:
        raise CheckError("verilator is not on PATH")
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    if not version.startswith("Verilator 5."):
        raise CheckError(f"Verilator 5 is needed, found {version!r}")
    say(f"using {version}")

    # read the runs and hold the copies to the same bench inputs
    runs, period = bench_runs(reference / "design.json")
    say(f"{len(runs)} runs in {reference / 'design.json'}, clk period {period:g} ns")
    if picked:
        unknown = [name for name in picked if name not in dict(runs)]
        if unknown:
            raise CheckError(f"no run named {', '.join(unknown)}; the runs are {', '.join(name for name, _ in runs)}")
        runs = [(name, arguments) for name, arguments in runs if name in picked]
        say(f"only {', '.join(name for name, _ in runs)}")
    if (test / "design.json").is_file():
        test_runs, test_period = bench_runs(test / "design.json")
        if test_period != period or not set(dict(runs)) <= set(dict(test_runs)):
            say(f"note: {test / 'design.json'} lists other runs or another period, the reference's are used")
    differences = locked_differences(reference, test)
    if differences:
        raise CheckError("the copies differ in their bench inputs: " + "; ".join(differences))

    # build both copies side by side
    sides = {"reference": reference, "test": test}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        builds = {side: pool.submit(build, side, copy, out / side, cells, threads) for side, copy in sides.items()}
        binaries = {side: future.result() for side, future in builds.items()}

    # run every run on both builds
    say(f"running {len(runs)} runs on each build, {jobs} at a time")
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {(name, side): pool.submit(simulate, side, binaries[side], sides[side], out / side, name, arguments,
                                             period, timeout)
                   for name, arguments in runs for side in sides}
        errors = {key: future.result() for key, future in futures.items()}

    # compare run by run
    results = {}
    for name, _ in runs:
        bench_problems = [f"{side} run {errors[(name, side)]}" for side in sides if errors[(name, side)]]
        beat_problems = []
        unread = []
        lines = []
        traces = {}
        for side in sides:
            try:
                traces[side] = read_trace(out / side / f"{name}.trace")
            except (CheckError, OSError) as error:
                unread.append(str(error))
        if not unread:
            for kind in JUDGED + SHOWN:
                problems, line = compare_beats(kind, traces["reference"][kind], traces["test"][kind])
                if kind in JUDGED:
                    beat_problems += problems
                lines.append(line + ("" if kind in JUDGED else " (not judged)"))
        problems = beat_problems + bench_problems + unread
        for line in lines:
            say(f"{name}: {line}")
        for problem in problems:
            say(f"{name}:   {problem}")
        say(f"{name}: {'FAIL' if problems else 'PASS'}")
        results[name] = {"problems": problems, "differs": bool(beat_problems), "unread": bool(unread),
                         "reference_error": errors[(name, "reference")]}
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", type=Path, required=True, help="the reference copy of the sources")
    parser.add_argument("--test", type=Path, required=True, help="the copy under test, in the same layout")
    parser.add_argument("--out", type=Path, required=True, help="folder for the builds, logs and traces")
    parser.add_argument("--fault", type=Path, help="apply this patch to a copy of the copy under test")
    parser.add_argument("--expect-mismatch", action="store_true",
                        help="pass only if some run shows the copies' transactions differing, on a clean reference")
    parser.add_argument("--runs", help="comma-separated names of the runs to take, all by default")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    parser.add_argument("--build-threads", type=int, default=7)
    args = parser.parse_args()

    started = time.monotonic()
    reference = args.reference.resolve()
    test = args.test.resolve()
    out = args.out.resolve()
    jobs = max(1, min(args.jobs, MAX_JOBS))
    picked = [name for name in (args.runs or "").split(",") if name]
    for copy in (reference, test):
        if not (copy / "rtl").is_dir():
            say(f"FAIL: {copy} holds no rtl folder")
            sys.exit(1)
    if out == reference or out == test or reference in out.parents or test in out.parents:
        say(f"FAIL: the output folder {out} lies inside a copy")
        sys.exit(1)

    # apply the fault to a copy of the copy under test
    if args.fault:
        patch = args.fault.resolve()
        out = out / "fault"
        faulty = out / "source"
        shutil.rmtree(out, ignore_errors=True)
        shutil.copytree(test, faulty, ignore=shutil.ignore_patterns(".git"))
        applied = subprocess.run(["patch", "-p1", "-d", str(faulty), "-s", "--no-backup-if-mismatch", "-i", str(patch)],
                                 capture_output=True, text=True)
        if applied.returncode != 0:
            say(f"FAIL: {patch.name} does not apply to {test}: {(applied.stdout + applied.stderr).strip()}")
            sys.exit(1)
        say(f"fault: {patch.name} applied to a copy of {test} in {faulty}")
        test = faulty

    out.mkdir(parents=True, exist_ok=True)
    try:
        results = check(reference, test, out, jobs, args.timeout, args.build_threads, picked)
    except CheckError as error:
        say(f"FAIL: {error}")
        say(f"ended after {time.monotonic() - started:.0f} s")
        sys.exit(1)
    minutes = (time.monotonic() - started) / 60

    failed = [name for name, result in results.items() if result["problems"]]
    say(f"{len(results) - len(failed)} of {len(results)} runs equal in result beats and ring reads, in {minutes:.1f} min")
    if failed:
        say(f"failed: {', '.join(failed)}")
    say("FAIL" if failed else "PASS")
    if not args.expect_mismatch:
        sys.exit(1 if failed else 0)

    # A faulty copy must show as differing transactions, on a reference that passed every run and traces read whole.
    broken = [name for name, result in results.items() if result["reference_error"] or result["unread"]]
    seen = [name for name, result in results.items() if result["differs"]]
    if broken:
        say(f"case: FAIL, {', '.join(broken)} ended without a clean reference run or a whole trace, so it shows nothing")
    elif seen:
        say(f"case: PASS, the transactions differ in {len(seen)} of {len(results)} runs ({', '.join(seen)})")
        sys.exit(0)
    else:
        say("case: FAIL, no run shows the transactions differing")
    sys.exit(1)


if __name__ == "__main__":
    main()
