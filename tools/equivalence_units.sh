#!/usr/bin/env bash
# ============================================================================
# equivalence_units.sh
# eqcheck of the routed netlist through the synthesized one
# ============================================================================

set -euo pipefail

here=$(dirname "$0")
work=$(realpath -m "$EQ_WORK")
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

# ============================================================================
# Links
# ============================================================================

# The reference is proved against the synthesized netlist with the stages of
# its own run, and that netlist against the routed one gate by gate. Neither
# believes the other, and a routed netlist passes only if both end with exit
# 0. The stages alone do not reach past the timing repair of the layout.
rtl_synth=0
EQ_WORK=$work/rtl_synth EQ_NETLIST=$EQ_SYNTH EQ_GOLDEN="" EQ_HOLD="" \
    "$here/equivalence.sh" || rtl_synth=$?

synth_routed=0
EQ_WORK=$work/synth_routed EQ_GOLDEN=$EQ_SYNTH EQ_STAGES="" \
    "$here/equivalence.sh" || synth_routed=$?

# ============================================================================
# Open points
# ============================================================================

# Where a link ran out of budget, eqcheck open lists each register word that
# it could not decide, which the report names only in part.
for link in rtl_synth synth_routed; do
    [[ ${!link} -eq 2 ]] || continue
    sed "s/^budget_wall_s:.*/budget_wall_s: ${EQ_OPEN_S:-600}/" "$work/$link/job.yaml" > "$work/$link/open.yaml"
    (cd "$work/$link" && eqcheck open --config open.yaml open.lec > open.log 2>&1) || true
done

# ============================================================================
# Summary
# ============================================================================

summary=0
python3 - "$work" "$EQ_TOP" "$EQ_REF" "$EQ_SYNTH" "${EQ_STRIP:-}" "$rtl_synth" "$synth_routed" \
    "$(( $(date +%s) - start ))" $EQ_LIBS > "$work/summary.txt" <<'PYTHON' || summary=$?
import json, os, re, sys, textwrap
from collections import defaultdict

work, top, reference, middle, strip = sys.argv[1:6]
statuses = {'rtl_synth': int(sys.argv[6]), 'synth_routed': int(sys.argv[7])}
total_s, libraries = int(sys.argv[8]), sys.argv[9:]
stripped = set(strip.split())
links = [('rtl_synth', 'RTL', 'synthesized'), ('synth_routed', 'synthesized', 'routed')]


def read_liberty(path):
    text = re.sub(r'/\*.*?\*/', '', open(path).read(), flags=re.S)
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}\n]+?)\s*;')
    widths, cells, stack = {}, {}, []
    cell = pin = bus_type = None
    for match in token.finditer(text):
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == 'cell' and len(stack) == 2:
                cell = cells[name] = {'inputs': 0, 'kind': 'logic'}
            elif kind == 'type' and len(stack) == 2:
                bus_type = name
            elif cell is not None and kind in ('pin', 'bus') and len(stack) == 3:
                pin = {'direction': None, 'width': 1}
            elif cell is not None and kind in ('ff', 'ff_bank', 'latch', 'latch_bank', 'statetable'):
                cell['kind'] = 'register' if cell['kind'] == 'logic' else cell['kind']
            elif cell is not None and kind == 'memory':
                cell['kind'] = 'macro'
        elif match.group(3):
            if not stack:
                continue
            kind, name = stack.pop()
            if pin is not None and kind in ('pin', 'bus') and len(stack) == 2:
                if pin['direction'] == 'input':
                    cell['inputs'] += pin['width']
                pin = None
            elif kind == 'cell' and len(stack) == 1:
                cell = None
        else:
            attribute, value = match.group(4), match.group(5).strip().strip('"')
            if attribute == 'bit_width' and bus_type and len(stack) == 2:
                widths[bus_type] = int(value)
            elif attribute == 'direction' and pin is not None:
                pin['direction'] = value
            elif attribute == 'bus_type' and pin is not None:
                pin['width'] = widths.get(value, 1)
            elif attribute == 'clock_gating_integrated_cell' and cell is not None:
                cell['kind'] = 'clock gate'
    return cells


def unit_of_instance(name):
    name = name.lstrip('\\')
    return name.split('.')[0] if '.' in name else 'top'


# Compare points of the synthesized netlist by unit
cells = {}
for library in libraries:
    cells.update(read_liberty(library))
