import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import regress  # noqa: E402

LP_TREE = "build/low_power/src"
SIMULATOR_FLAGS = ["+verilator+rand+reset+2", "+verilator+seed+{seed}", "+verilator+quiet"]


# SOURCES
# A run list names the 2.0 tree. Another RTL takes its files from its own
# design.json, and its bench files and data from its own tree.
def moved(text, tree):
    return text.replace(LP_TREE, tree) if tree else text


def bench_of(path):
    listing = json.loads(Path(path).read_text())
    return listing.get("bench", listing)


def sources(arguments):
    design = json.loads(Path(arguments.rtl).read_text())
    bench = bench_of(arguments.runs)
    if arguments.what == "top":
        print(bench["top"])
        return 0
    files = [moved(name, arguments.tree) for name in design["files"] + bench["files"]]
    print(" ".join(files))
    return 0


# RUN LIST
class Run:
    def __init__(self, listing, path, entry, seed=None):
        self.listing = listing
        self.top = bench_of(path)["top"]
        self.entry = entry
        tokens = entry.split()
        given = next((token[len("+seed="):] for token in tokens if token.startswith("+seed=")), "")
        self.seed = seed if seed is not None else int(given) if given.isdigit() else 1
        self.arguments = [token for token in tokens if seed is None or not token.startswith("+seed=")]
        if seed is not None:
            self.arguments.append(f"+seed={seed}")
        shown = [token.lstrip("+") for token in tokens if not token.startswith(("+cases=", "+seed="))]
        self.name = " ".join(shown).replace("test=", "")
        self.folder = re.sub(r"[^\w.,=+-]", "_", self.name) + f"/seed{self.seed}"


class Side:
    def __init__(self, name, folder, tree):
        self.name = name
        self.folder = Path(folder)
        self.tree = tree


def run_list(listings, seeds, out):
    """Every entry once, or with seeds every entry whose tests take the seed, over seeds 1 to N."""
    runs = []
    for name, path in listings:
        bench = bench_of(path)
        if not seeds:
            runs += [Run(name, path, entry) for entry in bench["plusargs"]]
            continue
        release = regress.Release(name, path, Path(out))
        if release.problem:
            raise ValueError(release.problem)
        entries = {}
        for entry in bench["plusargs"]:
            parsed = regress.Run(entry)
            found = [run for run in release.runs if (run.name, run.arguments) == (parsed.name, parsed.arguments)]
            if found and found[0].randomized:
                entries.setdefault((parsed.name, tuple(parsed.arguments)), entry)
        runs += [Run(name, path, entry, seed) for seed in range(1, seeds + 1) for entry in entries.values()]
    return runs


# TRACES
TRACE_LINE = re.compile(r"^(CHECK|END) (clk|ring) (\d+) ([\d.]+) ([0-9a-f]+)$")
EDGE_LINE = re.compile(r"^EDGE (clk|ring) (\d+) ([\d.]+) (.*)$")


def read_hashes(path):
    """Checkpoints and end of each clock, or None for a run that did not finish."""
    checks = {"clk": [], "ring": []}
    ends = {}
    try:
        text = path.read_text(errors="replace")
    except OSError:
        return None
    for line in text.splitlines():
        match = TRACE_LINE.match(line)
        if not match:
            continue
        kind, clock, edge, stamp, value = match.groups()
        if kind == "CHECK":
            checks[clock].append((int(edge), float(stamp), value))
        else:
            ends[clock] = (int(edge), float(stamp), value)
    if set(ends) != {"clk", "ring"}:
        return None
    return checks, ends


def read_edges(path):
    edges = {}
    for line in path.read_text(errors="replace").splitlines():
        match = EDGE_LINE.match(line)
        if match:
            clock, edge, stamp, rest = match.groups()
            fields = rest.split()
            edges[(clock, int(edge))] = (float(stamp), dict(zip(fields[::2], fields[1::2])))
    return edges


def window(reference, candidate):
    """A time window that holds the first differing edge of either clock."""
    starts, ends = [], []
    for clock in ("clk", "ring"):
        first = reference[0][clock] + [reference[1][clock]]
        second = candidate[0][clock] + [candidate[1][clock]]
        start = 0.0
        for one, other in zip(first, second):
            if one != other:
                starts.append(start)
                ends.append(min(one[1], other[1]))
                break
            start = one[1]
    if not starts:
        return None
    return min(starts), min(ends)


def first_difference(reference, candidate, names):
    """The earliest edge at which the two windows differ, as text."""
    keys = sorted(set(reference) | set(candidate),
                  key=lambda key: ((reference.get(key) or candidate.get(key))[0], key[0] != "clk", key[1]))
    for key in keys:
        one, other = reference.get(key), candidate.get(key)
        if one is None or other is None:
            present, missing = (names[0], names[1]) if other is None else (names[1], names[0])
            stamp = (one or other)[0]
            return f"{key[0]} edge {key[1]} at {stamp:.3f} ns: the {missing} run has ended, the {present} run goes on"
        if one[1] != other[1]:
            ports = [f"{port} {names[0]} {value} {names[1]} {other[1].get(port)}"
                     for port, value in one[1].items() if other[1].get(port) != value]
            return f"{key[0]} edge {key[1]} at {one[0]:.3f} ns: " + ", ".join(ports)
    return None


