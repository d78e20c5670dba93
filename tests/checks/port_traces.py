# Port trace comparison

import argparse
import concurrent.futures
import hashlib
import itertools
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

CHECKS = Path(__file__).resolve().parent
TRACE_MODULE = CHECKS / "port_trace.sv"
FAULT_PATCH = CHECKS / "delayed_output.patch"
BENCH = Path("tb/evd_tb.sv")
SRAM_MODEL = Path("tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv")
CASES = Path("tests/cases")
MAX_JOBS = 4

PORTS = ["cov_ready", "res_valid", "res_first", "res_last", "res_data", "feed_out", "ring_out_valid", "ring_out_data",
         "scan_out"]
HEADER = "# cycle clock " + " ".join(PORTS)
EDGE = re.compile(r"(\d+) (clk|ring_clk) ([01]) ([01]) ([01]) ([01]) ([0-9a-f]{16}) ([0-9a-f]{32}) ([01]) "
                  r"([0-9a-f]{4}) ([0-9a-f]{3})")
END = re.compile(r"# end clk (\d+) ring_clk (\d+)")
CLOCKS = ("clk", "ring_clk")
PRINTING = threading.Lock()


class CheckError(Exception):
    pass


def say(message):
    with PRINTING:
        print(f"port_traces: {message}", flush=True)


