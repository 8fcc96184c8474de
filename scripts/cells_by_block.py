#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

DATAPATH, STORAGE, CONTROL = 'datapath', 'storage', 'control'
CONTROL_BLOCK = 'control and muxes'
SHARED_BLOCK = 'shared'

# sub-blocks by register name, in table order
BLOCKS = {
    'u_prefilter': [
        ('matched filter, taps 3 to 5', DATAPATH,
         ['tap_z', 'tap_g', 'z_sum', 'g_sum', 'g_difference', 'shared_product', 'imag_cross_product',
          'real_cross_product', 'product_real', 'product_imag']),
        ('matched filter, window and sum', DATAPATH, ['window', 'tap_sum_*', 'partial_*', 'stream_write_data']),
        ('recursion, pair and near units', DATAPATH, ['pair_*', 'near_*', 'slot_partial_*', 'history_*']),
        ('tables, Y edges', STORAGE, ['left_edge_*']),
        ('tables, phi and rotated', STORAGE, ['burst_taps']),
        ('tables, beta', STORAGE, ['beta_*']),
        ('end rows, beta', STORAGE, ['end_rows[[]?].end_terms[[]?].end_beta_*']),
        ('end rows, tap turn and write port', DATAPATH, ['turn_*', 'end_tap_*']),
        ('registers', CONTROL,
         ['event_*', 'product?_*', 'flush_*', 'stream_write_address', 'stream_write_request', 'stream_done',
          'fetched', 'tag', 'burst_tag', 'burst_valid', 'filter_*', 'state', 'samples_seen', 'tick',
          'edges_done', 'shifted', 'shift_held', 'engine_start', 'engine_filter']),
        (CONTROL_BLOCK, CONTROL, ['u_clock_gate/*', 'end_rows[[]?].end_terms[[]?].u_term_clock_gate/*']),
    ],
    'u_factorizer': [
        ('multiplier and rounding', DATAPATH,
         ['multiplier_a', 'multiplier_b', 'multiplier_negative', 'product', 'product_negative', 'kept_product',
          'pair_sum', 'round_base', 'round_up', 'result_real', 'result_imag']),
        ('accumulators', DATAPATH,
         ['accumulator_*', 'second_real', 'second_imag', 'pivot_sum', 'operand_a', 'operand_a_fetch', 'operand_b',
          'exponent']),
        ('end chain accumulators', DATAPATH, ['third_*', 'fourth_*', 'fifth_*', 'end_pivot_sum']),
        ('second products and squares', DATAPATH,
         ['second_a', 'second_b', 'second_pending', 'second_square', 'second_stationary', 'second_negative',
          'square_real', 'square_imag']),
        ('reciprocal square root', DATAPATH, ['u_reciprocal_sqrt/*']),
        ('end reciprocal square root', DATAPATH, ['u_end_reciprocal_sqrt/*']),
        ('roots', STORAGE, ['y_value']),
        ('end roots', STORAGE, ['end_root']),
        ('outputs', STORAGE, ['factor_g', 'factor_taps', 'factor_tag', 'tag']),
        ('F memory', STORAGE, ['u_mem_f/*']),
        ('registers', CONTROL,
         ['state', 'pc', 'step', 'word_count', 'engine_pending', 'engine_done', 'engine_front_done',
          'engine_result_valid', 'output_token', 'load_*', 'fetch_*',
          'output_index', 'product_active', 'product_count', 'product_mode', 'product_dest', 'product_shift',
          'issue_*', 'multiply_*', 'pair_valid', 'pair_imag', 'pair_scale',
          'pair_dest', 'pair_amount', 'pair_tag', 'round_valid', 'round_imag', 'round_scale', 'round_dest',
          'round_tag', 'finish_*', 'y_valid', 'root_index', 'floored', 'factor_valid', 'count_floored',
          'end_pc', 'owner_held', 'betas_held', 'mac_pace', 'end_valid', 'end_root_index', 'engine_rows_ready']),
        (CONTROL_BLOCK, CONTROL, ['u_clock_gate/*']),
    ],
    'u_whitener': [
        ('complex multipliers', DATAPATH, ['u_multiplier_x/*', 'u_multiplier_y/*']),
        ('multiplier operands', DATAPATH, ['g_x_*', 'g_y_*', 'g_z_*']),
        ('third multiplier', DATAPATH, ['z_product_?']),
        ('accumulation', DATAPATH, ['sum_*', 'hold_*', 'value_*']),
        ('rounding and peak', DATAPATH, ['round_*', 'peak_bits', 'tap_shift']),
        ('tap cross-products', DATAPATH, ['cross_real', 'cross_imag', 'products_shift', 'products_cross',
                                          'products_tail', 's?_*',
                                          'lead_tap', 'partner_tap', 'term_*', 'cross_done*', 'cross_step']),
        ('operand latch', DATAPATH, ['current_*', 'previous_*', 'earlier_*']),
        ('tap tables', STORAGE, ['g_work']),
        ('W buffers', STORAGE, ['u_mem_w0/*', 'u_mem_w1/*']),
        ('registers', CONTROL,
         ['token?_*', 'write_*', 'z0_*', 'tag_work', 'state', 'cycle', 'raw_buffer', 'raw_release', 'w_target',
          'w_announced', 'w_select', 'factor_ready', 'samples_done', 'products_valid', 'cross_active']),
        (CONTROL_BLOCK, CONTROL, ['u_clock_gate/*']),
    ],
    'u_trellis': [
        ('state units', DATAPATH, ['u_state[[]?].unit/*']),
        ('tap registers', DATAPATH, ['metric_taps', 'select_tap']),
        ('end row taps', STORAGE, ['end_rows[[]?].end_row_taps[[]?].value']),
        ('registers', CONTROL,
         ['active', 'pending', 'rest', 'burst_done', 'trace_start', 'tag', 'entry', 'finish', 'read_control',
          'captured', 'select_control', 'word_control', 'w_read_*', 't_write_*']),
        (CONTROL_BLOCK, CONTROL, ['u_clock_gate/*', 'end_rows[[]?].end_row_taps[[]?].u_tap_clock_gate/*']),
    ],
}


