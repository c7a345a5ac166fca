#!/usr/bin/env python3
"""Planted faults"""

import argparse
import json
import random
import re
import shlex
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


def row_text(row):
    out = ["[[fault]]"]
    for key in ("id", "file", "line", "operator", "mutant", "check", "drawn", "status"):
        if key in row:
            out.append(f"{key} = {quote(row[key])}")
    return "\n".join(out) + "\n"


def append_rows(rows):
    header = ("# Planted faults, drawn by tests/faults/plant.py (draw) and run by it (run).\n"
              "# A row follows its line when the line is moved or rewritten, and leaves only\n"
              "# if it no longer builds or its logic is deleted.\n")
    text = TABLE.read_text() if TABLE.exists() else header
    for row in rows:
        text = text.rstrip("\n") + "\n\n" + row_text(row)
    TABLE.write_text(text)


def next_id():
    # Count the ids named in comments too, since a row that left is never reused
    text = TABLE.read_text() if TABLE.exists() else ""
    used = [int(number) for number in re.findall(r"\bF(\d+)\b", text)]
    return max(used, default=0) + 1


def compiles(text, name):
    try:
        compile(text, name, "exec")
    except SyntaxError:
        return False
    return True


def builds(path, number, mutant):
    lines = path.read_text().splitlines()
    original = lines[number - 1].strip()
    lines[number - 1] = mutant
    if path.suffix == ".py":
        return compiles("\n".join(lines) + "\n", str(path))

    # Reject a deleted Tcl set whose variable is read below, since the read stops there
    match = re.match(r"set\s+(\w+)\s", original)
    if match and mutant.strip().startswith("#"):
        name = re.escape(match.group(1))
        below = "\n".join(lines[number:])
        if re.search(r"\$(\{" + name + r"\}|" + name + r"\b)", below):
            return False
    return True


def draw(args):
    rows = []
    rng = random.Random(args.seed)
    files = [ROOT / name for name in args.files]
    for path in files:
        if not path.exists():
            sys.exit(f"plant: no such file {path}")
    number_id = next_id()
    attempts = 0
    while len(rows) < args.count:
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
        if not builds(path, number, mutant):
            print(f"skipped {path.relative_to(ROOT)}:{number} {operator}: the mutant cannot be read")
            continue
        rows.append({"id": f"F{number_id}", "file": str(path.relative_to(ROOT)),
                     "line": line.strip(), "operator": operator, "mutant": mutant.strip(),
                     "check": args.check, "drawn": f"seed {args.seed}, line {number}",
                     "status": "listed"})
        number_id += 1
        print(f"drew {rows[-1]['id']}: {path.relative_to(ROOT)}:{number} {operator}")
    append_rows(rows)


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


# Check kinds
# A fault is caught only by a check's own verdict. A mutant that stops the
# check from reading its input did not build, which is no catch.
def check_kind(check):
    words = shlex.split(check)
    if words[:3] == ["python3", "-m", "pytest"]:
        return "pytest"
    if words[:2] == ["signoff", "run"] and "--out" in words[:-1]:
        return "signoff"
    return None


def signoff_report(check, where):
    words = shlex.split(check)
    path = where / words[words.index("--out") + 1] / "report.json"
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError):
        return None


def signoff_items(report):
    items = {}
    for check, result in report.get("checks", {}).items():
        if not result.get("items"):
            items[check] = (result.get("status"), "")
        for item in result.get("items", []):
            items[f"{check}:{item.get('name')}"] = (item.get("status"), item.get("text", ""))
    return items


def judge_pytest(returncode, output):
    lines = output.splitlines()
    failed = [line for line in lines if line.startswith("FAILED ")]
    if returncode == 0:
        return "missed", []
    if returncode == 1 and failed:
        return "caught", failed + [line for line in lines if line.startswith("E   ")][:4]
    errors = [line for line in lines if line.startswith(("ERROR ", "E   "))][:6]
    return "not built", [f"pytest exit {returncode} and no test failed"] + errors


