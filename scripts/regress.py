import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import textwrap
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

SIMULATOR_FLAGS = ["+verilator+rand+reset+2", "+verilator+seed+{seed}", "+verilator+quiet"]


# LOG VERDICT
# A line with ERROR fails the run even when BENCH PASS comes after it, which
# the sign-off rule alone would let through.
FAILURE_LINE = re.compile(r"ERROR|BENCH FAIL|^%Error")


def signal_name(number):
    try:
        return signal.Signals(number).name
    except ValueError:
        return f"signal {number}"


def verdict(text, status):
    """Result and first failure message of one run; status None is a time-out."""
    if status is None:
        return "FAIL", "timeout"
    lines = text.splitlines()
    first = next((line.strip() for line in lines if FAILURE_LINE.search(line)), "")
    remaining = [line.strip() for line in lines if line.strip() and not line.startswith("- ")]
    if status == 0 and not first and remaining and remaining[-1] == "BENCH PASS":
        return "PASS", ""
    if first:
        return "FAIL", first
    if status < 0:
        return "FAIL", f"crashed on {signal_name(-status)}"
    if status > 0:
        return "FAIL", f"exit status {status}"
    return "FAIL", "log does not end in BENCH PASS"


def read_log(path):
    data = path.read_bytes()
    if b"\0" in data:
        raise ValueError("binary data in the log")
    return data.decode("utf-8", errors="replace")


# BENCH ANALYSIS
# A test takes the seed when the bench's start-up draws a setting after
# seeding, when a task it calls draws or reads the seed, or when it sets a
# variable that an always block with a draw depends on.
STRING = re.compile(r'"(?:\\.|[^"\\\n])*"')
COMMENT_OR_STRING = re.compile(r'"(?:\\.|[^"\\\n])*"|//[^\n]*|/\*.*?\*/', re.S)
DRAW = re.compile(r"\$(?:urandom_range|urandom|random|dist_[a-z]+)\b|\brandomize\s*\(")
SEED_READ = re.compile(r"\bseed\b")
SEEDING = re.compile(r"\$urandom\s*\(\s*seed\s*\)")
ROUTINE = re.compile(r"\b(task|function)\b(.*?)\bend\1\b", re.S)
ALWAYS = re.compile(r"\balways(?:_ff|_comb|_latch)?\b")
ASSIGNED = re.compile(r"\b(\w+)\s*(?:\[[^\]]*\]\s*)?=(?!=)")
IDENTIFIER = re.compile(r"\b[A-Za-z_]\w*\b")


def strip_comments(text):
    return COMMENT_OR_STRING.sub(lambda match: match.group(0) if match.group(0).startswith('"') else " ", text)


def block_end(code, start):
    """End of the statement or begin-end block that starts at start."""
    depth = 0
    for match in re.finditer(r"\bbegin\b|\bend\b|;", code[start:]):
        word = match.group(0)
        if word == "begin":
            depth += 1
        elif word == "end":
            depth -= 1
            if depth == 0:
                return start + match.end()
        elif depth == 0:
            return start + match.end()
    return len(code)


def draw_targets(code):
    names = []
    for statement in code.split(";"):
        if DRAW.search(statement):
            target = re.match(r"\s*(?:\w+\s+)*?(\w+)\s*=", statement)
            names.append(target.group(1) if target else "a value")
    return names


