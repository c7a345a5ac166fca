#!/usr/bin/env python3
# Liberty copies for scan replacement

import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path

SCAN_IN = "SI"
SCAN_ENABLE = "SE"
CELL = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_end(text, open_brace):
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def top_groups(body, kind):
    """Yield (argument, text) of each group of this kind directly inside body."""
    pattern = re.compile(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    position = 0
    depth = 0
    while True:
        match = pattern.search(body, position)
        if not match:
            return
        depth += body.count("{", position, match.start()) - body.count("}", position, match.start())
        end = group_end(body, match.end() - 1)
        if depth == 0:
            yield match.group(1).strip().strip('"'), body[match.start():end + 1]
        position = end + 1


def attribute(group, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", group)
    return match.group(1).strip() if match else None


def evaluate(expression, values):
    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    python = re.sub(r"\b([A-Za-z_]\w*)\b",
                    lambda m: m.group(1) if m.group(1) in ("not", "and", "or")
                    else str(values[m.group(1)]), python)
    return bool(eval(python))


def selected(next_state, inputs, enable, source):
    """Return the next state with the enable at this value, as source or its complement."""
    others = [name for name in inputs if name != SCAN_ENABLE]
    plain = inverted = True
    for bits in itertools.product((0, 1), repeat=len(others)):
        values = dict(zip(others, bits))
        values[SCAN_ENABLE] = enable
        result = evaluate(next_state, values)
        plain &= result == bool(values[source])
        inverted &= result == (not values[source])
    if plain:
        return source
    if inverted:
        return "!" + source
    raise ValueError(f"next_state {next_state!r} is not {source} or its complement"
                     f" with {SCAN_ENABLE} at {enable}")


class Flop:
    def __init__(self, name, start, end, body):
        self.name, self.start, self.end, self.body = name, start, end, body
        self.pins = dict(top_groups(body, "pin"))
        states, self.group = next(top_groups(body, "ff"))
        self.states = [state.strip() for state in states.split(",")]
        self.inputs = [pin for pin, group in self.pins.items()
                       if attribute(group, "direction") == "input"]
        self.edge = "fall" if attribute(self.group, "clocked_on").startswith("!") else "rise"
        self.asynchronous = bool(attribute(self.group, "clear") or attribute(self.group, "preset"))
        self.scan = SCAN_IN in self.pins and SCAN_ENABLE in self.pins
        drive = re.search(r"x(\d+)(?:p(\d+))?_", name)
        self.drive = float(f"{drive.group(1)}.{drive.group(2) or 0}") if drive else 1.0
        self.outputs = {}
        for pin, group in self.pins.items():
            if attribute(group, "direction") == "output":
                function = attribute(group, "function")
                self.outputs[pin] = self.states.index(function) if function in self.states else function

    def data_function(self):
        return selected(attribute(self.group, "next_state"), self.inputs, 0, "D")

    def test_cell(self):
        next_state = self.data_function()
        shifted = selected(attribute(self.group, "next_state"), self.inputs, 1, SCAN_IN)
        lines = ["    test_cell () {"]
        for pin in self.inputs:
            signal = {SCAN_IN: "test_scan_in", SCAN_ENABLE: "test_scan_enable"}.get(pin)
            extra = f" signal_type : {signal} ;" if signal else ""
            lines.append(f"      pin ({pin}) {{ direction : input ;{extra} }}")
        lines.append(f"      ff ({','.join(self.states)}) {{ clocked_on :"
                     f" \"{attribute(self.group, 'clocked_on')}\" ; next_state : \"{next_state}\" ; }}")
        for pin, role in self.outputs.items():
            if role not in (0, 1):
                raise ValueError(f"{self.name}: output {pin} is not a state variable")
            inverted = (role == 1) != shifted.startswith("!")
            signal = "test_scan_out_inverted" if inverted else "test_scan_out"
            lines.append(f"      pin ({pin}) {{ direction : output ; function :"
                         f" \"{self.states[role]}\" ; signal_type : {signal} ; }}")
        lines.append("    }")
        return "\n".join(lines) + "\n  "


def flops(text):
    position = 0
    for match in CELL.finditer(text):
        if match.start() < position:
            continue
        end = group_end(text, match.end() - 1)
        position = end
        body = text[match.end():end]
        if len(list(top_groups(body, "ff"))) == 1 and "test_cell" not in body:
            yield Flop(match.group(1), match.end(), end, body)


def twin(plain, scans):
    """Pick the scan cell with the same edge and outputs and the nearest drive."""
    matches = [scan for scan in scans
               if scan.edge == plain.edge and not scan.asynchronous
               and scan.outputs == plain.outputs
               and scan.data_function() == plain.data_function()]
    if plain.asynchronous or not matches:
        return None
    return min(matches, key=lambda scan: (abs(scan.drive - plain.drive), scan.drive))


def rename_states(body, states, tag):
    for state in states:
        body = re.sub(r"\b" + state + r"\b", f"{state}_{tag}", body)
    return body


def patch(text):
    cells = list(flops(text))
    scans = [cell for cell in cells if cell.scan]
    tags = {scan.name: scan.name for scan in scans}
    twins = {}
    for plain in cells:
        if not plain.scan:
            partner = twin(plain, scans)
            if partner:
                tags[plain.name] = partner.name
                twins[plain.name] = partner.name

    pieces = []
    position = 0
    for cell in cells:
        if cell.name not in tags:
            continue
        body = rename_states(cell.body, cell.states, tags[cell.name])
        if cell.scan:
            renamed = Flop(cell.name, 0, 0, body)
            body = body.rstrip() + "\n" + renamed.test_cell()
        pieces.append(text[position:cell.start])
        pieces.append(body)
        position = cell.end
    pieces.append(text[position:])
    return "".join(pieces), [scan.name for scan in scans], twins


def main():
    parser = argparse.ArgumentParser(
        description="Write Liberty copies in which scan flops carry test_cell groups"
                    " and each plain flop can pair only with its own scan twin.")
    parser.add_argument("--out", required=True, type=Path, help="folder for the copies")
    parser.add_argument("--list", required=True, type=Path,
                        help="file listing the libraries to read, copies in place of originals")
    parser.add_argument("libs", nargs="+", type=Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    used = []
    total = 0
    for lib in args.libs:
        text = read_text(lib)
        if not re.search(r"\bff\s*\(", text):
            used.append(str(lib.resolve()))
            continue
        text, scans, twins = patch(text)
        name = lib.name[:-3] if lib.suffix == ".gz" else lib.name
        copy = args.out / name
        copy.write_text(text)
        used.append(str(copy.resolve()))
        total += len(scans)
        print(f"lib_testcell: {lib.name}: {len(scans)} scan cells, {len(twins)} twins")
        for plain, scan in sorted(twins.items()):
            print(f"lib_testcell:   {plain} -> {scan}")
    if total == 0:
        sys.exit("lib_testcell: error: no scan cell found in the given Liberty files")
    args.list.write_text("\n".join(used) + "\n")


if __name__ == "__main__":
    main()
