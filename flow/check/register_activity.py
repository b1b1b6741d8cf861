#!/usr/bin/env python3
import collections
import math
import re
import sys
import textwrap

from tile_units import milliwatts, output_pins, print_table, unit_by_name

if len(sys.argv) != 4:
    sys.exit("usage: register_activity.py ACTIVITY_TCL NETLIST INSTANCES_TSV")
activity_path, netlist_path, table_path = sys.argv[1:]

# names
units = [
    "configuration chain", "input capture", "hb1", "hb2", "NCO and sine table", "mixer", "control delays",
    "inverse sinc", "output stage", "feedthrough",
]
clock_port = "clk"


def fail(path, line, message):
    sys.exit(f"FAIL {path} line {line}: {message}")


def percent(fraction):
    return f"{100 * fraction:.2f}"


# activity
# keys are tcl strings in double quotes, so brackets and dollar signs must come escaped
entry = re.compile(r'set "::so::activity\(((?:[^"\\\[\]$]|\\[^A-Za-z0-9])+)\)" \{(\S+) (\S+)\}')
activity = {}
activity_lines = {}
depth = 0
with open(activity_path) as handle:
    for line, content in enumerate(handle, 1):
        content = content.strip()

        # the loop at the end applies the array to the design and holds no values
        if depth or content.startswith("foreach "):
            depth += content.count("{") - content.count("}")
            continue
        if not content or content.startswith("#"):
            continue

        match = entry.fullmatch(content)
        if not match:
            fail(activity_path, line, f"cannot read {content[:100]!r}")
        key = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            toggles, probability = float(match.group(2)), float(match.group(3))
        except ValueError:
            fail(activity_path, line, f"{match.group(2)} {match.group(3)} are not two numbers")
        if not (0 <= toggles < math.inf and 0 <= probability <= 1):
            fail(activity_path, line, f"toggle rate {toggles} or probability {probability} of {key} is out of range")
        if key in activity:
            fail(activity_path, line, f"{key} appears twice, first on line {activity_lines[key]}")
        activity[key] = (toggles, probability)
        activity_lines[key] = line
if depth:
    fail(activity_path, line, "unbalanced braces at the end of the file")
if clock_port not in activity:
    sys.exit(f"FAIL {activity_path}: no entry for the port {clock_port}")
cycles_per_second = activity[clock_port][0] / 2
if not cycles_per_second:
    fail(activity_path, activity_lines[clock_port], f"{clock_port} does not toggle")


# netlist
with open(netlist_path) as handle:
    text = handle.read()


def netlist_line(position):
    return text.count("\n", 0, position) + 1


instance = re.compile(r"^ *(\w+) +(\\\S+|\w+) *\(([^;]*)\);", re.MULTILINE)
connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
cells = {}
pins = {}
positions = {}
drivers = {}
for match in instance.finditer(text):
    if match.group(1) == "module":
        continue
    name = match.group(2).removeprefix("\\")
    if name in cells:
        fail(netlist_path, netlist_line(match.start()), f"instance {name} appears twice")
    cells[name] = match.group(1)
    pins[name] = {pin: net.removeprefix("\\") for pin, net in connection.findall(match.group(3))}
    positions[name] = match.start()
    for pin, net in pins[name].items():
        if pin in output_pins:
            drivers[net] = name
registers = [name for name, cell in cells.items() if re.match(r"(SDF|DFF)", cell)]
if not registers:
    sys.exit(f"FAIL {netlist_path}: no flip-flops")


# a register's clock is traced back through buffers and inverters; the nearest clock gate on the way is its gate
def clock_gate(name):
    net = pins[name].get("CLK")
    gate = None
    seen = set()
    while net != clock_port:
        driver = drivers.get(net)
        if driver is None or driver in seen:
            fail(netlist_path, netlist_line(positions[name]), f"clock pin of {name} does not lead to {clock_port}")
        seen.add(driver)
        if cells[driver].startswith("ICG"):
            gate = gate or driver
            net = pins[driver].get("CLK")
        elif re.match(r"(BUF|INV|CKINV|HB)", cells[driver]):
            net = pins[driver].get("A")
        else:
            fail(netlist_path, netlist_line(positions[driver]),
                 f"clock of {name} passes through {driver} ({cells[driver]}), not a buffer, inverter or gate")
    return gate


