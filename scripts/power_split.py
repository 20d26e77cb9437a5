#!/usr/bin/env python3
"""Power of one layout at both core periods, split by what follows clk_core.

Reads the reports of flow/power.tcl, one per period, and writes
reStructuredText tables: groups, kinds and parts with the ratio of the
faster period to the slower, against the sign-off's figures where given,
and the registers by register group.
"""

import argparse
import json
import sys
import tomllib

GROUPS = ['clock', 'sequential', 'combinational', 'macro', 'total']
KINDS = ['internal', 'switching', 'leakage']
PARTS = [
    ('core_tree', 'clk_core tree'),
    ('sram_clock', 'SRAM clock pins'),
    ('core_flops', 'clk_core registers'),
    ('sram_other', 'SRAM other pins'),
    ('combinational', 'combinational logic'),
    ('net_domain', 'clk_net tree and registers'),
    ('other_clocks', 'clk_cfg and scan_clk'),
    ('leakage', 'leakage'),
]


def dynamic(power):
    return power['internal'] + power['switching']


def parts(report):
    """Dynamic power of each part in W, and the leakage of the whole block."""
    result = {name: 0.0 for name, _ in PARTS}
    for entry in report['by_clock']:
        group, clocks, power = entry['group'], entry['clocks'], entry['power']
        if group == 'combinational':
            result['combinational'] += dynamic(power)
        elif group == 'macro':
            if clocks != 'clk_core':
                raise ValueError(f'SRAMs on {clocks}, not on clk_core')
            result['sram_other'] += dynamic(power)
        elif group in ('clock', 'sequential'):
            if clocks == 'clk_core':
                result['core_tree' if group == 'clock' else 'core_flops'] += dynamic(power)
            elif clocks == 'clk_net':
                result['net_domain'] += dynamic(power)
            else:
                result['other_clocks'] += dynamic(power)
        else:
            raise ValueError(f'unknown group {group}')
    result['sram_clock'] = report['macro_clock_pins']['internal']
    result['sram_other'] -= result['sram_clock']
    result['leakage'] = report['groups']['total']['leakage']
    total = report['groups']['total']['total']
    if abs(sum(result.values()) - total) > 1e-3 * total:
        raise ValueError(f'parts add up to {sum(result.values()):.6e} W, the block to {total:.6e} W')
    return result


# Smallest register group with a row of its own, as small as a gated group gets
GATED_SIZE = 32


def register_groups(report):
    """The report's register groups and leaf nets, checked against its registers and trees."""
    groups = report['register_groups']['groups']
    leaves = report['register_groups']['leaves']
    registers = {entry['clocks']: entry for entry in report['by_clock'] if entry['group'] == 'sequential'}
    found = {}
    for group in groups:
        if not -1e-3 * group['power']['internal'] <= group['clock_pin'] <= 1.001 * group['power']['internal'] + 1e-15:
            raise ValueError(f"{group['module']} {group['array']}: clock pin power outside its internal power")
        count, power = found.get(group['clocks'], (0, 0.0))
        found[group['clocks']] = (count + group['registers'], power + dynamic(group['power']))
    if set(found) != set(registers):
        raise ValueError(f'register groups on {sorted(found)}, registers on {sorted(registers)}')
    for clocks, (count, power) in found.items():
        expected = dynamic(registers[clocks]['power'])
        if count != registers[clocks]['cells'] or abs(power - expected) > 1e-3 * expected + 1e-12:
            raise ValueError(f'register groups on {clocks} add up to {count} registers and {power:.6e} W, '
                             f"the registers to {registers[clocks]['cells']} and {expected:.6e} W")

    trees = {entry['clocks']: dynamic(entry['power']) for entry in report['by_clock'] if entry['group'] == 'clock'}
    leaf_power = {}
    held = 0
    for leaf in leaves:
        counts = [count for index, count in leaf['registers'] if 0 <= index < len(groups)]
        if len(counts) != len(leaf['registers']) or sum(counts) > leaf['sinks']:
            raise ValueError(f"leaf net {leaf['net']}: {sum(counts)} registers of known groups on {leaf['sinks']} sinks")
        held += sum(counts)
        if leaf['group'] == 'clock':
            leaf_power[leaf['clocks']] = leaf_power.get(leaf['clocks'], 0.0) + dynamic(leaf['power'])
    if held != sum(group['registers'] for group in groups):
        raise ValueError(f"leaf nets hold {held} registers, the groups {sum(group['registers'] for group in groups)}")
    for clocks, power in leaf_power.items():
        if power > 1.001 * trees.get(clocks, 0.0):
            raise ValueError(f'leaf buffers of {clocks} take {power:.6e} W, its tree {trees.get(clocks, 0.0):.6e} W')
    return groups, leaves, leaf_power, trees


