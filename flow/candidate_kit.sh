#!/usr/bin/env bash
# Kit files as kupang-scan options
set -euo pipefail

config=$1
root=$(cd "$(dirname "$0")/.." && pwd)

# Ask the flow for its LEF and Liberty lists, technology LEF first
make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" DESIGN_CONFIG="$config" \
  LINK_ROOT="$root" print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-FAST_LIB_FILES \
  print-SLOW_LIB_FILES |
  awk '{ option = $1 ~ /LEF/ ? "--lef" : $1 ~ /FAST/ ? "--lib-fast" : "--lib-slow"
         for (field = 2; field <= NF; field++) printf "%s %s ", option, $field }'