def analyse_bench(paths):
    """Per test, what makes it take the seed, by kind. Every kind is empty for a test that does not."""
    code = "\n".join(strip_comments(Path(path).read_text(errors="replace")) for path in paths)
    bare = STRING.sub('""', code)

    routines = {}
    for match in ROUTINE.finditer(bare):
        header = match.group(2).split(";", 1)[0]
        name = re.search(r"(\w+)\s*(?:\(|$)", header.strip())
        if name:
            routines[name.group(1)] = match.group(0)

    always_names = set()
    for match in ALWAYS.finditer(bare):
        body = bare[match.start():block_end(bare, match.end())]
        if DRAW.search(body):
            always_names |= set(IDENTIFIER.findall(body))

    # Start-up and dispatch of the main initial block
    plusargs = code.find('$value$plusargs("test=')
    if plusargs < 0:
        raise ValueError("no +test= plusarg in the bench")
    dispatch = None
    for match in re.finditer(r"\bcase\s*\(", code[plusargs:]):
        start = plusargs + match.start()
        body = code[start:code.find("endcase", start)]
        if re.search(r'"\w+"\s*:', body):
            dispatch = (start, body)
            break
    if dispatch is None:
        raise ValueError("no case statement over test names in the bench")
    initial = max((match.start() for match in re.finditer(r"\binitial\b", code[:plusargs])), default=0)
    startup = SEEDING.sub("", STRING.sub('""', code[initial:dispatch[0]]))
    startup_draws = draw_targets(startup)

    items = list(re.finditer(r'"(\w+)"\s*:', dispatch[1]))
    tests = {}
    for index, item in enumerate(items):
        end = items[index + 1].start() if index + 1 < len(items) else len(dispatch[1])
        statement = re.split(r"\bdefault\b", STRING.sub('""', dispatch[1][item.end():end]))[0]
        called, pending = set(), set(IDENTIFIER.findall(statement)) & routines.keys()
        while pending:
            name = pending.pop()
            called.add(name)
            pending |= (set(IDENTIFIER.findall(routines[name])) & routines.keys()) - called
        drawing = {name for name in called if DRAW.search(routines[name]) or SEED_READ.search(routines[name])}
        gates = {name for routine in called for name in ASSIGNED.findall(routines[routine])} & always_names
        tests[item.group(1)] = {"start-up draws": set(startup_draws), "draws in": drawing,
                                "sets, for an always block that draws,": gates}
    return tests


def reasons_text(reasons):
    return "; ".join(f"{kind} {', '.join(sorted(names))}" for kind, names in reasons.items() if names)


# RUN LIST
class Run:
    def __init__(self, entry):
        self.tests = []
        self.seed = None
        self.arguments = []
        for token in entry.split():
            if token.startswith("+seed="):
                self.seed = int(token[len("+seed="):]) if token[len("+seed="):].isdigit() else 1
                continue
            if token.startswith("+test="):
                self.tests = token[len("+test="):].split(",")
            self.arguments.append(token)
        self.name = " ".join([",".join(self.tests) or "(no test)"]
                             + [token for token in self.arguments if not token.startswith(("+test=", "+cases="))])
        self.reasons = {}
        self.randomized = True


