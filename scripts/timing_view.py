#!/usr/bin/env python3
"""Move the arcs of a view from write_timing_model to the derated figures of scripts/timing_model.tcl.

The late view gets the late clock-to-output delays and the early view the early ones, for reading
with read_liberty -max and -min. Both get the derated setup and hold margins, as tables over the
input's transition (check_template), in place of the base view's margins at an ideal transition. A
base view in which an
input other than the clock has no setup check, or an output no clock-to-output arc, is refused. Run 13's
base view at SS fails on scan_en.
Usage: timing_view.py BASE.lib FIGURES.txt LATE.lib EARLY.lib
"""
import re
import sys

PIN = re.compile(r'^    pin\("(.+)"\) \{$')
BUS = re.compile(r'^    bus\("(.+)"\) \{$')
DIRECTION = re.compile(r'^\s*direction : (\w+);$')
TIMING = re.compile(r'^      timing\(\) \{$')
TYPE = re.compile(r'^\s*timing_type : (\w+);$')
TABLE = re.compile(r'^(\s*)(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\) \{$')
VALUES = re.compile(r'^(\s*)values\("([^"]*)"\);$')
CHECKS = {'setup_rising': 'setup', 'hold_rising': 'hold'}


def fail(message):
    print(f'FAIL {message}')
    sys.exit(1)


def read_figures(path):
    loads = None
    slews = None
    delays = {}
    margins = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if words and words[0] == 'loads':
                loads = [float(word) for word in words[1:]]
            elif words and words[0] == 'slews':
                slews = [float(word) for word in words[1:]]
            elif len(words) >= 5 and words[0] == 'output' and words[2] in ('late', 'early'):
                delays[tuple(words[1:4])] = [float(word) for word in words[4:]]
            elif len(words) >= 6 and words[0] == 'input' and words[2] in ('setup', 'hold'):
                margins[tuple(words[1:4])] = ([float(word) for word in words[5:]], float(words[4]))
            else:
                fail(f'{path}:{number}: unparsed line: {line.rstrip()}')
    if not loads:
        fail(f'{path} has no loads')
    if not slews:
        fail(f'{path} has no input transitions')
    for key, (values, _) in margins.items():
        if len(values) != len(slews):
            fail(f'{path}: {" ".join(key)} has {len(values)} margins for {len(slews)} transitions')
    for key, values in delays.items():
        if len(values) != len(loads):
            fail(f'{path}: {" ".join(key)} has {len(values)} delays for {len(loads)} loads')
    return loads, slews, delays, margins


def uncovered(lines):
    pins = {}
    pin = None
    for line in lines:
        if BUS.match(line):
            pin = None
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            pins[pin] = {'direction': None, 'clock': False, 'types': set()}
        elif pin:
            direction = DIRECTION.match(line)
            kind = TYPE.match(line)
            if direction and pins[pin]['direction'] is None:
                pins[pin]['direction'] = direction.group(1)
            elif kind:
                pins[pin]['types'].add(kind.group(1))
            elif line.strip() == 'clock : true;':
                pins[pin]['clock'] = True
    missing = []
    for name, pin in pins.items():
        if pin['direction'] == 'input' and not pin['clock'] and 'setup_rising' not in pin['types']:
            missing.append(f'{name} (no setup check)')
        elif pin['direction'] == 'output' and 'rising_edge' not in pin['types']:
            missing.append(f'{name} (no clock-to-output arc)')
        elif pin['direction'] not in ('input', 'output'):
            missing.append(f'{name} (direction {pin["direction"]})')
    return pins, missing


def rewrite_group(lines, pin, side, loads, delays, used):
    out = []
    table = None
    for line in lines:
        match = TABLE.match(line)
        if match:
            table = match.group(2)
        if table and line.strip().startswith('index_1('):
            indent = line[:len(line) - len(line.lstrip())]
            line = f'{indent}index_1("{", ".join(f"{load:.5f}" for load in loads)}");'
        match = VALUES.match(line)
        if match and table:
            edge = 'rise' if table == 'cell_rise' else 'fall'
            key = (pin, side, edge)
            if key not in delays:
                fail(f'no {side} {edge} delays for {pin}')
            line = f'{match.group(1)}values("{",".join(f"{value:.5f}" for value in delays[key])}");'
            used.add(key)
            table = None
        if line.strip().startswith(('rise_transition', 'fall_transition')):
            table = None
        out.append(line)
    return out


