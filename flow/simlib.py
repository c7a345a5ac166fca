#!/usr/bin/env python3
# Cell models for shift simulation

import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
DEFAULT_DELAY_NS = 0.02
FLAVOURS = ("R", "L", "SL")

SEQUENTIAL_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.MULTILINE)
MODULE = re.compile(r"\bmodule\s+(\w+?)_ASAP7_75t_R\b")
PRIMITIVE = re.compile(r"^primitive\s+(\w+)\b.*?^endprimitive\s*$", re.MULTILINE | re.DOTALL)
MODULE_BODY = re.compile(r"^(module\s+\w+\s*\([^)]*\);)(.*?)^(endmodule)", re.MULTILINE | re.DOTALL)
DELAYED = re.compile(r"\bdelayed_(\w+)")


def sources(platform):
    folder = platform / "verilog" / "stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*.v"))
    if not files:
        raise SystemExit(f"simlib: no ASAP7 cell models in {folder}")
    # dff.v is left out because it defines DFFHQNx1 to x3 a second time
    return files + [folder / "empty.v"]


def drop_timing(match):
    head, body, end = match.groups()
    if "// Timing" not in body:
        return match.group(0)
    function, _ = body.split("// Timing", 1)
    declared = function.split("// Function", 1)[0]
    pins = dict.fromkeys(DELAYED.findall(declared))
    ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in pins)
    return f"{head}{function}{ties}{end}"


def build(platform, delay_ns, out_root):
    files = sources(platform)
    digest = hashlib.sha256(Path(__file__).read_bytes())
    digest.update(repr(delay_ns).encode())
    for path in files:
        digest.update(path.name.encode())
        digest.update(path.read_bytes())
    out = out_root / digest.hexdigest()[:16]
    target = out / "asap7_cells.v"
    if target.exists():
        print(f"simlib: {target} is up to date", flush=True)
        return target

    print(f"simlib: writing {target} from {len(files)} model files", flush=True)
    chunks = [f"// Run-time copy of the ASAP7 cell models, made by flow/simlib.py\n"
              f"// Flop and latch outputs carry #{delay_ns} so that a clock tree of\n"
              f"// zero-delay buffers cannot race the data.\n"]
    seen_primitives = set()
    delayed = 0
    for path in files:
        text = path.read_text()

        # Drop each timing section and tie the delayed_* nets to their pins. Icarus
        # evaluates the timing-only gates on every input change, which made a
        # 13,000-cell shift bench 2.4 times slower, and applies no specify delays anyway.
        text, count = MODULE_BODY.subn(drop_timing, text)
        if count == 0 and "module" in text and "empty" not in path.name:
            raise SystemExit(f"simlib: no module found in {path}")

        # delay the outputs of flops and latches
        text, count = SEQUENTIAL_OUTPUT.subn(rf"\1buf #({delay_ns}) (\2, \3);", text)
        delayed += count

        # keep one definition of each primitive
        def first_only(match):
            if match.group(1) in seen_primitives:
                return ""
            seen_primitives.add(match.group(1))
            return match.group(0)
        text = PRIMITIVE.sub(first_only, text)

        # repeat the modules for the other threshold flavours
        chunks.append(f"// {path.name}\n{text}\n")
        if MODULE.search(text):
            body = PRIMITIVE.sub("", text)
            for flavour in FLAVOURS[1:]:
                renamed = MODULE.sub(rf"module \1_ASAP7_75t_{flavour}", body)
                chunks.append(f"// {path.name}, {flavour} flavour\n{renamed}\n")
    if delayed == 0:
        raise SystemExit("simlib: found no flop or latch output to delay; the models changed")

    out.mkdir(parents=True, exist_ok=True)
    partial = target.with_suffix(".partial")
    partial.write_text("".join(chunks))
    partial.replace(target)
    print(f"simlib: delayed {delayed} flop and latch outputs by {delay_ns} ns", flush=True)
    return target


def main():
    parser = argparse.ArgumentParser(description="Write the cell models for shift simulation.")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                        / "platforms" / "asap7")
    parser.add_argument("--delay-ns", type=float, default=DEFAULT_DELAY_NS)
    parser.add_argument("--out-root", type=Path, default=ROOT / "build" / "simlib")
    args = parser.parse_args()
    target = build(args.platform, args.delay_ns, args.out_root)
    print(target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