class Release:
    def __init__(self, name, design_json, out):
        self.name = name
        self.design_json = design_json
        self.folder = out / name
        self.runs = []
        self.problem = ""
        self.binary = None
        self.period = None
        try:
            design = json.loads(Path(design_json).read_text())
            bench = design["bench"]
            self.binary = self.folder / "verilator" / bench["top"]
            self.period = design["clocks"][0]["period_ns"]
            entries = bench["plusargs"]
        except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
            self.problem = f"cannot read {design_json}: {error}"
            return
        seen = set()
        for entry in entries:
            run = Run(entry)
            key = (run.name, tuple(run.arguments))
            if key not in seen:
                seen.add(key)
                self.runs.append(run)
        try:
            tests = analyse_bench(bench["files"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            tests = {}
            print(f"{name}: bench not analysed ({error}), every run takes every seed")
        for run in self.runs:
            for test in run.tests or [""]:
                found = tests.get(test, {"not found in the bench:": {test or "no test"}})
                for kind, names in found.items():
                    run.reasons.setdefault(kind, set()).update(names)
            run.randomized = not tests or any(run.reasons.values())

    def seeds(self, run, count):
        if run.randomized:
            return list(range(1, count + 1))
        return [run.seed or 1]


# RUNNING
def log_name(run, seed):
    return re.sub(r"[^\w.,=+-]", "_", run.name) + f"/seed{seed}.log"


def simulate(release, run, seed, timeout, root):
    log = release.folder / "logs" / log_name(run, seed)
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    if release.problem:
        return "FAIL", 0.0, release.problem
    if not release.binary.is_file():
        return "FAIL", 0.0, f"binary missing ({release.binary})"
    command = [str(release.binary.resolve()), *run.arguments, f"+seed={seed}"]
    command += [flag.format(seed=seed) for flag in SIMULATOR_FLAGS] + [f"+period_ns={release.period}"]
    try:
        with open(log, "wb") as output:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=root,
                                       stdin=subprocess.DEVNULL, start_new_session=True)
            try:
                status = process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                status = None
    except OSError as error:
        return "FAIL", time.monotonic() - start, f"cannot start: {error}"
    seconds = time.monotonic() - start
    try:
        text = read_log(log)
    except (OSError, ValueError) as error:
        return "FAIL", seconds, f"unreadable log: {error}"
    result, message = verdict(text, status)
    return result, seconds, message


# SUMMARY
TIME_STAMP = re.compile(r"^ERROR\s+[\d.]+\s*(?:[munpf]?s\b)?\s*")
NUMBER = re.compile(r"(?<![\w.])(?=[0-9A-Fa-f]*\d)[0-9A-Fa-f]+(?:\.\d+)?(?![\w.])")


def seed_list(seeds):
    parts = []
    start = previous = None
    for seed in sorted(seeds) + [None]:
        if start is not None and seed == previous + 1:
            previous = seed
            continue
        if start is not None:
            parts.append(f"{start}-{previous}" if previous - start >= 2 else
                         ", ".join(str(value) for value in range(start, previous + 1)))
        start = previous = seed
    return ", ".join(parts)


def failure_groups(failures):
    """Seeds grouped by message; numbers that alone differ are shortened to ..."""
    groups = {}
    for seed, message in failures:
        message = TIME_STAMP.sub("", message)
        groups.setdefault(NUMBER.sub("#", message), []).append((seed, message))
    merged = []
    for members in groups.values():
        messages = [message for _, message in members]
        text = messages[0]
        if len(set(messages)) > 1:
            parts = NUMBER.split(messages[0])
            columns = zip(*(NUMBER.findall(message) for message in messages))
            text = parts[0] + "".join((column[0] if len(set(column)) == 1 else "...") + part
                                      for column, part in zip(columns, parts[1:]))
        merged.append((sorted(seed for seed, _ in members), text))
    return sorted(merged)


def rst_escape(text):
    text = re.sub(r"([\\*`|])", r"\\\1", text)
    return re.sub(r"_(?=\W|$)", r"\\_", text)


def failure_cell(failures):
    groups = failure_groups(failures)
    if not groups:
        return ["none"]
    lines = []
    for seeds, message in groups:
        text = rst_escape(f"{seed_list(seeds)}: {message}")
        if len(groups) == 1:
            lines += textwrap.wrap(text, 64, break_on_hyphens=False)
        else:
            lines += textwrap.wrap(text, 64, initial_indent="- ", subsequent_indent="  ", break_on_hyphens=False)
    return lines


def name_cell(name):
    lines = [""]
    for part in re.findall(r"[^,]+,?", rst_escape(name)):
        if lines[-1] and len(lines[-1]) + len(part) > 32:
            lines.append("")
        lines[-1] += part
    return lines


def grid_table(rows):
    widths = [max(len(line) for row in rows for line in row[column]) for column in range(len(rows[0]))]

    def rule(mark):
        return "+" + "+".join(mark * (width + 2) for width in widths) + "+"

    lines = [rule("-")]
    for index, row in enumerate(rows):
        for number in range(max(len(cell) for cell in row)):
            lines.append("| " + " | ".join((cell[number] if number < len(cell) else "").ljust(width)
                                           for cell, width in zip(row, widths)) + " |")
        lines.append(rule("=" if index == 0 else "-"))
    return lines


def write_summary(path, releases, results, seeds):
    runs = []
    for release in releases:
        names = [run.name for run in release.runs] or ["(no run list)"]
        runs += [name for name in names if name not in runs]
    rows = [[["run"], ["RTL"], ["seeds passed"], ["seeds failed with their first message"]]]
    total = passed = 0
    for name in runs:
        for release in releases:
            mine = [row for row in results if row[0] == release.name and row[1] == name]
            if not mine:
                continue
            good = sum(1 for row in mine if row[3] == "PASS")
            failures = [(row[2], row[5]) for row in mine if row[3] != "PASS"]
            rows.append([name_cell(name), [release.name], [f"{good} of {len(mine)}"], failure_cell(failures)])
            total += len(mine)
            passed += good
    names = [release.name for release in releases]
    listed = names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]
    plural = "s" if len(names) > 1 else ""
    text = ["Seed regression", "===============", "",
            f"Release{plural} {listed}, every randomized run over seeds 1 to {seeds}. "
            f"{passed} of {total} runs passed.", ""]
    path.write_text("\n".join(text + grid_table(rows)) + "\n")


