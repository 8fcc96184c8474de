import re
import sys

model_file, latency_file, out_file = sys.argv[1:4]
text = open(model_file).read()

# capture latency of each reset pin and clock by clock transition
latencies = {}
for line in open(latency_file):
    fields = line.split()
    if not fields:
        continue
    if len(fields) != 5:
        sys.exit(f"reset_arcs: unparsed line in {latency_file}: {line.strip()}")
    port, clock, transition, latency, register = fields
    latencies.setdefault((port, clock), []).append((float(transition), float(latency)))
if not latencies:
    sys.exit(f"reset_arcs: {latency_file} lists no latency")


def latency_at(points, transition):
    points = sorted(points)
    if transition <= points[0][0]:
        return points[0][1]
    for (low, low_value), (high, high_value) in zip(points, points[1:]):
        if transition <= high:
            return low_value + (high_value - low_value) * (transition - low) / (high - low)
    return points[-1][1]


templates = {}
for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
    variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", body))
    indexes = dict(re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"\s*\)", body))
    templates[name] = (variables, {key: [float(v) for v in value.split(",")] for key, value in indexes.items()})


def shifted_table(match, points):
    # rows follow the template's related_pin_transition, each row taking the latency at its transition
    template, body = match.group(1), match.group(2)
    if template not in templates:
        sys.exit(f"reset_arcs: no template {template}")
    variables, indexes = templates[template]
    if variables.get("variable_1") != "related_pin_transition":
        sys.exit(f"reset_arcs: template {template} does not index rows by related_pin_transition")
    rows = re.findall(r"\"([^\"]*)\"", body)
    if len(rows) != len(indexes["index_1"]):
        sys.exit(f"reset_arcs: template {template} has {len(indexes['index_1'])} rows, the table {len(rows)}")
    shifted = []
    for transition, row in zip(indexes["index_1"], rows):
        latency = latency_at(points, transition)
        shifted.append(",".join(f"{float(value) + latency:.5f}" for value in row.split(",")))
    return match.group(0).replace(body, 'values("' + '",\\\n "'.join(shifted) + '");')


changed = set()


def shift_pin(match):
    port, body = match.group(1), match.group(2)

    def shift_timing(timing):
        group = timing.group(0)
        clock = re.search(r"related_pin\s*:\s*\"(\w+)\"", group).group(1)
        kind = re.search(r"timing_type\s*:\s*(\w+)", group).group(1)
        if kind not in ("setup_rising", "recovery_rising"):
            sys.exit(f"reset_arcs: {port} has a {kind} arc to {clock}, which is not handled")
        if (port, clock) not in latencies:
            sys.exit(f"reset_arcs: no latency of {clock} for {port}")
        changed.add((port, clock))
        return re.sub(r"(?:rise|fall)_constraint\((\w+)\)\s*\{\s*(values\(.*?\);)",
                      lambda table: shifted_table(table, latencies[(port, clock)]), group, flags=re.S)

    return re.sub(r"timing\(\)\s*\{.*?\n      \}", shift_timing, match.group(0), flags=re.S)


ports = sorted({port for port, clock in latencies})
pattern = r"pin\(\"(" + "|".join(ports) + r")\"\)\s*\{(.*?)\n    \}"
text, count = re.subn(pattern, shift_pin, text, flags=re.S)
if count != len(ports):
    sys.exit(f"reset_arcs: found {count} of the pins {', '.join(ports)}")
missing = sorted(set(latencies) - changed)
if missing:
    sys.exit(f"reset_arcs: no arc in the model for {missing}")
open(out_file, "w").write(text)
for port, clock in sorted(changed):
    print(f"reset_arcs: {port} to {clock}: latency {latency_at(latencies[(port, clock)], 0.0):.5f} ns added at 0 ns")
