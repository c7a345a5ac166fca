"""Compare two databases by masters, placement and connections"""

import os
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent


def dump(odb, out):
    environment = dict(os.environ, KS_DUMP_ODB=str(odb), KS_DUMP_OUT=str(out))
    completed = subprocess.run(
        ["openroad", "-exit", "-no_splash", "-no_init", str(HERE / "dump_db.tcl")],
        env=environment, capture_output=True, text=True)
    if completed.returncode != 0 or not Path(out).exists():
        raise RuntimeError(f"could not dump {odb}:\n{completed.stdout[-2000:]}")
    return Path(out).read_text().splitlines()


def differences(first, second):
    """Return the dump lines that only one of two databases has."""
    with tempfile.TemporaryDirectory() as folder:
        a = dump(first, Path(folder) / "a.txt")
        b = dump(second, Path(folder) / "b.txt")
    only_a = sorted(set(a) - set(b))
    only_b = sorted(set(b) - set(a))
    return [f"- {line}" for line in only_a] + [f"+ {line}" for line in only_b], len(a)


if __name__ == "__main__":
    found, count = differences(sys.argv[1], sys.argv[2])
    print(f"compared {count} lines of instances, nets and ports")
    for line in found[:20]:
        print(line)
    if found:
        print(f"{len(found)} lines differ")
        sys.exit(1)
    print("the databases are the same")
