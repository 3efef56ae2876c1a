#!/usr/bin/env python3

import argparse
import os
import re
import sys
import time
from collections import defaultdict


class CheckError(Exception):
    pass


# LIBERTY READER
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text, path):
    found = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: unreadable text '{text[position:position + 40]}'")
        word = match.group(0)
        if not (word.isspace() or word.startswith('/*') or word == '\\\n'):
            found.append((word, line))
        line += word.count('\n')
        position = match.end()
    return found


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    words = tokens(text, path)
    index = 0

    def expect(word):
        nonlocal index
        if index >= len(words) or words[index][0] != word:
            seen = words[index] if index < len(words) else ('end of file', words[-1][1])
            raise CheckError(f"{path}:{seen[1]}: expected '{word}', found '{seen[0]}'")
        index += 1

    def arguments():
        nonlocal index
        expect('(')
        values = []
        while index < len(words) and words[index][0] != ')':
            if words[index][0] != ',':
                values.append(unquote(words[index][0]))
            index += 1
        expect(')')
        return values

    def body(group):
        nonlocal index
        expect('{')
        while index < len(words) and words[index][0] != '}':
            name, line = words[index]
            index += 1
            if index >= len(words):
                break
            if words[index][0] == ':':
                index += 1
                value = []
                while index < len(words) and words[index][0] != ';':
                    value.append(unquote(words[index][0]))
                    index += 1
                expect(';')
                group.attributes[name] = ' '.join(value)
            elif words[index][0] == '(':
                args = arguments()
                if index < len(words) and words[index][0] == '{':
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    if index < len(words) and words[index][0] == ';':
                        index += 1
                    group.complex[name].append(args)
            else:
                raise CheckError(f"{path}:{line}: unparsed statement at '{name}'")
        expect('}')

    if not words or words[0][0] != 'library':
        raise CheckError(f"{path}: does not begin with a library group")
    index = 1
    library = Group('library', arguments())
    body(library)
    if index != len(words):
        raise CheckError(f"{path}:{words[index][1]}: text after the library group")
    return library


def numbers(text, where):
    try:
        return [float(value) for value in re.split(r'[,\s]+', text.strip()) if value]
    except ValueError:
        raise CheckError(f"{where}: unparsed numbers '{text}'")


def interpolate(axis, values, point):
    if len(axis) != len(values) or len(axis) < 2:
        raise CheckError(f"table of {len(values)} values on an axis of {len(axis)}")
    segment = 0
    while segment < len(axis) - 2 and point > axis[segment + 1]:
        segment += 1
    low, high = axis[segment], axis[segment + 1]
    fraction = (point - low) / (high - low)
    return values[segment] + fraction * (values[segment + 1] - values[segment])


# VIEW ARCS
# {(port, check, edge): value or (axis, values)} with check as in the extracted table:
# setup_rising, hold_rising, late_rising and early_rising (one clock-to-output arc serves both).
def view_arcs(path):
    library = parse_liberty(path)
    if library.attributes.get('time_unit') != '1ps':
        raise CheckError(f"{path}: time_unit is '{library.attributes.get('time_unit')}', not 1ps")
    if library.complex.get('capacitive_load_unit') != [['1', 'fF']]:
        raise CheckError(f"{path}: capacitive_load_unit is {library.complex.get('capacitive_load_unit')}, not (1,fF)")
    templates = {}
    for template in library.children('lu_table_template'):
        variable = template.attributes.get('variable_1')
        axis = template.complex.get('index_1')
        templates[template.args[0]] = (variable, numbers(axis[0][0], path) if axis else None)
    cells = library.children('cell')
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, not one")
    cell = cells[0]
    pins = list(cell.children('pin'))
    for bus in cell.children('bus'):
        pins.extend(bus.children('pin'))
    arcs = {}
    directions = {}
    for pin in pins:
        name = pin.args[0]
        directions[name] = pin.attributes.get('direction')
        for timing in pin.children('timing'):
            kind = timing.attributes.get('timing_type')
            where = f"{path}: pin {name} timing {kind}"
            if kind in ('min_clock_tree_path', 'max_clock_tree_path'):
                continue
            if timing.attributes.get('related_pin') is None:
                raise CheckError(f"{where}: no related_pin")
            if kind in ('setup_rising', 'hold_rising', 'setup_falling', 'hold_falling'):
                for table, edge in (('rise_constraint', 'rise'), ('fall_constraint', 'fall')):
                    for group in timing.children(table):
                        if group.args != ['scalar']:
                            raise CheckError(f"{where}: {table} on template {group.args}, where the view SDC "
                                             "has no driving cell and every constraint is scalar")
                        value = numbers(group.complex['values'][0][0], where)
                        if len(value) != 1:
                            raise CheckError(f"{where}: scalar {table} with {len(value)} values")
                        arcs[(name, kind, edge)] = value[0]
            elif kind in ('rising_edge', 'falling_edge'):
                clock_edge = kind.split('_')[0]
                for table, edge in (('cell_rise', 'rise'), ('cell_fall', 'fall')):
                    for group in timing.children(table):
                        variable, axis = templates.get(group.args[0], (None, None))
                        if variable != 'total_output_net_capacitance':
                            raise CheckError(f"{where}: {table} template {group.args[0]} varies '{variable}'")
                        if 'index_1' in group.complex:
                            axis = numbers(group.complex['index_1'][0][0], where)
                        values = numbers(group.complex['values'][0][0], where)
                        for check in ('late', 'early'):
                            arcs[(name, f"{check}_{clock_edge}", edge)] = (axis, values)
            else:
                raise CheckError(f"{where}: timing type not handled by this check")
    return arcs, directions


