#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter
from dataclasses import dataclass
from fnmatch import fnmatchcase
from pathlib import Path

MODES = ("func", "mbist", "scan_shift")


# REASONS
# Each reason is known by the start points and the capture clock of its
# exceptions, and lists the registers that may hold their endpoints. Names
# are registers without bit index or cell suffix, and only * is a wildcard.
# The request words are taken by the core's register request and its tag,
# the answer words by the framer's held answer.
@dataclass
class Reason:
    name: str
    starts: list
    to: str
    registers: list


REASONS = [
    Reason("asynchronous inputs, taken only by the reset synchronizers",
           ["port:rst_n", "port:ring_rst_n", "port:mbist_en"], "",
           ["u_core_reset.*", "u_ring_reset.*"]),
    Reason("core reset copy into ring_clk",
           ["instance:u_core_reset.stage2"], "clock:ring_clk",
           ["u_ring_node.u_core_reset_copy.u_sync.stage1"]),
    Reason("ring reset copy into clk",
           ["instance:u_ring_reset.stage2"], "clock:clk",
           ["u_ring_node.u_ring_reset_copy.u_sync.stage1"]),
    Reason("request FIFO into clk, write pointer and words",
           ["instance:u_ring_node.u_request_fifo.*"], "clock:clk",
           ["u_ring_node.u_request_fifo.u_write_pointer_sync.stage1",
            "u_ring_node.reg_request_valid",
            "u_ring_node.reg_request_write",
            "u_ring_node.reg_request_address",
            "u_ring_node.reg_request_data",
            "u_ring_node.pending_tag"]),
    Reason("request FIFO into ring_clk, read pointer",
           ["instance:u_ring_node.u_request_fifo.*"], "clock:ring_clk",
           ["u_ring_node.u_request_fifo.u_read_pointer_sync.stage1"]),
    Reason("answer FIFO into ring_clk, write pointer and words",
           ["instance:u_ring_node.u_answer_fifo.*"], "clock:ring_clk",
           ["u_ring_node.u_answer_fifo.u_write_pointer_sync.stage1",
            "u_ring_node.u_framer.held_valid",
            "u_ring_node.u_framer.held_tag",
            "u_ring_node.u_framer.held_data"]),
    Reason("answer FIFO into clk, read pointer",
           ["instance:u_ring_node.u_answer_fifo.*"], "clock:clk",
           ["u_ring_node.u_answer_fifo.u_read_pointer_sync.stage1"]),
]


def register_name(name):
    name = name.split("$", 1)[0]
    return re.sub(r"\[\d+\]$", "", name)


def endpoint_class(pin):
    instance, _, pin_name = pin.rpartition("/")
    return register_name(instance), pin_name


def find_reason(starts, to):
    if not starts:
        return None
    for reason in REASONS:
        if reason.to and reason.to != to:
            continue
        if all(any(fnmatchcase(register_name(start), pattern) for pattern in reason.starts)
               for start in starts):
            return reason
    return None


@dataclass
class PathException:
    name: str
    command: str
    line: int
    options: str
    starts: list
    through: str
    to: str

    @property
    def label(self):
        return f"{self.command} {self.name}"


# TABLES
def read_table(path, mode, failures):
    exceptions = {}
    endpoints = {}
    closed = False
    for number, text in enumerate(path.read_text().splitlines(), 1):
        fields = text.split("\t")
        kind = fields[0]
        if number == 1:
            if fields != ["mode", mode]:
                failures.append(f"{path}:1: expected the mode line of {mode}, found {text!r}")
                return exceptions, endpoints
        elif kind == "exception" and len(fields) == 8 and fields[3].isdigit():
            name, command, line, options, starts, through, to = fields[1:]
            exceptions[name] = PathException(name, command, int(line), options, starts.split(), through, to)
            endpoints[name] = {}
        elif kind == "endpoint" and len(fields) == 6 and fields[1] in endpoints:
            endpoints[fields[1]][fields[2]] = fields[3]
        elif kind == "end" and len(fields) == 2 and fields[1] == str(len(exceptions)):
            closed = True
        else:
            failures.append(f"{path}:{number}: line not understood: {text[:120]!r}")
    if not closed:
        failures.append(f"{path}: the table ends early, with no closing line")
    return exceptions, endpoints


