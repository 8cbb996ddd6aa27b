#!/usr/bin/env python3
"""Hold the wiring of a routed DEF while a few nets are routed again.

hold:   writes a scratch DEF in which every net not listed becomes a special
        net whose wires and vias are special wiring of the same shapes, so
        that the router treats them as fixed metal and routes the listed
        nets alone.
splice: puts the listed nets of the routed scratch DEF, with their wiring,
        into the patched DEF in place of their unrouted entries, and adds
        any via definition that the router made.
"""

import argparse
import re
import sys


class DefError(Exception):
    pass


# LEF LAYERS
def read_layers(lef_path):
    """Routing layer widths and wire extensions in LEF microns."""
    layers = {}
    name = None
    kind = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name, kind = words[1], None
                layers[name] = {}
            elif name and words[0] == "TYPE":
                kind = words[1].rstrip(";")
                layers[name]["type"] = kind
            elif name and words[0] == "WIDTH" and len(words) == 3 and words[2] == ";":
                layers[name]["width"] = float(words[1])
            elif name and words[0] == "WIDTH" and len(words) == 2 and words[1].endswith(";"):
                layers[name]["width"] = float(words[1].rstrip(";"))
            elif name and words[0] == "WIREEXTENSION":
                layers[name]["extension"] = float(words[1].rstrip(";"))
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
    return {layer: values for layer, values in layers.items() if values.get("type") == "ROUTING"}


# DEF SECTIONS
def split_sections(lines):
    """Index of the first and last line of each top-level section."""
    sections = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(VIAS|NONDEFAULTRULES|SPECIALNETS|NETS) (\d+) ;", line)
        if match:
            sections[match.group(1)] = [index, None]
        match = re.match(r"^END (VIAS|NONDEFAULTRULES|SPECIALNETS|NETS)\s*$", line)
        if match:
            sections[match.group(1)][1] = index
    for name in ("VIAS", "NETS"):
        if name not in sections or sections[name][1] is None:
            raise DefError(f"no complete {name} section")
    return sections


def split_entries(lines):
    """Entries of a section body, each a list of lines, by their leading '- '."""
    entries = []
    for line in lines:
        if line.lstrip().startswith("- "):
            entries.append([line])
        elif entries:
            entries[-1].append(line)
        else:
            raise DefError(f"text before the first entry: {line.strip()}")
    for entry in entries:
        if not entry[-1].rstrip().endswith(";"):
            raise DefError(f"entry without its end: {entry[0].strip()}")
    return entries


def entry_name(entry):
    return entry[0].split()[1]


def unescape(name):
    return name.replace("\\", "")


def read_nondefault_rules(lines, sections):
    rules = {}
    if "NONDEFAULTRULES" not in sections:
        return rules
    start, end = sections["NONDEFAULTRULES"]
    rule = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["-"]:
            rule = words[1]
            rules[rule] = {}
        elif words[:2] == ["+", "LAYER"] and rule:
            rules[rule][words[2]] = int(words[4])
    return rules


# NET TO SPECIAL NET
def tokens_of(entry):
    return " ".join(line.strip() for line in entry).split()


