import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


class CheckError(Exception):
    """A reason for the check to fail, printed on its verdict line."""


# NETLIST
# The routed netlist is flat: scalar wires, ports that may be buses, and
# cell instances with named connections. A bus pin of a macro takes a
# concatenation, most significant bit first.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.top = None
        self.ports = {}          # name -> (direction, width)
        self.wires = []
        self.instances = []      # (name, cell, [(pin, net), ...]), one entry a pin bit
        self._parse(self.path.read_text())

    @staticmethod
    def plain(token):
        return token[1:] if token.startswith("\\") else token

    def _parse(self, text):
        tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        position = 0

        def take(expected=None):
            nonlocal position
            if position >= len(tokens):
                raise CheckError(f"{self.path}: unexpected end of the netlist")
            token = tokens[position]
            position += 1
            if expected is not None and token != expected:
                raise CheckError(f"{self.path}: '{expected}' expected, found '{token}'")
            return token

        def peek():
            return tokens[position] if position < len(tokens) else None

        def expression():
            token = take()
            if token == "{":
                bits = []
                while True:
                    bits.extend(expression())
                    separator = take()
                    if separator == "}":
                        return bits
                    if separator != ",":
                        raise CheckError(f"{self.path}: ',' or '}}' expected in a concatenation, found '{separator}'")
            if "'" in token:
                return [token]
            name = self.plain(token)
            if peek() == "[":
                take("[")
                index = take()
                take("]")
                return [f"{name}[{index}]"]
            width = self.ports.get(name, ("wire", 1))[1]
            if width > 1:
                return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]
            return [name]

        take("module")
        self.top = self.plain(take())
        while take() != ";":
            pass
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = 1
                if peek() == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    if low != 0:
                        raise CheckError(f"{self.path}: bus with a low bit of {low}")
                    width = high + 1
                names = [self.plain(take())]
                while take() == ",":
                    names.append(self.plain(take()))
                for name in names:
                    if token == "wire":
                        if name not in self.ports:
                            if width != 1:
                                raise CheckError(f"{self.path}: wire {name} is a bus")
                            self.wires.append(name)
                    else:
                        self.ports[name] = (token, width)
                continue
            if token == "assign":
                raise CheckError(f"{self.path}: assign statements are not read")
            cell = token
            name = self.plain(take())
            take("(")
            pins = []
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                bits = expression() if peek() != ")" else []
                take(")")
                if len(bits) == 1:
                    pins.append((pin, bits[0]))
                else:
                    for offset, bit in enumerate(bits):
                        pins.append((f"{pin}[{len(bits) - 1 - offset}]", bit))
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            self.instances.append((name, cell, pins))

    def nets(self):
        """Every scalar net: port bits first, then wires."""
        names = []
        for port, (_, width) in self.ports.items():
            names.extend([port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)])
        names.extend(self.wires)
        return names


def verilog_reference(net):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", net):
        return net
    return f"\\{net} "


# PROBE
# A module bound into the design reports each word of 64 nets to the
# harness when it changes, and every word once at the window start.
def write_probe(netlist, path):
    nets = netlist.nets()
    words = [nets[start:start + 64] for start in range(0, len(nets), 64)]
    lines = ["`timescale 1ns / 1ps", "", "module activity_probe ("]
    lines.append(",\n".join(f"    input wire [63:0] word_{index}" for index in range(len(words))))
    lines += [");",
              "    import \"DPI-C\" function void activity_word(input int index, input longint value);",
              "    import \"DPI-C\" function void activity_sampled();",
              "    real from_ns;",
              "",
              "    initial begin",
              "        if ($value$plusargs(\"activity_from_ns=%f\", from_ns)) begin",
              "            #(from_ns);",
              "            $display(\"activity: probe %m\");"]
    lines += [f"            activity_word({index}, word_{index});" for index in range(len(words))]
    lines += ["            activity_sampled();", "        end", "    end", ""]
    lines += [f"    always @(word_{index}) activity_word({index}, word_{index});" for index in range(len(words))]
    lines += ["endmodule", "", f"bind {netlist.top} activity_probe probe ("]
    connections = []
    for index, word in enumerate(words):
        bits = [verilog_reference(net) for net in reversed(word)]
        if len(word) < 64:
            bits.insert(0, f"{64 - len(word)}'b0")
        connections.append(f"    .word_{index}({{{', '.join(bits)}}})")
    lines.append(",\n".join(connections))
    lines.append(");")
    path.write_text("\n".join(lines) + "\n")
    return nets


