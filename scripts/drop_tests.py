#!/usr/bin/env python3

import argparse
import json
import sys
from pathlib import Path


def without(entry, prefix, dropped):
    """The plusargs entry without the tests named with the prefix, or None when it keeps no test."""
    tokens = []
    for token in entry.split():
        if token.startswith("+test="):
            tests = token[len("+test="):].split(",")
            dropped.extend(test for test in tests if test.startswith(prefix))
            tests = [test for test in tests if not test.startswith(prefix)]
            if not tests:
                return None
            token = "+test=" + ",".join(tests)
        tokens.append(token)
    return " ".join(tokens)


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a design.json whose bench leaves out "
                                                 "the tests whose name starts with a prefix.")
    parser.add_argument("design_json")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        design = json.loads(Path(arguments.design_json).read_text())
        entries = design["bench"]["plusargs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"no run list in {arguments.design_json}: {error}")
        return 1

    dropped = []
    kept = [entry for entry in (without(entry, arguments.prefix, dropped) for entry in entries) if entry]
    if not kept:
        print(f"no run of {arguments.design_json} is left without the tests {arguments.prefix}*")
        return 1
    design["bench"]["plusargs"] = kept
    Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")

    print(f"{len(kept)} of {len(entries)} runs kept from {arguments.design_json}, tests left out: "
          + (", ".join(dropped) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
