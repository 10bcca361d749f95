#!/usr/bin/env bash
# Reference model check

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/model"
sources=("$root/rtl/ptw_pkg.sv" "$root/model/ptw_model_pkg.sv" "$root/tests/cases/model_check.sv")
backends=("$@")
if [ ${#backends[@]} -eq 0 ]; then
  backends=(verilator simulator)
fi
mkdir -p "$build"
status=0

# Judge a run by its exit code and by its closing line, so that a run that
# stops early without an error still fails.
judge() {
  local name=$1
  local log=$2
  local code=$3
  if [ "$code" -eq 0 ] && grep -Eq '^[0-9]+ passed, 0 failed$' "$log"; then
    echo "model check on $name: PASS ($(grep -E '^[0-9]+ passed' "$log"))"
  else
    echo "model check on $name: FAIL (exit code $code, log $log)"
    status=1
  fi
}

for backend in "${backends[@]}"; do
  case $backend in
    verilator)
      # build with Verilator, which the sign-off testbench runs on too
      echo "model check on verilator: building"
      log="$build/verilator.log"
      code=0
      # every checked value is widened to 64 bits on purpose
      verilator --binary --timing -j 4 -Wno-WIDTHEXPAND --top-module model_check \
        -Mdir "$build/verilator" "${sources[@]}" > "$build/verilator_build.log" 2>&1 || code=$?
      if [ "$code" -ne 0 ]; then
        echo "model check on verilator: build failed, see $build/verilator_build.log"
        status=1
        continue
      fi
      echo "model check on verilator: running"
      "$build/verilator/Vmodel_check" 2>&1 | tee "$log" || code=$?
      judge verilator "$log" "$code"
      ;;
    simulator)
      # run in the project's simulator, whose command tools/ provides in SIMULATOR
      if [ -z "${SIMULATOR:-}" ]; then
        echo "model check on the simulator: FAIL (SIMULATOR is not set, nothing was run)"
        status=1
        continue
      fi
      echo "model check on the simulator: running"
      log="$build/simulator.log"
      code=0
      (cd "$build" && $SIMULATOR "${sources[@]}" --top model_check) 2>&1 | tee "$log" || code=$?
      judge "the simulator" "$log" "$code"
      ;;
    *)
      echo "unknown back end $backend (verilator or simulator)"
      status=1
      ;;
  esac
done

exit $status