def endpoint_classes(pins):
    return Counter(f"{register}/{pin_name}" for register, pin_name in map(endpoint_class, pins))


def main():
    parser = argparse.ArgumentParser(description="Endpoints of the SDC's path exceptions, against their reasons.")
    parser.add_argument("tables", type=Path, help="folder with one table a mode (func.tsv, mbist.tsv, scan_shift.tsv)")
    parser.add_argument("--classes", type=int, default=12, help="endpoint classes listed for each exception")
    arguments = parser.parse_args()

    failures = []
    misses = []
    found = {}
    for mode in MODES:
        path = arguments.tables / f"{mode}.tsv"
        if not path.is_file():
            failures.append(f"{path}: no table for mode {mode}")
            continue
        found[mode] = read_table(path, mode, failures)

    # Exceptions in the order of the SDC, each with its first description
    described = {}
    for mode in found:
        for name, exception in found[mode][0].items():
            described.setdefault(name, exception)
    order = list(described)

    # REASON CHECK
    reasons = {}
    for name in order:
        exception = described[name]
        reason = find_reason(exception.starts, exception.to)
        reasons[name] = reason
        if reason is None:
            failures.append(f"{exception.label}: no reason fits its start points and capture clock "
                            f"({len(exception.starts)} start points, to {exception.to or 'any clock'})")
    for mode in found:
        exceptions, endpoints = found[mode]
        for name, exception in exceptions.items():
            reason = find_reason(exception.starts, exception.to)
            if reason is None:
                continue
            for pin, check in endpoints[name].items():
                register, _ = endpoint_class(pin)
                if not any(fnmatchcase(register, pattern) for pattern in reason.registers):
                    check = "no" if check == "none" else check
                    misses.append(f"MISS {mode} {exception.label} ({reason.name}): {pin} ({check} check)")

    for name in order:
        if all(not found[mode][1].get(name) for mode in found):
            failures.append(f"{described[name].label}: no endpoint in any mode")

    # BREAKDOWN
    width = max([len(described[name].label) for name in order] + [10])
    print(f"{'exception':<{width}}  " + "".join(f"{mode:>11}" for mode in MODES) + f"{'total':>9}  reason")
    totals = Counter()
    for name in order:
        counts = [len(found[mode][1].get(name, {})) if mode in found else 0 for mode in MODES]
        cells = "".join(f"{count:>11}" if mode in found and name in found[mode][0] else f"{'-':>11}"
                        for mode, count in zip(MODES, counts))
        reason = reasons[name].name if reasons[name] else "none"
        print(f"{described[name].label:<{width}}  {cells}{sum(counts):>9}  {reason}")
        totals.update(dict(zip(MODES, counts)))
    print(f"{'total':<{width}}  " + "".join(f"{totals[mode]:>11}" for mode in MODES)
          + f"{sum(totals.values()):>9}")
    print()

    # ENDPOINT CLASSES
    print("endpoint classes (register/pin, endpoints in " + ", ".join(MODES) + ")")
    for name in order:
        exception = described[name]
        print(f"{exception.label}  from {len(exception.starts)} start points to {exception.to or 'any clock'}")
        counted = {mode: endpoint_classes(found[mode][1].get(name, {})) for mode in found}
        every = Counter()
        for counter in counted.values():
            every.update(counter)
        ranked = sorted(every, key=lambda key: (-every[key], key))
        for key in ranked[:arguments.classes]:
            cells = "".join(f"{counted[mode][key] if mode in counted else 0:>7}" for mode in MODES)
            print(f"    {key:<72}{cells}")
        if len(ranked) > arguments.classes:
            rest = ranked[arguments.classes:]
            print(f"    and {len(rest)} more classes with {sum(every[key] for key in rest)} endpoints in all modes")
    print()

    for line in misses:
        print(line)
    for line in failures:
        print(f"FAIL {line}")
    print(f"{len(order)} exceptions, {sum(totals.values())} excepted endpoints "
          f"({', '.join(f'{mode} {totals[mode]}' for mode in MODES)}), "
          f"{len(misses)} outside their reason, {len(failures)} other failures")
    return 1 if misses or failures else 0


if __name__ == "__main__":
    sys.exit(main())
