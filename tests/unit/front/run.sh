#!/bin/sh
# Front-end unit tests: sideband filters, clock-crossing FIFO and capture.
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/front}
mkdir -p "$out"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module tb_front --Mdir "$out/obj_front" -o tb_front \
  "$root/tests/unit/front/sg13g2_mux2_1.sv" "$root/tests/unit/mbist_ctrl/sg13g2_slgcp_1.sv" "$root/rtl/clock_gate.sv" "$root/rtl/sync_2ff.sv" "$root/rtl/reset_sync.sv" "$root/rtl/fe_sideband.sv" \
  "$root/rtl/cdc_fifo.sv" "$root/rtl/capture.sv" "$root/tests/unit/front/tb_front.sv" > "$out/build_front.log" 2>&1
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module tb_fifo --Mdir "$out/obj_fifo" -o tb_fifo \
  "$root/tests/unit/front/sg13g2_mux2_1.sv" "$root/tests/unit/mbist_ctrl/sg13g2_slgcp_1.sv" "$root/rtl/clock_gate.sv" "$root/rtl/sync_2ff.sv" "$root/rtl/reset_sync.sv" "$root/rtl/cdc_fifo.sv" \
  "$root/tests/unit/front/tb_fifo.sv" > "$out/build_fifo.log" 2>&1

passed=0
failed=0
for scenario in 0 1 2 3 4 5; do
  for seed in 1 2 3; do
    log="$out/front_${scenario}_${seed}.log"
    if "$out/obj_front/tb_front" +scenario=$scenario +seed=$seed +log="$log" > "$log.out" 2>&1 &&
       python3 "$root/tests/unit/front/check_front.py" "$log" >> "$log.out"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "FAIL tb_front scenario $scenario seed $seed (see $log.out)"
    fi
  done
done
for seed in 1 2 3 4 5 6; do
  if "$out/obj_fifo/tb_fifo" +seed=$seed > "$out/fifo_$seed.out" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAIL tb_fifo seed $seed (see $out/fifo_$seed.out)"
  fi
done

echo "$passed passed, $failed failed"
test "$failed" -eq 0
