#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_timing
import netlist

LATENCY_MAX = 7
PORTS = 8
BUS_WIDTH = 136
UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
CHANNEL_MAX_UM = 40.0
# registers on port paths within this distance of their mean, as sign-off's clock rule for layouts with macros
CLOCK_WINDOW_NS = 0.5
# each station register by the pin that its bus wire reaches
STATIONS = {'u_station_south0': ('west', 'D'), 'u_station_south1': ('west', 'Q'),
            'u_station_north0': ('east', 'D'), 'u_station_north1': ('east', 'Q')}


class Table:
    def __init__(self):
        self.rows = []

    def add(self, target, measured, limit, passed, note=''):
        self.rows.append((target, measured, limit, 'pass' if passed else 'FAIL', note))

    def fail(self, target, reason):
        self.rows.append((target, '-', '-', 'FAIL', reason))

    def print(self):
        widths = [max(len(row[index]) for row in self.rows + [('target', 'measured', 'limit', 'result', '')]) for index in range(4)]
        print(f'{"target":{widths[0]}}  {"measured":>{widths[1]}}  {"limit":{widths[2]}}  result')
        for target, measured, limit, result, note in self.rows:
            print(f'{target:{widths[0]}}  {measured:>{widths[1]}}  {limit:{widths[2]}}  {result}' + (f'  {note}' if note else ''))
        return sum(row[3] == 'FAIL' for row in self.rows)


# workload, one log a seed; the target holds for the worst seed
def workload_figures(table, path):
    if not os.path.exists(path):
        table.fail('workload run', f'no log {path}')
        return None
    figures = {}
    verdict = None
    for line in open(path, errors='replace'):
        words = line.split()
        if words[:1] == ['FIGURE'] and len(words) == 3:
            figures[words[1]] = words[2]
        elif words[:1] == ['BENCH'] and len(words) >= 2:
            verdict = words[1]
    if verdict != 'PASS':
        table.fail('workload run', f'the bench ended with {verdict or "no verdict"} ({path})')
    values = {}
    for name in ('access_latency_max', 'ports_at_line_rate'):
        if name not in figures:
            table.fail(name, f'no FIGURE line in {path}')
            continue
        try:
            values[name] = int(figures[name])
        except ValueError:
            table.fail(name, f'unparsed figure {figures[name]!r} in {path}')
    return values


def workload(table, paths):
    latencies = {}
    ports = {}
    for path in paths:
        values = workload_figures(table, path)
        if values is None:
            continue
        if 'access_latency_max' in values:
            latencies[path] = values['access_latency_max']
        if 'ports_at_line_rate' in values:
            ports[path] = values['ports_at_line_rate']
    if latencies:
        worst = max(latencies.values())
        over = [os.path.basename(path) for path, value in latencies.items() if value > LATENCY_MAX]
        note = f'{len(latencies)} seeds' + (f'; over the bound: {" ".join(over)}' if over else '')
        table.add('access_latency_max', str(worst), f'<= {LATENCY_MAX} cycles', worst <= LATENCY_MAX, note)
    if ports:
        fewest = min(ports.values())
        table.add('ports_at_line_rate', str(fewest), f'== {PORTS}', fewest == PORTS, f'{len(ports)} seeds')


# a load that reaches only scan inputs, directly or through buffers and inverters (the router's
# hold repair on the chains puts inverter pairs there)
def scan_only(design, load, depth=0):
    cell, pin = load
    if cell == 'port':
        return pin.startswith('scan_')
    master, connections = design.cells[cell]
    if pin == 'SCD':
        return True
    if depth > 8 or not (netlist.BUFFER.match(master) or netlist.INVERTER.match(master)):
        return False
    outputs = [bit_net for pin_name, bit_net in connections.items() if pin_name.split('[')[0] in design.outputs[master]]
    loads = [next_load for net in outputs for next_load in design.loads.get(net, [])]
    return bool(loads) and all(scan_only(design, next_load, depth + 1) for next_load in loads)


