#!/usr/bin/env python3

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

# A pin's gate and diffusion areas shield the chip's wire to it, so a smaller
# one is worse at the top. Metal and cut areas add to the chip's wire, so a
# larger one is worse. The cumulative ratios carry the block's own wiring
# into the chip's check, which is cumulative on every metal layer of the kit,
# so a larger one is counted worse too.
SMALLER_IS_WORSE = {"ANTENNAGATEAREA", "ANTENNADIFFAREA"}
LARGER_IS_WORSE = {
    "ANTENNAPARTIALMETALAREA",
    "ANTENNAPARTIALMETALSIDEAREA",
    "ANTENNAPARTIALCUTAREA",
    "ANTENNAMAXAREACAR",
    "ANTENNAMAXSIDEAREACAR",
    "ANTENNAMAXCUTCAR",
}
RATIOS = {"ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}
MODEL_FIGURES = {"ANTENNAGATEAREA"} | RATIOS

FIGURE_LINE = re.compile(r"^(ANTENNA[A-Z]+)\s+(\S+)(?:\s+LAYER\s+(\S+))?\s*;$")
MODEL_LINE = re.compile(r"^ANTENNAMODEL\s+(OXIDE[1-4])\s*;$")


class ParseError(Exception):
    pass


def read_pins(path):
    """Each pin's direction and its antenna figures keyed by figure, layer and model."""
    pins = {}
    pin = None
    model = "OXIDE1"
    for number, raw in enumerate(Path(path).read_text().splitlines(), start=1):
        line = raw.strip()
        words = line.split()
        if not words:
            continue
        if pin is None and words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            if pin in pins:
                raise ParseError(f"{path}:{number}: pin {pin} is given twice")
            pins[pin] = {"direction": "-", "figures": {}}
            model = "OXIDE1"
            continue
        if pin is not None and words == ["END", pin]:
            pin = None
            continue
        if pin is not None and words[0] == "DIRECTION" and len(words) >= 2:
            pins[pin]["direction"] = words[1].lower()
            continue
        if not words[0].startswith("ANTENNA"):
            continue

        if pin is None:
            raise ParseError(f"{path}:{number}: antenna statement outside a pin: {line}")
        if words[0] == "ANTENNAMODEL":
            match = MODEL_LINE.match(line)
            if not match:
                raise ParseError(f"{path}:{number}: cannot parse: {line}")
            model = match.group(1)
            continue
        match = FIGURE_LINE.match(line)
        if not match or match.group(1) not in SMALLER_IS_WORSE | LARGER_IS_WORSE:
            raise ParseError(f"{path}:{number}: cannot parse: {line}")
        figure, text, layer = match.groups()
        try:
            value = Decimal(text)
        except InvalidOperation:
            raise ParseError(f"{path}:{number}: cannot parse: {line}") from None
        if not value.is_finite() or value < 0:
            raise ParseError(f"{path}:{number}: cannot parse: {line}")
        key = (figure, layer or "-", model if figure in MODEL_FIGURES else "-")
        if key in pins[pin]["figures"]:
            raise ParseError(f"{path}:{number}: {figure} on {key[1]} is given twice for pin {pin}")
        pins[pin]["figures"][key] = value
    if pin is not None:
        raise ParseError(f"{path}: pin {pin} has no END")
    return pins


def is_worse(figure, old, new):
    old = old if old is not None else Decimal(0)
    new = new if new is not None else Decimal(0)
    if figure in SMALLER_IS_WORSE:
        return new < old
    return new > old


def main():
    parser = argparse.ArgumentParser(
        description="Compares the antenna figures of every pin of two LEF abstracts of one block.")
    parser.add_argument("reference", help="abstract the chip was built against (release 1.1)")
    parser.add_argument("new", help="abstract to compare with it")
    parser.add_argument("--out", required=True, help="table of the differing figures")
    arguments = parser.parse_args()

    for path in (arguments.reference, arguments.new):
        if not Path(path).is_file():
            print(f"ANTENNA COMPARE FAIL: no file {path}")
            return 1
    try:
        reference = read_pins(arguments.reference)
        new = read_pins(arguments.new)
    except ParseError as error:
        print(f"ANTENNA COMPARE FAIL: {error}")
        return 1

    only_reference = sorted(set(reference) - set(new))
    only_new = sorted(set(new) - set(reference))
    if only_reference or only_new:
        for name in only_reference:
            print(f"ANTENNA COMPARE FAIL: pin {name} is missing from {arguments.new}")
        for name in only_new:
            print(f"ANTENNA COMPARE FAIL: pin {name} is not in {arguments.reference}")
        return 1

    rows = []
    differing = set()
    worse = set()
    worse_by_figures = set()
    for name in sorted(reference):
        old_pin, new_pin = reference[name], new[name]
        for key in sorted(set(old_pin["figures"]) | set(new_pin["figures"])):
            figure, layer, model = key
            old = old_pin["figures"].get(key)
            value = new_pin["figures"].get(key)
            if old is not None and value is not None and old == value:
                continue
            differing.add(name)
            bad = is_worse(figure, old, value)
            if bad:
                worse.add(name)
                if figure not in RATIOS:
                    worse_by_figures.add(name)
            label = figure if model in ("-", "OXIDE1") else f"{figure}/{model}"
            rows.append((name, new_pin["direction"], label, layer,
                         "-" if old is None else str(old), "-" if value is None else str(value),
                         "yes" if bad else "no"))

    summary = (f"pins compared {len(reference)}, pins differing {len(differing)}, pins worse {len(worse)} "
               f"({len(worse) - len(worse_by_figures)} by cumulative ratios alone)")
    with open(arguments.out, "w") as table:
        table.write("pin\tdirection\tfigure\tlayer\treference\tnew\tworse\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
        table.write(f"# {summary}\n")
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
