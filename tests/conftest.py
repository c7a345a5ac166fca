# Shared test fixtures

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[1]
SCRATCH = REPO / "build" / "unit"

# Keep the tool's own threads within the three cores that unit tests may use.
THREAD_LIMITS = {"OMP_NUM_THREADS": "3", "OPENBLAS_NUM_THREADS": "3"}


class ToolRun:
    def __init__(self, args, completed):
        self.args = args
        self.returncode = completed.returncode
        self.stdout = completed.stdout
        self.stderr = completed.stderr

    @property
    def output(self):
        return self.stdout + self.stderr

    def describe(self):
        command = " ".join(self.args).replace(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                              "$FLOW_HOME")
        return (f"kupang-scan {command}\nexit {self.returncode}\n"
                f"--- stdout\n{self.stdout[-4000:]}\n--- stderr\n{self.stderr[-4000:]}")


def run_tool(*args, cwd=None, timeout=900):
    """Run `python -m kupang_scan ARGS` from the working tree."""
    args = [str(argument) for argument in args]
    environment = dict(os.environ)
    environment.update(THREAD_LIMITS)
    environment["PYTHONPATH"] = os.pathsep.join(
        filter(None, [str(REPO), environment.get("PYTHONPATH", "")]))
    print(f"run: kupang-scan {' '.join(args)}", flush=True)
    completed = subprocess.run([sys.executable, "-m", "kupang_scan", *args],
                               cwd=cwd or REPO, env=environment, capture_output=True,
                               text=True, timeout=timeout)
    print(f"exit {completed.returncode}", flush=True)
    return ToolRun(args, completed)


@pytest.fixture
def kupang():
    return run_tool


@pytest.fixture
def scratch(request):
    """A fresh folder under build/unit for one test."""
    module = Path(request.node.fspath).stem
    name = re.sub(r"[^A-Za-z0-9_.-]+", "_", request.node.name).strip("_")
    folder = SCRATCH / module / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    return folder


def pytest_report_header(config):
    return f"kupang-scan unit tests, scratch in {SCRATCH}"
