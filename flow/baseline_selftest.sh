#!/usr/bin/env bash
# Bad-input checks of the baseline scripts

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
scratch=${1:-$root/build/branch-selftest}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
failures=0
rm -rf "$scratch"
mkdir -p "$scratch"

# Run a command that must fail with the given message
expect_failure() {
  local name=$1 message=$2
  shift 2
  if output=$("$@" 2>&1); then
    echo "selftest: FAIL $name: the command passed"
    failures=$((failures + 1))
  elif ! grep -q -- "$message" <<<"$output"; then
    echo "selftest: FAIL $name: no '$message' in: $output"
    failures=$((failures + 1))
  else
    echo "selftest: ok   $name"
  fi
}

# Patch a library without scan flops
expect_failure "no scan cell" "no scan cell found" \
  python3 "$root/flow/lib_testcell.py" --out "$scratch/lib" --list "$scratch/libs.txt" \
  "$lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"

# Pair twins on the installed library
python3 "$root/flow/lib_testcell.py" --out "$scratch/lib" --list "$scratch/libs.txt" \
  "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" > "$scratch/twins.txt"
for pair in "DFFHQNx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_R" "DFFLQNx1_ASAP7_75t_R -> SDFLx1_ASAP7_75t_R"; do
  if grep -q -- "$pair" "$scratch/twins.txt"; then
    echo "selftest: ok   twin $pair"
  else
    echo "selftest: FAIL twin $pair missing"
    failures=$((failures + 1))
  fi
done
if grep -q -- "DFFH.* -> SDFL\|DFFL.* -> SDFH" "$scratch/twins.txt"; then
  echo "selftest: FAIL a twin changes the clock edge"
  failures=$((failures + 1))
else
  echo "selftest: ok   every twin keeps its clock edge"
fi

# Read scan ports out of order
cat > "$scratch/scan.toml" <<'EOF'
chains = 2
scan_enable = "scan_en"
scan_in = ["scan_in[0]", "scan_in[2]"]
scan_out = ["scan_out[0]", "scan_out[1]"]
EOF
expect_failure "ports out of order" "not scan_in\[0\] to scan_in\[1\] in order" \
  python3 "$root/flow/baseline_scan.py" env "$scratch/scan.toml"

# Read a chain count that the ports do not match
sed -i 's/^chains = 2/chains = 3/' "$scratch/scan.toml"
expect_failure "port count" "2 scan-in ports for 3 chains" \
  python3 "$root/flow/baseline_scan.py" env "$scratch/scan.toml"

# Tabulate a band with too few reruns
mkdir -p "$scratch/run"
expect_failure "too few reruns" "at least three reruns" \
  python3 "$root/flow/noise_band.py" --out "$scratch/band" "$scratch/run" "$scratch/run"

# Tabulate the same run four times
expect_failure "repeated run" "each in its own folder" \
  python3 "$root/flow/noise_band.py" --out "$scratch/band" \
  "$scratch/run" "$scratch/run" "$scratch/run" "$scratch/run"

# Tabulate a band from runs without reports
mkdir -p "$scratch/baseline" "$scratch/noise-1" "$scratch/noise-2" "$scratch/noise-3"
expect_failure "missing report" "is missing" \
  python3 "$root/flow/noise_band.py" --out "$scratch/band" \
  "$scratch/baseline" "$scratch/noise-1" "$scratch/noise-2" "$scratch/noise-3"

if [ "$failures" -ne 0 ]; then
  echo "selftest: $failures failed"
  exit 1
fi
echo "selftest: all passed"
