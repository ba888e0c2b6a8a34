#!/usr/bin/env bash
# =============================================================================
# eqcheck_bank.sh
# eqcheck of the bank's placed netlist against the RTL
# =============================================================================
#
# tools/eqcheck_bank.sh NETLIST STAGES_DIR SOURCES..
# Run from the repository root. Exit 0 only on a proof of equivalence.

set -euo pipefail

netlist=$1
stages=$2
shift 2
sources=("$@")

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one level down.
work=$(realpath -m build)/bank/eqcheck
rm -rf "$work"
mkdir -p "$work/in"

library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
macro_libraries=("$library_dir/fakeram_256x64.lib" "$library_dir/fakeram7_256x32.lib")

# -----------------------------------------------------------------------------
# Reference and netlist, both without the scan outputs
# -----------------------------------------------------------------------------
gatesyn ref --top tobago_bank \
  --lib "$library_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
  --lib "${macro_libraries[0]}" --lib "${macro_libraries[1]}" \
  --remove-port scan_out \
  --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" "${sources[@]}"

sed -E \
  -e '/^module /,/\);/{s/(^|[ (,])scan_out, */\1/; s/, *scan_out *\)/)/}' \
  -e 's/^( *)output (\[[0-9]+:0\] )?scan_out;/\1wire \2scan_out;/' \
  "$netlist" > "$work/in/net.v"
if sed -n '/^module /,/);/p' "$work/in/net.v" | grep -qw scan_out; then
  echo "eqcheck_bank.sh: scan_out is still a port of the netlist copy" >&2
  exit 1
fi

cp -r "$stages" "$work/in/stages"

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------
libraries=()
for vt in RVT LVT SLVT; do
  libraries+=("$library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  libraries+=("$library_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
  libraries+=("$library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  libraries+=("$library_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
  libraries+=("$library_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
done
libraries+=("${macro_libraries[@]}")
library_list=$(printf "'%s', " "${libraries[@]}")

# scan_en is held at 0, so every scan flop loads its functional input
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'tobago_bank'
verilog_design2_top: 'tobago_bank'
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 1200
threads: 4
report_json: 'eqcheck.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
