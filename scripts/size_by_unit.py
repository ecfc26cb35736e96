"""Standard cells and area of each unit, from the Yosys statistics of the hierarchical synthesis."""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('stat', help='synth_stat.txt of the flow')
parser.add_argument('--expect', type=int, help='total standard cells the flow reported, checked against the sum')
arguments = parser.parse_args()

with open(arguments.stat) as handle:
    text = handle.read()

# MODULES
units = collections.OrderedDict()
for block in re.split(r'\n=== ', text)[1:]:
    name = block.split(' ===', 1)[0]
    if name == 'design hierarchy':
        continue
    count = re.search(r'^\s+(\d+)\s+\S+ cells$', block, re.M)
    area = re.search(r"^\s+Chip area for (?:top )?module '[^']*': ([\d.]+)$", block, re.M)
    if not count or not area:
        sys.exit(f'no cell count or area for module {name}')
    cells = int(count.group(1))
    macros = sum(int(m) for m in re.findall(r'^\s+(\d+)\s+\S+\s+fakeram_\w+$', block, re.M))
    macro_area = sum(float(a) for a in re.findall(r'^\s+\d+\s+(\S+)\s+fakeram_\w+$', block, re.M))
    path = name.split('$', 1)[1] if '$' in name else 'cnb'
    parts = path.split('.')[1:]
    if not parts:
        unit = 'top level'
    elif parts[0].startswith('g_lane['):
        unit = parts[0] + '.' + parts[1]
    else:
        unit = parts[0]
    total = units.setdefault(unit, [0, 0.0])
    total[0] += cells - macros
    total[1] += float(area.group(1)) - macro_area

# TABLE
print(f'{"unit":28s} {"cells":>8s} {"area_um2":>10s}')
for unit, (cells, area) in sorted(units.items(), key=lambda item: -item[1][0]):
    print(f'{unit:28s} {cells:8d} {area:10.1f}')
cells = sum(value[0] for value in units.values())
area = sum(value[1] for value in units.values())
print(f'{"total":28s} {cells:8d} {area:10.1f}')
if arguments.expect is not None and cells != arguments.expect:
    sys.exit(f'sum {cells} differs from the expected {arguments.expect}')