# frame-buffer bus: bit i of each input reaches bit i of its output through exactly two registers and buffers
def bus(table, design, name_in, name_out):
    problems = []
    buffers = 0
    scan_loads = 0
    for bit in range(BUS_WIDTH):
        net = design.find(f'{name_in}[{bit}]')
        registers = 0
        steps = 0
        while True:
            steps += 1
            if steps > 200:
                problems.append(f'bit {bit}: no end')
                break
            loads = design.loads.get(net, [])
            scan = [load for load in loads if scan_only(design, load)]
            scan_loads += len(scan)
            loads = [load for load in loads if load not in scan]
            ports = [pin for cell, pin in loads if cell == 'port']
            cells = [(cell, pin) for cell, pin in loads if cell != 'port']
            if ports:
                if ports != [f'{name_out}[{bit}]'] or cells:
                    problems.append(f'bit {bit}: reaches {ports} with {len(cells)} other loads')
                elif registers != 2:
                    problems.append(f'bit {bit}: {registers} registers')
                break
            if len(cells) != 1:
                problems.append(f'bit {bit}: {len(cells)} loads on {net}')
                break
            cell, pin = cells[0]
            master, connections = design.cells[cell]
            if netlist.BUFFER.match(master):
                buffers += 1
                net = next(bit_net for pin_name, bit_net in connections.items() if pin_name.split('[')[0] in design.outputs[master])
            elif netlist.FLOP.match(master) and pin == 'D':
                registers += 1
                if not tied_high(design, connections.get('RESET_B')):
                    problems.append(f'bit {bit}: {cell} has a reset')
                net = connections['Q']
            else:
                problems.append(f'bit {bit}: passes {cell} ({master}.{pin})')
                break
    measured = f'{BUS_WIDTH - len({problem.split(":")[0] for problem in problems})} of {BUS_WIDTH} bits'
    table.add(f'{name_in} to {name_out}: two registers a bit, buffers only', measured, 'every bit', not problems,
              '; '.join(problems[:3]) if problems else f'{buffers} buffers, {scan_loads} scan loads')


def tied_high(design, net):
    if net is None:
        return True
    source, inversions = design.source(net)
    if source is None:
        return False
    if source[0] == 'constant':
        value = source[1] == "1'b1"
    elif source[0] != 'port' and design.cells[source[0]][0] == 'sg13g2_tiehi':
        value = True
    elif source[0] != 'port' and design.cells[source[0]][0] == 'sg13g2_tielo':
        value = False
    else:
        return False
    return value != bool(inversions % 2)


# layouts
def lef_macros(paths, pins=False):
    sizes = {}
    centers = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'^MACRO\s+(\S+)(.*?)^END\s+\1', text, re.S | re.M):
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r'^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1', match.group(2), re.S | re.M):
                rect = re.search(r'RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)', pin.group(2))
                if rect:
                    x0, y0, x1, y1 = [float(value) for value in rect.groups()]
                    centers[(match.group(1), pin.group(1))] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return (sizes, centers) if pins else sizes


def pin_location(location, size, center):
    x, y, orientation = location
    width, height = size
    px, py = center
    if orientation in ('S', 'FN'):
        px = width - px
    if orientation in ('S', 'FS'):
        py = height - py
    return x + px, y + py


def lef_site(paths, name):
    for path in paths:
        match = re.search(r'^SITE\s+' + re.escape(name) + r'\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', open(path).read(), re.S | re.M)
        if match:
            return float(match.group(1)), float(match.group(2))
    raise ValueError(f'no LEF has the site {name}')


def read_def(path):
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS\s+(\d+)', text).group(1))
    die = [float(value) / units for value in re.search(r'DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', text).groups()]
    rows = [(match.group(1), float(match.group(2)) / units, float(match.group(3)) / units, int(match.group(4)),
             float(match.group(5)) / units)
            for match in re.finditer(r'^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)', text, re.M)]
    section = re.search(r'^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS', text, re.S | re.M)
    if section is None:
        raise ValueError(f'{path} has no components')
    components = {}
    for match in re.finditer(r'-\s+(\S+)\s+(\S+)([^;]*);', section.group(1)):
        name = match.group(1).replace('\\', '')
        place = re.search(r'\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)', match.group(3))
        location = None if place is None else (float(place.group(1)) / units, float(place.group(2)) / units, place.group(3))
        components[name] = (match.group(2), location)
    return die, rows, components


def utilization(table, floorplan, lefs, tech_lef):
    die, rows, components = read_def(floorplan)
    sizes = lef_macros(lefs)
    if not rows:
        table.fail('bank utilization at the floorplan', f'{floorplan} has no rows')
        return
    site = lef_site([tech_lef] + lefs, rows[0][0])
    x0 = min(row[1] for row in rows)
    x1 = max(row[1] + row[3] * row[4] for row in rows)
    y0 = min(row[2] for row in rows)
    y1 = max(row[2] for row in rows) + site[1]
    core = (x1 - x0) * (y1 - y0)
    cells = 0.0
    macros = 0.0
    for name, (master, _) in components.items():
        if master not in sizes:
            table.fail('bank utilization at the floorplan', f'no LEF holds {master}')
            return
        area = sizes[master][0] * sizes[master][1]
        if master.startswith('sg13g2_'):
            cells += area
        else:
            macros += area
    value = 100.0 * (cells + macros) / core
    table.add('bank utilization at the floorplan', f'{value:.1f}%', f'{UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}%',
              abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE,
              f'cells {cells:,.0f} um2, SRAMs {macros:,.0f} um2, core {core:,.0f} um2')


