#!/bin/bash
set -uo pipefail

out=$1
commit=$2
top=$3
shift 3
root=$(pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "release $top: $*"
  exit 2
}

if ! git cat-file -e "$commit^{commit}" 2> /dev/null; then
  fail "commit $commit is not in this clone's history, so the release RTL can't be read"
fi

# eqcheck refuses paths through links and inputs in its working folder
rm -rf "$out"
mkdir -p "$out"
out=$(readlink -f "$out")
mkdir -p "$out/lib" "$out/release" "$out/golden" "$out/net"

# release RTL from the repository's history
git archive "$commit" rtl | tar -x -C "$out/release" || fail "git archive of $commit failed"

# libraries
cp "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$out/lib/stdcell.lib"
libs=(--lib "$out/lib/stdcell.lib")
liberty="'lib/stdcell.lib'"
for macro in RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist; do
  cp "$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib" "$out/lib/$macro.lib"
  libs+=(--lib "$out/lib/$macro.lib")
  liberty+=", 'lib/$macro.lib'"
done

# references of the revised and the release RTL
rtl=()
for file in "$@"; do
  case $file in
    /*) rtl+=("$file") ;;
    *) rtl+=("$root/$file") ;;
  esac
done
TMPDIR=/tmp gatesyn ref --top "$top" "${libs[@]}" --ignore-assertions --findings "$out/golden/revised.findings" \
  -o "$out/golden/revised.v" "${rtl[@]}" > "$out/ref_revised.log" 2>&1 || fail "reference of the revised RTL failed"
TMPDIR=/tmp gatesyn ref --top "$top" "${libs[@]}" --ignore-assertions --findings "$out/golden/release.findings" \
  -o "$out/golden/release.v" "$out"/release/rtl/*.sv > "$out/ref_release.log" 2>&1 ||
  fail "reference of the release RTL failed"

# The RTLs are compared through one netlist of the revised RTL, with registers kept by name:
# it is proved equal to the revised RTL for every input and to the release RTL with test_mode low.
TMPDIR=/tmp gatesyn --top "$top" "${libs[@]}" --threads 2 --same-polarity --registers keep --ignore-assertions \
  --stages "$out/stages" -o "$out/net/$top.v" "${rtl[@]}" > "$out/synth.log" 2>&1 || fail "synthesis failed"

job() {
  local name=$1
  cat << EOF
input_paths:
  - ['golden/$name.v', 'golden/$name.v.boxes']
  - ['net/$top.v', 'golden/$name.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty]
registers: paired
coarse_cells: true
clock: [clk]
hints: ['stages']
report_json: '$name.json'
log_file: '$name.log'
threads: 2
budget_wall_s: 300
EOF
}

job revised > "$out/revised.yaml"

# The control rule is off because the compaction reads nets that release 1.1 wires to macro pins alone,
# and the rule takes every new reader of such a net for a hazard.
job release > "$out/release.yaml"
printf 'constants: {test_mode: 0}\ncontrol_rule: off\n' >> "$out/release.yaml"

cd "$out"
status=0
for name in revised release; do
  result=0
  eqcheck --config "$name.yaml" > "$name.out" 2>&1 || result=$?
  verdict=$(grep -h -o "Verdict: .*" "$name.out" | tail -1)
  echo "release $top: netlist against the $name RTL: exit $result, ${verdict:-no verdict}"
  if [ $result -ne 0 ] && [ $status -eq 0 ]; then
    status=$result
    failed=$name
  fi
done

# exit 1 only for a difference from the release RTL, so that a refusal can tell it from a proof that failed
if [ $status -eq 0 ]; then
  exit 0
fi
if [ "$failed" = release ] && [ $status -eq 1 ]; then
  exit 1
fi
exit 2