def aggregate(groups, leaves, key_of):
    """Sums of the groups under each key, with the leaf buffers of the nets where the key holds most sinks."""
    rows = {}
    for group in groups:
        key = key_of(group)
        if key is None:
            continue
        row = rows.setdefault(key, dict.fromkeys(
            ['registers', 'clock_pin', 'internal', 'switching', 'leaf', 'alone', 'toggled', 'toggles', 'toggles_max'], 0.0))
        row['clocks'] = group['clocks']
        row['registers'] += group['registers']
        row['clock_pin'] += group['clock_pin']
        row['internal'] += group['power']['internal']
        row['switching'] += group['power']['switching']
        row['toggled'] += group['toggles']['registers']
        row['toggles'] += group['toggles']['sum']
        row['toggles_max'] = max(row['toggles_max'], group['toggles']['max'])
    for leaf in leaves:
        if leaf['group'] != 'clock':
            continue
        held = {}
        for index, count in leaf['registers']:
            key = key_of(groups[index])
            if key is not None:
                held[key] = held.get(key, 0) + count
        for key, count in held.items():
            if 2 * count > leaf['sinks']:
                rows[key]['leaf'] += dynamic(leaf['power']) * count / leaf['sinks']
                if count == leaf['sinks']:
                    rows[key]['alone'] += dynamic(leaf['power'])
    return rows


def module_key(group):
    return group['module'], group['clocks']


def array_keys(groups):
    """Each array of GATED_SIZE flops or more alone, and the rest of its module, small rests together."""
    sizes = {}
    for group in groups:
        key = group['module'], group['array'], group['clocks']
        sizes[key] = sizes.get(key, 0) + group['registers']
    rests = {}
    for (module, array, clocks), size in sizes.items():
        if size < GATED_SIZE:
            rests[module, clocks] = rests.get((module, clocks), 0) + size

    def key_of(group):
        module, array, clocks = group['module'], group['array'], group['clocks']
        if sizes[module, array, clocks] >= GATED_SIZE:
            return f'{module} {array}', clocks
        if rests[module, clocks] >= GATED_SIZE:
            return f'{module}, other', clocks
        return f'modules, rests below {GATED_SIZE}', clocks
    return key_of


def entry_keys(groups):
    """Each entry of GATED_SIZE flops or more of a two-dimensional array, and nothing else."""
    sizes = {}
    for group in groups:
        if group['entry'] != '-':
            key = group['module'], group['array'], group['entry'], group['clocks']
            sizes[key] = sizes.get(key, 0) + group['registers']

    def key_of(group):
        key = group['module'], group['array'], group['entry'], group['clocks']
        if sizes.get(key, 0) < GATED_SIZE:
            return None
        return f"{group['module']} {group['array']}[{group['entry']}]", group['clocks']
    return key_of


def fraction(value, whole, digits=1):
    return f'{100 * value / whole:.{digits}f}%' if whole > 0 else '-'


def toggles(row):
    if not row['toggled']:
        return '-', '-'
    return fraction(row['toggles'], row['toggled'], 2), fraction(row['toggles_max'], 1.0, 2)


