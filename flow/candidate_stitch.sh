#!/usr/bin/env bash
# Candidate stitch of a start database
set -euo pipefail

config=$1
scan=$2
start=$3
branch=$4
root=$(cd "$(dirname "$0")/.." && pwd)
design=${CANDIDATE_DESIGN:-link_top}
shift_sdc=${CANDIDATE_SHIFT_SDC:-$root/tests/cases/link/sdc/shift.sdc}
func_sdc=${CANDIDATE_FUNC_SDC:-$root/tests/cases/link/sdc/func.sdc}
tool=${KUPANG_TOOL_ROOT:-$root}

# Keep the chains of an earlier SCANDEF
previous=()
if [ -n "${CANDIDATE_PREVIOUS:-}" ]; then
  previous=(--previous "$CANDIDATE_PREVIOUS")
fi

# Stitch
# The pass writes its folder only once it has succeeded, so a stale folder is
# removed first.
kit=$("$root/flow/candidate_kit.sh" "$config")
rm -rf "$branch/stitch"
mkdir -p "$branch/edit"
PYTHONPATH=$tool python3 -m kupang_scan stitch $kit --odb "$start" \
  --sdc-shift "$shift_sdc" --sdc-func "$func_sdc" --config "$scan" "${previous[@]}" \
  --out "$branch/stitch" 2>&1 | tee "$branch/edit/stitch.log"
cat "$branch/stitch/$design.report.txt"

# Hand the stitched database to the branch steps
cp "$branch/stitch/$design.odb" "$branch/edit/3_3_place_gp.odb"
