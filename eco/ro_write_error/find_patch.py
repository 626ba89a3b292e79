# Finds the smallest patch of the release 1.2 write-response decode that gives the patched RTL's next state
import gzip
import itertools
import json
import os
import re
import sys
from pathlib import Path

import numpy

database_cone, patched_cone, plan_path = sys.argv[1], sys.argv[2], sys.argv[3]
library = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"


# Liberty functions of the kit's combinational cells at SS, one output pin each
def read_functions():
    functions = {}
    for path in sorted(library.glob("asap7sc7p5t_*_SS_nldm_*.lib*")):
        if "FAKE" in path.name or "SEQ" in path.name or "SRAM" in path.name:
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                if "cell (" in line:
                    match = re.match(r"\s*cell\s*\(\s*(\S+?)\s*\)", line)
                    cell = match.group(1) if match else cell
                elif "pin (" in line:
                    match = re.match(r"\s*pin\s*\(\s*(\w+)\s*\)", line)
                    pin = match.group(1) if match else pin
                elif line.lstrip().startswith("function"):
                    match = re.search(r'function\s*:\s*"([^"]+)"', line)
                    if match and cell not in functions:
                        functions[cell] = (pin, match.group(1))
    return functions


FUNCTIONS = read_functions()


COMPILED = {}


# A Liberty function as a Python function of a dict of pin values
def compiled(master):
    if master not in COMPILED:
        text = FUNCTIONS[master][1].replace("!", " ~").replace("*", " & ").replace("+", " | ")
        text = re.sub(r"\b([A-Z][A-Z0-9]*)\b", lambda m: "pins[%r]" % m.group(1), text)
        COMPILED[master] = eval("lambda pins: " + text)
    return COMPILED[master]


# A cone file gives its nets; leaves are register outputs and ports, named alike in both netlists.
def read_cone(path):
    cone = {"cells": {}, "leaves": {}}
    with open(path) as handle:
        lines = handle.read().strip().split("\n")
    head = lines[0].split()
    cone["register"], cone["d_net"] = head[1], head[4]
    for line in lines[1:]:
        fields = line.split()
        if fields[0] == "cell":
            net, inst, master, pin, loads = fields[1:6]
            cone["cells"][net] = {"inst": inst, "master": master, "pin": pin, "loads": int(loads),
                                  "inputs": dict(field.split("=", 1) for field in fields[6:])}
        elif fields[0] == "register_output":
            cone["leaves"][fields[1]] = "register %s %s" % (fields[2], fields[3])
        elif fields[0] == "port":
            cone["leaves"][fields[1]] = "port %s" % fields[2]
        else:
            sys.exit("find_patch: unreadable cone line: " + line)
    return cone


def simulate(cone, variables, forced=None):
    values = {net: variables[key] for net, key in cone["leaves"].items()}
    if forced:
        values.update(forced)
    pending = [net for net in cone["cells"] if net not in values]
    while pending:
        progress = []
        for net in pending:
            cell = cone["cells"][net]
            if all(name in values for name in cell["inputs"].values()):
                values[net] = compiled(cell["master"])({p: values[n] for p, n in cell["inputs"].items()})
                progress.append(net)
        if not progress:
            sys.exit("find_patch: the cone of %s has a loop or an unknown cell" % cone["register"])
        pending = [net for net in pending if net not in progress]
    return values


database = read_cone(database_cone)
patched = read_cone(patched_cone)
for cone in (database, patched):
    for cell in cone["cells"].values():
        if cell["master"] not in FUNCTIONS:
            sys.exit("find_patch: no Liberty function for " + cell["master"])

# Every leaf of either cone gets a variable, and all their values are taken.
keys = sorted(set(database["leaves"].values()) | set(patched["leaves"].values()))
if len(keys) > 24:
    sys.exit("find_patch: %d leaves are too many to take every value" % len(keys))
points = numpy.arange(1 << len(keys), dtype=numpy.uint32)
variables = {key: ((points >> index) & 1).astype(bool) for index, key in enumerate(keys)}
target = simulate(patched, variables)[patched["d_net"]]
before = simulate(database, variables)
print("leaves: %d, points: %d, points where release 1.2 differs: %d" % (
    len(keys), len(points), int(numpy.count_nonzero(before[database["d_net"]] != target))))

# Write-address leaves. A patch may read them and any net of the cone that is a function of them
# alone; the search looks for a net N of the cone that becomes N & mask.
address_keys = [key for key in keys if re.search(r"write_word\\\[\d+\\\]", key)]
address = numpy.zeros(len(points), dtype=numpy.uint32)
for index, key in enumerate(address_keys):
    address |= variables[key].astype(numpy.uint32) << index


def depends_on_address_only(values):
    table = numpy.zeros(1 << len(address_keys), dtype=bool)
    table[address] = values
    return bool(numpy.all(table[address] == values))


address_nets = {net: before[net] for net, key in database["leaves"].items() if key in address_keys}
address_nets.update({net: before[net] for net in database["cells"] if depends_on_address_only(before[net])})

# With N at 0 the patched net stays 0, so every point where N is 0 must allow 0. Where N is 1 the
# mask must be 1 where only 1 is allowed and 0 where only 0 is; it is free elsewhere.
candidates = []
for net in database["cells"]:
    allowed = [simulate(database, variables, {net: numpy.full(len(points), value)})[database["d_net"]] == target
               for value in (False, True)]
    original = before[net]
    if not numpy.all(allowed[0] | allowed[1]) or not numpy.all(allowed[0][~original]):
        continue
    ones = numpy.unique(address[original & ~allowed[0]])
    zeros = numpy.unique(address[original & ~allowed[1]])
    if numpy.intersect1d(ones, zeros).size:
        continue
    table = numpy.full(1 << len(address_keys), 2, dtype=numpy.int8)
    table[ones] = 1
    table[zeros] = 0
    candidates.append((net, table))
    print("candidate %s: mask 1 on %d address words, 0 on %d" % (net, ones.size, zeros.size))