def fail(message):
    print('cells_by_block: FAIL ' + message, file=sys.stderr)
    sys.exit(1)


def read_liberty(path, cells):
    depth = cell_depth = pin_depth = 0
    cell = pin = None
    for line in open(path):
        line = re.sub(r'/\*.*?\*/', '', line)
        group = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{', line)
        if group:
            kind, name = group.groups()
            if kind == 'cell':
                cell = {'area': 0.0, 'outputs': set(), 'functions': 0, 'sequential': False}
                cells[name] = cell
                cell_depth = depth
            elif cell is not None and kind in ('pin', 'bus') and depth == cell_depth + 1:
                pin, pin_depth = name, depth
            elif cell is not None and kind in ('ff', 'latch', 'statetable'):
                cell['sequential'] = True
        elif cell is not None:
            attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            if attribute:
                key, value = attribute.groups()
                if key == 'area' and depth == cell_depth + 1:
                    cell['area'] = float(value)
                elif key == 'clock_gating_integrated_cell':
                    cell['sequential'] = True
                elif pin is not None and depth == pin_depth + 1:
                    if key == 'direction' and value.strip() == 'output':
                        cell['outputs'].add(pin)
                    elif key == 'function':
                        cell['functions'] += 1
        depth += line.count('{') - line.count('}')
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None

    # a macro has outputs without a function and ends a cone, as a register does
    for cell in cells.values():
        if cell['outputs'] and not cell['functions']:
            cell['sequential'] = True


def read_netlist(path):
    token = re.compile(r"\\\S+|\d+'[bhd][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*(?:\[\d+\])?")
    instances = []
    ports = set()
    current = None
    for line in open(path):
        if current is None:
            start = re.match(r'\s+(\w+)\s+(\\\S+|[A-Za-z_]\S*)\s+\($', line)
            if start:
                current = (start.group(1), start.group(2).lstrip('\\'), [])
                continue
            port = re.match(r'\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;', line)
            if port:
                high, low, name = port.groups()
                if high is None:
                    ports.add(name)
                else:
                    ports.update('%s[%d]' % (name, bit) for bit in range(int(low), int(high) + 1))
        else:
            connection = re.match(r'\s*\.(\w+)\((.*)\),?$', line)
            if connection:
                nets = [t.lstrip('\\') for t in token.findall(connection.group(2)) if "'" not in t]
                current[2].append((connection.group(1), nets))
            elif line.strip() == ');':
                instances.append(current)
                current = None
    return instances, ports


def block_of_register(unit, instance):
    path = instance[len(unit) + 1:].split('$')[0]
    base = re.sub(r'(\[\d+\])+$', '', path)
    found = [(label, pattern) for label, kind, patterns in BLOCKS[unit]
             for pattern in patterns if fnmatch.fnmatchcase(base, pattern)]
    return found[0] if len(found) == 1 else (None, None)


def attribute_unit(unit, instances, ports, cells):
    prefix = unit + '/'
    mine = [i for i, instance in enumerate(instances) if instance[1].startswith(prefix)]
    if not mine:
        fail('no cells of %s in the netlist' % unit)
    for i in mine:
        if instances[i][0] not in cells:
            fail('%s: cell type %s is in no Liberty read' % (instances[i][1], instances[i][0]))
    members = set(mine)
    kinds = {label: kind for label, kind, patterns in BLOCKS[unit]}

    # registers, clock gates and macros by name
    owner = {}
    used = set()
    for i in mine:
        kind, name, pins = instances[i]
        if cells[kind]['sequential']:
            label, pattern = block_of_register(unit, name)
            if label is None:
                fail('%s matches no sub-block, or more than one' % name)
            owner[i] = label
            used.add(pattern)
    for label, kind, patterns in BLOCKS[unit]:
        for pattern in patterns:
            if pattern not in used:
                fail('%s: pattern %s of %s matches no register' % (unit, pattern, label))

    # a pin of a cell type outside the Liberty read counts as a load
    loads = defaultdict(list)
    for i, (kind, name, pins) in enumerate(instances):
        outputs = cells[kind]['outputs'] if kind in cells else ()
        for pin, nets in pins:
            if pin not in outputs:
                for net in nets:
                    loads[net].append(i)

    def output_nets(i):
        kind, name, pins = instances[i]
        return [net for pin, nets in pins if pin in cells[kind]['outputs'] for net in nets]

    # sub-blocks that each combinational cell reaches, up to registers, macros and the unit's edge
    sink_of = {label: (CONTROL_BLOCK if kind == CONTROL else label) for label, kind in kinds.items()}
    sinks = {}
    for start in mine:
        if start in owner or start in sinks:
            continue
        stack = [(start, False)]
        while stack:
            i, expanded = stack.pop()
            if expanded:
                reached = set()
                for net in output_nets(i):
                    if net in ports:
                        reached.add(CONTROL_BLOCK)
                    for j in loads[net]:
                        if j not in members:
                            reached.add(CONTROL_BLOCK)
                        elif j in owner:
                            reached.add(sink_of[owner[j]])
                        elif sinks.get(j) is None:
                            fail('combinational loop through %s' % instances[j][1])
                        else:
                            reached |= sinks[j]
                sinks[i] = reached
            elif i not in sinks:
                sinks[i] = None
                stack.append((i, True))
                for net in output_nets(i):
                    stack.extend((j, False) for j in loads[net] if j in members and j not in owner and j not in sinks)

    # several sub-blocks: the datapath among them, else the table among them, else shared
    attribution = dict(owner)
    several = defaultdict(int)
    for i, reached in sinks.items():
        if not reached:
            fail('%s drives no register, macro or port' % instances[i][1])
        candidates = reached
        for kind in (DATAPATH, STORAGE):
            narrowed = {label for label in reached if kinds[label] == kind}
            if narrowed:
                candidates = narrowed
                break
        attribution[i] = next(iter(candidates)) if len(candidates) == 1 else SHARED_BLOCK
        if len(reached) > 1:
            several[attribution[i] if attribution[i] == SHARED_BLOCK else kinds[attribution[i]]] += 1
    return attribution, several


def write_table(unit, counts, areas, total, total_area):
    labels = [label for label, kind, patterns in BLOCKS[unit]] + [SHARED_BLOCK]
    names = {label: ', '.join('``%s``' % pattern for pattern in patterns) for label, kind, patterns in BLOCKS[unit]}
    widths = (32, 7, 5, 10, 54)
    rule = ' '.join('=' * width for width in widths)
    print(rule)
    print('%-32s %-7s %-5s %-10s registers' % ('sub-block', 'cells', 'share', 'area (um2)'))
    print(rule)
    for label in labels:
        lines = wrap(names.get(label, ''), widths[4])
        share = '%d%%' % round(100.0 * counts[label] / total) if 200 * counts[label] >= total else '<1%'
        print(('%-32s %7s %5s %10s %s' % (label, '{:,}'.format(counts[label]), share,
                                          '{:,.0f}'.format(areas[label]), lines[0])).rstrip())
        for line in lines[1:]:
            print(' ' * (sum(widths[:4]) + 4) + line)
    print(('%-32s %7s %5s %10s' % (unit, '{:,}'.format(total), '', '{:,.0f}'.format(total_area))).rstrip())
    print(rule)


def wrap(text, width):
    lines = ['']
    for word in text.split(' '):
        if lines[-1] and len(lines[-1]) + 1 + len(word) > width:
            lines.append('')
        lines[-1] = (lines[-1] + ' ' + word).strip()
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', default='build/synth/mignonette_eq.v',
                        help='flat netlist with cells_by_unit.txt and report.txt of its synthesis beside it')
    parser.add_argument('--liberty', nargs='*', help='default: the slow Liberty of the cells and of each macro')
    parser.add_argument('units', nargs='*', default=sorted(BLOCKS))
    args = parser.parse_args()

    for unit in args.units:
        if unit not in BLOCKS:
            fail('no sub-blocks are defined for %s' % unit)
    folder = os.path.dirname(args.netlist)
    for path in (args.netlist, os.path.join(folder, 'cells_by_unit.txt'), os.path.join(folder, 'report.txt')):
        if not os.path.isfile(path):
            fail('missing input %s' % path)
    instances, ports = read_netlist(args.netlist)

    cells = {}
    if args.liberty:
        for path in args.liberty:
            read_liberty(path, cells)
    else:
        kit = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref')
        read_liberty(os.path.join(kit, 'sg13g2_stdcell', 'lib', 'sg13g2_stdcell_slow_1p08V_125C.lib'), cells)
        for macro in sorted({kind for kind, name, pins in instances if kind.startswith('RM_IHPSG13_')}):
            read_liberty(os.path.join(kit, 'sg13g2_sram', 'lib', macro + '_slow_1p08V_125C.lib'), cells)

    # the netlist as read against synthesis's own counts and area
    expected = {}
    for line in open(os.path.join(folder, 'cells_by_unit.txt')):
        fields = line.split()
        if len(fields) == 2:
            expected[fields[0]] = int(fields[1])
    reported = [float(line.split()[1]) for line in open(os.path.join(folder, 'report.txt')) if line.startswith('area ')]
    if expected.get('total') != len(instances):
        fail('%d cells read, synthesis reports %s' % (len(instances), expected.get('total')))
    unknown = sorted({kind for kind, name, pins in instances if kind not in cells})
    if unknown:
        fail('cell types in no Liberty read: %s' % ', '.join(unknown))
    area = sum(cells[kind]['area'] for kind, name, pins in instances)
    if not reported or abs(area - reported[0]) > 0.5:
        fail('area %.3f um2 read, synthesis reports %s' % (area, reported[0] if reported else 'none'))
    print('netlist %s: %d cells, %.3f um2, as synthesis reports' % (args.netlist, len(instances), area))

    for unit in args.units:
        attribution, several = attribute_unit(unit, instances, ports, cells)
        counts = defaultdict(int)
        areas = defaultdict(float)
        for i, label in attribution.items():
            counts[label] += 1
            areas[label] += cells[instances[i][0]]['area']
        total = sum(1 for kind, name, pins in instances if name.startswith(unit + '/'))
        if sum(counts.values()) != total or total != expected.get(unit):
            fail('%s: sub-blocks add up to %d cells, the netlist has %d and synthesis reports %s' %
                 (unit, sum(counts.values()), total, expected.get(unit)))
        total_area = sum(cells[kind]['area'] for kind, name, pins in instances if name.startswith(unit + '/'))
        print()
        print('%s: %d cells, %.0f um2, all attributed; of the %d that feed several sub-blocks, %d went to a '
              'datapath block, %d to a table and %d are shared' %
              (unit, total, total_area, sum(several.values()), several[DATAPATH], several[STORAGE],
               several[SHARED_BLOCK]))
        print()
        write_table(unit, counts, areas, total, total_area)


if __name__ == '__main__':
    main()
