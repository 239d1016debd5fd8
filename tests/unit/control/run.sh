#!/bin/bash
# ============================================================================
# run.sh    Build and run the control strip bench under Verilator
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/unit/control}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_control -Mdir "$build/obj" \
  "$rtl/dpc_sync.sv" "$rtl/dpc_reset_sync.sv" "$rtl/dpc_clock_gate.sv" \
  "$rtl/dpc_table_ram.sv" "$rtl/dpc_delay_ram.sv" \
  "$rtl/dpc_ring_node.sv" "$rtl/dpc_handshake.sv" "$rtl/dpc_config.sv" "$rtl/dpc_mbist.sv" \
  "$root/tb/models/fakeram7_256x32.sv" "$root/tb/models/fakeregfile_128x64.sv" \
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv" \
  "$root/tests/unit/control/control_strip.sv" "$root/tests/unit/control/tb_control.sv" \
  > "$build/build.log" 2>&1 || { cat "$build/build.log"; echo "FAIL: bench did not build"; exit 1; }

# A run passes only on its own pass line, so a crash or a missing check fails
status=0
run() {
  local name=$1
  shift
  local log="$build/run_$name.log"
  if "$build/obj/Vtb_control" "$@" > "$log" 2>&1 && grep -q "^TEST PASSED" "$log"; then
    echo "PASS $name: $(grep -h '^PHASES' "$log")"
  else
    echo "FAIL $name (log $log)"
    # head closes the pipe early on a long log, which pipefail would turn
    # into an exit of the whole script
    grep -h -E "ERROR|FAILED|%Error" "$log" | head -20 || true
    status=1
  fi
  grep -h "^RESULT" "$log" || true
}

for seed in $seeds; do
  run "seed$seed" +verilator+seed+"$seed" "$@"
done

# Resets of one ring cycle, shorter than the specification's minimum, leave
# clk_dsp reset while the request is still high and exercise the wait for
# the request to fall
run "short_reset" +verilator+seed+11 +only=reset +dsp_reset_ps=8000 "$@"
# clk_dsp reset races against transfers and the end of BIST, swept in ring
# time, so one seed covers every clk_dsp phase
run "race" +verilator+seed+5 +only=race "$@"
# Four-state check under Icarus of every control output after reset
if iverilog -g2012 -o "$build/unknown.vvp" -s tb_control_unknown \
  "$rtl/dpc_sync.sv" "$rtl/dpc_reset_sync.sv" "$rtl/dpc_clock_gate.sv" \
  "$rtl/dpc_table_ram.sv" "$rtl/dpc_delay_ram.sv" \
  "$rtl/dpc_ring_node.sv" "$rtl/dpc_handshake.sv" "$rtl/dpc_config.sv" "$rtl/dpc_mbist.sv" \
  "$root/tb/models/fakeram7_256x32.sv" "$root/tb/models/fakeregfile_128x64.sv" \
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv" \
  "$root/tests/unit/control/control_strip.sv" "$root/tests/unit/control/tb_control_unknown.sv" \
  > "$build/unknown_build.log" 2>&1 \
  && vvp -n "$build/unknown.vvp" > "$build/run_unknown.log" 2>&1 \
  && grep -q "^TEST PASSED" "$build/run_unknown.log"; then
  echo "PASS unknown: no control output unknown after reset"
else
  echo "FAIL unknown (logs $build/unknown_build.log, $build/run_unknown.log)"
  grep -h -E "ERROR|error" "$build/unknown_build.log" "$build/run_unknown.log" 2>/dev/null | head -20
  status=1
fi
exit $status
