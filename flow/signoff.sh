#!/usr/bin/env bash
# The sign-off command on the built block, then the project's own checks of what it does not
# measure. An own check that fails counts as open when signoff/pending lists it by its name.
# Arguments go to the sign-off command (--record writes runs/signoff.csv).
set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
python="${PYTHON_EXE:-python3}"
build=build/flow
status=0

signoff run signoff/adrift_ce.toml -j 8 "$@" || status=1

own_check() {
  local name=$1
  shift
  echo "own check $name: $*"
  if "$@"; then
    echo "own check $name: pass"
  elif grep -q "^$name\b" signoff/pending 2> /dev/null; then
    echo "own check $name: FAIL, listed as pending"
  else
    echo "own check $name: FAIL"
    status=1
  fi
}

# The sign-off command's DRC reads a fifth of the windows of a die this large (its default draw
# missed a gap at the clock pin); flow/check_spacing.py measures every metal layer's minimum
# spacing over the whole GDS.
own_check spacing_self_test "$python" flow/check_spacing.py --self-test
own_check spacing "$python" flow/check_spacing.py $build/final.gds --threads 8 --report $build/reports/spacing.txt
own_check lint python3 tests/lint/lint.py
own_check layout env BUILD_DIR=$build DATABASE=$build/final.odb \
  openroad -exit -no_splash -threads 8 flow/check_floorplan.tcl
own_check scan_shift python3 tests/scan/scan_shift.py $build/final.v --work $build/scan_shift
own_check scan_shift_self_test python3 tests/scan/scan_shift.py $build/final.v --self-test --work $build/scan_self_test
own_check reset_x python3 tests/reset/reset_sim.py $build/final.v --self-test --work $build/reset_x

exit $status
