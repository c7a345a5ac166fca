#!/usr/bin/env bash
# Candidate stitch of a start database
set -euo pipefail

config=$1
scan=$2
start=$3
branch=$4
root=$(cd "$(dirname "$0")/.." && pwd)
sdc=$root/tests/cases/link/sdc

# Stitch
# The pass writes its folder only once it has succeeded, so a stale folder is
# removed first.
kit=$("$root/flow/candidate_kit.sh" "$config")
rm -rf "$branch/stitch"
mkdir -p "$branch/edit"
PYTHONPATH=$root python3 -m kupang_scan stitch $kit --odb "$start" \
  --sdc-shift "$sdc/shift.sdc" --sdc-func "$sdc/func.sdc" --config "$scan" \
  --out "$branch/stitch" 2>&1 | tee "$branch/edit/stitch.log"
cat "$branch/stitch/link_top.report.txt"

# Hand the stitched database to the branch steps
cp "$branch/stitch/link_top.odb" "$branch/edit/3_3_place_gp.odb"