def special_wiring(entry, layers, dbu, rules):
    """Special wiring text with the same shapes as a net's regular wiring."""
    words = tokens_of(entry)
    if "+ ROUTED" not in " ".join(words) and "ROUTED" not in words:
        return None, words
    rule = None
    if "NONDEFAULTRULE" in words:
        rule = rules[words[words.index("NONDEFAULTRULE") + 1]]
    start = words.index("ROUTED")
    header = words[:start - 1]
    body = words[start + 1:]
    if body[-1] != ";":
        raise DefError(f"net {words[1]}: wiring without its end")
    body = body[:-1]
    for keyword in ("+", "COVER", "FIXED", "SHIELD", "VIRTUAL", "MASK", "TAPERRULE", "STYLE"):
        if keyword in body:
            raise DefError(f"net {words[1]}: '{keyword}' in wiring is not read")

    # Paths start at each NEW.
    paths = []
    current = []
    for word in body:
        if word == "NEW":
            paths.append(current)
            current = []
        else:
            current.append(word)
    paths.append(current)

    shapes = []
    for path in paths:
        layer = path[0]
        if layer not in layers:
            raise DefError(f"net {words[1]}: layer {layer} is no routing layer")
        # TAPER returns a path of a rule's net to the layer's default width.
        taper = len(path) > 1 and path[1] == "TAPER"
        if taper:
            path = [layer] + path[2:]
        width = round(layers[layer]["width"] * dbu)
        default_extension = round(layers[layer].get("extension", layers[layer]["width"] / 2) * dbu)
        if rule and layer in rule and not taper:
            width = rule[layer]
            default_extension = width // 2
        points = []
        index = 1
        last = None
        while index < len(path):
            word = path[index]
            if word == "(":
                close = path.index(")", index)
                values = path[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else default_extension
                if len(values) not in (2, 3):
                    raise DefError(f"net {words[1]}: point {' '.join(values)}")
                last = (x, y)
                points.append((x, y, extension))
                index = close + 1
            elif word == "RECT":
                close = path.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in path[index + 2:close])
                x, y = last
                shapes.append(("rect", layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
                index = close + 1
            else:
                shapes.append(("via", layer, word, last))
                index += 1
        for first, second in zip(points, points[1:]):
            (x1, y1, e1), (x2, y2, e2) = first, second
            half = width // 2
            if width % 2:
                raise DefError(f"net {words[1]}: odd width {width} on {layer}")
            if y1 == y2:
                low, high = (x1, e1), (x2, e2)
                if x2 < x1:
                    low, high = high, low
                shapes.append(("rect", layer, (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half)))
            elif x1 == x2:
                low, high = (y1, e1), (y2, e2)
                if y2 < y1:
                    low, high = high, low
                shapes.append(("rect", layer, (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1])))
            else:
                raise DefError(f"net {words[1]}: diagonal segment on {layer}")
    return shapes, header


def rect_as_path(layer, box):
    """A rectangle as a special path of no extension, along whichever side
    leaves its width even, so that the path's edges fall on the grid."""
    x1, y1, x2, y2 = box
    if (y2 - y1) % 2 == 0:
        y = (y1 + y2) // 2
        return f"{layer} {y2 - y1} ( {x1} {y} ) ( {x2} {y} )"
    if (x2 - x1) % 2 == 0:
        x = (x1 + x2) // 2
        return f"{layer} {x2 - x1} ( {x} {y1} ) ( {x} {y2} )"
    # Odd both ways: two paths one unit apart cover it exactly.
    width = x2 - x1 - 1
    if width < 2:
        raise DefError(f"rectangle {box} on {layer} is too thin to draw as paths")
    left = x1 + width // 2
    return [f"{layer} {width} ( {left} {y1} ) ( {left} {y2} )",
            f"{layer} {width} ( {left + 1} {y1} ) ( {left + 1} {y2} )"]


def hold(args):
    layers = read_layers(args.lef)
    held_names = read_net_list(args.nets)
    lines = open(args.def_file).read().split("\n")
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", "\n".join(lines[:50]), re.M).group(1))
    sections = split_sections(lines)
    rules = read_nondefault_rules(lines, sections)
    start, end = sections["NETS"]
    entries = split_entries(lines[start + 1:end])
    names = {unescape(entry_name(entry)) for entry in entries}
    missing = sorted(held_names - names)
    if missing:
        raise DefError(f"listed nets not in the DEF: {', '.join(missing[:5])}")

    kept = []
    special = []
    for entry in entries:
        name = unescape(entry_name(entry))
        if name in held_names:
            kept.append(entry)
            continue
        shapes, header = special_wiring(entry, layers, dbu, rules)
        connections = " ".join(word for word in (header if shapes is not None else tokens_of(entry)[:-1]))
        connections = re.sub(r" \+ NONDEFAULTRULE \S+", "", connections)
        text = [f"    {connections}"]
        if shapes:
            pieces = []
            for shape in shapes:
                if shape[0] == "rect":
                    path = rect_as_path(shape[1], shape[2])
                    pieces.extend(path if isinstance(path, list) else [path])
                else:
                    _, layer, via, point = shape
                    pieces.append(f"{layer} 0 ( {point[0]} {point[1]} ) {via}")
            text.append(f"      + ROUTED {pieces[0]}")
            text.extend(f"      NEW {piece}" for piece in pieces[1:])
        text[-1] += " ;"
        special.append(text)

    if "SPECIALNETS" in sections:
        special_start, special_end = sections["SPECIALNETS"]
        old_count = int(lines[special_start].split()[1])
        special_lines = lines[special_start + 1:special_end]
    else:
        raise DefError("no SPECIALNETS section")
    out = lines[:special_start]
    out.append(f"SPECIALNETS {old_count + len(special)} ;")
    out.extend(special_lines)
    for text in special:
        out.extend(text)
    out.extend(lines[special_end:start])
    out.append(f"NETS {len(kept)} ;")
    for entry in kept:
        out.extend(entry)
    out.extend(lines[end:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"held {len(special)} nets as special wiring, {len(kept)} left to route")


# SPLICE
def read_net_list(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                names.add(unescape(line.split("\t")[0]))
    if not names:
        raise DefError(f"{path} lists no net")
    return names


def connections_of(entry):
    words = tokens_of(entry)
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        pins.append(" ".join(words[index + 1:index + 3]))
        index += 4
    return sorted(pins)


def wire_steps(entry):
    """The regular wiring of a net as steps for a wire encoder: a path with
    its layer, points, vias by name and rectangles relative to the point."""
    words = tokens_of(entry)
    if "ROUTED" not in words:
        return []
    for keyword in ("NONDEFAULTRULE", "TAPER", "TAPERRULE", "VIRTUAL", "MASK", "STYLE", "COVER", "FIXED"):
        if keyword in words:
            raise DefError(f"net {words[1]}: '{keyword}' in wiring is not encoded")
    body = words[words.index("ROUTED") + 1:-1]
    steps = []
    last = None
    index = 0
    start = True
    while index < len(body):
        word = body[index]
        if start:
            steps.append(("path", word))
            start = False
            index += 1
        elif word == "NEW":
            start = True
            index += 1
        elif word == "(":
            close = body.index(")", index)
            values = body[index + 1:close]
            if len(values) != 2:
                raise DefError(f"net {words[1]}: point {' '.join(values)} is not encoded")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            steps.append(("point", x, y))
            index = close + 1
        elif word == "RECT":
            close = body.index(")", index)
            steps.append(("rect", *(int(value) for value in body[index + 2:close])))
            index = close + 1
        else:
            steps.append(("via", word))
            index += 1
    return steps


def splice(args):
    listed = read_net_list(args.nets)
    patched = open(args.patched).read().split("\n")
    routed = open(args.routed).read().split("\n")
    patched_sections = split_sections(patched)
    routed_sections = split_sections(routed)

    routed_start, routed_end = routed_sections["NETS"]
    routed_nets = {unescape(entry_name(entry)): entry for entry in split_entries(routed[routed_start + 1:routed_end])}

    # A rule of wider spacing that kept the routes away from their
    # neighbours is dropped with its tapers; its widths are the layers' own.
    if args.drop_rule:
        for name, entry in routed_nets.items():
            routed_nets[name] = [re.sub(rf" \+ NONDEFAULTRULE {re.escape(args.drop_rule)}\b", "", line).replace(" TAPER ", " ")
                                 for line in entry]
    missing = sorted(listed - set(routed_nets))
    if missing:
        raise DefError(f"nets not in the routed DEF: {', '.join(missing[:5])}")

    # Vias that the router defined.
    patched_vias = split_entries(patched[patched_sections["VIAS"][0] + 1:patched_sections["VIAS"][1]])
    routed_vias = split_entries(routed[routed_sections["VIAS"][0] + 1:routed_sections["VIAS"][1]])
    known = {entry_name(entry): entry for entry in patched_vias}
    added_vias = []
    for entry in routed_vias:
        name = entry_name(entry)
        if name not in known:
            added_vias.append(entry)
        elif known[name] != entry:
            raise DefError(f"via {name} differs between the two DEFs")

    start, end = patched_sections["NETS"]
    entries = split_entries(patched[start + 1:end])
    spliced = 0
    out_nets = []
    for entry in entries:
        name = unescape(entry_name(entry))
        if name in listed:
            new = routed_nets[name]
            if connections_of(new) != connections_of(entry):
                raise DefError(f"net {name} has other pins in the routed DEF")
            if "ROUTED" not in tokens_of(new) and len(connections_of(new)) > 1:
                raise DefError(f"net {name} is not routed")
            out_nets.append(new)
            spliced += 1
        else:
            out_nets.append(entry)
    if spliced != len(listed):
        raise DefError(f"{len(listed) - spliced} listed nets are not in the patched DEF")

    via_start, via_end = patched_sections["VIAS"]
    out = patched[:via_start]
    out.append(f"VIAS {len(patched_vias) + len(added_vias)} ;")
    for entry in patched_vias + added_vias:
        out.extend(entry)
    out.extend(patched[via_end:start])
    out.append(patched[start])
    for entry in out_nets:
        out.extend(entry)
    out.extend(patched[end:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    if args.wires:
        if added_vias:
            raise DefError("the router made via definitions, which the wire list cannot carry")
        with open(args.wires, "w") as handle:
            for name in sorted(listed):
                handle.write(f"net {name}\n")
                for step in wire_steps(routed_nets[name]):
                    handle.write(" ".join(str(value) for value in step) + "\n")
    print(f"spliced {spliced} nets, {len(added_vias)} new via definitions")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("--def", dest="def_file", required=True)
    hold_parser.add_argument("--lef", required=True, help="technology LEF")
    hold_parser.add_argument("--nets", required=True, help="nets to route, one a line")
    hold_parser.add_argument("--out", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--patched", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--out", required=True)
    splice_parser.add_argument("--wires", help="the listed nets' wiring as encoder steps")
    splice_parser.add_argument("--drop-rule", help="a spacing rule of the routed DEF to leave out")
    args = parser.parse_args()
    try:
        hold(args) if args.command == "hold" else splice(args)
    except (DefError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"hold_nets: {error}", file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