# ACTIVITY FILE
# Pins take the activity of their net. Instance names are written as the
# layout database holds them, with bus brackets escaped.
def saif_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_counts(path, nets):
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise CheckError(f"{path} is empty")
    header = lines[0].split()
    if len(header) != 4 or header[0] != "window":
        raise CheckError(f"{path}:1: unparsed line '{lines[0]}'")
    start_ps, end_ps, words = int(header[1]), int(header[2]), int(header[3])
    if len(lines) - 1 != words * 64 or words * 64 < len(nets):
        raise CheckError(f"{path}: {len(lines) - 1} counts for {len(nets)} nets in {words} words")
    counts = {}
    for number, (net, line) in enumerate(zip(nets, lines[1:]), start=2):
        fields = line.split()
        if len(fields) != 2 or not all(field.isdigit() for field in fields):
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        counts[net] = (int(fields[0]), int(fields[1]))
    return start_ps, end_ps, counts


def write_saif(netlist, counts, duration_ps, scope, path):
    def entry(pin, net):
        if "'" in net:
            high = duration_ps if net.endswith("1") else 0
            toggles = 0
        else:
            toggles, high = counts[net]
        return f"      ({saif_name(pin)} (T0 {duration_ps - high}) (T1 {high}) (TC {toggles}))"

    lines = ["(SAIFILE", "(SAIFVERSION \"2.0\")", "(DIRECTION \"backward\")", f"(DESIGN \"{netlist.top}\")",
             "(PROGRAM_NAME \"idle_power\")", "(DIVIDER / )", "(TIMESCALE 1 ps)", f"(DURATION {duration_ps})"]
    for level, name in enumerate(scope):
        lines.append(" " * (level + 1) + f"(INSTANCE {name}")
    lines.append("   (NET")
    for port, (_, width) in netlist.ports.items():
        for bit in ([port] if width == 1 else [f"{port}[{index}]" for index in range(width)]):
            lines.append(entry(bit, bit))
    lines.append("   )")
    for name, cell, pins in netlist.instances:
        if not pins:
            continue
        lines.append(f"   (INSTANCE {saif_name(name)}")
        lines.append("    (NET")
        lines.extend(entry(pin, net) for pin, net in pins)
        lines.append("    )")
        lines.append("   )")
    lines.extend(" " * (level + 1) + ")" for level in reversed(range(len(scope))))
    lines.append(")")
    Path(path).write_text("\n".join(lines) + "\n")


def read_saif_header(path):
    """Duration in picoseconds and the instance path down to the design."""
    duration = timescale = None
    scope = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            match = re.fullmatch(r"\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)", text)
            if match:
                timescale = int(match[1]) * {"fs": 1e-3, "ps": 1, "ns": 1e3, "us": 1e6}[match[2]]
            match = re.fullmatch(r"\(DURATION (\d+)\)", text)
            if match:
                duration = int(match[1])
            match = re.fullmatch(r"\(INSTANCE (\S+)", text)
            if match:
                scope.append(match[1])
            if text.startswith("(NET"):
                break
            if number > 1000:
                break
    if duration is None or timescale is None:
        raise CheckError(f"{path}: no TIMESCALE or DURATION before the first net")
    return duration * timescale, scope


# LIBRARIES
# The engine applies an annotated activity only where its own propagation
# reaches, and it starts none at a RAM's read data, which a clock-to-output
# arc launches. The power run reads the RAMs with those arcs made
# combinational, so that read data and its fan-out take their activity.
def read_arcs_combinational(source, target):
    groups = []
    changed = 0
    lines = []
    for line in Path(source).read_text().splitlines(keepends=True):
        text = line.strip()
        match = re.match(r"(\w+)\s*\(", text)
        if match and "{" in text:
            groups.append([match[1], None])
        direction = re.match(r"direction\s*:\s*\"?(\w+)", text)
        if direction and groups:
            groups[-1][1] = direction[1]
        if re.match(r"timing_type\s*:\s*\"?rising_edge\"?\s*;", text):
            owner = next((group for group in reversed(groups) if group[0] in ("pin", "bus")), None)
            if owner and owner[1] == "output":
                line = line.replace("rising_edge", "combinational")
                changed += 1
        lines.append(line)
        for _ in range(text.count("}")):
            groups.pop()
    Path(target).write_text("".join(lines))
    return changed


