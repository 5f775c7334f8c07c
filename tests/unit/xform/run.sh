#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/xform/unit}
mkdir -p "$build"

# cases from the model
python3 "$here/xform_model.py" "$build/cases" --seed "${SEED:-1}"

# testbench
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module xform_tb \
  -Mdir "$build/obj" -o xform_tb -j 4 \
  "$root/rtl/xform_path.sv" "$root/rtl/twiddle_rom.sv" "$here/xform_tb.sv" >"$build/verilator.log"

status=0
for case in random code tone saturation; do
  "$build/obj/xform_tb" +case="$build/cases/$case" +bubbles="${BUBBLES:-5}" +verilator+seed+"${SEED:-1}" || status=1
done
exit $status