# the bank's TopMetal1 corridor: the widest stretch of x that no full-height TopMetal1 shape crosses
def bank_corridor(lef_path):
    text = open(lef_path).read()
    width, height = [float(value) for value in re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', text).groups()]
    shapes = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ['LAYER']:
            layer = words[1]
        elif words[:1] == ['RECT'] and layer == 'TopMetal1':
            x0, y0, x1, y1 = [float(value) for value in words[1:5]]
            if y1 - y0 >= 0.5 * height:
                shapes.append((min(x0, x1), max(x0, x1)))
    edges = sorted(shapes) + [(width, width)]
    best = (0.0, 0.0)
    reach = 0.0
    for x0, x1 in edges:
        if x0 - reach > best[1] - best[0]:
            best = (reach, x0)
        reach = max(reach, x1)
    return width, height, best


def placed_box(location, size):
    x, y, orientation = location
    width, height = size
    if orientation in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return x, y, x + width, y + height


# the corridor in die coordinates; S and FN mirror the bank's x
def corridor_at(box, orientation, corridor):
    x0, _, x1, _ = box
    if orientation in ('S', 'FN'):
        return x1 - corridor[1], x1 - corridor[0]
    return x0 + corridor[0], x0 + corridor[1]


def top_floorplan(table, floorplan, bank_lef, lefs):
    die, _, components = read_def(floorplan)
    sizes, centers = lef_macros(lefs, pins=True)
    bank_width, bank_height, corridor = bank_corridor(bank_lef)
    banks = {}
    for name, (master, location) in components.items():
        if master == 'fdb_bank':
            if location is None:
                table.fail('top floorplan', f'{name} is not placed')
                return
            banks[name] = (placed_box(location, (bank_width, bank_height)), location[2])
    if len(banks) != 4:
        table.fail('top floorplan', f'{len(banks)} banks in {floorplan}')
        return
    middle_y = (die[1] + die[3]) / 2
    north = sorted((box[0], name) for name, (box, _) in banks.items() if (box[1] + box[3]) / 2 > middle_y)
    south = sorted((box[0], name) for name, (box, _) in banks.items() if (box[1] + box[3]) / 2 <= middle_y)
    if len(north) != 2 or len(south) != 2:
        table.fail('top floorplan', 'the banks do not stand two north and two south')
        return
    for side, pair in (('north', north), ('south', south)):
        west, east = banks[pair[0][1]][0], banks[pair[1][1]][0]
        gap = east[0] - west[2]
        table.add(f'{side} channel ({pair[0][1]} to {pair[1][1]})', f'{gap:.2f} um', f'0 < w <= {CHANNEL_MAX_UM:.0f} um',
                  0 < gap <= CHANNEL_MAX_UM)
    band = (max(banks[name][0][3] for _, name in south), min(banks[name][0][1] for _, name in north))
    columns = {'west': (north[0][1], south[0][1]), 'east': (north[1][1], south[1][1])}
    for station, (column, pin) in STATIONS.items():
        windows = [corridor_at(banks[name][0], banks[name][1], corridor) for name in columns[column]]
        x0 = max(window[0] for window in windows)
        x1 = min(window[1] for window in windows)
        flops = [(name, master, location) for name, (master, location) in components.items()
                 if name.startswith(station + '.') and netlist.FLOP.match(master)]
        if not flops:
            table.fail(f'{station} under the {column} corridor', f'no registers of {station} in {floorplan}')
            continue
        outside = []
        for name, master, location in flops:
            if location is None or (master, pin) not in centers:
                outside.append(name)
                continue
            x, y = pin_location(location, sizes[master], centers[(master, pin)])
            if not (x0 <= x <= x1 and band[0] <= y <= band[1]):
                outside.append(name)
        table.add(f'{station} {pin} pins under the {column} corridor, in the band', f'{len(flops) - len(outside)} of {len(flops)}',
                  f'x {x0:.0f}-{x1:.0f}, y {band[0]:.0f}-{band[1]:.0f} um', not outside,
                  f'outside: {outside[:2]}' if outside else '')


# clocks and port budgets, from the flat timing sessions
def clocks(table, sessions, state):
    for corner in ('slow', 'fast'):
        session = sessions[('func', corner)]
        arrivals = session['registers']
        levels = session['levels']
        by_level = {}
        for register, level in levels.items():
            by_level.setdefault(level, []).append(arrivals[register])
        means = {level: sum(values) / len(values) for level, values in by_level.items()}
        overall = sum(arrivals.values()) / len(arrivals)
        groups = [('fdb_top', 'top_port', session['port_registers'].get('top_port', set()))]
        for bank in flat_timing.BANKS:
            groups.append((bank, 'bank_port', session['port_registers'].get(f'bank_port/{bank}', set())))
        for level, label, registers in groups:
            if not registers:
                table.fail(f'{corner}: port registers of {level}', 'none found')
                continue
            values = [arrivals[register] for register in registers]
            worst = max(abs(value - means[level]) for value in values)
            table.add(f'{corner}: {level} port registers ({len(values)})',
                      f'{worst:.3f} ns', f'<= {CLOCK_WINDOW_NS} ns of the level mean', worst <= CLOCK_WINDOW_NS,
                      f'insertion {min(values):.3f} to {max(values):.3f} ns, level mean {means[level]:.3f} ns')
        crossing = set()
        for bank in flat_timing.BANKS:
            crossing |= session['port_registers'].get(f'crossbar/{bank}', set())
            crossing |= session['port_registers'].get(f'bank_port/{bank}', set())
        if crossing:
            values = [arrivals[register] for register in crossing]
            worst = max(abs(value - overall) for value in values)
            table.add(f'{corner}: across levels, crossbar registers of both sides ({len(values)})', f'{worst:.3f} ns',
                      f'<= {CLOCK_WINDOW_NS} ns of the mean of both', worst <= CLOCK_WINDOW_NS,
                      'level means ' + ', '.join(f'{level} {value:.3f}' for level, value in sorted(means.items())))
        else:
            table.fail(f'{corner}: across levels', 'no crossbar registers found')


PIN_GROUPS = (('req control', r'req_(valid|op|index)\['), ('req payload', r'req_(mask|data|id)\['),
              ('rst_n, scan_en', r'(rst_n|scan_en)$'), ('scan_in', r'scan_in\['),
              ('rsp data', r'rsp_(data|hit|error)(\[|$)'), ('rsp routing', r'rsp_(valid|requester|id)(\[|$)'),
              ('req_credit', r'req_credit\['), ('scan_out', r'scan_out\['))


def group_of(pin):
    for label, pattern in PIN_GROUPS:
        if re.match(pattern, pin):
            return label
    return pin


def budgets(table, sessions):
    worst = {}
    untimed = {}
    for (mode, corner), session in sessions.items():
        period = session['period']
        uncertainty = session['budgets']['uncertainty']
        arrivals = session['registers']
        for bank in flat_timing.BANKS:
            values = [arrivals[register] for register, level in session['levels'].items() if level == bank]
            reference = sum(values) / len(values)
            for (owner, pin), (early, late) in session['inputs'].items():
                if owner != bank:
                    continue
                delay = session['budgets']['input'].get(pin)
                if delay is None:
                    continue
                sides = [('hold', early, lambda value: (value - reference) - delay['min'])]
                if corner == 'slow':
                    sides.append(('setup', late, lambda value: delay['max'] - (value - reference)))
                for side, value, margin in sides:
                    key = (bank, group_of(pin), side)
                    if value is None or abs(value) > 1e6:
                        untimed[key] = untimed.get(key, 0) + 1
                        continue
                    entry = (margin(value), f'{pin} {mode} {corner}')
                    worst[key] = min(worst.get(key, entry), entry)
            for (owner, pin), (early, late) in session['outputs'].items():
                if owner != bank:
                    continue
                delay = session['budgets']['output'].get(pin)
                if delay is None:
                    continue
                sides = [('hold', early, lambda value: (reference + uncertainty['hold'] - delay['min']) - value)]
                if corner == 'slow':
                    sides.append(('setup', late, lambda value: value - (period + reference - uncertainty['setup'] - delay['max'])))
                for side, value, margin in sides:
                    key = (bank, group_of(pin), side)
                    if value is None or abs(value) > 1e6:
                        untimed[key] = untimed.get(key, 0) + 1
                        continue
                    entry = (margin(value), f'{pin} {mode} {corner}')
                    worst[key] = min(worst.get(key, entry), entry)
    if not worst:
        table.fail('port budgets', 'no bank pin was timed')
        return
    for key in sorted(worst):
        bank, group, side = key
        margin, where = worst[key]
        note = where + (f'; {untimed[key]} untimed' if key in untimed else '')
        table.add(f'{bank} {group} {side} budget', f'{margin:+.3f} ns', 'top within the bank SDC', margin >= 0, note)


def apply_case(arguments):
    folder = arguments.out
    os.makedirs(folder, exist_ok=True)
    for words in netlist.read_case(arguments.case):
        if words[0] == 'figure' and len(words) == 3:
            copy = os.path.join(folder, 'workload.log')
            text = open(arguments.workload[0]).read()
            text, count = re.subn(r'^FIGURE ' + re.escape(words[1]) + r' .*$', f'FIGURE {words[1]} {words[2]}', text, flags=re.M)
            if count != 1:
                raise netlist.NetlistError(f'the workload log has {count} figures {words[1]}')
            open(copy, 'w').write(text)
            arguments.workload[0] = copy
        elif words[0] == 'extra_register' and len(words) == 3:
            copy = os.path.join(folder, 'fdb_top.case.v')
            text = open(arguments.top_netlist).read()
            bus_name, bit = words[1], int(words[2])
            modules = netlist.read([arguments.top_netlist, arguments.bank_netlist])
            design = netlist.Design(modules, 'fdb_top', netlist.cell_outputs(netlist.model_files()))
            loads = design.loads.get(design.find(f'{bus_name}[{bit}]'), [])
            cell, pin = loads[0]
            start, end = netlist.instance_block(text, cell)
            block = text[start:end]
            match = re.search(r'\.' + pin + r'\s*\(\s*(.*?)\s*\)(\s*[,)])', block, re.S)
            block = block[:match.start()] + f'.{pin}(case_extra_q){match.group(2)}' + block[match.end():]
            register = (f' wire case_extra_q;\n sg13g2_dfrbpq_1 case_extra (.CLK(clk), .D({match.group(1)}), '
                        f".Q(case_extra_q), .RESET_B(1'b1));\n")
            text = text[:start] + block + text[end:]
            top = re.search(r'^module\s+fdb_top\b', text, re.M)
            close = text.index('endmodule', top.end())
            text = text[:close] + register + text[close:]
            open(copy, 'w').write(text)
            arguments.top_netlist = copy
        else:
            raise netlist.NetlistError(f'{arguments.case}: unknown edit {" ".join(words)}')
        print(f'case {arguments.case}: {" ".join(words)}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--workload', nargs='+', required=True)
    parser.add_argument('--top-netlist', required=True)
    parser.add_argument('--bank-netlist', required=True)
    parser.add_argument('--bank-floorplan', required=True)
    parser.add_argument('--top-floorplan', required=True)
    parser.add_argument('--bank-lef', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--flat', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--case')
    arguments = parser.parse_args()

    table = Table()
    if arguments.case:
        try:
            apply_case(arguments)
        except (netlist.NetlistError, OSError, IndexError, AttributeError) as error:
            print(f'TARGETS FAIL: the case does not apply: {error}')
            return 1

    workload(table, arguments.workload)
    try:
        modules = netlist.read([arguments.top_netlist, arguments.bank_netlist])
        outputs = netlist.cell_outputs(netlist.model_files())
        top = netlist.Design(modules, 'fdb_top', outputs)
        bus(table, top, 'fbs_in', 'fbs_out')
        bus(table, top, 'fbn_in', 'fbn_out')
    except (netlist.NetlistError, OSError) as error:
        table.fail('frame-buffer bus', str(error))
    for label, run in (('bank utilization at the floorplan',
                        lambda: utilization(table, arguments.bank_floorplan, [arguments.bank_lef] + arguments.lef, arguments.tech_lef)),
                       ('top floorplan', lambda: top_floorplan(table, arguments.top_floorplan, arguments.bank_lef, arguments.lef))):
        try:
            run()
        except (OSError, ValueError, AttributeError, KeyError) as error:
            table.fail(label, str(error))
    try:
        state, sessions = flat_timing.load(arguments.flat)
        lines, problems = flat_timing.describe_inputs(state)
        for line in lines:
            print(line)
        for problem in problems:
            table.fail('flat timing inputs', problem)
        if state['tree']:
            clocks(table, sessions, state)
            budgets(table, sessions)
        else:
            table.fail('clock insertion and skew at port registers', 'not measured: the flat session has ideal clocks')
            table.fail('port budgets per bank', 'not measured: the flat session has ideal clocks')
    except (flat_timing.FlatError, OSError, ValueError, KeyError, ZeroDivisionError) as error:
        table.fail('clocks and port budgets', f'flat timing: {error}')
    print()
    failures = table.print()
    print()
    print(f'TARGETS {"PASS" if failures == 0 else "FAIL"}: {len(table.rows)} rows, {failures} missed')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
