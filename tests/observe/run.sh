#!/bin/bash
set -uo pipefail

out=$1
shift
seeds=(1 2 3)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

read -r -a simulator <<< "${SIMULATE_NETLIST_SERIAL:-}"
if [ ${#simulator[@]} -eq 0 ]; then
  echo "observe: SIMULATE_NETLIST_SERIAL names no simulator"
  exit 2
fi

# the kit's cell and macro models, read in place
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
)

rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
broken=0

verdict() {
  local log=$1
  local status=$2
  if [ "$status" -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS  $log"
    passed=$((passed + 1))
  elif grep -q "BENCH FAIL" "$log" || grep -q "^BENCH PASS" "$log"; then
    echo "FAIL  $log"
    grep -m 3 -i "error\|BENCH FAIL\|assert" "$log"
    failed=$((failed + 1))
  else
    echo "ERROR $log: no verdict"
    tail -n 5 "$log"
    broken=$((broken + 1))
  fi
}

# Verilator, as sign-off runs benches
if verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
    -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --top-module observe_tb -j 3 --Mdir "$out/obj" -o observe_tb \
    "${models[@]}" "$@" > "$out/verilator_build.log" 2>&1; then
  for seed in "${seeds[@]}"; do
    status=0
    "$out/obj/observe_tb" +seed=$seed +verilator+seed+$seed > "$out/verilator_seed$seed.log" 2>&1 || status=$?
    verdict "$out/verilator_seed$seed.log" $status
  done
else
  echo "ERROR Verilator build failed, see $out/verilator_build.log"
  broken=$((broken + ${#seeds[@]}))
fi

# the simulator, in four states
for seed in "${seeds[@]}"; do
  status=0
  "${simulator[@]}" -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --top observe_tb "${models[@]}" "$@" +seed=$seed \
    > "$out/simulator_seed$seed.log" 2>&1 || status=$?
  verdict "$out/simulator_seed$seed.log" $status
done

echo "$passed passed, $((failed + broken)) failed"

# 1 only where every run gave a verdict, so that a refusal can tell a failing bench from a broken build
if [ $broken -ne 0 ]; then
  exit 2
fi
if [ $failed -ne 0 ]; then
  exit 1
fi
exit 0
