# Unit-test session lock

import fcntl

import pytest

from conftest import SCRATCH


@pytest.fixture(scope="session", autouse=True)
def scratch_lock():
    # Hold a lock for the whole session, because a second run from the same checkout would
    # rewrite the same scratch folders under the first one.
    SCRATCH.mkdir(parents=True, exist_ok=True)
    with open(SCRATCH / ".session.lock", "w") as lock:
        try:
            fcntl.flock(lock, fcntl.LOCK_EX | fcntl.LOCK_NB)
        except BlockingIOError:
            print(f"waiting for another test run that holds {SCRATCH}", flush=True)
            fcntl.flock(lock, fcntl.LOCK_EX)
        yield
        fcntl.flock(lock, fcntl.LOCK_UN)
