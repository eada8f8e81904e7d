#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

flow=build/flow
make place THREADS=4

# constraints as read on the placed layout
status=0
for mode in func mbist shift; do
  if grep -q "unconstrained endpoints" $flow/reports/8_timing_$mode.rpt; then
    echo "flow_ci: $mode has unconstrained endpoints"
    status=1
  fi
  if grep -E "\[(WARNING|ERROR) STA-[0-9]+\]" $flow/logs/timing_$mode.log; then
    echo "flow_ci: the $mode constraints name something that is not in the design"
    status=1
  fi
done
if [ $status -ne 0 ]; then
  exit $status
fi

make check-floorplan check-floorplan-fails check-bist-compare check-bist-compare-fails

# supply straps at the sram pin edges, on the placed layout
CHECKED_DB=$flow/8_detail_place.odb openroad -no_init -exit -threads 1 scripts/strap_gaps.tcl
CHECKED_DB=$flow/8_detail_place.odb CASE_DIR=build/ci/cases openroad -no_init -exit -threads 1 \
  tests/cases/strap_gaps_fails.tcl

# spare islands, on the placed layout
CHECKED_DB=$flow/8_detail_place.odb openroad -no_init -exit -threads 1 scripts/spare_distance.tcl
CHECKED_DB=$flow/8_detail_place.odb CASE_DIR=build/ci/cases openroad -no_init -exit -threads 1 \
  tests/cases/spare_distance_fails.tcl
signoff run signoff/current_fw.toml --early $flow/8_detail_place.odb