text = open(middle).read()
units = defaultdict(lambda: {'register': 0, 'clock gate': 0, 'macro': 0, 'points': 0})
for kind, name in re.findall(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\(', text, re.M):
    cell = cells.get(kind)
    if cell is None or cell['kind'] == 'logic':
        continue
    unit = units[unit_of_instance(name)]
    unit[cell['kind']] += 1
    unit['points'] += cell['inputs']
ports = {}
for width, name in re.findall(r'^\s*output\s+(?:\[(\d+):(?:\d+)\]\s*)?(\w+)\s*;', text, re.M):
    ports[name] = int(width or 0) + 1
outputs = sum(width for name, width in ports.items() if name not in stripped)

# Register words of the reference by the net on their Q
owner = {}
for name, body in re.findall(r'\)\s*(\\\S+|\w+)\s*\((.*?)\);', open(reference).read(), re.S):
    q = re.search(r'\.Q\(\s*(\\\S+|[\w.]+)', body)
    owner[name.lstrip('\\')] = unit_of_instance(q.group(1)) if q else unit_of_instance(name)


def unit_of_point(point):
    point = re.sub(r'^(next\s+)?[AB]:(@\w+:)?', '', point.strip()).lstrip('\\')
    base = re.split(r'[\[@:$ ]', point, maxsplit=1)[0]
    if base in owner:
        return owner[base]
    if '.' in point:
        return point.split('.')[0]
    return 'ports' if base in ports else 'top'


def named_points(report, folder):
    names = []
    for reason in report.get('reasons', []):
        found = re.search(r'not decided: (.*)', reason.get('detail', ''))
        if found:
            names += [name for name in found.group(1).split(', ') if ' more' not in name]
    diagnosis = report.get('diagnosis', {})
    names += [item['point'] for item in diagnosis.get('open', []) if isinstance(item, dict) and 'point' in item]
    for item in diagnosis.get('failing', []) + report.get('comparison', {}).get('differences', []):
        if isinstance(item, dict):
            item = next((item[key] for key in ('golden', 'point', 'name') if key in item),
                        json.dumps(item)[:200])
        names.append(str(item))
    lec = os.path.join(folder, 'open.lec')
    if os.path.exists(lec):
        words = dict(re.findall(r'^word\s+(\S+)\s*=\s*(\S+)', open(lec).read(), re.M))
        names += [word for key, word in words.items() if key.endswith('__B')]
    return list(dict.fromkeys(names))


# ============================================================================
# Verdicts
# ============================================================================

print('Routed netlist against the RTL through the synthesized netlist\n')
print('%-14s %-12s %-12s %-14s %5s %8s %8s %8s %7s' % (
    'link', 'golden', 'candidate', 'verdict', 'exit', 'points 1', 'points 2', 'wall s', 'rss MB'))
open_points, assumed, counted = {}, [], None
for link, golden, candidate in links:
    folder = os.path.join(work, link)
    path = os.path.join(folder, 'report.json')
    if not os.path.exists(path):
        print('%-14s %-12s %-12s %-14s %5d' % (link, golden, candidate, 'no report', statuses[link]))
        if statuses[link] == 0:
            statuses[link] = 5
        continue
    report = json.load(open(path))
    points = [design['compare_points']['collected'] for design in report['designs']]
    resources = report.get('resources') or {}
    print('%-14s %-12s %-12s %-14s %5d %8d %8d %8.1f %7d' % (
        link, golden, candidate, report['verdict'], report['exit_code'], points[0], points[1],
        resources.get('wall_s', 0), resources.get('peak_rss_mb', 0)))
    if report['exit_code']:
        statuses[link] = statuses[link] or report['exit_code']
    if statuses[link]:
        print('%-14s %s' % ('', report.get('why', '')[:300]))
        for suspect in report.get('diagnosis', {}).get('suspects', []):
            print('%-14s suspect %s (%s) on net %s' % (
                '', suspect.get('cell'), suspect.get('type'), suspect.get('net')))
        open_points[link] = named_points(report, folder)
    assumed += [item for item in report.get('assumes', []) if item not in assumed]
    if link == 'synth_routed':
        counted = points[0]

proved = not any(statuses.values())
print('\nTotal run time %d s. Assumed by the links:' % total_s)
for item in assumed:
    print('  ' + item)

# ============================================================================
# Units
# ============================================================================

print('\n%-16s %9s %11s %6s %8s  %s' % ('unit', 'registers', 'clock gates', 'macros', 'points', 'state'))
named = {unit_of_point(name) for names in open_points.values() for name in names}
named |= {'outputs'} if 'ports' in named else set()
for name in sorted(units) + ['outputs']:
    state = 'proved' if proved else 'open, named below' if name in named else 'not proved'
    if name == 'outputs':
        print('%-16s %9s %11s %6s %8d  %s' % (name, '', '', '', outputs, state))
        continue
    unit = units[name]
    print('%-16s %9d %11d %6d %8d  %s' % (
        name, unit['register'], unit['clock gate'], unit['macro'], unit['points'], state))
listed = outputs + sum(unit['points'] for unit in units.values())
print('%-16s %9d %11d %6d %8d' % ('total', *(sum(unit[key] for unit in units.values())
                                             for key in ('register', 'clock gate', 'macro')), listed))
if counted is not None and counted != listed:
    print('Note that eqcheck counted %d compare points in the synthesized netlist, not %d.' % (counted, listed))

# ============================================================================
# Points left open
# ============================================================================

for link, names in open_points.items():
    print('\n%s, points named as undecided or differing, by unit:' % link)
    by_unit = defaultdict(list)
    for name in names:
        by_unit[unit_of_point(name)].append(name)
    for unit in sorted(by_unit):
        shown = ', '.join(re.sub(r'^(next\s+)?[AB]:(@\w+:)?|[{}]', '', name)
                          for name in by_unit[unit])
        print(textwrap.fill(shown, 100, initial_indent='  %-16s ' % unit, subsequent_indent=' ' * 19))
    if not names:
        print('  none named, see %s' % os.path.join(work, link, 'eqcheck.log'))

print('\nequivalence: %s' % ('the routed netlist equals the RTL' if proved else
      'the routed netlist is not proved equal to the RTL (rtl_synth exit %d, synth_routed exit %d)' %
      (statuses['rtl_synth'], statuses['synth_routed'])))
sys.exit(0 if proved else 1)
PYTHON

cat "$work/summary.txt"
[[ $rtl_synth -eq 0 && $synth_routed -eq 0 && $summary -eq 0 ]]
