#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a DEF or LEF with the places of two pins exchanged.")
    parser.add_argument("def_file")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.def_file).read_text()
    places = {}
    for name in (arguments.first, arguments.second):
        if arguments.def_file.endswith(".lef"):
            pattern = rf"(^  PIN {re.escape(name)}\n.*?RECT\s+)(\S+ \S+ \S+ \S+)"
        else:
            pattern = rf"(^\s*- {re.escape(name)} \+ NET .*?\+ (?:PLACED|FIXED) )(\( \S+ \S+ \))"
        match = re.search(pattern, text, re.S | re.M)
        if not match:
            print(f"pin {name} has no place in {arguments.def_file}")
            return 1
        places[name] = match
    first, second = places[arguments.first], places[arguments.second]
    if first.start(2) > second.start(2):
        first, second = second, first
    swapped = (text[:first.start(2)] + second.group(2) + text[first.end(2):second.start(2)]
               + first.group(2) + text[second.end(2):])
    Path(arguments.out).write_text(swapped)
    return 0


if __name__ == "__main__":
    sys.exit(main())