def execute(command, log, cwd, timeout):
    """Run a command into a log in its own process group; returns the exit status, or None on a time-out."""
    with open(log, "w") as output:
        process = subprocess.Popen(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def bench_runs(design_file):
    """Read the runs and the main clock period from a design file."""
    design = json.loads(design_file.read_text())
    bench = design.get("bench") or {}
    plusargs = bench.get("plusargs") or []
    if not plusargs:
        raise CheckError(f"{design_file} lists no bench runs")
    if bench.get("top") != "evd_tb" or bench.get("timescale") != "1ns/1ps":
        raise CheckError(f"{design_file} names bench top {bench.get('top')} at {bench.get('timescale')}")

    # take the period from the bench, else from the clk entry of the clock list
    period = bench.get("period_ns")
    if period is None:
        period = next((clock["period_ns"] for clock in design.get("clocks", []) if clock.get("port") == "clk"), None)
    if period is None:
        raise CheckError(f"{design_file} gives no period for clk")

    runs = []
    for plusarg in plusargs:
        arguments = plusarg.split()
        name = re.sub(r"[^A-Za-z0-9]+", "_", " ".join(argument.split("=", 1)[-1] for argument in arguments)).strip("_")
        if any(argument.startswith(("+period_ns=", "+cases=")) for argument in arguments):
            raise CheckError(f"run {plusarg} sets its own period or cases, which this check does not handle")
        runs.append((name, arguments))
    if len({name for name, _ in runs}) != len(runs):
        raise CheckError(f"{design_file} lists two runs of one name")
    return runs, float(period)


def source_files(copy):
    """Resolve the lines of a copy's files.f inside that copy; returns the files and a note of where they were named."""
    listing = copy / "rtl" / "files.f"
    if not listing.is_file():
        raise CheckError(f"{listing} is missing")
    files = []
    prefixes = set()
    for number, line in enumerate(listing.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        parts = Path(line).parts
        if line.startswith(("-", "+")) or "rtl" not in parts:
            raise CheckError(f"{listing}:{number}: unparsed line {line!r}")

        # Map each line onto this copy, since files.f names its files from the project root.
        split = len(parts) - 1 - parts[::-1].index("rtl")
        prefixes.add(str(Path(*parts[:split])) if split else ".")
        path = copy / "rtl" / Path(*parts[split + 1:])
        if not path.is_file():
            raise CheckError(f"{listing}:{number}: {path} is missing")
        files.append(path)
    if not files:
        raise CheckError(f"{listing} names no files")

    return files, f"files.f names its files under {', '.join(sorted(prefixes))}, compiled from {copy}/rtl"


def digest(folder):
    hasher = hashlib.sha256()
    for path in sorted(folder.iterdir()):
        if path.is_file():
            hasher.update(path.name.encode())
            hasher.update(path.read_bytes())
    return hasher.hexdigest()[:12]


def locked_differences(reference, test):
    """List the bench inputs that differ between the copies."""
    differences = []
    names = [BENCH, SRAM_MODEL]
    for copy in (reference, test):
        names += [path.relative_to(copy) for path in sorted((copy / CASES).glob("*.hex"))]
    for name in sorted(set(names)):
        first = reference / name
        second = test / name
        if not first.is_file() or not second.is_file():
            missing = "the reference" if not first.is_file() else "the copy under test"
            differences.append(f"{name} is missing from {missing}")
        elif first.read_bytes() != second.read_bytes():
            differences.append(f"{name} differs")
    return differences


def build(side, copy, folder, cells, threads):
    """Build one copy with the trace module bound in; returns the simulator binary."""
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
        tail = (folder / "build.log").read_text(errors="replace").splitlines()[-10:]
        for line in tail:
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
    command = [str(binary), *arguments, f"+period_ns={period:g}", f"+cases={copy / CASES}", f"+port_trace={trace}"]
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
    elif any("%Error" in line or line.startswith("port_trace: FAIL") for line in lines):
        error = next(line for line in lines if "%Error" in line or line.startswith("port_trace: FAIL"))
    else:
        error = None
    say(f"{name} {side}: {'BENCH PASS' if error is None else 'FAIL ' + error} in {seconds:.1f} s")
    return error


def edges(path):
    """Read a trace; yields (cycle, clock, values) for each edge and checks the end line."""
    counts = dict.fromkeys(CLOCKS, 0)
    with open(path) as trace:
        header = trace.readline().rstrip("\n")
        if header != HEADER:
            raise CheckError(f"{path}:1: unparsed header {header[:80]!r}")
        ended = False
        for number, line in enumerate(trace, 2):
            line = line.rstrip("\n")
            if ended:
                raise CheckError(f"{path}:{number}: line after the end line")
            match = EDGE.fullmatch(line)
            if match:
                cycle = int(match.group(1))
                clock = match.group(2)
                if cycle != counts[clock]:
                    raise CheckError(f"{path}:{number}: {clock} cycle {cycle} where {counts[clock]} was due")
                counts[clock] += 1
                yield cycle, clock, match.groups()[2:]
                continue
            match = END.fullmatch(line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line {line[:80]!r}")
            if (int(match.group(1)), int(match.group(2))) != (counts["clk"], counts["ring_clk"]):
                raise CheckError(f"{path}:{number}: end line counts {match.group(1)} and {match.group(2)} edges, "
                                 f"the trace holds {counts['clk']} and {counts['ring_clk']}")
            ended = True
        if not ended:
            raise CheckError(f"{path}: cut short after {counts['clk']} clk edges, no end line")


def compare(reference_trace, test_trace):
    """Compare two traces edge by edge; returns the counts per clock, the first difference, the differing edges and
    the error that ended the comparison early."""
    counts = dict.fromkeys(CLOCKS, 0)
    first = None
    differing = 0
    try:
        for reference_edge, test_edge in itertools.zip_longest(edges(reference_trace), edges(test_trace)):
            if reference_edge is None or test_edge is None:
                shorter = "reference" if reference_edge is None else "copy under test"
                longer = test_edge or reference_edge
                return counts, first, differing, f"the {shorter} trace stops before {longer[1]} cycle {longer[0]}"
            if reference_edge[:2] != test_edge[:2]:
                return counts, first, differing, (f"edge order differs: {reference_edge[1]} cycle {reference_edge[0]} "
                                                  f"in the reference, {test_edge[1]} cycle {test_edge[0]} under test")
            counts[reference_edge[1]] += 1
            if reference_edge[2] != test_edge[2]:
                differing += 1
                if first is None:
                    port = next(index for index in range(len(PORTS)) if reference_edge[2][index] != test_edge[2][index])
                    first = (reference_edge[0], reference_edge[1], PORTS[port], reference_edge[2][port],
                             test_edge[2][port])
    except (CheckError, OSError) as error:
        return counts, first, differing, str(error)
    return counts, first, differing, None


def check(reference, test, out, jobs, timeout, threads):
    """Build both copies, run every bench run on each and compare the traces; returns the results by run."""
    cells = Path(os.environ.get("PDK_ROOT", "")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    if "PDK_ROOT" not in os.environ or not (cells / "sky130_fd_sc_hd.v").is_file():
        raise CheckError(f"no cell models at {cells} (PDK_ROOT {os.environ.get('PDK_ROOT')})")
    if shutil.which("verilator") is None:
        raise CheckError("verilator is not on PATH")
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    if not version.startswith("Verilator 5."):
        raise CheckError(f"Verilator 5 is needed, found {version!r}")
    say(f"using {version}")

    # Read the runs and hold the copies to the same bench inputs
    runs, period = bench_runs(reference / "design.json")
    say(f"{len(runs)} runs from {reference / 'design.json'}, clk period {period:g} ns")
    if (test / "design.json").is_file():
        test_runs, test_period = bench_runs(test / "design.json")
        if (test_runs, test_period) != (runs, period):
            say(f"note: {test / 'design.json'} lists other runs or another period, the reference's are used")
    differences = locked_differences(reference, test)
    if differences:
        raise CheckError("the copies differ in their bench inputs: " + "; ".join(differences))

    # Build both copies side by side
    sides = {"reference": reference, "test": test}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        builds = {side: pool.submit(build, side, copy, out / side, cells, threads) for side, copy in sides.items()}
        binaries = {side: future.result() for side, future in builds.items()}

    # Run every run on both builds, four at a time at most
    say(f"running {len(runs)} runs on each build, {jobs} at a time")
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {(name, side): pool.submit(simulate, side, binaries[side], sides[side], out / side, name, arguments,
                                             period, timeout)
                   for name, arguments in runs for side in sides}
        errors = {key: future.result() for key, future in futures.items()}

    # Compare the traces run by run
    results = {}
    for name, _ in runs:
        problems = [f"{side} run {errors[(name, side)]}" for side in sides if errors[(name, side)]]
        counts, first, differing, error = compare(out / "reference" / f"{name}.trace", out / "test" / f"{name}.trace")
        if error:
            problems.append(error)
        if first:
            cycle, clock, port, reference_value, test_value = first
            problems.insert(0, f"first difference at {clock} cycle {cycle}: {port} {reference_value} in the reference, "
                               f"{test_value} under test ({differing} edges differ)")
        compared = ", ".join(f"{counts[clock]} {clock}" for clock in counts)
        if problems:
            say(f"{name}: FAIL after {compared} cycles compared")
            for problem in problems:
                say(f"{name}:   {problem}")
        else:
            say(f"{name}: PASS, {compared} cycles compared")
        results[name] = (problems, first, errors[(name, "reference")])
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", type=Path, required=True, help="release 1.3's patched copy")
    parser.add_argument("--test", type=Path, required=True, help="the copy under test, in the same layout")
    parser.add_argument("--out", type=Path, required=True, help="folder for the builds, logs and traces")
    parser.add_argument("--fault", nargs="?", const=FAULT_PATCH, type=Path,
                        help="apply this patch to a copy of the copy under test and pass only if the traces differ")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    parser.add_argument("--build-threads", type=int, default=7)
    args = parser.parse_args()

    started = time.monotonic()
    reference = args.reference.resolve()
    test = args.test.resolve()
    out = args.out.resolve()
    jobs = max(1, min(args.jobs, MAX_JOBS))
    for copy in (reference, test):
        if not (copy / "rtl").is_dir():
            say(f"FAIL: {copy} holds no rtl folder")
            sys.exit(1)
    if out == reference or out == test or reference in out.parents or test in out.parents:
        say(f"FAIL: the output folder {out} lies inside a copy")
        sys.exit(1)

    # Apply the fault to a copy of the copy under test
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
        results = check(reference, test, out, jobs, args.timeout, args.build_threads)
    except CheckError as error:
        say(f"FAIL: {error}")
        say(f"ended after {time.monotonic() - started:.0f} s")
        print("port_traces: 0 passed, 1 failed")
        sys.exit(1)
    minutes = (time.monotonic() - started) / 60

    if not args.fault:
        failed = sum(1 for problems, _, _ in results.values() if problems)
        say(f"{len(results) - failed} of {len(results)} runs equal at the ports in {minutes:.1f} min")
        print(f"port_traces: {len(results) - failed} passed, {failed} failed")
        sys.exit(1 if failed else 0)

    # The fault must show as a port difference in some run, against a reference that passed every run
    seen = [name for name, (_, first, _) in results.items() if first]
    broken = [name for name, (_, _, error) in results.items() if error]
    if broken:
        say(f"fault: FAIL, the reference failed {', '.join(broken)}, so the case shows nothing")
    elif seen:
        cycle, clock, port, reference_value, test_value = results[seen[0]][1]
        say(f"fault: seen in {len(seen)} of {len(results)} runs, first in {seen[0]} at {clock} cycle {cycle}: {port} "
            f"{reference_value} in the reference, {test_value} with the fault")
        say(f"fault: PASS, the comparison fails on {patch.name} as it must ({minutes:.1f} min)")
        print("port_traces: 1 passed, 0 failed")
        sys.exit(0)
    else:
        say(f"fault: FAIL, no run shows {patch.name} at the ports ({minutes:.1f} min)")
    print("port_traces: 0 passed, 1 failed")
    sys.exit(1)


if __name__ == "__main__":
    main()
