"""Planted-fault verdicts"""

import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import plant  # noqa: E402

CHECK = "python3 -m pytest -q -x -p no:cacheprovider tests"
SIGNOFF = ("signoff run signoff/link.toml --early build/x.odb -D size=reduced "
           "--out build/faults/early")


# Small project whose one test reads a module
def pytest_project(folder, module):
    (folder / "tests").mkdir()
    (folder / "counter.py").write_text(module)
    (folder / "tests" / "test_counter.py").write_text(
        "import sys\n"
        "sys.path.insert(0, '.')\n"
        "from counter import step\n\n\n"
        "def test_step():\n"
        "    assert step(2) == 3\n")
    result = subprocess.run(CHECK, shell=True, cwd=folder, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# Sign-off report with one check and its items
def report(verdict, *items):
    return {"verdict": verdict, "checks": {"sdc": {
        "status": "fail" if any(status == "fail" for _, status in items) else "pass",
        "items": [{"name": name, "status": status, "text": f"{name} text"}
                  for name, status in items]}}}


def test_pytest_clean_is_missed(tmp_path):
    print("checking a module that keeps its logic")
    verdict, _ = plant.judge_pytest(*pytest_project(tmp_path, "def step(x):\n    return x + 1\n"))
    assert verdict == "missed"


def test_pytest_failed_assertion_is_caught(tmp_path):
    print("checking a module whose logic is changed")
    verdict, lines = plant.judge_pytest(*pytest_project(tmp_path, "def step(x):\n    return x - 1\n"))
    assert verdict == "caught"
    assert any("test_step" in line for line in lines)


@pytest.mark.parametrize("module", ["def step(x):\n    return x +\n",
                                    "def advance(x):\n    return x + 1\n"])
def test_pytest_collection_error_did_not_build(tmp_path, module):
    print("checking a module that does not import")
    returncode, output = pytest_project(tmp_path, module)
    assert returncode == 2
    verdict, lines = plant.judge_pytest(returncode, output)
    assert verdict == "not built"
    assert lines[0] == "pytest exit 2 and no test failed"


def test_signoff_read_error_did_not_build():
    print("judging a sign-off run that could not read its SDC")
    clean = plant.signoff_items(report("PARTIAL", ("read/shift", "pass")))
    mutant = {"verdict": "FAIL", "checks": {"sdc": {"status": "error", "items": [
        {"name": "run", "status": "error",
         "text": "openroad exited with 1: Error: shift.sdc:37: can't read \"scan_data\""}]}}}
    verdict, lines = plant.judge_signoff(1, clean, mutant)
    assert verdict == "not built"
    assert "can't read" in lines[1]


def test_signoff_item_turned_to_fail_is_caught():
    print("judging a sign-off run whose item failed on the mutant")
    clean = plant.signoff_items(report("PARTIAL", ("read/shift", "pass"), ("derate/shift", "pass")))
    mutant = report("FAIL", ("read/shift", "pass"), ("derate/shift", "fail"))
    verdict, lines = plant.judge_signoff(1, clean, mutant)
    assert verdict == "caught"
    assert lines == ["sdc:derate/shift: fail derate/shift text"]


def test_signoff_failure_already_on_clean_is_missed():
    print("judging a sign-off run that fails as the clean copy did")
    clean = plant.signoff_items(report("FAIL", ("derate/shift", "fail")))
    verdict, _ = plant.judge_signoff(1, clean, report("FAIL", ("derate/shift", "fail")))
    assert verdict == "missed"


def test_signoff_without_report_did_not_build():
    print("judging a sign-off run that left no report")
    assert plant.judge_signoff(2, {}, None)[0] == "not built"


def test_check_kinds():
    print("naming the kind of each check")
    assert plant.check_kind(CHECK) == "pytest"
    assert plant.check_kind(SIGNOFF) == "signoff"
    assert plant.check_kind("make link-ci") is None


def test_draw_rejects_unreadable_mutants(tmp_path):
    print("drawing over a deleted Tcl set and a broken Python line")
    sdc = tmp_path / "shift.sdc"
    sdc.write_text("set scan_data [get_pins x]\nset_false_path -hold -to $scan_data\n")
    assert not plant.builds(sdc, 1, "# set scan_data [get_pins x]")
    assert plant.builds(sdc, 2, "# set_false_path -hold -to $scan_data")
    module = tmp_path / "counter.py"
    module.write_text("def step(x):\n    return x + 1\n")
    assert not plant.builds(module, 2, "    return x +")
    assert plant.builds(module, 2, "    pass")
