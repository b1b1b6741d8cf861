#!/usr/bin/env python3
import collections
import math
import os
import re
import sys
import textwrap

from tile_units import hierarchy, milliwatts, output_pins, print_table, unit_by_name

if len(sys.argv) != 3:
    sys.exit("usage: power_breakdown.py POWER_DIR NETLIST")
power_dir, netlist_path = sys.argv[1:]
table_path = os.path.join(power_dir, "instances.tsv")

# names
flow_groups = [
    ("hold padding", re.compile(r"hold\d+")),
    ("port buffers", re.compile(r"(input|output)\d+")),
    ("repair buffers", re.compile(r"(place|rebuffer|split|wire|load_slew|max_length|max_cap|fanout|clone)\d+")),
]
clock_unit = "clock gates and tree"
units = [
    "configuration chain", "input capture", "hb1", "hb2", "NCO and sine table", "mixer", "control delays",
    "inverse sinc", "output stage", "feedthrough", clock_unit, "hold padding", "port buffers", "repair buffers",
]
kinds = ["clock network", "register", "combinational"]
flavours = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
clock_port = "clk"



def fail(path, line, message):
    sys.exit(f"FAIL {path} line {line}: {message}")


def netlist_line(position):
    return text.count("\n", 0, position) + 1


def column(group, index):
    return math.fsum(values[index] for values in group)


def share(watts, whole):
    return f"{100 * watts / whole:.1f}" if whole else "-"


# netlist
with open(netlist_path) as handle:
    text = handle.read()
tokens = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
statement = []
statements = []
for match in tokens.finditer(text):
    if match.group() == ";":
        statements.append(statement)
        statement = []
    elif match.group() == "endmodule" and not statement:
        statements.append([match])
    else:
        statement.append(match)
if statement:
    statements.append(statement)

cells = {}
pins = {}
netlist_positions = {}
inputs = set()
module = None
for statement in statements:
    words = [match.group() for match in statement]
    start = statement[0].start()
    if words[0] == "module":
        if module is not None:
            fail(netlist_path, netlist_line(start), f"a second module {words[1]}; the netlist must be flat")
        module = words[1]
        continue
    if words[0] in ("wire", "output", "inout", "endmodule"):
        continue
    if words[0] == "input":
        inputs.add(words[-1])
        continue
    if words[0] == "assign" or len(words) < 4 or words[2] != "(" or words[-1] != ")":
        fail(netlist_path, netlist_line(start), f"cannot read the statement beginning {' '.join(words[:4])}")
    name = words[1].removeprefix("\\")
    if name in cells:
        fail(netlist_path, netlist_line(start), f"instance {name} appears twice")
    connections = []
    position = 3
    while position < len(words) - 1:
        if words[position] != "." or words[position + 2] != "(" or ")" not in words[position + 3:]:
            fail(netlist_path, netlist_line(start), f"cannot read the pins of {name}")
        pin = words[position + 1]
        end = words.index(")", position + 3)
        net = "".join(word.removeprefix("\\") for word in words[position + 3:end])
        if "{" in net:
            fail(netlist_path, netlist_line(start), f"concatenation on pin {pin} of {name} is not supported")
        if net and "'" not in net:
            connections.append((pin, net))
        position = end + 1
        if words[position] == ",":
            position += 1
    cells[name] = words[0]
    pins[name] = connections
    netlist_positions[name] = start
if clock_port not in inputs:
    sys.exit(f"FAIL {netlist_path}: no input port {clock_port}")

drivers = collections.defaultdict(list)
loads = collections.defaultdict(list)
for name, connections in pins.items():
    for pin, net in connections:
        (drivers if pin in output_pins else loads)[net].append(name)