def judge_signoff(returncode, clean, report):
    if report is None:
        return "not built", [f"signoff exit {returncode} and no readable report.json"]
    items = signoff_items(report)
    verdict = report.get("verdict")
    errors = [f"{name}: error {text}".rstrip() for name, (status, text) in items.items()
              if status == "error"]
    if returncode == 2 or verdict == "ERROR" or errors:
        return "not built", [f"signoff exit {returncode}, verdict {verdict}"] + errors
    turned = [f"{name}: fail {text}".rstrip() for name, (status, text) in items.items()
              if status == "fail" and clean.get(name, (None,))[0] != "fail"]
    if returncode == 1 and turned:
        return "caught", turned
    return "missed", [f"signoff exit {returncode}, verdict {verdict}, and no item failed that "
                      "passed on the clean copy"]


def run_check(check, where, timeout):
    try:
        result = subprocess.run(check, shell=True, cwd=where, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, ""
    return result.returncode, result.stdout + result.stderr


def constraint_or_setting(name):
    return Path(name).suffix in (".sdc", ".mk") or name.startswith("flow/")


def run(args):
    rows = read_table()
    for row in rows:
        if row.get("status") == "equivalent":
            print(f"fault {row['id']}: equivalent, so not run")
    rows = [row for row in rows if row.get("status") != "equivalent"]
    if args.id:
        rows = [row for row in rows if row["id"] in args.id]
    elif len(rows) < 3:
        sys.exit("plant: fewer than three planted faults in the table")
    elif not any(constraint_or_setting(row["file"]) for row in rows):
        sys.exit("plant: no planted fault in constraints or flow settings")
    for row in rows:
        if check_kind(row["check"]) is None:
            sys.exit(f"plant: {row['id']}: no rule tells a catch from a failed build for "
                     f"'{row['check']}'")

    # Run each check once on a clean copy
    # A check that already fails there would count every fault as caught.
    clean = {}
    for check in sorted({row["check"] for row in rows}):
        print(f"clean copy: {check}", flush=True)
        with tempfile.TemporaryDirectory(prefix="fault-clean-", dir="/tmp") as temp:
            where = Path(temp)
            plant_copy(None, where)
            returncode, output = run_check(check, where, args.timeout)
            if check_kind(check) == "signoff":
                report = signoff_report(check, where)
                clean[check] = signoff_items(report) if report else {}
        if returncode != 0:
            print("\n".join("    " + line for line in output.splitlines()[-15:]))
            sys.exit(f"plant: '{check}' fails on a clean copy, so it can catch nothing")

    # Plant each fault in its own copy
    counts = {"caught": 0, "missed": 0, "not built": 0}
    for row in rows:
        start = time.time()
        print(f"fault {row['id']}: {row['file']} ({row['operator']}) -> {row['mutant']}", flush=True)
        with tempfile.TemporaryDirectory(prefix=f"fault-{row['id']}-", dir="/tmp") as temp:
            where = Path(temp)
            plant_copy(row, where)
            kind = check_kind(row["check"])
            planted = where / row["file"]
            returncode = None
            if planted.suffix == ".py" and not compiles(planted.read_text(), row["file"]):
                verdict, lines = "not built", ["the planted file does not compile"]
            else:
                returncode, output = run_check(row["check"], where, args.timeout)
                if returncode is None:
                    verdict, lines = "not built", [f"timed out after {args.timeout} s"]
                elif kind == "pytest":
                    verdict, lines = judge_pytest(returncode, output)
                else:
                    verdict, lines = judge_signoff(returncode, clean[row["check"]],
                                                   signoff_report(row["check"], where))
        seconds = time.time() - start
        counts[verdict] += 1
        said = {"caught": "caught by", "missed": "MISSED by", "not built": "DID NOT BUILD under"}
        print(f"  {said[verdict]} '{row['check']}' (exit {returncode}, {seconds:.0f} s)")
        print("\n".join("    " + line for line in lines))
    print(f"faults: {counts['caught']} caught, {counts['missed']} missed, "
          f"{counts['not built']} did not build")
    sys.exit(0 if counts["caught"] == len(rows) else 1)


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
