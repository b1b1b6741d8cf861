#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys

GROUPS = {
    "sherman_duc": [
        ("baseband", "input", ["bb_*", "sync"]),
        ("dac", "output", ["dac_*"]),
        ("slot_phase", "output", ["slot_phase"]),
        ("ahb in", "input", ["ahb_*"]),
        ("ahb out", "output", ["ahb_*"]),
        ("scan in", "input", ["scan_in*", "scan_en"]),
        ("scan out", "output", ["scan_out*"]),
    ],
    "duc_tile": [
        ("baseband", "input", ["bb_*"]),
        ("dac", "output", ["dac_*"]),
        ("ft in", "input", ["ft_in*"]),
        ("ft out", "output", ["ft_out*"]),
        ("cfg in", "input", ["cfg_in_*"]),
        ("cfg out", "output", ["cfg_out_*"]),
        ("scan in", "input", ["scan_in*", "scan_en"]),
        ("scan out", "output", ["scan_out*"]),
    ],
}
MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]

# The model's worst slack in a port group may read at most this much better than sign-off's, and at most this much
# worse. The setup and hold arcs carry the inner derates, and the references' arrivals are read exactly, so what
# remains is the model's own simplification: one check value for every register of an input, and one clock-to-output
# table for both sides of an output.
OPTIMISM = 3.0
PESSIMISM = 25.0


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def group_of(groups, port, direction):
    base = re.sub(r"\[\d+\]$", "", port)
    for name, kind, patterns in groups:
        if kind == direction and any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return name
    return None


# worst slack of each port at sign-off, inputs as startpoints and outputs as endpoints, and the ports' directions
def read_signoff(path):
    if not os.path.isfile(path):
        fail(f"{path}: missing")
    directions = {}
    slacks = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                if len(fields) < 6 or fields[2] not in ("input", "output", "inout"):
                    fail(f"{path}:{number}: unread port row")
                directions[fields[1]] = fields[2]
            elif fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    fail(f"{path}:{number}: unread slack row")
                try:
                    value = 1000.0 * float(fields[4])
                except ValueError:
                    fail(f"{path}:{number}: unread slack {fields[4]}")
                slacks.append(("setup" if fields[1] == "max" else "hold", value, fields[5], fields[6]))
    if not directions or not slacks:
        fail(f"{path}: no port or slack rows")
    worst = {}
    for check, value, endpoint, startpoint in slacks:
        for port, direction in ((startpoint, "input"), (endpoint, "output")):
            if directions.get(port) == direction:
                worst[(check, port)] = min(worst.get((check, port), value), value)
    return directions, worst


# the mean of each reference's early and late arrival, as sign-off records it
def read_mean_references(path):
    mean = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference":
                try:
                    mean[fields[2]] = float(fields[3])
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: unread reference row")
    return mean


def read_model(path):
    worst = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in ("setup", "hold"):
                fail(f"{path}:{number}: unread line")
            try:
                worst[(fields[0], fields[1])] = float(fields[2])
            except ValueError:
                fail(f"{path}:{number}: unread slack {fields[2]}")
    return worst