# power table
number = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")
header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
used_cells = set(cells.values())
power = {}
flavour_of = {}
table_lines = {}
physical = collections.Counter()
with open(table_path, "rb") as handle:
    for line, raw in enumerate(handle, 1):
        try:
            content = raw.decode().rstrip("\n")
        except UnicodeDecodeError:
            fail(table_path, line, "not UTF-8 text")
        fields = content.split("\t")
        if line == 1:
            if fields != header:
                fail(table_path, line, f"header {fields} differs from {header}")
            continue
        if len(fields) != 6 or not fields[0] or not fields[1] or any(" " in field for field in fields):
            fail(table_path, line, f"expected 6 tab-separated fields, found {len(fields)} in {content!r}")
        name, cell = fields[:2]
        for field in fields[2:]:
            if not number.fullmatch(field):
                fail(table_path, line, f"{field!r} is not a number")
        internal, switching, leakage, total = (float(field) for field in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
            fail(table_path, line, f"internal, switching and leakage of {name} do not add up to its total {total}")
        if name in table_lines:
            fail(table_path, line, f"instance {name} appears twice, first on line {table_lines[name]}")
        table_lines[name] = line
        match = re.fullmatch(r"\w+_ASAP7_75t_([A-Z]+)", cell)
        if not match or match.group(1) not in flavours:
            fail(table_path, line, f"cell {cell} of {name} has no LVT, RVT or SLVT suffix")

        # the netlist export drops the masters without signal pins (fillers, tap cells), which carry no power
        if name not in cells:
            if cell in used_cells or total or internal or switching or leakage:
                fail(table_path, line, f"instance {name} ({cell}) is missing from {netlist_path}")
            physical[cell] += 1
            continue
        if cells[name] != cell:
            fail(table_path, line, f"{name} is a {cell}, in {netlist_path} a {cells[name]}")
        power[name] = (internal, switching, leakage, total)
        flavour_of[name] = flavours[match.group(1)]
if not power:
    sys.exit(f"FAIL {table_path}: no instances")
for name in cells:
    if name not in power:
        fail(netlist_path, netlist_line(netlist_positions[name]), f"instance {name} is missing from {table_path}")

# clock network
clock_domain = {}
clock_role = {}
net_domain = {clock_port: clock_port}
nets = [clock_port]
registers_clocked = collections.Counter()
while nets:
    net = nets.pop()
    for name in loads[net]:
        connections = dict(pins[name])
        if cells[name].startswith("ICG") and connections.get("CLK") == net:
            output = connections.get("GCLK")
            clock_role[name] = "gates"
            domain = output or net_domain[net]
        elif re.match(r"(BUF|INV|CKINV)", cells[name]) and connections.get("A") == net:
            output = connections.get("Y")
            clock_role[name] = "tree" if output else "loads"
            domain = net_domain[net]
        else:
            if connections.get("CLK") == net:
                registers_clocked[net_domain[net]] += 1
            continue
        clock_domain[name] = domain
        if output and output not in net_domain:
            net_domain[output] = domain
            nets.append(output)


def named_units(start, forward):
    found = set()
    seen = {start}
    todo = [start]
    while todo:
        name = todo.pop()
        for pin, net in pins[name]:
            if (pin in output_pins) != forward:
                continue
            for other in loads[net] if forward else drivers[net]:
                if other in seen:
                    continue
                seen.add(other)
                if unit_by_name(other):
                    found.add(unit_by_name(other))
                elif other not in clock_domain:
                    todo.append(other)
    return found


# a cell with no unit in its name goes with the named cells that it drives, looking through other cells without one;
# when those are of no unit or of several, it goes with the named cells that drive it, looked for the same way
def served_unit(name):
    for forward in (True, False):
        found = named_units(name, forward)
        if len(found) == 1:
            return found.pop(), forward
    return None, None


# kind and unit of each cell
kind_of = {}
unit_of = {}
flow_served = {}
assigned_by = collections.Counter()
for name, cell in cells.items():
    if name in clock_domain:
        kind_of[name] = "clock network"
    elif re.match(r"(DFF|SDF)", cell):
        kind_of[name] = "register"
    else:
        kind_of[name] = "combinational"

    flow_group = next((group for group, pattern in flow_groups if pattern.fullmatch(name)), None)
    if name in clock_domain:
        unit_of[name] = clock_unit
    elif unit_by_name(name):
        unit_of[name] = unit_by_name(name)
    elif flow_group:
        unit_of[name] = flow_group
        flow_served[name] = served_unit(name)[0] or "several units or none"
    elif re.fullmatch(r"_\d+_", name):
        unit, forward = served_unit(name)
        if unit is None:
            fail(table_path, table_lines[name], f"{name} ({cell}) drives and is driven by no single unit")
        unit_of[name] = unit
        assigned_by[forward] += 1
    else:
        fail(table_path, table_lines[name], f"cannot assign {name} ({cell}) to a unit")

# totals
file_total = math.fsum(values[3] for values in power.values())
by_kind = {kind: [] for kind in kinds}
by_flavour = {flavour: [] for flavour in flavours.values()}
by_unit = {unit: {kind: [] for kind in kinds} for unit in units}
for name, values in power.items():
    by_kind[kind_of[name]].append(values)
    by_flavour[flavour_of[name]].append(values)
    by_unit[unit_of[name]][kind_of[name]].append(values)

sums = {
    "kinds": math.fsum(column(group, 3) for group in by_kind.values()),
    "flavours": math.fsum(column(group, 3) for group in by_flavour.values()),
    "units": math.fsum(column(group, 3) for groups in by_unit.values() for group in groups.values()),
    "internal, switching and leakage": math.fsum(column(power.values(), index) for index in range(3)),
}
for label, watts in sums.items():
    # the tool computes each cell's figures in single precision, so the three parts agree less closely
    allowed = 1e-6 if label.startswith("internal") else 1e-9
    if abs(watts - file_total) > allowed * file_total:
        sys.exit(f"FAIL the {label} add up to {watts} W, the cells of {table_path} to {file_total} W")

# report
print(f"duc_tile sign-off power: {milliwatts(file_total)} mW in {len(power):,} cells")
print(f"power:   {table_path}")
print(f"netlist: {netlist_path}")
print(textwrap.fill(f"{sum(physical.values()):,} physical-only cells ({', '.join(sorted(physical))}) are not in "
                    f"the netlist and carry 0 W", 116))
print()

everything = list(power.values())
for title, heading, groups in [("Power by kind, mW", "kind", by_kind),
                               ("Power by threshold voltage, mW", "flavour", by_flavour)]:
    rows = []
    for label, group in list(groups.items()) + [("total", everything)]:
        rows.append([label, f"{len(group):,}"] + [milliwatts(column(group, index)) for index in range(4)]
                    + [share(column(group, 3), file_total)])
    print_table(title, [heading, "cells", "internal", "switching", "leakage", "total", "% of tile"], rows)

# by unit
rows = []
causes = []
for unit in units + ["total"]:
    groups = by_unit[unit] if unit != "total" else by_kind
    count = sum(len(group) for group in groups.values())
    if not count:
        continue
    watts = {kind: column(groups[kind], 3) for kind in kinds}
    unit_total = math.fsum(watts.values())
    rows.append([unit, f"{count:,}", milliwatts(watts["register"]), milliwatts(watts["combinational"]),
                 milliwatts(watts["clock network"]), milliwatts(unit_total), share(unit_total, file_total),
                 share(watts["register"], unit_total)])
    if unit != "total":
        causes += [(watts[kind], unit, kind) for kind in kinds if watts[kind]]
print_table("Power by unit, mW: registers, combinational cells and clock network of each unit",
            ["unit", "cells", "registers", "combinational", "clock network", "total", "% of tile", "% registers"],
            rows)

# clock network by clock
rows = []
roles = ["tree", "gates", "loads"]
for domain in sorted(set(clock_domain.values()), key=lambda domain: (domain != clock_port, domain)) + ["total"]:
    names = [name for name, served in clock_domain.items() if domain in (served, "total")]
    if domain == "total":
        served_by = ""
        registers = sum(registers_clocked.values())
    else:
        served_by = "all units" if domain == clock_port else hierarchy.get(domain.split("/")[0], domain)
        registers = registers_clocked[domain]
    row = [domain, served_by, f"{len(names):,}", f"{registers:,}"]
    for role in roles:
        row.append(milliwatts(column([power[name] for name in names if clock_role[name] == role], 3)))
    watts = column([power[name] for name in names], 3)
    rows.append(row + [milliwatts(watts), share(watts, file_total)])
print_table(f"Clock network by the clock it serves, mW. The tree of {clock_port} also feeds the gates; loads are "
            f"the inverters hung on clock nets to balance them.",
            ["clock", "unit", "cells", "registers", "tree", "gates", "loads", "total", "% of tile"], rows)

# cells without a unit in the name
rows = []
columns = ["unnamed"] + [group for group, _ in flow_groups]
served_groups = collections.defaultdict(lambda: collections.defaultdict(list))
for name in power:
    if re.fullmatch(r"_\d+_", name):
        served_groups[unit_of[name]]["unnamed"].append(power[name])
    elif name in flow_served:
        served_groups[flow_served[name]][unit_of[name]].append(power[name])
for unit in units + ["several units or none", "total"]:
    if unit == "total":
        groups = {group: [values for served in served_groups.values() for values in served[group]]
                  for group in columns}
    elif unit in served_groups:
        groups = served_groups[unit]
    else:
        continue
    row = [unit]
    for group in columns:
        row += [f"{len(groups[group]):,}", milliwatts(column(groups[group], 3))]
    rows.append(row)
print_table(f"Top-level cells with no unit in the name, by the unit they serve: cells and mW. Unnamed cells count "
            f"in that unit above, {assigned_by[True]} by the cells they drive and {assigned_by[False]} by the cells "
            f"that drive them; hold, port and repair cells count in their own rows.",
            ["unit", "unnamed", "mW", "hold", "mW", "port", "mW", "repair", "mW"], rows)

# largest causes
rows = []
for rank, (watts, unit, kind) in enumerate(sorted(causes, reverse=True)[:3], 1):
    rows.append([str(rank), unit, kind, milliwatts(watts), share(watts, file_total)])
print_table("Largest causes: unit and kind", ["rank", "unit", "kind", "mW", "% of tile"], rows)
