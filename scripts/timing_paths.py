# Timing path reports: parsing, worst-path tables and estimate correlation
#
# Reads OpenSTA reports written with -format full_clock_expanded and -fields {input_pins slew cap
# fanout}, one path per endpoint.

import argparse
import re
import sys

POINT = re.compile(r'^(.{6})(.{8})(.{8})(.{8})(.{8}) ([\^v]) (\S+) \((\S+)\)')
EDGE = re.compile(r'^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)')
ADJUST = re.compile(r'^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|'
                    r'library setup time|library hold time)')
OUTPUT_PINS = ('/Y', '/QN', '/Q', '/CON', '/SN', '/GCLK')

UNITS = {
    'u_aligner': 'aligner', 'u_averager': 'averager', 'u_correlator': 'correlator',
    'u_transform': 'transform', 'u_tone': 'tone unit', 'u_sequencer': 'sequencer',
    'u_registers': 'registers', 'u_ahb_slave': 'bus slave', 'u_memory': 'memory ports',
    'u_rst_sync': 'reset sync', 'u_hrst_sync': 'reset sync',
}


def fail(message):
    print(f'paths: FAIL, {message}')
    sys.exit(1)


def unit_of(name):
    head = name.split('.')[0].split('/')[0]
    return UNITS.get(head, 'port' if '/' not in name and '.' not in name else 'glue')


def parse(path, group='clk'):
    """Return the paths of one path group, each with its clock, data and capture points."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    paths = []
    for block in re.split(r'\n(?=Startpoint: )', text):
        if f'Path Group: {group}\n' not in block:
            continue
        start = re.search(r'Startpoint: (\S+)', block).group(1)
        end = re.search(r'Endpoint: (\S+)', block).group(1)
        slack = re.search(r'^\s*(-?[\d.]+)\s+slack', block, re.M)
        if not slack:
            fail(f'no slack for {end} in {path}')
        launch, capture, adjust = [], [], {}
        capture_edge = None
        section = launch
        for line in block.split('\n'):
            if 'data arrival time' in line and section is launch:
                section = capture
                continue
            match = POINT.match(line)
            if match:
                _, cap, slew, delay, time, _, pin, cell = match.groups()
                section.append(dict(pin=pin, delay=float(delay), time=float(time), slew=float(slew),
                                    cell=cell, cap=float(cap) if cap.strip() else None))
                continue
            match = EDGE.match(line)
            if match and section is capture and capture_edge is None:
                capture_edge = float(match.group(2))
                continue
            match = ADJUST.match(line)
            if match and section is capture:
                adjust[match.group(3)] = float(match.group(1))
        clock_pins = [i for i, point in enumerate(launch)
                      if point['pin'].startswith(start + '/')]
        if not clock_pins:
            fail(f'no launch pin of {start} in the path to {end}')
        first = clock_pins[0]
        capture_clock = [p for p in capture if p['pin'].startswith(end + '/')]
        paths.append(dict(start=start, end=end, slack=float(slack.group(1)),
                          launch_clock=launch[first]['time'], data=launch[first:],
                          capture_clock=capture_clock[0]['time'] - (capture_edge or 0.0) if capture_clock else 0.0,
                          adjust=adjust))
    return paths


def split_delay(path):
    """Cell and wire delay along the data part of a path."""
    cell = sum(p['delay'] for p in path['data'][1:] if p['pin'].endswith(OUTPUT_PINS))
    wire = sum(p['delay'] for p in path['data'][1:] if not p['pin'].endswith(OUTPUT_PINS))
    return cell, wire


RISKS = [
    (lambda s, e: s == 'aligner', 'west-to-east aligned stream'),
    (lambda s, e: s == 'correlator' and e == 'correlator', "correlator's saturating accumulate"),
    (lambda s, e: s == 'averager' and e in ('memory ports', 'averager'), "averager's write-back after an SRAM read"),
    (lambda s, e: s == 'memory ports' and e == 'averager', "averager's write-back after an SRAM read"),
    (lambda s, e: s == 'transform' and e in ('transform', 'memory ports'), "transform's butterfly"),
]


def risk_of(start_unit, end_unit):
    for test, name in RISKS:
        if test(start_unit, end_unit):
            return name
    return 'none of the four'


def locations(path):
    places = {}
    try:
        for line in open(path):
            name, x, y = line.rstrip('\n').split('\t')
            places[name.replace('\\', '')] = (float(x), float(y))
    except (OSError, ValueError) as error:
        fail(f'cannot read locations {path}: {error}')
    return places


def place_of(places, point):
    name = point.rsplit('/', 1)[0] if '/' in point else point
    if name in places:
        return '%.0f, %.0f' % places[name]
    return 'port'


def simple_table(header, rows):
    """An RST simple table, names in literals."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append('  '.join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def literal(name):
    return f'``{name}``'