def run_tool(command, environment, log, out, what):
    if os.path.exists(out):
        os.remove(out)
    with open(log, "w") as handle:
        status = subprocess.call(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.isfile(out):
        fail(f"{what} failed (exit {status}); see {log}")


# the early and late clock arrival of each reference register, from the sign-off run's own database
def read_references(run, out):
    for path in (f"{run}/sta.tcl", f"{run}/effective.sdc"):
        if not os.path.isfile(path):
            fail(f"{path}: missing")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reference_arrivals.tcl")
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", script]
    run_tool(command, dict(os.environ, RUN=run, OUT=out), os.path.splitext(out)[0] + ".log", out,
             f"reading the references of {run}")
    references = {}
    with open(out) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                references[fields[0]] = (float(fields[1]), float(fields[2]))
            except (IndexError, ValueError):
                fail(f"{out}:{number}: unread line")
    if not references:
        fail(f"{out}: no reference")
    return references


def time_model(level, model, early_model, libraries, run, reference, out):
    for path in (model, early_model, f"{run}/effective.sdc", f"{run}/sta.tsv"):
        if not os.path.isfile(path):
            fail(f"{path}: missing")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "block_model.tcl")
    environment = dict(os.environ, CELL=level, MODEL=model, EARLY_MODEL=early_model, LIBS=libraries, RUN=run,
                       REFERENCE=reference, OUT=out)
    run_tool(["sta", "-no_init", "-no_splash", "-exit", script], environment, os.path.splitext(out)[0] + ".log", out,
             f"timing {model} under {run}")
    return read_model(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(GROUPS))
    parser.add_argument("--model", required=True,
                        help="folder with each corner's late and early model (LEVEL_ss.lib, LEVEL_ss_early.lib, ...)")
    parser.add_argument("--signoff", required=True, help="the level's sign-off timing folder")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    groups = GROUPS[arguments.level]
    os.makedirs(arguments.out, exist_ok=True)

    failures = []
    print(f"{'group':<11} {'mode':<6} {'corner':<6} {'check':<6} {'model':>9} {'signoff':>9} {'diff':>7}  window (ps)")
    for corner in CORNERS:
        libraries = os.environ.get(f"{corner}_LIBS", "")
        if not libraries:
            fail(f"{corner}_LIBS is not set")
        for mode in MODES:
            run = f"{arguments.signoff}/{mode}/{corner}"
            reference = f"{arguments.out}/{mode}_{corner}_references.tsv"
            references = read_references(run, reference)
            mean = read_mean_references(f"{run}/sta.tsv")
            for pin, (early, late) in sorted(references.items()):
                if pin not in mean or abs((early + late) / 2 - mean[pin]) > 0.0005:
                    fail(f"{reference}: {pin} at {early:.6f} and {late:.6f} ns, whose mean is not the "
                         f"{mean.get(pin, 'missing')} ns of {run}/sta.tsv")
            views = f"{arguments.model}/{arguments.level}_{corner.lower()}"
            model = time_model(arguments.level, f"{views}.lib", f"{views}_early.lib", libraries, run, reference,
                               f"{arguments.out}/{mode}_{corner}.tsv")
            directions, signoff = read_signoff(f"{run}/sta.tsv")

            # a port that sign-off times and the model does not has lost its arc
            for check, port in sorted(signoff):
                if group_of(groups, port, directions[port]) and (check, port) not in model:
                    failures.append(f"{mode} {corner}: {port} has no timed {check} path in the model")

            for name, direction, _ in groups:
                for check in ("setup", "hold"):
                    ours = [value for (kind, port), value in model.items()
                            if kind == check and group_of(groups, port, directions.get(port, "")) == name]
                    theirs = [value for (kind, port), value in signoff.items()
                              if kind == check and group_of(groups, port, directions[port]) == name]
                    label = f"{name:<11} {mode:<6} {corner:<6} {check:<6}"
                    if not theirs:
                        if ours:
                            failures.append(f"{mode} {corner} {name} {check}: timed in the model, not at sign-off")
                        continue
                    if not ours:
                        print(f"{label} {'-':>9} {min(theirs):9.1f} {'-':>7}  FAIL")
                        failures.append(f"{mode} {corner} {name} {check}: no timed path in the model")
                        continue
                    difference = min(ours) - min(theirs)
                    mark = "" if -PESSIMISM <= difference <= OPTIMISM else "  FAIL"
                    print(f"{label} {min(ours):9.1f} {min(theirs):9.1f} {difference:7.1f}  "
                          f"{-PESSIMISM:g} to {OPTIMISM:g}{mark}")
                    if mark:
                        failures.append(f"{mode} {corner} {name} {check}: model {min(ours):.1f} ps, "
                                        f"sign-off {min(theirs):.1f} ps")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"pass: {arguments.model} agrees with {arguments.signoff} in every port group")


if __name__ == "__main__":
    main()