# SIMULATION
# Cells come from the typical Liberty through Yosys, clock gates and RAMs
# from the project's models. The build is redone only when an input changes.
# The model is split into many small files, because the bench in one file
# kept the compiler busy for half an hour.
def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(str(path).encode())
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


def command(arguments, log, timeout=None, env=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(arguments, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{arguments[0]} timed out after {timeout} s, see {log}")
    return result.returncode, Path(log).read_text(errors="replace")


def build_simulation(args, netlist, folder):
    folder.mkdir(parents=True, exist_ok=True)
    cells = folder / "cells.v"
    probe = folder / "probe.sv"
    binary = folder / "simulation"
    flags = ["--cc", "--exe", "--build", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
             "--timescale", "1ns/1ps", "--prefix", "Vbench", "--top-module", args.bench_top,
             "--output-split", "20000", "--output-split-cfuncs", "500",
             "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0"]
    flags += [f"-I{Path(path).resolve()}" for path in args.include]
    sources = [Path(path).resolve() for path in args.model + [args.netlist] + args.bench]
    stamp = digest([args.cell_liberty, HERE / "idle_power.cpp"] + sources, " ".join(flags))
    if binary.exists() and (folder / "stamp").exists() and (folder / "stamp").read_text() == stamp:
        return binary

    nets = write_probe(netlist, probe)
    (folder / "nets.txt").write_text("\n".join(nets) + "\n")
    status, log = command(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {args.cell_liberty}; "
                           f"write_verilog -noattr {cells}"], folder / "cells.log")
    if status != 0:
        raise CheckError(f"cell models from {args.cell_liberty} failed, see {folder / 'cells.log'}")
    shutil.rmtree(folder / "obj", ignore_errors=True)
    status, log = command(["verilator"] + flags + ["--Mdir", str(folder / "obj"), "-o", str(binary.resolve()),
                           str(HERE / "idle_power.cpp"), str(cells.resolve())] + [str(path) for path in sources]
                          + [str(probe.resolve())], folder / "build.log")
    if status != 0 or not binary.exists():
        raise CheckError(f"the simulation did not build, see {folder / 'build.log'}")
    (folder / "stamp").write_text(stamp)
    return binary


def simulate(args, binary, log, extra):
    arguments = [str(binary)] + args.plusargs.split() + [
        "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}", "+verilator+quiet"] + extra + [
        f"+period_ns={args.period_ns}"]
    status, text = command(arguments, log, timeout=args.timeout)
    lines = [line.strip() for line in text.splitlines()
             if line.strip() and not line.startswith("- ") and not line.startswith("activity: ")]
    if status != 0 or not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in text or "%Error" in text:
        raise CheckError(f"the bench run failed (exit {status}), see {log}")
    return text


FIGURE = re.compile(r"FIGURE (idle_from_ns|idle_to_ns) (\d+(?:\.\d*)?)")


def read_window(text, log):
    figures = {}
    for line in text.splitlines():
        if line.startswith("FIGURE idle_"):
            match = FIGURE.fullmatch(line.strip())
            if not match:
                raise CheckError(f"{log}: unparsed line '{line.strip()}'")
            if match[1] in figures:
                raise CheckError(f"{log}: {match[1]} printed twice")
            figures[match[1]] = float(match[2])
    for name in ("idle_from_ns", "idle_to_ns"):
        if name not in figures:
            raise CheckError(f"{log}: no FIGURE {name}")
    return figures["idle_from_ns"], figures["idle_to_ns"]


def check_window(args, length_ns):
    if length_ns < args.min_window_us * 1000.0:
        raise CheckError(f"window of {length_ns / 1000.0:.3f} us, under {args.min_window_us:g} us")


def record_activity(args, out):
    netlist = Netlist(args.netlist)
    binary = build_simulation(args, netlist, Path(args.build))
    if args.from_ns is None or args.to_ns is None:
        text = simulate(args, binary, out / "window.log", [])
        start_ns, end_ns = read_window(text, out / "window.log")
    else:
        start_ns, end_ns = args.from_ns, args.to_ns
    if end_ns != "end":
        check_window(args, end_ns - start_ns)

    counts_file = out / "counts.txt"
    counts_file.unlink(missing_ok=True)
    text = simulate(args, binary, out / "activity.log", [
        f"+activity_counts={counts_file}", f"+activity_from_ns={start_ns}", f"+activity_to_ns={end_ns}"])
    if args.from_ns is None and read_window(text, out / "activity.log") != (start_ns, end_ns):
        raise CheckError("the two bench runs print different windows")
    probe = re.search(r"^activity: probe (\S+)$", text, re.M)
    if not probe or not counts_file.exists():
        raise CheckError(f"the probe recorded nothing, see {out / 'activity.log'}")
    nets = (Path(args.build) / "nets.txt").read_text().split()
    start_ps, end_ps, counts = read_counts(counts_file, nets)
    scope = probe[1].split(".")[:-1]
    write_saif(netlist, counts, end_ps - start_ps, scope, out / "activity.saif")
    return out / "activity.saif", start_ps / 1000.0, end_ps / 1000.0


# POWER
def power_environment(args, out, step, libraries, saif=None, scope=None):
    env = dict(os.environ)
    env.update({"POWER_STEP": step, "POWER_OUT": str(out), "POWER_LEFS": " ".join(args.lef),
                "POWER_LIBS": " ".join(str(path) for path in libraries), "POWER_DEF": args.def_file,
                "POWER_SPEF": args.spef, "POWER_SDC": args.sdc, "SDC_MODE": args.mode, "SDC_HOLD_CONTROLS": "1"})
    if saif:
        env.update({"POWER_SAIF": str(saif), "POWER_SCOPE": scope})
    return env


def openroad(args, out, step, env):
    status, text = command(["openroad", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit",
                            str(HERE / "idle_power.tcl")], out / f"{step}.log", timeout=args.timeout, env=env)
    errors = [line for line in text.splitlines() if re.match(r"(\[ERROR|Error)", line)]
    if status != 0 or errors:
        raise CheckError(f"the {step} run failed: {errors[0] if errors else f'exit {status}'}")
    return text


def read_classes(path):
    classes = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[2] not in ("macro", "clock", "sequential", "combinational"):
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        classes[fields[0].replace("\\", "")] = (fields[1], fields[2])
    return classes


def read_power_json(path):
    text = Path(path).read_text().replace("\\[", "[").replace("\\]", "]").replace("\\", "")
    try:
        return json.loads(text)
    except json.JSONDecodeError as error:
        raise CheckError(f"{path}: unparsed report ({error})")


def measure(args, out, saif):
    duration_ps, scope = read_saif_header(saif)
    check_window(args, duration_ps / 1000.0)

    classes_stamp = digest([args.def_file, args.sdc] + args.lef + args.liberty + args.ram_liberty, args.mode)
    if not (out / "classes.tsv").exists() or not (out / "classes.stamp").exists() \
            or (out / "classes.stamp").read_text() != classes_stamp:
        openroad(args, out, "classes", power_environment(args, out, "classes", args.liberty + args.ram_liberty))
        (out / "classes.stamp").write_text(classes_stamp)
    classes = read_classes(out / "classes.tsv")

    ports = [line for line in (out / "mode.sdc").read_text().splitlines()
             if re.match(r"set_(driving_cell|load|input_transition) ", line)]
    if not ports:
        raise CheckError(f"{out / 'mode.sdc'} sets no port driver or load")
    (out / "ports.sdc").write_text("\n".join(ports) + "\n")
    libraries = list(args.liberty)
    for path in args.ram_liberty:
        target = out / Path(path).name
        if read_arcs_combinational(path, target) == 0:
            raise CheckError(f"{path} has no clock-to-output arc")
        libraries.append(target)

    text = openroad(args, out, "power", power_environment(args, out, "power", libraries, saif, "/".join(scope)))
    pins = re.search(r"^PINS (\d+) (\d+)$", text, re.M)
    if not pins or "POWER DONE" not in text:
        raise CheckError(f"the power run ended early, see {out / 'power.log'}")
    annotated, total_pins = int(pins[1]), int(pins[2])

    design = read_power_json(out / "design.json")
    instances = read_power_json(out / "instances.json")
    groups = {name: {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
              for name in ("sequential", "clock", "combinational", "macro")}
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for entry in instances:
        name = entry["name"]
        if name not in classes:
            raise CheckError(f"instance {name} has no class")
        cell, kind = classes[name]
        for key in ("internal", "switching", "leakage", "total"):
            groups[kind][key] += float(entry[key])
        rows.append("\t".join([name, cell] + [str(entry[key]) for key in ("internal", "switching", "leakage", "total")]))
    if len(instances) != len(classes):
        raise CheckError(f"{len(instances)} instances have power and {len(classes)} have a class")
    (out / "instances.tsv").write_text("\n".join(rows) + "\n")
    return {"groups": groups, "design_total": float(design["Total"]["total"]), "annotated": annotated,
            "pins": total_pins, "duration_ns": duration_ps / 1000.0}


# REPORT
def report(args, out, result, window):
    groups = result["groups"]
    total = sum(group["total"] for group in groups.values()) * 1e3
    leakage = sum(group["leakage"] for group in groups.values()) * 1e3
    share = result["annotated"] / result["pins"] if result["pins"] else 0.0
    lines = [f"layout     {args.def_file}", f"activity   {window}", "",
             f"{'group':<16}{'mW':>9}"]
    for name in ("sequential", "clock", "combinational", "macro"):
        lines.append(f"{name:<16}{groups[name]['total'] * 1e3:9.3f}")
    lines += [f"{'total':<16}{total:9.3f}", f"{'leakage':<16}{leakage:9.4f}  (within the groups)", "",
              f"pins annotated {result['annotated']} of {result['pins']} ({share:.1%})"]
    failure = None
    if abs(total - result["design_total"] * 1e3) > max(0.01 * total, 0.005):
        failure = f"instances sum to {total:.3f} mW, the design to {result['design_total'] * 1e3:.3f} mW"
    elif share < args.min_annotated:
        failure = f"activity annotated on {share:.1%} of pins, under {args.min_annotated:.0%}"
    elif total > args.limit_mw:
        failure = f"{total:.3f} mW, over the limit of {args.limit_mw:.1f} mW"
    verdict = f"IDLE POWER FAIL: {failure}" if failure else \
        f"IDLE POWER PASS: {total:.3f} mW, limit {args.limit_mw:.1f} mW"
    lines += ["", verdict]
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return failure is None


def run(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "report.txt").unlink(missing_ok=True)
    inputs = [args.def_file, args.spef, args.sdc, args.cell_liberty] + args.lef + args.liberty + args.ram_liberty
    inputs += [args.saif] if args.saif else [args.netlist] + args.model + args.bench
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        raise CheckError(f"missing file {missing[0]}")
    if args.saif:
        saif = Path(args.saif)
        window = f"{saif} as given"
    else:
        saif, start_ns, end_ns = record_activity(args, out)
        window = f"{args.bench_top} {args.plusargs}, {start_ns:.1f} to {end_ns:.1f} ns ({(end_ns - start_ns) / 1000.0:.3f} us)"
    result = measure(args, out, saif)
    return report(args, out, result, window)


def main():
    parser = argparse.ArgumentParser(description="Idle power of a routed layout from an own gate-level run.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--build", help="simulation build folder (default OUT/simulation)")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[], help="standard cells at the power corner")
    parser.add_argument("--ram-liberty", action="append", default=[], help="RAMs at the power corner")
    parser.add_argument("--cell-liberty", help="Liberty that the cell models come from (default the first --liberty)")
    parser.add_argument("--model", action="append", default=[], help="simulation models of clock gates and RAMs")
    parser.add_argument("--bench", action="append", default=[])
    parser.add_argument("--include", action="append", default=[])
    parser.add_argument("--bench-top", default="wakeup_tb")
    parser.add_argument("--plusargs", default="+test=idle")
    parser.add_argument("--period-ns", type=float, default=8.7)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--from-ns", type=float, help="window start, in place of the bench's figure")
    parser.add_argument("--to-ns", type=lambda text: text if text == "end" else float(text),
                        help="window end, in place of the bench's figure, or 'end' for the end of the run")
    parser.add_argument("--saif", help="activity file to use in place of a simulation")
    parser.add_argument("--limit-mw", type=float, default=5.0)
    parser.add_argument("--min-window-us", type=float, default=10.0)
    parser.add_argument("--min-annotated", type=float, default=0.95)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.cell_liberty = args.cell_liberty or (args.liberty[0] if args.liberty else "")
    args.build = args.build or str(Path(args.out) / "simulation")
    try:
        passed = run(args)
    except CheckError as error:
        Path(args.out).mkdir(parents=True, exist_ok=True)
        (Path(args.out) / "report.txt").write_text(f"IDLE POWER FAIL: {error}\n")
        print(f"IDLE POWER FAIL: {error}")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