def worst_table(report, count, title):
    paths = sorted(parse(report), key=lambda path: path['slack'])[:count]
    if len(paths) < count:
        fail(f'{report} holds {len(paths)} paths of group clk, {count} wanted')
    places = locations(report + '.locations')
    rows = []
    for path in paths:
        cell, wire = split_delay(path)
        start_unit, end_unit = unit_of(path['start']), unit_of(path['end'])
        rows.append([path['start'], path['end'], f'{start_unit} to {end_unit}', f"{path['slack']:+.1f}",
                     f'{cell:.1f}', f'{wire:.1f}',
                     f"{place_of(places, path['data'][0]['pin'])} to {place_of(places, path['data'][-1]['pin'])}",
                     risk_of(start_unit, end_unit)])
    header = ['start', 'end', 'units', 'slack', 'cell', 'wire', 'from, to (um)', 'known risk']
    for row in rows:
        row[0], row[1] = literal(row[0]), literal(row[1])
    lines = ['', title, ''] + simple_table(header, rows)
    print(f'paths: {len(rows)} paths from {report}', file=sys.stderr)
    return '\n'.join(lines) + '\n'


def correlate_table(estimated_report, extracted_report, count):
    extracted = sorted(parse(extracted_report), key=lambda path: path['slack'])[:count]
    estimated = {path['end']: path for path in parse(estimated_report)}
    header = ['end', 'estimated', 'extracted', 'loss', 'cell', 'wire', 'launch', 'capture']
    rows = []
    totals = [0.0] * 6
    for path in extracted:
        other = estimated.get(path['end'])
        if other is None:
            fail(f"no estimated path to {path['end']} in {estimated_report}")
        if [p['pin'] for p in other['data']] != [p['pin'] for p in path['data']]:
            fail(f"the estimated path to {path['end']} takes other pins")
        cell, wire = split_delay(path)
        other_cell, other_wire = split_delay(other)
        parts = [other['slack'] - path['slack'], cell - other_cell, wire - other_wire,
                 path['launch_clock'] - other['launch_clock'],
                 other['capture_clock'] - path['capture_clock']]
        totals = [total + part for total, part in zip(totals, [other['slack'], path['slack']] + parts[:1] + parts[1:4])]
        rows.append([path['end'], f"{other['slack']:+.1f}", f"{path['slack']:+.1f}"] + [f'{part:+.1f}' for part in parts])
    for row in rows:
        row[0] = literal(row[0])
    lines = simple_table(header, rows)
    mean = [total / len(rows) for total in totals]
    lines.append('')
    lines.append(f'Mean over {len(rows)} endpoints: estimated {mean[0]:+.1f} ps, extracted {mean[1]:+.1f} ps, '
                 f'loss {mean[2]:+.1f} ps, of it cell {mean[3]:+.1f}, wire {mean[4]:+.1f}, '
                 f'launch clock {mean[5]:+.1f}.')
    return '\n'.join(lines) + '\n'


if __name__ == '__main__':
    parser = argparse.ArgumentParser(description='worst-path and correlation tables')
    parser.add_argument('command', choices=['worst', 'correlate', 'pins'])
    parser.add_argument('reports', nargs='+')
    parser.add_argument('--count', type=int, default=10)
    parser.add_argument('--title', default='')
    arguments = parser.parse_args()
    if arguments.command == 'pins':
        paths = sorted(parse(arguments.reports[0]), key=lambda path: path['slack'])[:arguments.count]
        if len(paths) < arguments.count:
            fail(f'{arguments.reports[0]} holds {len(paths)} paths of group clk')
        for path in paths:
            print(' '.join(point['pin'] for point in path['data']))
    elif arguments.command == 'worst':
        sys.stdout.write(worst_table(arguments.reports[0], arguments.count, arguments.title))
    else:
        if len(arguments.reports) != 2:
            fail('correlate takes the estimated and the extracted report')
        sys.stdout.write(correlate_table(arguments.reports[0], arguments.reports[1], arguments.count))