# Cells the patch may use: the flow's own choice of the kit's RVT logic, with
# the fractional drives barred as in synthesis.
def usable(master):
    return (master.endswith("_ASAP7_75t_R") and "xp" not in master and "x1p" not in master
            and not master.startswith(("BUF", "HB", "DECAP", "FILL", "TAP", "TIE", "ICG", "DHL", "DLL", "FA", "HA",
                                       "MAJ", "XOR", "XNOR", "INV", "CKINV")))


def smallest_drive(masters):
    chosen = {}
    for master in masters:
        family = re.sub(r"x\d+(_ASAP7_75t_R)$", r"\1", master)
        drive = int(re.search(r"x(\d+)_ASAP7", master).group(1))
        if family not in chosen or drive < chosen[family][0]:
            chosen[family] = (drive, master)
    return sorted(master for drive, master in chosen.values())


cells = smallest_drive([master for master in FUNCTIONS if usable(master)])
input_pins = {master: sorted(set(re.findall(r"\b([A-Z][A-Z0-9]*)\b", FUNCTIONS[master][1]))) for master in cells}
words = numpy.arange(1 << len(address_keys), dtype=numpy.uint32)
word_values = {}
for net, values in address_nets.items():
    table = numpy.zeros(len(words), dtype=bool)
    table[address] = values
    word_values[net] = table


def cell_output(master, inputs):
    return compiled(master)(dict(zip(input_pins[master], inputs)))


# The patch is N & m, where m is 1 on the words that must stay OKAY and 0 on
# those that must become SLVERR. m is one cell over address nets, or, where
# no cell serves, one cell over address nets ANDed with one more address net
# in a three-input AND with N.
solutions = []
for net, table in candidates:
    care = table != 2
    wanted = table[care].astype(bool)
    names = sorted(word_values)
    found = []
    for master in cells:
        pins = input_pins[master]
        if len(pins) > 3:
            continue
        for chosen in itertools.permutations(names, len(pins)):
            values = cell_output(master, [word_values[name] for name in chosen])
            if numpy.array_equal(values[care], wanted):
                found.append([(master, dict(zip(pins, chosen))), ("AND2x2_ASAP7_75t_R", {"A": net, "B": "first"})])
    if not found:
        for master in cells:
            pins = input_pins[master]
            if len(pins) > 3:
                continue
            for chosen in itertools.combinations(names, len(pins)):
                inner = cell_output(master, [word_values[name] for name in chosen])
                for extra in names:
                    values = inner & word_values[extra]
                    if numpy.array_equal(values[care], wanted):
                        found.append([(master, dict(zip(pins, chosen))),
                                      ("AND3x1_ASAP7_75t_R", {"A": net, "B": extra, "C": "first"})])
    solutions.extend((len(patch), database["cells"][net]["loads"], net, patch) for patch in found)
# Fewest cells first, then the net with the fewest loads, then register
# outputs over internal nets as inputs
def internal_inputs(patch):
    return sum(1 for master, pins in patch for name in pins.values()
               if name in database["cells"] and name != "first")


solutions.sort(key=lambda item: (item[0], item[1], internal_inputs(item[3]), item[2], str(item[3])))
if not solutions:
    sys.exit("find_patch: no patch of one or two cells gives the patched next state")
size, loads, net, patch = solutions[0]
print("%d patches found; chosen: %s" % (len(solutions), patch))

# The chosen patch, checked over every value of the leaves
prefix = "eco_ro_write_error"
cells_out = []
names = {"first": prefix + "_1_y"}
for index, (master, pins) in enumerate(patch, start=1):
    output = prefix + "_%d_y" % index
    cells_out.append({"name": "%s_%d" % (prefix, index), "master": master, "output_pin": FUNCTIONS[master][0],
                      "output_net": output, "inputs": {pin: names.get(name, name) for pin, name in pins.items()}})
loads_in_cone = [(cell["inst"], pin) for cell in database["cells"].values()
                 for pin, name in cell["inputs"].items() if name == net]
if len(loads_in_cone) != database["cells"][net]["loads"]:
    sys.exit("find_patch: net %s has loads outside the cone" % net)
patched_cone_db = json.loads(json.dumps(database))
for cell in cells_out:
    patched_cone_db["cells"][cell["output_net"]] = {"inst": cell["name"], "master": cell["master"], "pin": cell["output_pin"],
                                                    "loads": 1, "inputs": dict(cell["inputs"])}
for cell in patched_cone_db["cells"].values():
    if cell["inst"] in [inst for inst, pin in loads_in_cone]:
        for pin, name in cell["inputs"].items():
            if name == net and (cell["inst"], pin) in loads_in_cone:
                cell["inputs"][pin] = cells_out[-1]["output_net"]
after = simulate(patched_cone_db, variables)[database["d_net"]]
differences = int(numpy.count_nonzero(after != target))
print("points where the patched database differs from the patched RTL's netlist: %d" % differences)
if differences:
    sys.exit("find_patch: the chosen patch does not give the patched next state")
plan = {"register": database["register"], "net": net, "cells": cells_out,
        "reconnect": [{"inst": inst, "pin": pin, "net": cells_out[-1]["output_net"]} for inst, pin in loads_in_cone],
        "leaves": len(keys), "points": len(points), "differing_before": int(numpy.count_nonzero(before[database["d_net"]] != target)),
        "solutions": len(solutions)}
with open(plan_path, "w") as handle:
    json.dump(plan, handle, indent=2)
    handle.write("\n")
