#!/usr/bin/env bash
# ============================================================================
# equivalence.sh
# eqcheck of one netlist against the RTL reference
# ============================================================================

set -euo pipefail

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with every input copied one level below.
work=$(realpath -m "$EQ_WORK")
rm -rf "$work"
mkdir -p "$work/ref" "$work/net"

cp "$EQ_REF" "$EQ_REF.boxes" "$work/ref/"
reference=ref/$(basename "$EQ_REF")
netlist=net/$(basename "$EQ_NETLIST")
cp "$EQ_NETLIST" "$work/$netlist"

# Given EQ_GOLDEN, that netlist stands in for the reference, which then only
# lends its list of boxes.
golden=$reference
if [[ -n "${EQ_GOLDEN:-}" ]]; then
    mkdir -p "$work/gold"
    golden=gold/$(basename "$EQ_GOLDEN")
    cp "$EQ_GOLDEN" "$work/$golden"
fi

# ============================================================================
# Ports that only the layout drives
# ============================================================================

strip_ports() {
    python3 - "$1" "$EQ_TOP" $EQ_STRIP <<'PYTHON'
import re, sys
path, top, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(path).read()
header = re.search(r'(module\s+%s\s*\()(.*?)(\)\s*;)' % re.escape(top), text, re.S)
kept = [name for name in header.group(2).split(',') if name.strip() not in ports]
text = text[:header.start(2)] + ','.join(kept) + text[header.end(2):]
for port in ports:
    text, count = re.subn(r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;' % re.escape(port), r'\1wire\2%s;' % port, text, flags=re.M)
    if count != 1:
        sys.exit('equivalence: output %s not declared once in %s' % (port, path))
open(path, 'w').write(text)
PYTHON
}

if [[ -n "${EQ_STRIP:-}" ]]; then
    strip_ports "$work/$netlist"
    [[ $golden == "$reference" ]] || strip_ports "$work/$golden"
fi

# ============================================================================
# Job
# ============================================================================

hints=""
if [[ -n "${EQ_STAGES:-}" ]]; then
    cp -r "$EQ_STAGES" "$work/stages"
    hints="hints: ['stages']"
fi

# An x of the RTL may take any value where the reference names one. A
# netlist holds no x, and its cells are read as gates.
golden_x=free
coarse_cells="coarse_cells: true"
if [[ $golden == "$reference" ]]; then
    findings=$(dirname "$EQ_REF")/findings.txt
    [[ -f "$findings" ]] || { echo "equivalence: no findings beside $EQ_REF"; exit 1; }
    if grep -qE '^(x|z|undriven|full_case|parallel_case) ' "$findings"; then
        golden_x=dont_care
        echo "equivalence: the reference holds x, z or open cases, so golden_x is dont_care:"
        grep -E '^(x|z|undriven|full_case|parallel_case) ' "$findings" | head -20
    fi
else
    coarse_cells=""
fi

quote() { printf "'%s', " "$@" | sed 's/, $//'; }

constants=""
if [[ -n "${EQ_HOLD:-}" ]]; then
    constants="constants: {$(printf '%s, ' $EQ_HOLD | sed 's/=/: /g; s/, $//')}"
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['$golden', '$reference.boxes']
  - ['$netlist', '$reference.boxes']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: [$(quote $EQ_LIBS)]
mode: replace
golden_x: $golden_x
$coarse_cells
clock: [$(quote $EQ_CLOCKS)]
control_rule: off
$constants
$hints
threads: ${EQ_THREADS:-4}
budget_wall_s: ${EQ_BUDGET_S:-3600}
report_json: 'report.json'
JOB

# ============================================================================
# Run
# ============================================================================

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -E 'Verdict|diagnosis' eqcheck.log | cut -c1-400 || true
if [[ $status -ne 0 ]]; then
    echo "equivalence: $EQ_NETLIST is not proved equal to ${EQ_GOLDEN:-the RTL} (eqcheck exit $status), see $work/eqcheck.log"
    exit $status
fi
echo "equivalence: $EQ_NETLIST equals ${EQ_GOLDEN:-the RTL}"