# EXTRACTED FIGURES
def extracted(path):
    header = {}
    figures = {}
    try:
        stream = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with stream:
        columns = None
        for number, line in enumerate(stream, 1):
            line = line.rstrip('\n')
            if line.startswith('# '):
                key, _, value = line[2:].partition(' ')
                header.setdefault(key, []).append(value)
                continue
            fields = line.split('\t')
            if columns is None:
                columns = fields
                if columns[:6] != ['port', 'direction', 'check', 'edge', 'pass', 'figure_ps']:
                    raise CheckError(f"{path}:{number}: unexpected columns {columns}")
                continue
            if len(fields) != len(columns):
                raise CheckError(f"{path}:{number}: {len(fields)} fields, not {len(columns)}")
            row = dict(zip(columns, fields))
            if row['pass'] not in ('derated', 'bare'):
                raise CheckError(f"{path}:{number}: unknown pass '{row['pass']}'")
            try:
                figure = float(row['figure_ps'])
                load = None if row['load_ff'] == '-' else float(row['load_ff'])
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed figure in '{line}'")
            key = (row['port'], row['check'], row['edge'])
            if (key, row['pass']) in figures:
                raise CheckError(f"{path}:{number}: {key} repeated in the {row['pass']} pass")
            figures[(key, row['pass'])] = (figure, load, row['path_end'], row['direction'])
    if columns is None or not figures:
        raise CheckError(f"{path} holds no figures")
    for key in ('level', 'corner'):
        if key not in header:
            raise CheckError(f"{path} names no {key}")
    return header, figures


# COMPARISON
def group_name(port):
    return re.sub(r'\[\d+\]$', '', port)


def worst(check, values):
    values = [value for value in values if value is not None]
    if not values:
        return None
    return min(values) if check.startswith('early') else max(values)


def show(value):
    return '-' if value is None else f"{value:.1f}"


# The view read here must be the file that the session saw, unless another is named on purpose.
def same_view(liberty, header):
    for value in header.get('input', []):
        path, _, stamp = value.partition(' ')
        if os.path.abspath(path) != os.path.abspath(liberty):
            continue
        try:
            now = time.strftime('%Y-%m-%d %H:%M:%S UTC', time.gmtime(os.path.getmtime(liberty)))
        except OSError as error:
            raise CheckError(f"cannot read {liberty}: {error}")
        if now != stamp:
            raise CheckError(f"{liberty} was modified at {now}, after the session read it at {stamp}")
        return True
    return False


def compare(liberty, table, tolerance):
    header, figures = extracted(table)
    header['same_view'] = same_view(liberty, header)
    arcs, directions = view_arcs(liberty)
    ports = {key[0][0] for key in figures}
    problems = []
    missing_ports = sorted(port for port in ports if port not in directions)
    if missing_ports:
        problems.append(f"ports missing from the view: {' '.join(missing_ports[:10])}")
    keys = sorted({key for key, _ in figures} | set(arcs))
    rows = []
    for key in keys:
        port, check, edge = key
        derated = figures.get((key, 'derated'))
        bare = figures.get((key, 'bare'))
        arc = arcs.get(key)
        view = None
        if isinstance(arc, tuple):
            loads = {figure[1] for figure in (derated, bare) if figure}
            if not loads:
                load = None
            elif len(loads) != 1 or None in loads:
                raise CheckError(f"{table}: {port} has loads {loads}")
            else:
                load = loads.pop()
                view = interpolate(arc[0], arc[1], load)
        elif arc is not None:
            view = arc
        note = ''
        if arc is None:
            note = 'no view arc'
        elif derated is None or bare is None:
            note = 'no extracted path'
        difference = bare_difference = None
        if view is not None and derated is not None:
            difference = view - derated[0]
        if view is not None and bare is not None:
            bare_difference = view - bare[0]
        flags = []
        if note:
            flags.append(note)
        if difference is not None and abs(difference) > tolerance:
            flags.append('derated')
        if bare_difference is not None and abs(bare_difference) > tolerance:
            flags.append('bare')
        rows.append({
            'port': port, 'check': check, 'edge': edge, 'view': view,
            'derated': derated[0] if derated else None, 'bare': bare[0] if bare else None,
            'difference': difference, 'bare_difference': bare_difference,
            'path_end': (derated or bare or (None, None, '-'))[2], 'flags': flags,
        })
    return header, rows, problems


