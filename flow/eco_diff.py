import collections
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_netlist

# the edits that turn a routed database into the patched RTL's netlist. Registers keep their
# RTL names and are matched by them. The input of a register, macro or output port is taken as
# unchanged when it has the same values over random patterns of the registers, macros and ports
# and depends on the same of them; every other input gets the patched netlist's whole cone, copied
# gate for gate down to registers, ports and ties, so that no existing net is trusted for a
# function it merely resembles. Cells left without loads are swept by the flow script, and the
# equivalence proof judges the result.

routed_path, patched_path, edits_path, report_path = sys.argv[1:5]
liberty_paths = sys.argv[5:]

functions = {}
directions = eco_netlist.liberty_pins(liberty_paths, functions)
scan_twins = {
    'sg13g2_dfrbpq_1': 'sg13g2_sdfrbpq_1',
    'sg13g2_dfrbpq_2': 'sg13g2_sdfrbpq_2',
    'sg13g2_dfrbp_1': 'sg13g2_sdfrbp_1',
    'sg13g2_dfrbp_2': 'sg13g2_sdfrbp_2',
}
scan_pins = {'SCD', 'SCE'}
clock_reset_pins = {'CLK', 'RESET_B', 'SET_B'}


def is_source(master):
    return master.startswith('RM_') or 'dfr' in master or master.startswith('sg13g2_slgcp') or \
        master.startswith('sg13g2_dll') or master.startswith('sg13g2_dlh')


def is_register(master):
    return 'dfr' in master


def direction(master, pin):
    pins = directions[master]
    return pins.get(pin, pins.get(pin.split('[')[0]))


routed = eco_netlist.Netlist(routed_path, directions)
patched = eco_netlist.Netlist(patched_path, directions)
routed_values = eco_netlist.Values(routed, is_source, functions)
patched_values = eco_netlist.Values(patched, is_source, functions)
support_index = {}
routed_support = eco_netlist.Supports(routed, is_source, support_index)
patched_support = eco_netlist.Supports(patched, is_source, support_index)
words = routed_values.words
pattern_bits = 64 * words


def db_name(name):
    # the database escapes separators and brackets of flat names
    if not name.startswith('\\'):
        return name
    return name[1:].replace('/', '\\/').replace('[', '\\[').replace(']', '\\]')


def unit_of(name):
    name = name.lstrip('\\')
    return name.split('/')[0] if '/' in name else 'top'


# sources of both netlists by their RTL name
def sources(netlist):
    found = {}
    for name, (master, connections) in netlist.cells.items():
        if is_source(master):
            found[eco_netlist.base_name(name)] = name
    return found


routed_sources = sources(routed)
patched_sources = sources(patched)

# a net stands for another when both have the same values and depend on the same sources
def same_function(patched_net, routed_net):
    return (patched_values.of(patched_net) == routed_values.of(routed_net)).all() and \
        patched_support.of(patched_net) == routed_support.of(routed_net)


# endpoints: the inputs of registers, clock gates and macros, and the output ports
changed = []
new_sources = []
removed_sources = []
for base, name in sorted(patched_sources.items()):
    master, connections = patched.cells[name]
    if base not in routed_sources:
        new_sources.append(name)
        continue
    routed_name = routed_sources[base]
    routed_master, routed_connections = routed.cells[routed_name]
    routed_pins = dict(routed_connections)
    for pin, net in connections:
        if direction(master, pin) == 'output':
            continue
        if pin not in routed_pins:
            raise SystemExit('pin %s of %s is not in the routed netlist' % (pin, routed_name))
        if not same_function(net, routed_pins[pin]):
            changed.append((routed_name, pin, net))
for base, name in sorted(routed_sources.items()):
    if base not in patched_sources:
        removed_sources.append(name)
for port in patched.outputs:
    if port.startswith('scan_out'):
        continue
    if not same_function(port, port):
        changed.append(('<port>', port, port))

# inputs that the equivalence proof of an earlier round found different, although they had passed
# as unchanged: they differ only in states that the random patterns did not reach
forced_path = os.environ.get('ECO_FORCE', '')
forced_points = []
if forced_path:
    with open(forced_path) as handle:
        forced_points = sorted(set(line.strip() for line in handle if line.strip()))
listed = set((name, pin) for name, pin, _ in changed)
forced_inputs = 0
for point in forced_points:
    name = point.split(':')[0]
    base = name.split('$')[0]
    if name in patched.outputs:
        if ('<port>', name) not in listed:
            changed.append(('<port>', name, name))
            forced_inputs += 1
        continue
    matches = [cell for key, cell in patched_sources.items() if key.lstrip('\\') == base]
    if not matches:
        raise SystemExit('the proof names %s, which is no register or port of the patched netlist' % point)
    key = eco_netlist.base_name(matches[0])
    if key not in routed_sources:
        continue
    routed_name = routed_sources[key]
    master, connections = patched.cells[matches[0]]
    for pin, net in connections:
        # a point is the register's next state: its clock, reset and scan pins keep their trees
        if direction(master, pin) == 'output' or pin in clock_reset_pins or pin in scan_pins or \
                (routed_name, pin) in listed:
            continue
        changed.append((routed_name, pin, net))
        listed.add((routed_name, pin))
        forced_inputs += 1

# nets of the patched netlist, resolved to an existing driver or to a new gate
lines = []
resolved = {}
new_cells = collections.Counter()
counter = [0]


