#!/usr/bin/env python3
"""Planted faults"""

import argparse
import json
import random
import re
import shutil
import subprocess
import sys
import tempfile
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = ROOT / "tests" / "faults" / "table.toml"

COMMENT = {".py": "#", ".tcl": "#", ".sdc": "#", ".mk": "#", ".toml": "#",
           ".sv": "//", ".v": "//", ".svh": "//"}


# operators, each a pattern and its replacement on the first match
def _swap(pairs):
    def apply(text):
        best = None
        for old, new in pairs:
            match = re.search(old, text)
            if match and (best is None or match.start() < best[0].start()):
                best = (match, new)
        if best is None:
            return None
        match, new = best
        return text[:match.start()] + new + text[match.end():]
    return apply


def _number_plus_one(text):
    match = re.search(r"(?<![\w.\[])(\d+)(?![\w.\]])", text)
    if not match:
        return None
    return text[:match.start()] + str(int(match.group(1)) + 1) + text[match.end():]


def _number_double(text):
    match = re.search(r"(?<![\w\[])(\d+\.\d+|\d+)(?![\w\]])", text)
    if not match:
        return None
    value = float(match.group(1)) * 2
    shown = f"{value:g}" if "." in match.group(1) else str(int(value))
    return text[:match.start()] + shown + text[match.end():]


def _delete(text, suffix):
    stripped = text.strip()
    if not stripped or stripped in ("else:", "try:", "}", "{", "end", "endmodule"):
        return None
    if stripped.endswith(":") or stripped.endswith("{") or stripped.startswith("}"):
        return None
    indent = text[:len(text) - len(text.lstrip())]
    if suffix == ".py":
        return indent + "pass"
    return indent + COMMENT.get(suffix, "#") + " " + stripped


OPERATORS = {
    "relational": _swap([(r"<=", "<"), (r">=", ">"), (r"(?<![<>=!-])<(?![<=])", "<="),
                         (r"(?<![<>=!-])>(?![>=])", ">="), (r"==", "!="), (r"!=", "==")]),
    "logical": _swap([(r"\band\b", "or"), (r"\bor\b", "and"), (r"&&", "||"), (r"\|\|", "&&")]),
    "negate": _swap([(r"\bif not \b", "if "), (r"\bif (?!not\b)", "if not "),
                     (r"\bwhile (?!not\b)", "while not ")]),
    "constant": _swap([(r"\bTrue\b", "False"), (r"\bFalse\b", "True"), (r"\bNone\b", "0")]),
    "edge": _swap([(r'"rise"', '"fall"'), (r'"fall"', '"rise"'), (r"\brise\b", "fall"),
                   (r"\bfall\b", "rise"), (r"posedge", "negedge"), (r"negedge", "posedge")]),
    "off_by_one": _number_plus_one,
    "scale": _number_double,
    "arithmetic": _swap([(r" \+ ", " - "), (r" - ", " + "), (r" \* ", " // "), (r" // ", " * ")]),
    "delete": None,
}


def mutate(text, operator, suffix):
    if operator == "delete":
        return _delete(text, suffix)
    return OPERATORS[operator](text)


def candidate_lines(path):
    suffix = path.suffix
    comment = COMMENT.get(suffix, "#")
    lines = path.read_text().splitlines()
    result = []
    in_docstring = False
    depth = 0
    continued = False
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if suffix == ".py" and stripped.count('"""') % 2 == 1:
            in_docstring = not in_docstring
            continue
        if in_docstring or not stripped or stripped.startswith(comment):
            continue

        # Skip continued lines, since deleting one does not build
        # Python continues inside brackets, Tcl only after a backslash.
        inside = depth > 0 or continued
        continued = stripped.endswith("\\")
        if suffix == ".py":
            depth += sum(stripped.count(mark) for mark in "([{")
            depth -= sum(stripped.count(mark) for mark in ")]}")
        else:
            words = stripped.removesuffix("{").removeprefix("}")
            depth += words.count("[") - words.count("]") + words.count("{") - words.count("}")
        depth = max(depth, 0)
        if inside or depth > 0 or continued:
            continue
        if stripped.startswith(("import ", "from ", "def ", "class ", "proc ", "namespace ", "@")):
            continue
        result.append((number, line))
    return result


def read_table():
    if not TABLE.exists():
        return []
    return tomllib.loads(TABLE.read_text()).get("fault", [])


def quote(value):
    return json.dumps(value)


