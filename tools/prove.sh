#!/bin/bash
set -euo pipefail

out=$1
netlist=$2
synth=$3
shift 3
root=$(pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# eqcheck refuses paths through links and inputs in its working folder
rm -rf "$out"
mkdir -p "$out"
out=$(readlink -f "$out")
mkdir -p "$out/ref" "$out/net" "$out/lib"

# libraries: the pads become plain buffers, which eqcheck would take for boxes and so stop the scan_en constant
cp "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$out/lib/stdcell.lib"
sed -e '/pad_cell : true;/d' -e '/is_pad : true;/d' "$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib" > "$out/lib/pads.lib"
for macro in RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist; do
  cp "$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib" "$out/lib/$macro.lib"
done

# reference from the RTL, with every macro kept as synthesis keeps it
libs=()
for lib in stdcell pads RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist; do
  libs+=(--lib "$out/lib/$lib.lib")
done
rtl=()
for file in "$@"; do
  rtl+=("$root/$file")
done
TMPDIR=/tmp gatesyn ref --top pinafore_chip "${libs[@]}" --all-boxes --remove-port scan_out \
  --findings "$out/ref/findings.txt" -o "$out/ref/pinafore_chip.v" "${rtl[@]}" > "$out/ref.log" 2>&1

cp "$netlist" "$out/net/pinafore_chip.v"
cp -r "$synth/stages" "$out/stages"
cp -r "$synth/hints" "$out/hints"
cp "$root/tools/prove.yaml" "$out/job.yaml"

cd "$out"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out
exit $status