def rewrite_check(lines, pin, check, slews, margins, used):
    out = []
    replaced = 0
    table = None
    for line in lines:
        match = TABLE.match(line)
        if match:
            table = match.group(2)
            header = (len(out), match)
        match = VALUES.match(line)
        if match and table in ('rise_constraint', 'fall_constraint'):
            edge = 'rise' if table == 'rise_constraint' else 'fall'
            key = (pin, check, edge)
            if key in margins:
                derated, plain = margins[key]
                base = float(match.group(2))
                if abs(base - plain) > 0.05:
                    fail(f'{pin} {check} {edge}: {plain:.4f} ps without derates, the base view has {base:.4f}')
                number, opening = header
                if opening.group(3) != 'scalar':
                    fail(f'{pin} {check} {edge}: the base view has a {opening.group(3)} table, not a scalar')
                out[number] = f'{opening.group(1)}{table}(check_template) {{'
                indent = match.group(1)
                out.append(f'{indent}index_1("{", ".join(f"{slew:.5f}" for slew in slews)}");')
                line = f'{indent}values("{",".join(f"{value:.5f}" for value in derated)}");'
                used.add(key)
                replaced += 1
            table = None
        out.append(line)
    return out, replaced


def rewrite(lines, side, loads, slews, delays, margins, used):
    out = []
    pin = None
    kept = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        if pin and TIMING.match(line):
            end = lines.index('      }', index)
            group = lines[index:end + 1]
            kind = next((TYPE.match(item).group(1) for item in group if TYPE.match(item)), None)
            if kind == 'rising_edge':
                out += rewrite_group(group, pin, side, loads, delays, used)
            elif kind in CHECKS:
                group, replaced = rewrite_check(group, pin, CHECKS[kind], slews, margins, used)
                out += group
                if not replaced:
                    kept.append(f'{pin} {CHECKS[kind]}')
            else:
                out += group
            index = end + 1
            continue
        out.append(line)
        index += 1
    return out, kept


def main():
    if len(sys.argv) != 5:
        fail('usage: timing_view.py BASE.lib FIGURES.txt LATE.lib EARLY.lib')
    base, figures, late, early = sys.argv[1:]
    loads, slews, delays, margins = read_figures(figures)
    with open(base) as file:
        lines = file.read().split('\n')
    library = re.compile(r'^library \((\w+)\) \{$')
    if not library.match(lines[0]):
        fail(f'{base} does not open with a library group')

    pins, missing = uncovered(lines)
    if not pins:
        fail(f'{base} has no pins')
    if missing:
        fail(f'{base}: {len(missing)} of {len(pins)} ports without arcs: {", ".join(missing[:4])}')

    templates = [number for number, line in enumerate(lines) if line.startswith('  lu_table_template(')]
    if not templates:
        fail(f'{base} has no table template')
    end = lines.index('  }', templates[-1])
    lines[end + 1:end + 1] = [
        '  lu_table_template(check_template) {',
        '    variable_1 : constrained_pin_transition;',
        f'    index_1("{", ".join(f"{slew:.5f}" for slew in slews)}");',
        '  }',
    ]

    used = set()
    for side, view in (('late', late), ('early', early)):
        out, kept = rewrite(lines, side, loads, slews, delays, margins, used)
        if side == 'early':
            out[0] = library.sub(r'library (\1_early) {', out[0])
        with open(view, 'w') as file:
            file.write('\n'.join(out))
        print(f'{view}: {side} clock-to-output and derated checks, base arcs kept for {", ".join(kept) or "none"}')

    unused = [' '.join(key) for key in list(delays) + list(margins) if key not in used]
    if unused:
        fail(f'{len(unused)} figures match no arc of the base view, first {unused[0]}')


if __name__ == '__main__':
    main()