def largest(values):
    values = [value for value in values if value is not None]
    return max(values, key=abs) if values else None


def report(header, rows, problems, tolerance, liberty, table):
    level = header['level'][0]
    corner = header['corner'][0]
    lines = [f"View check of {level} at {corner}", ""]
    lines.append(f"view       {liberty}" + ("" if header['same_view'] else " (not the view of the session)"))
    lines.append(f"extracted  {table}")
    for value in header.get('input', []):
        lines.append(f"input      {value}")
    lines.append(f"source latency taken off: {header.get('source_latency_ps', ['?'])[0]} ps, "
                 f"unannotated drivers: {header.get('unannotated_drivers', ['?'])[0]}")
    lines.append("")
    lines.append("Figures are in ps from the clk pin. Inputs give the setup or hold constraint at the")
    lines.append("first registers, outputs the clock-to-output delay, late and early, with the view's")
    lines.append("arc read at the load of the extracted session. The difference is the view less the")
    lines.append("extracted figure, timed with the SDC's derates and bare. The group table gives each")
    lines.append("group's worst figures and its largest difference over its bits and edges.")
    lines.append("")

    groups = defaultdict(list)
    for row in rows:
        groups[(group_name(row['port']), row['check'])].append(row)
    format_group = "{:<22} {:<6} {:<14} {:>5} {:>9} {:>10} {:>9} {:>11} {:>11} {:>8}"
    lines.append(format_group.format('port group', 'corner', 'check', 'arcs', 'view', 'extracted', 'bare',
                                     'difference', 'bare diff.', 'flagged'))
    for (group, check), members in sorted(groups.items()):
        flagged = sum(1 for row in members if row['flags'])
        lines.append(format_group.format(
            group, corner, check, len(members),
            show(worst(check, [row['view'] for row in members])),
            show(worst(check, [row['derated'] for row in members])),
            show(worst(check, [row['bare'] for row in members])),
            show(largest([row['difference'] for row in members])),
            show(largest([row['bare_difference'] for row in members])),
            flagged))
    lines.append("")

    format_row = "{:<24} {:<6} {:<14} {:<5} {:>9} {:>10} {:>11} {:>9} {:>11}  {}"
    lines.append(format_row.format('port', 'corner', 'check', 'edge', 'view', 'extracted', 'difference', 'bare',
                                   'bare diff.', 'flags'))
    for row in rows:
        lines.append(format_row.format(
            row['port'], corner, row['check'], row['edge'], show(row['view']), show(row['derated']),
            show(row['difference']), show(row['bare']), show(row['bare_difference']),
            ', '.join(row['flags'])))
    lines.append("")

    format_check = "{:<14} {:>6} {:>14} {:>9} {:>14} {:>9}"
    lines.append(format_check.format('check', 'arcs', 'derated over', 'largest', 'bare over', 'largest'))
    checks = defaultdict(list)
    for row in rows:
        checks[row['check']].append(row)
    for check, members in sorted(checks.items()):
        lines.append(format_check.format(
            check, len(members),
            sum(1 for row in members if 'derated' in row['flags']),
            show(largest([row['difference'] for row in members])),
            sum(1 for row in members if 'bare' in row['flags']),
            show(largest([row['bare_difference'] for row in members]))))
    lines.append("")

    derated_flags = sum(1 for row in rows if 'derated' in row['flags'])
    bare_flags = sum(1 for row in rows if 'bare' in row['flags'])
    unmatched = sum(1 for row in rows if any(flag.startswith('no ') for flag in row['flags']))
    verdict = 'FAIL' if derated_flags or bare_flags or unmatched or problems else 'PASS'
    summary = (f"{level} {corner}: {len(rows)} arcs; over {tolerance:g} ps against the derated timing "
               f"{derated_flags} (largest {show(largest([row['difference'] for row in rows]))}), "
               f"against the bare timing {bare_flags} (largest "
               f"{show(largest([row['bare_difference'] for row in rows]))}); unmatched {unmatched}")
    for problem in problems:
        summary += f"; {problem}"
    summary += f": {verdict}"
    lines.append(summary)
    return lines, summary, verdict


def main():
    parser = argparse.ArgumentParser(description="Compare a partition's Liberty view with its extracted timing")
    parser.add_argument('--lib', required=True)
    parser.add_argument('--extracted', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--tolerance', type=float, default=5.0)
    args = parser.parse_args()
    try:
        header, rows, problems = compare(args.lib, args.extracted, args.tolerance)
        lines, summary, verdict = report(header, rows, problems, args.tolerance, args.lib, args.extracted)
    except CheckError as error:
        print(f"view_check: FAIL: {error}")
        return 2
    with open(args.out, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    print(f"view_check: {summary}")
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
