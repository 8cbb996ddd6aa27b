import argparse
import sys
from pathlib import Path


def read_results(path):
    results = {}
    if not path.exists():
        return results
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            continue
        name, status, seconds = fields
        try:
            results[name] = (int(status), float(seconds))
        except ValueError:
            results[name] = (None, float("nan"))
    return results


def main():
    parser = argparse.ArgumentParser(
        description="Counts the passed and failed steps of a CI run.")
    parser.add_argument("folder", type=Path,
                        help="holds steps.txt (the planned steps) and results.tsv")
    arguments = parser.parse_args()

    steps_file = arguments.folder / "steps.txt"
    if not steps_file.exists():
        print(f"no list of steps in {steps_file}")
        print("0 passed, 1 failed")
        return 1
    steps = [line.strip() for line in steps_file.read_text().splitlines() if line.strip()]
    results = read_results(arguments.folder / "results.tsv")

    # A planned step without a result, or with an unreadable one, failed.
    passed = failed = 0
    total = 0.0
    print(f"{'result':<8} {'seconds':>8}  step")
    for name in steps:
        status, seconds = results.get(name, (None, float("nan")))
        if status == 0:
            verdict = "PASS"
            passed += 1
        else:
            verdict = "FAIL" if status is not None else "NO RUN"
            failed += 1
        if seconds == seconds:
            total += seconds
        note = "" if status in (0, None) else f"  (exit {status}, log {arguments.folder / name}.log)"
        print(f"{verdict:<8} {seconds:>8.1f}  {name}{note}")

    for name in sorted(set(results) - set(steps)):
        print(f"{'FAIL':<8} {results[name][1]:>8.1f}  {name}  (not a planned step)")
        failed += 1

    print(f"total {total:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
