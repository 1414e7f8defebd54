#!/usr/bin/env bash
set -euo pipefail
level=$1
netlist=$2
build=$3
platform=$4
threads=$5
clocks=$6
resets=${7:-}

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down.
work=$(readlink -f "$build")/$level/eqcheck
rm -rf "$work"
mkdir -p "$work/ref" "$work/net" "$work/hints"

libraries=()
for vt in RVT LVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libraries+=("$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | head -1)")
  done
done
macros=("$platform/lib/NLDM/fakeram_256x64.lib" "$platform/lib/NLDM/fakeram7_128x64.lib")

# REFERENCE
# The scan outputs are rewired by the layout, so they leave both designs;
# scan_en is held at 0, which makes every scan flop a plain one.
lib_words=()
for library in "${libraries[@]}" "${macros[@]}"; do
  lib_words+=(--lib "$library")
done
gatesyn ref --top "$level" "${lib_words[@]}" -I rtl/common --remove-port scan_out \
  --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" $(cat "$build/$level/sources.f") \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
python3 tools/strip_ports.py "$netlist" "$work/net/net.v" scan_out
cp -r "$build/$level/synth/hints/." "$work/hints/"

quote() { printf "'%s'" "$1"; }
{
  echo "input_paths:"
  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"
  echo "  - ['net/net.v', 'ref/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  printf "liberty_files: ["
  first=1
  for library in "${libraries[@]}" "${macros[@]}"; do
    [ $first = 1 ] || printf ", "
    quote "$(readlink -f "$library")"
    first=0
  done
  echo "]"
  echo "mode: replace"
  # The reference reads past the end of the inline ring's 24-entry tables
  # (x in its findings), where the RTL leaves the value open.
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: [$(echo $clocks | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
  echo "constants: {scan_en: 0}"
  # Registers that no reset sets may start anywhere in the netlist, so both
  # designs are compared from the end of a reset held for four edges.
  if [ -n "$resets" ]; then
    echo "reset: {$(echo $resets | sed 's/ /, /g; s/=/: /g')}"
    echo "reset_cycles: 4"
  fi
  echo "ignored_cells: ['TAPCELL_ASAP7_75t_R']"
  echo "hints: ['hints']"
  echo "threads: $threads"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi

# Only exit 0 is a proof; 2 is no answer and fails like a difference.
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "eqcheck: FAIL ($status) for $level, see $work/run.log"
  exit 1
fi
echo "eqcheck: PASS for $level"
