#!/usr/bin/env bash
# Reorder branch stitch
set -euo pipefail

config=$1
scan=$2
start=$3
candidate=$4
candidate_stamp=$5
branch=$6
root=$(cd "$(dirname "$0")/.." && pwd)
design=${CANDIDATE_DESIGN:-link_top}

rm -rf "$branch/stitch" "$branch/edit"

# Stitch, or take the candidate's stitch of the same key
# The candidate's stamp is checked again after the copy, because a rerun of
# the candidate's stitch empties its folder before it writes the new one.
if [ -f "$candidate_stamp" ]; then
  echo "reorder edit: copying the candidate's stitch from $candidate/stitch"
  mkdir -p "$branch/edit"
  cp -a "$candidate/stitch" "$branch/stitch"
  if [ ! -f "$candidate_stamp" ]; then
    echo "reorder edit: the candidate's stitch was redone during the copy" >&2
    exit 1
  fi
  cp "$candidate/edit/stitch.log" "$branch/edit/stitch.log"
  cat "$branch/stitch/$design.report.txt"
  cp "$branch/stitch/$design.odb" "$branch/edit/3_3_place_gp.odb"
else
  echo "reorder edit: the candidate has no stitch of this key, so it is run here"
  "$root/flow/candidate_stitch.sh" "$config" "$scan" "$start" "$branch"
fi