def write_results(path, results):
    lines = ["release\trun\tseed\tresult\tseconds\tmessage"]
    for release, run, seed, result, seconds, message in results:
        message = message.replace("\t", " ")
        lines.append(f"{release}\t{run}\t{seed}\t{result}\t{seconds:.2f}\t{message}")
    path.write_text("\n".join(lines) + "\n")


def run_regression(arguments):
    root = Path.cwd()
    out = Path(arguments.out)
    releases = []
    for item in arguments.releases:
        name, _, design_json = item.partition("=")
        release = Release(name, design_json, out)
        releases.append(release)
        shutil.rmtree(release.folder / "logs", ignore_errors=True)
        for run in release.runs:
            kind = reasons_text(run.reasons) if run.randomized else "does not take the seed, one run"
            print(f"{name} {run.name}: {kind}")

    jobs = []
    for order, release in enumerate(releases):
        if release.problem:
            missing = Run("")
            missing.name = "(no run list)"
            jobs.append((order, 0, release, missing, 0))
        for number, run in enumerate(release.runs):
            jobs += [(order, number, release, run, seed) for seed in release.seeds(run, arguments.seeds)]
    jobs.sort(key=lambda job: (job[4], job[0], job[1]))
    print(f"{len(jobs)} runs on {arguments.jobs} workers")

    start = time.monotonic()
    results = []
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(simulate, release, run, seed, arguments.timeout, root): (order, number, release, run, seed)
                   for order, number, release, run, seed in jobs}
        for future in as_completed(futures):
            order, number, release, run, seed = futures[future]
            result, seconds, message = future.result()
            results.append((order, number, seed, (release.name, run.name, seed, result, seconds, message)))
            if result != "PASS":
                print(f"FAIL {release.name} {run.name} seed {seed} ({seconds:.1f} s): {message}", flush=True)
    wall = time.monotonic() - start
    rows = [row for *_, row in sorted(results, key=lambda item: item[:3])]

    out.mkdir(parents=True, exist_ok=True)
    write_results(out / "results.tsv", rows)
    write_summary(out / "summary.rst", releases, rows, arguments.seeds)
    failed = sum(1 for row in rows if row[3] != "PASS")
    print(f"{len(rows) - failed} passed, {failed} failed, wall time {wall:.0f} s")
    print(f"results in {out / 'results.tsv'}, table in {out / 'summary.rst'}")
    return 1 if failed or not rows else 0


def check_log(arguments):
    try:
        text = read_log(Path(arguments.log))
    except (OSError, ValueError) as error:
        result, message = "FAIL", f"unreadable log: {error}"
    else:
        result, message = verdict(text, None if arguments.status == "timeout" else int(arguments.status))
    print(f"{result} {message}".rstrip())
    return 0 if result == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description="Seed regression of the Verilator bench over releases.")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="run every release's runs over the seeds")
    run.add_argument("releases", nargs="+", help="RELEASE=DESIGN_JSON, binary under OUT/RELEASE/verilator")
    run.add_argument("--out", default="build/regress")
    run.add_argument("--seeds", type=int, default=50)
    run.add_argument("--jobs", type=int, default=8)
    run.add_argument("--timeout", type=float, default=300.0)
    run.set_defaults(handler=run_regression)
    log = commands.add_parser("verdict", help="judge one log as the regression does")
    log.add_argument("log")
    log.add_argument("--status", default="0", help="exit status, or timeout")
    log.set_defaults(handler=check_log)
    arguments = parser.parse_args()
    return arguments.handler(arguments)


if __name__ == "__main__":
    sys.exit(main())