def group_table(report, key_of):
    """Register groups of one period, by the dynamic power of their registers."""
    groups, leaves, _, _ = register_groups(report)
    rows = aggregate(groups, leaves, key_of)
    core = sum(row['internal'] + row['switching'] for (_, clocks), row in rows.items() if clocks == 'clk_core')
    lines = []
    for (label, clocks), row in sorted(rows.items(), key=lambda item: -(item[1]['internal'] + item[1]['switching'])):
        power = row['internal'] + row['switching']
        lines.append([label, clocks, f"{row['registers']:.0f}", f"{1e3 * row['clock_pin']:.3f}",
                      f"{1e3 * (row['internal'] - row['clock_pin']):.3f}", f"{1e3 * row['switching']:.3f}",
                      f'{1e3 * power:.3f}', fraction(power, core) if clocks == 'clk_core' else '-',
                      f"{1e3 * row['leaf']:.3f}", fraction(row['alone'], row['leaf'], 0) if row['leaf'] else '-',
                      *toggles(row)])
    header = ['group', 'clock', 'flops', 'clock pins', 'other internal', 'switching', 'registers',
              'share', 'leaf', 'alone', 'Q toggles', 'max']
    return table(header, lines)


def summary_table(slow, fast, key_of):
    """Groups at both periods, by the dynamic power of their registers at the slower one."""
    tables = []
    for report in (slow, fast):
        groups, leaves, _, _ = register_groups(report)
        tables.append(aggregate(groups, leaves, key_of))
    core = sum(row['internal'] + row['switching'] for (_, clocks), row in tables[0].items() if clocks == 'clk_core')
    if set(tables[0]) != set(tables[1]):
        raise ValueError('the two periods have different register groups')
    lines = []
    for key, row in sorted(tables[0].items(), key=lambda item: -(item[1]['internal'] + item[1]['switching'])):
        label, clocks = key
        power = row['internal'] + row['switching']
        other = tables[1][key]
        lines.append([label, clocks, f"{row['registers']:.0f}", f'{1e3 * power:.3f}',
                      f"{1e3 * (other['internal'] + other['switching']):.3f}",
                      f"{1e3 * row['leaf']:.3f}", f"{1e3 * other['leaf']:.3f}",
                      fraction(row['alone'], row['leaf'], 0) if row['leaf'] else '-',
                      fraction(power, core) if clocks == 'clk_core' else '-', *toggles(row)])
    slow_ns, fast_ns = f"{slow['clk_core_period']:.6f}", f"{fast['clk_core_period']:.6f}"
    header = ['group', 'clock', 'flops', f'registers {slow_ns}', f'registers {fast_ns}',
              f'leaf {slow_ns}', f'leaf {fast_ns}', 'alone', 'share', 'Q toggles', 'max']
    return table(header, lines)


def leaf_lines(report):
    """One sentence a clock on its leaf buffers and how much of them the groups take."""
    groups, leaves, leaf_power, trees = register_groups(report)
    taken = aggregate(groups, leaves, array_keys(groups))
    lines = []
    for clocks in sorted(leaf_power):
        nets = sum(1 for leaf in leaves if leaf['group'] == 'clock' and leaf['clocks'] == clocks)
        share = sum(row['leaf'] for (_, row_clocks), row in taken.items() if row_clocks == clocks)
        lines.append(f"{clocks}: {nets} leaf buffers take {mw(leaf_power[clocks])} of the tree's "
                     f"{mw(trees.get(clocks, 0.0))} mW, and {mw(share)} mW of that goes to the groups above.")
    return lines


