#!/bin/sh
# The checker refuses inputs in its working folder and paths through links, so the job runs in the
# real folder with its inputs one folder below.
set -e
work=$(realpath -m "$1")
reference=$2
netlist=$3
top=$4
clocks=$5
libs=$6
scan_outputs=$7
wall=${EQUIV_WALL_S:-900}

rm -rf "$work"
mkdir -p "$work/in"
cp "$reference" "$work/in/reference.v"
cp "$reference.boxes" "$work/in/reference.v.boxes"
cp "$netlist" "$work/in/netlist.v"
# The netlist's synthesis stages serve as hints; they lie beside the reference unless EQUIV_STAGES
# names them, as where the reference comes from another RTL.
stages=${EQUIV_STAGES:-$(dirname "$reference")/stages}
if [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
fi

# The stitched chains drive scan_out, which the RTL ties low: compare without those outputs.
if [ -n "$scan_outputs" ]; then
    gatesyn ref --top "$top" $(for lib in $libs; do echo --lib "$lib"; done) \
        $(for port in $scan_outputs; do echo --remove-port "$port"; done) \
        $(for box in $EQUIV_BLACKBOXES; do echo --blackbox "$box"; done) \
        -o "$work/in/reference.v" $EQUIV_SOURCES >"$work/reference.log" 2>&1
    python3 - "$work/in/netlist.v" $scan_outputs <<'PY'
import re, sys
path, ports = sys.argv[1], sys.argv[2:]
text = open(path).read()
head_end = text.index(');') + 2
head, body = text[:head_end], text[head_end:]
for port in ports:
    head = re.sub(r'\s*\b%s\b\s*,' % re.escape(port), '', head)
    head = re.sub(r',\s*\b%s\b\s*\)' % re.escape(port), ')', head)
    body = re.sub(r'\boutput(\s+\[[^\]]*\])?\s+%s\s*;' % re.escape(port), r'wire\1 %s;' % port, body)
open(path, 'w').write(head + body)
PY
fi

liberty=""
for lib in $libs; do liberty="$liberty'$lib', "; done
clock_list=""
for clock in $clocks; do clock_list="$clock_list'$clock', "; done
hints=""
[ -d "$work/in/stages" ] && hints="hints: ['in/stages']"

cat >"$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
control_rule: off
constants: {scan_en: 0}
budget_wall_s: $wall
threads: 8
report_json: 'report.json'
log_file: 'equiv.log'
$hints
YAML

cd "$work"
eqcheck --config job.yaml
