"""Stand-in planner that hands back a prepared change list"""

import os
import shutil
import sys

# Called as: fake_planner.py -m kupang_scan plan stitch --snapshot S --library L --config C --out DIR
arguments = sys.argv[1:]
if arguments[:3] != ["-m", "kupang_scan", "plan"]:
    os.execv(sys.executable, [sys.executable] + arguments)
out = arguments[arguments.index("--out") + 1]
snapshot = arguments[arguments.index("--snapshot") + 1]
print(f"fake planner: read {os.path.getsize(snapshot)} bytes of snapshot", flush=True)
status = int(os.environ.get("KS_FAKE_STATUS", "0"))
if status:
    print(f"fake planner: stopping with status {status}", flush=True)
    sys.exit(status)
design = os.environ["KS_FAKE_DESIGN"]
shutil.copy(os.environ["KS_FAKE_CHANGES"], os.path.join(out, f"{design}.changes.tcl"))
print(f"fake planner: wrote {design}.changes.tcl", flush=True)