def table(header, rows, widths=None):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append('  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return '\n'.join(lines)


def mw(watts):
    return f'{1e3 * watts:.2f}'


def percent(new, old):
    return f'{100 * (new - old) / old:+.1f}%' if old else '-'


def split_tables(slow, fast):
    clock_ratio = slow['clk_core_period'] / fast['clk_core_period']
    slow_ns = f"{slow['clk_core_period']:.6f} ns"
    fast_ns = f"{fast['clk_core_period']:.6f} ns"

    def scaling(new, old):
        if old <= 0:
            return '-', '-'
        ratio = new / old
        return f'{ratio:.4f}', f'{(ratio - 1) / (clock_ratio - 1):.2f}'

    header = ['figure (mW)', slow_ns, fast_ns, 'ratio', 'share of clock ratio']
    rows = []
    for group in GROUPS:
        old, new = slow['groups'][group]['total'], fast['groups'][group]['total']
        rows.append([group, mw(old), mw(new), *scaling(new, old)])
    for kind in KINDS:
        old, new = slow['groups']['total'][kind], fast['groups']['total'][kind]
        rows.append([kind, mw(old), mw(new), *scaling(new, old)])
    groups = table(header, rows)

    slow_parts, fast_parts = parts(slow), parts(fast)
    rows = []
    for name, label in PARTS:
        old, new = slow_parts[name], fast_parts[name]
        rows.append([label, mw(old), mw(new), *scaling(new, old), mw(new - old)])
    rows.append(['block', mw(sum(slow_parts.values())), mw(sum(fast_parts.values())),
                 *scaling(sum(fast_parts.values()), sum(slow_parts.values())),
                 mw(sum(fast_parts.values()) - sum(slow_parts.values()))])
    split = table(['part (mW, dynamic)', slow_ns, fast_ns, 'ratio', 'share of clock ratio', 'increase'], rows)
    return clock_ratio, groups, split


def validation_table(report, signoff, adder):
    figures = signoff['figures']
    header = ['figure (mW)', 'sign-off', 'this run', 'difference']
    rows = []
    for group in ['clock', 'sequential', 'combinational']:
        rows.append([group, f"{figures[group + '_power_mw']:.2f}", mw(report['groups'][group]['total']),
                     percent(1e3 * report['groups'][group]['total'], figures[group + '_power_mw'])])
    liberty_macro = figures['macro_power_mw'] - adder
    rows.append(['macro, Liberty', f'{liberty_macro:.2f}', mw(report['groups']['macro']['total']),
                 percent(1e3 * report['groups']['macro']['total'], liberty_macro)])
    rows.append(['macro, with the fixed figures', f"{figures['macro_power_mw']:.2f}",
                 f"{1e3 * report['groups']['macro']['total'] + adder:.2f}",
                 percent(1e3 * report['groups']['macro']['total'] + adder, figures['macro_power_mw'])])
    for kind in KINDS:
        rows.append([kind, f"{figures[kind + '_power_mw']:.2f}", mw(report['groups']['total'][kind]),
                     percent(1e3 * report['groups']['total'][kind], figures[kind + '_power_mw'])])
    liberty_total = figures['power_mw'] - adder
    rows.append(['total, Liberty', f'{liberty_total:.2f}', mw(report['groups']['total']['total']),
                 percent(1e3 * report['groups']['total']['total'], liberty_total)])
    rows.append(['total, with the fixed figures', f"{figures['power_mw']:.2f}",
                 f"{1e3 * report['groups']['total']['total'] + adder:.2f}",
                 percent(1e3 * report['groups']['total']['total'] + adder, figures['power_mw'])])
    return table(header, rows)


def macro_adder(report, limits):
    """The fixed figures that sign-off adds to each SRAM instance, in mW."""
    figures = limits.get('power', {}).get('macro_mw', {})
    adder = 0.0
    for master, count in report['macros'].items():
        if count and master not in figures:
            raise ValueError(f'no macro_mw for {master} in the limits')
        adder += count * figures.get(master, 0.0)
    return adder


def self_test():
    def report(period, scale):
        entries = [
            ('clock', 'clk_core', 2.0 * scale), ('clock', 'clk_net', 0.5), ('sequential', 'clk_core', 4.0 * scale),
            ('sequential', 'clk_net', 1.0), ('sequential', 'clk_cfg', 0.1), ('combinational', '-', 1.0),
            ('macro', 'clk_core', 5.0 * scale + 0.5),
        ]
        by_clock = [{'group': group, 'clocks': clocks, 'cells': 1,
                     'power': {'internal': value * 1e-3, 'switching': 0.0, 'leakage': 0.0, 'total': value * 1e-3}}
                    for group, clocks, value in entries]
        groups = {name: {'internal': 0.0, 'switching': 0.0, 'leakage': 0.0, 'total': 0.0} for name in GROUPS}
        for group, _, value in entries:
            groups[group]['internal'] += value * 1e-3
            groups[group]['total'] += value * 1e-3
            groups['total']['internal'] += value * 1e-3
            groups['total']['total'] += value * 1e-3
        groups['total']['leakage'] = 1e-3
        groups['total']['total'] += 1e-3
        return {'clk_core_period': period, 'groups': groups, 'by_clock': by_clock,
                'macros': {'fakeram_256x128': 4, 'fakeram_256x64': 2},
                'macro_clock_pins': {'internal': 5.0 * scale * 1e-3}}

    slow, fast = report(0.888889, 1.0), report(0.833333, 0.888889 / 0.833333)
    result = parts(slow)
    assert abs(result['sram_other'] - 0.5e-3) < 1e-12 and abs(result['leakage'] - 1e-3) < 1e-12
    ratio, _, split = split_tables(slow, fast)
    assert abs(ratio - 1.0667) < 1e-4
    assert 'clk_core tree' in split and '1.0667  1.00' in split, split
    assert '1.0000  0.00' in split, split
    assert macro_adder(slow, {'power': {'macro_mw': {'fakeram_256x128': 4.0, 'fakeram_256x64': 2.5}}}) == 21.0
    broken = report(0.888889, 1.0)
    broken['macro_clock_pins']['internal'] = 0.0
    broken['groups']['total']['total'] += 2e-3
    try:
        parts(broken)
    except ValueError:
        pass
    else:
        raise AssertionError('parts that miss the block total were taken')
    broken = report(0.888889, 1.0)
    broken['by_clock'][-1]['clocks'] = 'clk_net'
    try:
        parts(broken)
    except ValueError:
        pass
    else:
        raise AssertionError('an SRAM off clk_core was taken')

    def with_groups(report, scale):
        def group(module, array, entry, clocks, registers, milliwatts, clock_pin):
            return {'module': module, 'array': array, 'entry': entry, 'clocks': clocks, 'registers': registers,
                    'clock_pin': clock_pin * milliwatts * 1e-3,
                    'power': {'internal': milliwatts * 1e-3, 'switching': 0.0, 'leakage': 0.0,
                              'total': milliwatts * 1e-3},
                    'toggles': {'registers': registers, 'sum': 0.02 * registers, 'max': 0.05}}

        def leaf(net, clocks, sinks, registers, milliwatts):
            return {'net': net, 'driver': net, 'cell': 'BUFx4_ASAP7_75t_SL', 'group': 'clock', 'clocks': clocks,
                    'sinks': sinks, 'registers': registers,
                    'power': {'internal': milliwatts * 1e-3, 'switching': 0.0, 'leakage': 0.0,
                              'total': milliwatts * 1e-3}}
        groups = [group('u_tx_cross', 'line_q', '0', 'clk_core', 40, 1.5 * scale, 0.9),
                  group('u_tx_cross', 'line_q', '1', 'clk_core', 40, 1.5 * scale, 0.9),
                  group('u_regions', 'region_base', '-', 'clk_core', 20, 1.0 * scale, 1.0),
                  group('u_packer', 'crc_q', '-', 'clk_net', 32, 1.0, 0.8),
                  group('u_ring', 'data_q', '-', 'clk_cfg', 8, 0.1, 1.0)]
        leaves = [leaf('leaf_0', 'clk_core', 40, [[0, 40]], 0.4 * scale),
                  leaf('leaf_1', 'clk_core', 62, [[1, 40], [2, 20]], 0.6 * scale),
                  leaf('leaf_2', 'clk_net', 32, [[3, 32]], 0.2),
                  leaf('clk_cfg', 'clk_cfg', 10, [[4, 8]], 0.0)]
        leaves[3].update(group='port', cell='port')
        for entry in report['by_clock']:
            if entry['group'] == 'sequential':
                entry['cells'] = sum(group['registers'] for group in groups if group['clocks'] == entry['clocks'])
        report['register_groups'] = {'groups': groups, 'leaves': leaves}
        return report

    slow, fast = with_groups(report(0.888889, 1.0), 1.0), with_groups(report(0.833333, 0.888889 / 0.833333), 0.888889 / 0.833333)
    groups, leaves, leaf_power, _ = register_groups(slow)
    assert abs(leaf_power['clk_core'] - 1.0e-3) < 1e-12, leaf_power
    rows = aggregate(groups, leaves, array_keys(groups))
    line_q = rows['u_tx_cross line_q', 'clk_core']
    assert line_q['registers'] == 80 and abs(line_q['leaf'] - 0.4e-3 - 0.6e-3 * 40 / 62) < 1e-12, line_q
    assert abs(line_q['alone'] - 0.4e-3) < 1e-12 and abs(line_q['toggles'] / line_q['toggled'] - 0.02) < 1e-12
    assert rows[f'modules, rests below {GATED_SIZE}', 'clk_core']['leaf'] == 0.0, rows
    rows = aggregate(groups, leaves, entry_keys(groups))
    assert set(rows) == {('u_tx_cross line_q[0]', 'clk_core'), ('u_tx_cross line_q[1]', 'clk_core')}, rows
    assert rows['u_tx_cross line_q[0]', 'clk_core']['alone'] == rows['u_tx_cross line_q[0]', 'clk_core']['leaf']
    assert rows['u_tx_cross line_q[1]', 'clk_core']['alone'] == 0.0
    text = group_table(slow, array_keys(groups))
    line = next(line.split() for line in text.splitlines() if line.startswith('u_tx_cross line_q'))
    assert line[2:] == ['clk_core', '80', '2.700', '0.300', '0.000', '3.000', '75.0%', '0.787', '51%', '2.00%', '5.00%'], line
    text = summary_table(slow, fast, module_key)
    line = next(line.split() for line in text.splitlines() if line.startswith('u_tx_cross'))
    assert line[1:] == ['clk_core', '80', '3.000', '3.200', '0.787', '0.840', '51%', '75.0%', '2.00%', '5.00%'], line

    # Groups must add up to the registers of each clock, and a leaf net holds no more registers than sinks
    broken = with_groups(report(0.888889, 1.0), 1.0)
    del broken['register_groups']['groups'][2]
    broken['register_groups']['leaves'][1]['registers'] = [[1, 40]]
    cases = [('a group that is missing', broken, 'add up to 80 registers')]
    broken = with_groups(report(0.888889, 1.0), 1.0)
    broken['register_groups']['groups'][0]['power']['internal'] += 0.1e-3
    cases.append(('a group with more power than its registers', broken, 'add up to 100 registers and 4.1'))
    broken = with_groups(report(0.888889, 1.0), 1.0)
    broken['register_groups']['leaves'][1]['sinks'] = 50
    cases.append(('a leaf net with more registers than sinks', broken, '60 registers of known groups on 50 sinks'))
    broken = with_groups(report(0.888889, 1.0), 1.0)
    broken['register_groups']['leaves'][3]['registers'] = [[4, 7]]
    cases.append(('a register on no leaf net', broken, 'leaf nets hold 139 registers'))
    broken = with_groups(report(0.888889, 1.0), 1.0)
    broken['register_groups']['groups'][3]['clock_pin'] = 1.1e-3
    cases.append(('clock pin power above internal power', broken, 'clock pin power outside'))
    broken = with_groups(report(0.888889, 1.0), 1.0)
    broken['register_groups']['leaves'][2]['power']['internal'] = 1e-3
    cases.append(('leaf buffers above their tree', broken, 'leaf buffers of clk_net'))
    for name, case, message in cases:
        try:
            register_groups(case)
        except ValueError as error:
            if message not in str(error):
                raise AssertionError(f'{name} failed with "{error}"') from error
        else:
            raise AssertionError(f'{name} was taken')
    broken = report(0.888889, 1.0)
    try:
        register_groups(broken)
    except KeyError:
        pass
    else:
        raise AssertionError('a report without register groups was taken')
    print('power_split: self-test passed')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--self-test', action='store_true')
    parser.add_argument('--name', default='layout')
    parser.add_argument('--signoff', help="sign-off report.json of the same layout at the slower period")
    parser.add_argument('--limits', help='limits file with the macro figures that sign-off adds')
    parser.add_argument('--out')
    parser.add_argument('reports', nargs='*', help='power.json of each period')
    args = parser.parse_args()
    if args.self_test:
        self_test()
        return 0
    if len(args.reports) != 2:
        parser.error('two reports are needed, one per period')
    try:
        reports = []
        for path in args.reports:
            with open(path) as file:
                reports.append(json.load(file))
        slow, fast = sorted(reports, key=lambda report: -report['clk_core_period'])
        if slow['netlist'] != fast['netlist'] or slow['spef'] != fast['spef']:
            raise ValueError('the two reports are of different layouts')
        if slow['clk_core_period'] <= fast['clk_core_period']:
            raise ValueError('both reports are at the same period')
        adder = 0.0
        if args.limits:
            with open(args.limits, 'rb') as file:
                adder = macro_adder(slow, tomllib.load(file))
        clock_ratio, groups, split = split_tables(slow, fast)
        text = [f'Power of {args.name}: {slow["netlist"]}, parasitics {slow["spef"]}', '',
                f'Activity on {100 * slow["coverage"]:.2f}% and {100 * fast["coverage"]:.2f}% of '
                f'{slow["pins"]} pins. Clock ratio {clock_ratio:.4f}. '
                f'The sign-off adds {adder:.2f} mW of fixed SRAM figures to the Liberty power.', '',
                groups, '', split, '']
        if args.signoff:
            with open(args.signoff) as file:
                signoff = json.load(file)
            if abs(signoff['figures']['period_clk_core_ns'] - slow['clk_core_period']) > 1e-5:
                raise ValueError('the sign-off report is at another period')
            text += ['Against the sign-off at the slower period:', '', validation_table(slow, signoff, adder), '']
        key_of = array_keys(register_groups(slow)[0])
        text += [
            f'Register groups, dynamic power in mW. A group is a register array of {GATED_SIZE} flops or more in a '
            f'module instance, or the rest of that module, on one clock. Rests below {GATED_SIZE} flops share one '
            'row per clock. '
            '"clock pins" is the internal power that the registers lose when their clock pins alone are held '
            'still. "leaf" is the power of the leaf buffers on whose nets the group holds more than half of the '
            'sinks, split by sink count, and "alone" the part of it from nets that clock the group alone. The rest '
            'of "leaf" is an estimate, and the tree above the leaves is not split. "share" is of the clk_core '
            'registers. "Q toggles" is the mean fraction of its clock\'s cycles in which a register output toggles, '
            'which for a flop clocked in every cycle is the fraction of edges with D != Q, and "max" that of the '
            'busiest register of the group.', '']
        for report in (slow, fast):
            text += [f"Register groups at {report['clk_core_period']:.6f} ns:", '', *leaf_lines(report), '',
                     group_table(report, key_of), '']
        text += ['Register groups by module, at both periods:', '', summary_table(slow, fast, module_key), '',
                 f'Entries of {GATED_SIZE} flops or more of two-dimensional arrays, at both periods:', '',
                 summary_table(slow, fast, entry_keys(register_groups(slow)[0])), '']
    except (OSError, KeyError, ValueError) as error:
        print(f'power_split: {error}', file=sys.stderr)
        return 1
    output = '\n'.join(text)
    if args.out:
        with open(args.out, 'w') as file:
            file.write(output)
    print(output)
    return 0


if __name__ == '__main__':
    sys.exit(main())