def write_table(rows):
    out = ["# Planted faults, drawn by tests/faults/plant.py (draw) and run by it (run).",
           "# A row follows its line when the line is moved or rewritten, and leaves only",
           "# if it no longer builds or its logic is deleted.", ""]
    for row in rows:
        out.append("[[fault]]")
        for key in ("id", "file", "line", "operator", "mutant", "check", "drawn", "status"):
            if key in row:
                out.append(f"{key} = {quote(row[key])}")
        out.append("")
    TABLE.write_text("\n".join(out))


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    files = [ROOT / name for name in args.files]
    for path in files:
        if not path.exists():
            sys.exit(f"plant: no such file {path}")
    made = 0
    attempts = 0
    while made < args.count:
        attempts += 1
        if attempts > 1000:
            sys.exit("plant: no line took an operator")
        path = rng.choice(files)
        number, line = rng.choice(candidate_lines(path))
        operator = rng.choice(sorted(OPERATORS))
        mutant = mutate(line, operator, path.suffix)
        if mutant is None or mutant == line:
            continue
        if sum(1 for _, other in candidate_lines(path) if other.strip() == line.strip()) != 1:
            continue
        number_id = max((int(row["id"][1:]) for row in rows), default=0) + 1
        rows.append({"id": f"F{number_id}", "file": str(path.relative_to(ROOT)),
                     "line": line.strip(), "operator": operator, "mutant": mutant.strip(),
                     "check": args.check, "drawn": f"seed {args.seed}, line {number}",
                     "status": "listed"})
        made += 1
        print(f"drew {rows[-1]['id']}: {path.relative_to(ROOT)}:{number} {operator}")
    write_table(rows)


def plant_copy(row, where):
    tracked = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True,
                             check=True).stdout.split()
    for name in tracked:
        target = where / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if (ROOT / name).is_file():
            shutil.copy2(ROOT / name, target)
    build = ROOT / "build"
    if build.exists():
        (where / "build").symlink_to(build.resolve())
    if row is None:
        return
    path = where / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    hits = [i for i, line in enumerate(lines) if line.strip() == row["line"]]
    if len(hits) != 1:
        raise SystemExit(f"plant: {row['id']} line not found once in {row['file']}: {row['line']!r}")
    index = hits[0]
    mutant = mutate(lines[index].rstrip("\n"), row["operator"], path.suffix)
    if mutant is None or mutant.strip() != row["mutant"]:
        raise SystemExit(f"plant: {row['id']} operator no longer gives the listed mutant")
    lines[index] = mutant + "\n"
    path.write_text("".join(lines))


def run(args):
    rows = read_table()
    if args.id:
        rows = [row for row in rows if row["id"] in args.id]
    if len(rows) < 3:
        sys.exit("plant: fewer than three planted faults in the table")
    # Run each check once on a clean copy
    # A check that already fails there would count every fault as caught.
    for check in sorted({row["check"] for row in rows}):
        print(f"clean copy: {check}", flush=True)
        with tempfile.TemporaryDirectory(prefix="fault-clean-", dir="/tmp") as temp:
            where = Path(temp)
            plant_copy(None, where)
            result = subprocess.run(check, shell=True, cwd=where, capture_output=True,
                                    text=True, timeout=args.timeout)
        if result.returncode != 0:
            print("\n".join("    " + line for line in result.stdout.splitlines()[-15:]))
            sys.exit(f"plant: '{check}' fails on a clean copy, so it can catch nothing")

    caught = missed = 0
    for row in rows:
        start = time.time()
        print(f"fault {row['id']}: {row['file']} ({row['operator']}) -> {row['mutant']}", flush=True)
        with tempfile.TemporaryDirectory(prefix=f"fault-{row['id']}-", dir="/tmp") as temp:
            where = Path(temp)
            plant_copy(row, where)
            result = subprocess.run(row["check"], shell=True, cwd=where, capture_output=True,
                                    text=True, timeout=args.timeout)
        seconds = time.time() - start
        if result.returncode != 0:
            caught += 1
            print(f"  caught by '{row['check']}' (exit {result.returncode}, {seconds:.0f} s)")
        else:
            missed += 1
            print(f"  MISSED: '{row['check']}' passed with the fault planted ({seconds:.0f} s)")
            print("\n".join("    " + line for line in result.stdout.splitlines()[-15:]))
    print(f"faults: {caught} passed, {missed} failed")
    sys.exit(1 if missed else 0)


def main():
    parser = argparse.ArgumentParser(prog="plant")
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--check", required=True)
    drawing.add_argument("files", nargs="+")
    running = sub.add_parser("run")
    running.add_argument("--id", nargs="*")
    running.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
    else:
        run(args)


if __name__ == "__main__":
    main()