# power table
header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
power = {}
with open(table_path) as handle:
    for line, content in enumerate(handle, 1):
        fields = content.rstrip("\n").split("\t")
        if line == 1:
            if fields != header:
                fail(table_path, line, f"header {fields} differs from {header}")
            continue
        if len(fields) != 6:
            fail(table_path, line, f"expected 6 tab-separated fields, found {len(fields)}")
        try:
            power[fields[0]] = float(fields[5])
        except ValueError:
            fail(table_path, line, f"total {fields[5]!r} of {fields[0]} is not a number")


def activity_key(name, pin):
    return f"{name.replace('/', '.')}.{pin}"


def pin_activity(name, pin):
    if activity_key(name, pin) not in activity:
        fail(netlist_path, netlist_line(positions[name]),
             f"no activity for {name} pin {pin} ({activity_key(name, pin)})")
    return activity[activity_key(name, pin)]


# each register
Register = collections.namedtuple("Register", "name unit group gate clocked change watts")
records = []
for name in registers:
    unit = unit_by_name(name)
    if unit is None:
        fail(netlist_path, netlist_line(positions[name]), f"cannot assign {name} ({cells[name]}) to a unit")
    if name not in power:
        fail(netlist_path, netlist_line(positions[name]), f"register {name} is missing from {table_path}")
    output = "Q" if "Q" in pins[name] else "QN"
    if output not in pins[name]:
        fail(netlist_path, netlist_line(positions[name]), f"register {name} has neither Q nor QN connected")

    # toggles count both directions, so a value change is one Q toggle and a clock cycle two CLK toggles
    clock_toggles = pin_activity(name, "CLK")[0]
    output_toggles = pin_activity(name, output)[0]
    clocked = clock_toggles / 2 / cycles_per_second
    if clocked:
        change = output_toggles / (clock_toggles / 2)
    elif output_toggles:
        fail(activity_path, activity_lines[activity_key(name, output)], f"{name} changes without a clock")
    else:
        change = 0.0
    if change > 1.001:
        fail(activity_path, activity_lines[activity_key(name, output)],
             f"{name} changes in {percent(change)}% of its clocked cycles")
    group = re.sub(r"\[\d+\](?=\$)", "[*]", name).split("$")[0]
    records.append(Register(name, unit, group, clock_gate(name), clocked, change, power[name]))


def register_watts(members):
    return math.fsum(record.watts for record in members)


def mean_change(members):
    edges = math.fsum(record.clocked for record in members)
    return math.fsum(record.change * record.clocked for record in members) / edges if edges else 0.0


# change fraction bins, upper limits
bins = [("0", 0.0), ("(0,1%]", 0.01), ("(1,10%]", 0.10), ("(10,30%]", 0.30), ("(30,60%]", 0.60),
        (">60%", math.inf)]


def bin_of(change):
    return next(label for label, limit in bins if change <= limit)


# report
total_watts = register_watts(records)
print(f"duc_tile register activity: {len(records):,} registers, {milliwatts(total_watts)} mW")
print(f"activity: {activity_path}")
print(f"netlist:  {netlist_path}")
print(f"power:    {table_path}")
print(f"clock:    {cycles_per_second / 1e9:g} GHz ({clock_port} toggles {activity[clock_port][0]:g} times a second)")
print()
print(textwrap.fill(
    "Clocked fraction: CLK pin toggles of the register / 2 / clock frequency; for a gated register that pin is on "
    "its gate's GCLK net. Change fraction: Q (or QN) toggles / CLK pin rising edges, the share of its clocked "
    "cycles in which the register takes a new value.", 116))