def tcl_word(text):
    return '{' + text + '}'


def resolve(net):
    # iterative, since cones run deep
    stack = [net]
    while stack:
        current = stack[-1]
        if current in resolved:
            stack.pop()
            continue
        cell, pin = patched.driver[current]
        if cell == '<port>':
            resolved[current] = 'port ' + tcl_word(pin)
            stack.pop()
            continue
        master, connections = patched.cells[cell]
        value = patched_values.of(current)
        key = value.tobytes()
        if master.startswith('sg13g2_tie'):
            counter[0] += 1
            name = 'eco_tie_%d' % counter[0]
            lines.append('eco_cell %s %s' % (name, master))
            lines.append('eco_drive %s %s eco_net_%d' % (name, pin, counter[0]))
            resolved[current] = 'new eco_net_%d' % counter[0]
            new_cells[unit_of(cell)] += 1
            stack.pop()
            continue
        if is_source(master):
            base = eco_netlist.base_name(cell)
            if base in routed_sources:
                resolved[current] = 'db %s %s' % (tcl_word(db_name(routed_sources[base])), pin)
            else:
                resolved[current] = 'new ' + tcl_word('eco_q_' + db_name(base).replace('\\', ''))
            stack.pop()
            continue
        inputs = [(p, n) for p, n in connections if p != pin]
        missing = [n for p, n in inputs if n not in resolved]
        if missing:
            stack.extend(missing)
            continue
        counter[0] += 1
        name = 'eco_%d' % counter[0]
        output = 'eco_net_%d' % counter[0]
        lines.append('eco_cell %s %s' % (name, master))
        lines.append('eco_drive %s %s %s' % (name, pin, output))
        for p, n in inputs:
            lines.append('eco_hook %s %s %s' % (name, p, resolved[n]))
        resolved[current] = 'new ' + output
        new_cells[unit_of(cell)] += 1
        stack.pop()
    return resolved[net]


# new registers, clock gates and macros first, so that cones can read their outputs
new_registers = []
for name in new_sources:
    master, connections = patched.cells[name]
    if not is_register(master):
        raise SystemExit('new source %s (%s) is not a register; the script adds only registers' % (name, master))
    instance = 'eco_reg_' + db_name(eco_netlist.base_name(name)).replace('\\', '')
    lines.append('eco_cell %s %s' % (tcl_word(instance), scan_twins[master]))
    for pin, net in connections:
        if direction(master, pin) == 'output':
            lines.append('eco_drive %s %s %s' % (tcl_word(instance), pin, tcl_word('eco_q_' + instance[8:])))
    new_registers.append((instance, name))
    new_cells[unit_of(name)] += 1

# a clock or reset pin of a new register takes the net of the nearest existing register whose
# pin has the same function, so new flops hang on the built tree's leaves
like_candidates = {}
for instance, name in new_registers:
    master, connections = patched.cells[name]
    for pin, net in connections:
        if direction(master, pin) == 'output':
            continue
        if pin in ('CLK', 'RESET_B'):
            key = (pin, patched_values.key(net))
            if key not in like_candidates:
                like_candidates[key] = sorted(
                    db_name(routed_sources[base]) for base, routed_name in routed_sources.items()
                    if base in patched_sources and pin in dict(routed.cells[routed_name][1])
                    and is_register(routed.cells[routed_name][0])
                    and routed_values.key(dict(routed.cells[routed_name][1])[pin]) == key[1])
            candidates = like_candidates[key]
            if not candidates:
                raise SystemExit('no existing register has the %s of %s' % (pin, name))
            lines.append('eco_hook_like %s %s {%s}' % (tcl_word(instance), pin,
                                                       ' '.join(tcl_word(c) for c in candidates)))
        else:
            lines.append('eco_hook %s %s %s' % (tcl_word(instance), pin, resolve(net)))

for routed_name, pin, net in changed:
    target = resolve(net)
    if routed_name == '<port>':
        lines.append('eco_rehook_port %s %s' % (tcl_word(pin), target))
    else:
        lines.append('eco_rehook %s %s %s' % (tcl_word(db_name(routed_name)), pin, target))

# a removed clock gate goes with its registers, and the tree below it is swept as dead cells
for name in removed_sources:
    master = routed.cells[name][0]
    if is_register(master):
        lines.append('eco_remove_register %s' % tcl_word(db_name(name)))
    elif master.startswith('sg13g2_slgcp'):
        lines.append('eco_remove_cell %s' % tcl_word(db_name(name)))
    else:
        raise SystemExit('source %s (%s) is gone from the patched netlist; the script removes only registers and '
                         'clock gates' % (name, master))

with open(edits_path, 'w') as handle:
    handle.write('\n'.join(lines) + '\n')

report = {
    'changed_endpoints': collections.Counter(unit_of(name if name != '<port>' else 'top') for name, _, _ in changed),
    'new_cells': new_cells,
    'new_registers': len(new_registers),
    'removed_registers': len(removed_sources),
    'patterns': pattern_bits,
    'forced_inputs': forced_inputs,
}
with open(report_path, 'w') as handle:
    json.dump(report, handle, indent=1, sort_keys=True)
print('eco_diff: %d endpoints changed (%d of them named by the proof), %d cells new (%d registers), '
      '%d registers removed' % (len(changed), forced_inputs, sum(new_cells.values()), len(new_registers),
                                len(removed_sources)))
