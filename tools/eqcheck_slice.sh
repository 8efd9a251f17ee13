#!/usr/bin/env bash
set -euo pipefail

root=$(pwd -P)
netlist=$(realpath "${1:?give the slice netlist, and optionally a work folder}")
work=$(realpath -m "${2:-$(dirname "$netlist")/eqcheck}")
stages=$(realpath -m build/warp_slice/synth/stages)
threads=${EQCHECK_THREADS:-4}

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work/in"
mkdir -p "$work/in"

# LIBRARIES
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT SLVT RVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
               OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
               SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
    libraries+=("$kit/asap7sc7p5t_$group")
  done
done
libraries+=("$kit/fakeram_256x128.lib")

# REFERENCE
# Scan outputs exist only in the netlist, so both sides lose them.
shopt -s nullglob
sources=(rtl/common/*_pkg.sv rtl/slice/*_pkg.sv)
for file in rtl/common/*.sv rtl/slice/*.sv; do
  [[ $file == *_pkg.sv ]] || sources+=("$file")
done
gatesyn ref --top warp_slice --ignore-assertions --remove-port scan_out \
  $(printf -- '--lib %s ' "${libraries[@]}") \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}"

# NETLIST
python3 "$root/tools/eqcheck_prepare.py" "$netlist" "$work/in/net.v" \
  --drop-port scan_out --drop-cells TAPCELL --drop-cells FILLER --drop-cells DECAP

if [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
else
  hints=""
fi

# Where the RTL leaves values open, synthesis has chosen them.
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
else
  golden_x=free
fi

# JOB
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'warp_slice'"
  echo "verilog_design2_top: 'warp_slice'"
  echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "$hints"
  echo "threads: $threads"
  echo "budget_wall_s: ${EQCHECK_WALL_S:-3600}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