# RUNNING
def simulate(side, run, out, period, timeout, extra=(), suffix=""):
    folder = Path(out) / side.name / run.listing / run.folder
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / f"run{suffix}.log"
    trace = folder / f"ports{suffix}.trace"
    for path in (log, trace):
        path.unlink(missing_ok=True)
    binary = side.folder / run.listing / run.top
    if not binary.is_file():
        return "FAIL", f"binary missing ({binary})", trace
    command = [str(binary.resolve()), *[moved(token, side.tree) for token in run.arguments]]
    command += [flag.format(seed=run.seed) for flag in SIMULATOR_FLAGS]
    command += [f"+period_ns={period}", f"+port_trace={trace}", *extra]
    try:
        with open(log, "wb") as output:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, start_new_session=True)
            try:
                status = process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                status = None
    except OSError as error:
        return "FAIL", f"cannot start: {error}", trace
    try:
        text = regress.read_log(log)
    except (OSError, ValueError) as error:
        return "FAIL", f"unreadable log: {error}", trace
    result, message = regress.verdict(text, status)
    return result, message, trace


def compare(run, sides, out, period, timeout):
    names = [side.name for side in sides]
    outcomes = [simulate(side, run, out, period, timeout) for side in sides]
    hashes = [read_hashes(trace) for _, _, trace in outcomes]
    unfinished = [side.name for side, found in zip(sides, hashes) if found is None]
    benches = [f"bench on {side.name}: {message}" for side, (result, message, _) in zip(sides, outcomes)
               if result != "PASS"]
    if unfinished:
        return "FAIL", "; ".join([f"no complete port trace on {', '.join(unfinished)}"] + benches)
    span = window(*hashes)
    if span is None:
        if benches:
            return "FAIL", "ports identical, but " + "; ".join(benches)
        return "IDENTICAL", ""

    extra = [f"+port_trace_from_ns={span[0]:.3f}", f"+port_trace_to_ns={span[1]:.3f}"]
    traces = [simulate(side, run, out, period, timeout, extra, ".window")[2] for side in sides]
    try:
        text = first_difference(*(read_edges(trace) for trace in traces), names)
    except OSError as error:
        text = f"window not traced: {error}"
    if not text:
        return "FAIL", "; ".join([f"hashes differ between {span[0]:.3f} and {span[1]:.3f} ns, "
                                  "but the traces of that window agree, so a run did not repeat"] + benches)
    return "DIFFERENT", "; ".join([text] + benches)


def run_comparison(arguments):
    out = Path(arguments.out)
    sides = [Side(*side) for side in arguments.side]
    if len(sides) != 2:
        print("two sides are needed, the reference first")
        return 1
    listings = [item.split("=", 1) for item in arguments.list]
    period = json.loads(Path(arguments.period_from).read_text())["clocks"][0]["period_ns"]
    try:
        runs = run_list(listings, arguments.seeds, out)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL no run list: {error}")
        return 1
    print(f"{len(runs)} runs on {sides[0].name} and {sides[1].name}, {arguments.jobs} at a time", flush=True)

    start = time.monotonic()
    results = []
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(compare, run, sides, out, period, arguments.timeout): index
                   for index, run in enumerate(runs)}
        for future in as_completed(futures):
            run = runs[futures[future]]
            result, message = future.result()
            results.append((futures[future], run, result, message))
            if result != "IDENTICAL" or not arguments.seeds:
                label = f"{run.listing} {run.name} seed {run.seed}"
                print(f"{result:<9} {label}" + (f": {message}" if message else ""), flush=True)
    results.sort(key=lambda item: item[0])

    out.mkdir(parents=True, exist_ok=True)
    lines = ["list\trun\tseed\tresult\tmessage"]
    lines += [f"{run.listing}\t{run.name}\t{run.seed}\t{result}\t{message}" for _, run, result, message in results]
    (out / "results.tsv").write_text("\n".join(lines) + "\n")
    identical = sum(1 for *_, result, _ in results if result == "IDENTICAL")
    different = sum(1 for *_, result, _ in results if result == "DIFFERENT")
    failed = len(results) - identical - different
    summary = (f"{identical} identical, {different} different, {failed} failed of {len(results)} runs "
               f"on {sides[0].name} and {sides[1].name}, wall time {time.monotonic() - start:.0f} s")
    (out / "summary.txt").write_text(summary + "\n")
    print(summary)
    return 0 if results and identical == len(results) else 1


def main():
    parser = argparse.ArgumentParser(description="Port comparison of two RTL releases under one bench.")
    commands = parser.add_subparsers(dest="command", required=True)

    listing = commands.add_parser("sources", help="print a bench's sources or top for one RTL")
    listing.add_argument("what", choices=["files", "top"])
    listing.add_argument("--rtl", required=True, help="design.json whose files are the RTL")
    listing.add_argument("--runs", required=True, help="design.json or bench JSON of the run list")
    listing.add_argument("--tree", default="", help="source tree that stands for the 2.0 tree")
    listing.set_defaults(handler=sources)

    run = commands.add_parser("run", help="run both sides and compare their ports edge by edge")
    run.add_argument("--list", action="append", required=True, metavar="NAME=JSON",
                     help="run list; binaries are SIDE_FOLDER/NAME/TOP")
    run.add_argument("--side", action="append", nargs=3, required=True, metavar=("NAME", "FOLDER", "TREE"),
                     help="reference first, then candidate")
    run.add_argument("--out", required=True)
    run.add_argument("--period-from", default="rev/low_power/design.json")
    run.add_argument("--seeds", type=int, default=0, help="seeds 1 to N of every run that takes one")
    run.add_argument("--jobs", type=int, default=6)
    run.add_argument("--timeout", type=float, default=900.0)
    run.set_defaults(handler=run_comparison)

    arguments = parser.parse_args()
    return arguments.handler(arguments)


if __name__ == "__main__":
    sys.exit(main())
