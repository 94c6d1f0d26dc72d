#!/bin/sh
# -----------------------------------------------------------------------------
# eqcheck.sh : prove a layout netlist equal to the RTL
# -----------------------------------------------------------------------------
# eqcheck.sh TOP FILE_LIST NETLIST STAGES WORK_DIR [SCAN_OUTPUT SCAN_ENABLE]
# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below.
# Scan outputs come off the reference and a copy of the netlist, and the
# scan enable is held low.

set -e
top=$1
file_list=$2
netlist=$3
stages=$4
work=$5
scan_output=${6:-scan_out}
scan_enable=${7:-scan_en}

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
root=$(pwd)

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Reference
gatesyn ref --top "$top" --lib "$cell_lib" --lib "$sram_lib" \
    --remove-port "$scan_output" --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" $(grep -v '^#' "$file_list")

# Netlist without the scan outputs
python3 - "$netlist" "$work/in/net.v" "$top" "$scan_output" <<'PY'
import re, sys
source, target, top, port = sys.argv[1:5]
text = open(source).read()
head = re.search(r'module\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
names = [name.strip() for name in head.group(1).split(',')]
kept = ',\n    '.join(name for name in names if name != port)
text = text[:head.start(1)] + kept + text[head.end(1):]
text, count = re.subn(r'\boutput(\s*\[[^\]]*\])?\s+' + re.escape(port) + r'\s*;', r'wire\1 ' + port + ';', text, count=1)
if count != 1:
    sys.exit('no output ' + port + ' in ' + source)
open(target, 'w').write(text)
PY

cp -r "$root/$stages" "$work/in/stages"

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cell_lib', '$sram_lib']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {$scan_enable: 0}
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: ${EQCHECK_WALL:-1800}
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
eqcheck --config job.yaml
