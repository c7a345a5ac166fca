# Stage keys of two checkouts

import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
KEY_LINE = re.compile(r"^([A-Za-z0-9_.-]+) ([0-9a-f]{16})$")
NEEDED = ["LINK_SYNTH_KEY_full", "BASELINE_KEY_full_baseline", "BRANCH_KEY_full_reorder_cts"]
EDITED_INPUT = Path("tests/cases/link/sdc/flow.sdc")

# Drop the settings of a calling make, so that each checkout runs a make of its own
MAKE_SETTINGS = ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")


def tool(name):
    path = shutil.which(name)
    assert path, f"{name} is not on PATH, so the stage keys cannot be compared"
    return path


def run(command, cwd=None, timeout=120):
    print(f"run: {' '.join(str(part) for part in command)}", flush=True)
    environment = {key: value for key, value in os.environ.items() if key not in MAKE_SETTINGS}
    completed = subprocess.run([str(part) for part in command], cwd=cwd, env=environment,
                               capture_output=True, text=True, timeout=timeout)
    assert completed.returncode == 0, \
        f"exit {completed.returncode}\n--- stdout\n{completed.stdout[-3000:]}\n" \
        f"--- stderr\n{completed.stderr[-3000:]}"
    return completed.stdout


def clone(folder):
    """A clean clone of the checkout's HEAD in FOLDER, or a copy of a tree outside git."""
    git = tool("git")
    folder.parent.mkdir(parents=True, exist_ok=True)

    # Copy a tree that is no git checkout, such as a planted-fault copy, file by file
    inside = subprocess.run([git, "-C", str(REPO), "rev-parse", "--is-inside-work-tree"],
                            capture_output=True, text=True)
    if inside.returncode != 0:
        shutil.copytree(REPO, folder, symlinks=True,
                        ignore=shutil.ignore_patterns("build", ".git", "__pycache__"))
        return folder
    commit = run([git, "-C", REPO, "rev-parse", "HEAD"]).strip()
    run([git, "clone", "-q", "--no-checkout", REPO, folder])
    run([git, "-C", folder, "checkout", "-q", "--detach", commit])
    return folder


def stage_keys(checkout):
    """Every NAME KEY line that `make -s stage-keys` prints in CHECKOUT."""
    output = run([tool("make"), "-s", "--no-print-directory", "-C", checkout, "stage-keys"])
    keys = {}
    for line in output.splitlines():
        match = KEY_LINE.match(line)
        assert match, f"unparsed line from make stage-keys in {checkout}: {line!r}"
        name, key = match.groups()
        assert name not in keys, f"{name} is printed twice in {checkout}"
        keys[name] = key
    print(f"{checkout}: {len(keys)} stage keys", flush=True)
    return keys


def differing(first, second):
    return sorted(name for name in first.keys() | second.keys()
                  if first.get(name) != second.get(name))


def check_same_keys(first, second):
    names = differing(first, second)
    if names:
        shown = [f"{name} {first.get(name)} {second.get(name)}" for name in names[:8]]
        raise AssertionError(f"{len(names)} stage keys differ: {shown}")


def check_nothing_built(checkout):
    built = [str(path.relative_to(checkout)) for path in (checkout / "build").rglob("*")
             if not path.is_dir()] if (checkout / "build").exists() else []
    assert not built, f"make stage-keys wrote {built[:8]}"
    if (checkout / ".git").exists():
        status = run([tool("git"), "-C", checkout, "status", "--porcelain", "--ignored"])
        assert status == "", f"make stage-keys changed the checkout:\n{status}"


@pytest.fixture(scope="module")
def checkouts(tmp_path_factory):
    root = tmp_path_factory.mktemp("stage_keys")

    # Clone at two paths of different length and depth
    near = clone(root / "a")
    far = clone(root / "second" / "checkout_at_a_longer_path" / "kupang")
    return {"near": near, "far": far, "root": root,
            "keys": {"near": stage_keys(near), "far": stage_keys(far)}}


def test_checkouts_at_two_paths_print_the_same_keys(checkouts):
    keys = checkouts["keys"]
    check_same_keys(keys["near"], keys["far"])

    # Check that the list is whole enough to mean something
    assert keys["near"], "make stage-keys printed no key"
    missing = [name for name in NEEDED if name not in keys["near"]]
    assert not missing, f"make stage-keys does not print {missing}"
    for name in ("near", "far"):
        check_nothing_built(checkouts[name])


def test_edited_input_moves_the_keys_behind_it(checkouts):
    edited = clone(checkouts["root"] / "edited")
    with open(edited / EDITED_INPUT, "a") as sdc:
        sdc.write("# comment line added by the stage-key test\n")
    keys = stage_keys(edited)
    before = checkouts["keys"]["near"]

    # Check that the comparison fails on this checkout
    with pytest.raises(AssertionError, match="stage keys differ") as caught:
        check_same_keys(before, keys)
    print(f"edited checkout: {caught.value}")

    # Check that the tree stages moved and synthesis stayed
    names = differing(before, keys)
    tree = [name for name in before if re.fullmatch(r"BRANCH_KEY_.+_cts", name)]
    assert tree, "no branch clock-tree key is printed"
    unmoved = [name for name in tree if name not in names]
    assert not unmoved, f"{EDITED_INPUT} changed but these keys did not: {unmoved}"
    synthesis = [name for name in before if name.startswith("LINK_SYNTH_KEY_")]
    assert synthesis, "no synthesis key is printed"
    moved = [name for name in synthesis if name in names]
    assert not moved, f"{EDITED_INPUT} is no input of synthesis, yet {moved} changed"
    assert sorted(keys) == sorted(before), "the edited checkout prints other key names"


def test_missing_input_stops_make(checkouts):
    broken = clone(checkouts["root"] / "missing")
    (broken / EDITED_INPUT).unlink()

    # Check that make stops instead of hashing nothing
    environment = {key: value for key, value in os.environ.items() if key not in MAKE_SETTINGS}
    completed = subprocess.run([tool("make"), "-s", "--no-print-directory", "-C", str(broken), "stage-keys"],
                               env=environment, capture_output=True, text=True, timeout=120)
    print(f"make stage-keys without {EDITED_INPUT}: exit {completed.returncode}, {completed.stderr.strip()}")
    assert completed.returncode != 0, f"make stage-keys passed with {EDITED_INPUT} missing"
    assert "stage input" in completed.stderr and "is missing" in completed.stderr, completed.stderr