print()

# by unit
by_unit = collections.defaultdict(list)
for record in records:
    by_unit[record.unit].append(record)
by_unit["total"] = records
rows = []
for unit in units + ["total"]:
    members = by_unit[unit]
    if not members:
        continue
    gated = [record for record in members if record.gate]
    clocked = math.fsum(record.clocked for record in members) / len(members)
    rows.append([unit, f"{len(members):,}", f"{len(gated):,}", f"{len({record.gate for record in gated})}",
                 percent(clocked), milliwatts(register_watts(members))])
print_table("Registers by unit: how many sit behind a clock gate and behind how many gates (listed in the clock "
            "gate table below), the mean clocked fraction (%) and register power (mW)",
            ["unit", "registers", "gated", "gates", "clocked %", "mW"], rows)

rows = []
for unit in units + ["total"]:
    members = by_unit[unit]
    if not members:
        continue
    row = [unit]
    for label, _ in bins:
        inside = [record for record in members if bin_of(record.change) == label]
        row += [f"{len(inside):,}", milliwatts(register_watts(inside))]
    rows.append(row)
headings = ["unit"]
for label, _ in bins:
    headings += [label, "mW"]
print_table("Registers by the share of their clocked cycles in which the value changes: registers and their "
            "power (mW) in each bin", headings, rows)

# clock gates
gate_members = collections.defaultdict(list)
for record in records:
    if record.gate:
        gate_members[record.gate].append(record)
rows = []
for gate, members in sorted(gate_members.items()):
    enable = pin_activity(gate, "ENA")[1]
    pulses = pin_activity(gate, "GCLK")[0] / 2 / cycles_per_second
    rows.append([gate, members[0].unit, f"{len(members):,}", percent(enable), percent(pulses),
                 percent(min(record.clocked for record in members)), percent(max(record.clocked for record in members)),
                 percent(mean_change(members)), milliwatts(register_watts(members))])
print_table("Clock gates: ENA high probability and GCLK pulses per clock cycle (%), the lowest and highest clocked "
            "fraction of the registers behind each gate (%), how often those registers change when clocked (%) and "
            "their power (mW)",
            ["gate", "unit", "registers", "ENA high", "GCLK", "clocked min", "clocked max", "change %", "mW"], rows)

# quiet registers by group
groups = collections.defaultdict(list)
for record in records:
    groups[record.group].append(record)
quiet_groups = []
for group, members in groups.items():
    quiet = [record for record in members if record.change < 0.10]
    if quiet:
        quiet_groups.append((register_watts(quiet), group, quiet, len(members)))
quiet_groups.sort(key=lambda item: (-item[0], item[1]))
rows = []
for watts, group, quiet, bits in quiet_groups[:25]:
    clocked = math.fsum(record.clocked for record in quiet) / len(quiet)
    rows.append([group, quiet[0].unit, f"{len(quiet)} of {bits}", percent(clocked), percent(mean_change(quiet)),
                 percent(max(record.change for record in quiet)), milliwatts(watts)])
print_table(f"Register groups (bit index stripped) by the power of their bits whose value changes in under 10% of "
            f"clocked cycles, the first 25 of {len(quiet_groups)}: those bits, their clocked %, their mean and highest "
            f"change % and their mW",
            ["group", "unit", "bits", "clocked %", "change %", "highest %", "mW"], rows)

# totals
print("Totals")
print()
for label, members in [
    ("changes in under 10% of clocked cycles", [record for record in records if record.change < 0.10]),
    ("changes in under 1% of clocked cycles", [record for record in records if record.change < 0.01]),
    ("never changes", [record for record in records if not record.change]),
]:
    watts = register_watts(members)
    print(f"- value {label}: {len(members):,} registers, {milliwatts(watts)} mW, "
          f"{100 * watts / total_watts:.1f}% of register power")
