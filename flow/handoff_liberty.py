"""Late and early Liberty models: handoff_liberty.py NOMINAL.lib ARCS.txt ENVIRONMENT.sdc NETLIST.v MODE LATE.lib EARLY.lib"""

import os
import re
import subprocess
import sys

import handoff_model

LOAD = 10.0
PORT_CLOCKS = ("clk_core", "clk_hdmi", "clk_sdi", "clk_pass")


def block_end(text, start):
    """Index just past the brace that closes the block opened at or after start."""
    depth = 0
    index = text.index("{", start)
    while True:
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1


def related_pins(clock):
    if clock == "clk_cfg":
        return ["cfg_clk"]
    if clock == "clk_test":
        return list(PORT_CLOCKS)
    return [clock]


def read_arcs(path):
    checks = {}
    outputs = {}
    cfg_clk = {}
    with open(path) as source:
        for line in source:
            kind, port, edge, side, clock, value = line.split()
            # Tcl braces or escapes a bus bit.
            port = port.strip("{}").replace("\\", "")
            value = float(value)
            if kind == "input":
                checks.setdefault(port, {}).setdefault((side, clock), {})[edge] = value
            elif kind == "output":
                outputs.setdefault(port, {}).setdefault((side, clock), {})[edge] = value
            else:
                cfg_clk[(edge, side)] = (clock, value)
    return checks, outputs, cfg_clk


def port_drive(nominal_path, environment, netlist, path):
    """Delay of the constraints' driving cell into each input pin of the model, late and early, as a parent's
    timer gives it: into the pin capacitance alone, with the constraints' derates."""
    work = os.path.splitext(path)[0]
    os.makedirs(work, exist_ok=True)
    handoff_model.write_wrapper(handoff_model.ports_of(netlist), os.path.join(work, "wrapper.v"))
    with open(environment) as source:
        libraries = re.findall(r"^# library (\S+)", source.read(), re.M)
    # The clock pins are timed as clocks, as a parent times them: a clock pin
    # taken as a data endpoint has no early arrival.
    with open(nominal_path) as source:
        clocks = re.findall(r'pin\("(\w+)"\) \{\s*direction : input;\s*clock : true;', source.read())
    script = os.path.join(work, "drive.tcl")
    with open(script, "w") as target:
        target.write("\n".join(
            ["read_liberty %s" % library for library in sorted(set(libraries))] +
            ["read_liberty %s" % nominal_path,
             "read_verilog %s/wrapper.v" % work,
             "link_design loess_h2s_wrapper"] +
            ["create_clock -name %s -period 1000 [get_ports %s]" % (clock, clock) for clock in clocks] +
            ["set_propagated_clock [all_clocks]",
             "create_clock -name drive_reference -period 1000",
             "set_input_delay 0 -clock drive_reference [all_inputs -no_clocks]",
             "source %s" % environment,
             "set_timing_derate -cell_delay -early 1.0 [get_cells u_block]",
             "set_timing_derate -cell_delay -late 1.0 [get_cells u_block]",
             "sta::worst_slack_cmd max",
             "set table [open %s w]" % path,
             "foreach pin [get_pins -of_objects [get_cells u_block] -filter \"direction == input\"] {",
             "  set name [get_property $pin lib_pin_name]",
             "  foreach rf {rise fall} {",
             "    set edge [expr {$rf eq \"fall\" && $name in {%s} ? 500 : 0}]" % " ".join(clocks),
             "    foreach side {max min} {",
             "      puts $table [list $name $rf $side [format %.3f [expr {[get_property $pin arrival_${side}_$rf] - $edge}]]]",
             "    }",
             "  }",
             "}",
             "close $table",
             ""]))
    with open(os.path.join(work, "sta.log"), "w") as log:
        result = subprocess.run(["sta", "-no_init", "-exit", script], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode or not os.path.exists(path):
        sys.exit("FAIL sta stopped timing the driving cells, see %s/sta.log" % work)
    drive = {}
    with open(path) as source:
        for line in source:
            pin, edge, side, value = line.split()
            drive[(pin.strip("{}"), edge, side)] = float(value)
    if not drive:
        sys.exit("FAIL no driving-cell delays in %s" % path)
    return drive


def referred_to_parent(checks, outputs, cfg_clk, drive, mode):
    """Arcs against each related pin, less the delay that the parent's driving cells add there.

    The timer's figures carry the block's driving cells into the extracted nets of the ports. A parent drives
    the model's pins, and its timer adds its driving cell's delay into the pin capacitance alone: late on a
    launch, early on a capture. Each arc is moved by that delay, so a parent that drives the ports as the
    constraints do gets the block's slack.
    """
    def clock_at(pin, side):
        # cfg_clk takes clk_core's late arrival in its arc, so only clk_core's early one moves it.
        if pin == "cfg_clk":
            return drive[("clk_core", "rise", side)] - drive[("clk_core", "rise", "max")]
        return drive[(pin, "rise", side)]

    moved_checks = {}
    for port, arcs in checks.items():
        for (check, clock), values in arcs.items():
            for related in related_pins(clock):
                moved = {}
                for edge, value in values.items():
                    if check == "setup":
                        moved[edge] = value - drive[(port, edge, "max")] + clock_at(related, "min")
                    else:
                        moved[edge] = value + drive[(port, edge, "min")] - clock_at(related, "max")
                moved_checks.setdefault(port, {})[(check, related)] = moved
    moved_outputs = {}
    for port, arcs in outputs.items():
        for (side, clock), values in arcs.items():
            for related in related_pins(clock):
                moved_outputs.setdefault(port, {})[(side, related)] = \
                    {edge: value - clock_at(related, side) for edge, value in values.items()}
    moved_cfg_clk = {}
    for (edge, side), (clock, value) in cfg_clk.items():
        source_edge = "rise" if mode == "func" else edge
        moved_cfg_clk[(edge, side)] = (clock, value - drive[("clk_core", source_edge, "max")])
    return moved_checks, moved_outputs, moved_cfg_clk


def interpolate(index, values, load):
    for position in range(len(index) - 1):
        if load <= index[position + 1] or position == len(index) - 2:
            low, high = index[position], index[position + 1]
            fraction = (load - low) / (high - low)
            return values[position] + fraction * (values[position + 1] - values[position])
    return values[0]


def shift_table(group, table, value, load):
    """Shift the values of a cell_rise or cell_fall table so that it gives value at load."""
    match = re.search(table + r'\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);', group)
    if not match:
        return group
    index = [float(item) for item in match.group(1).split(",")]
    values = [float(item) for item in match.group(2).split(",")]
    offset = value - interpolate(index, values, load)
    shifted = ",".join("%.5f" % (item + offset) for item in values)
    return group[:match.start(2)] + shifted + group[match.end(2):]


def scalar_arc(related, timing_type, tables, indent, sense=None):
    lines = [indent + "timing() {", indent + '  related_pin : "%s";' % related]
    if sense:
        lines.append(indent + "  timing_sense : %s;" % sense)
    lines.append(indent + "  timing_type : %s;" % timing_type)
    for table, value in tables:
        lines.append(indent + "  %s(scalar) {" % table)
        lines.append(indent + '    values("%.5f");' % value)
        lines.append(indent + "  }")
    lines.append(indent + "}")
    return "\n".join(lines) + "\n"


def rebuild_pin(name, body, indent, checks, outputs, cfg_clk, mode, side):
    """The pin group with the timer's checks, clock-to-output moved to its arrival, and added arcs."""
    groups = []
    position = 0
    kept = ""
    while True:
        match = re.compile(r"\n\s*timing\(\) \{").search(body, position)
        if not match:
            kept += body[position:]
            break
        kept += body[position:match.start()]
        end = block_end(body, match.start())
        groups.append(body[match.start():end])
        position = end
    # The closing brace of the pin stays last.
    head, tail = kept.rsplit("}", 1)
    arcs = ""

    if name == "cfg_clk":
        clock, rise = cfg_clk[("rise", "max")]
        fall = cfg_clk[("fall", "max")][1]
        if mode == "func":
            arcs += scalar_arc("clk_core", "rising_edge", [("cell_rise", rise), ("cell_fall", fall)], indent + "  ")
        else:
            arcs += scalar_arc("clk_core", "combinational", [("cell_rise", rise), ("cell_fall", fall)], indent + "  ",
                               "positive_unate")
        return head + arcs + "\n" + indent + "}" + tail

    if name in checks:
        done = set()
        for (check, related), values in sorted(checks[name].items()):
            tables = [("rise_constraint", values["rise"]), ("fall_constraint", values["fall"])] \
                if "rise" in values and "fall" in values else \
                [(edge + "_constraint", value) for edge, value in values.items()]
            arcs += scalar_arc(related, check + "_rising", tables, indent + "  ")
            done.add((related, check + "_rising"))
        for group in groups:
            related = re.search(r'related_pin : "(\w+)"', group)
            timing_type = re.search(r"timing_type : (\w+)", group).group(1)
            if related and (related.group(1), timing_type) in done:
                continue
            arcs += group.lstrip("\n") + "\n"
        return head + arcs + indent + "}" + tail

    if name in outputs:
        # The table's load is the whole net at the pin, the block's own wiring
        # (the pin's capacitance) and the constraints' load together.
        load = LOAD + float(re.search(r"capacitance : ([\d.]+);", head).group(1))
        wanted = {}
        for (arc_side, related), values in outputs[name].items():
            if arc_side == side:
                wanted[related] = dict(values)
        for group in groups:
            related = re.search(r'related_pin : "(\w+)"', group).group(1)
            if related in wanted and "rising_edge" in group:
                for edge in ("rise", "fall"):
                    if edge in wanted[related]:
                        group = shift_table(group, "cell_" + edge, wanted[related][edge], load)
                wanted[related]["written"] = True
            arcs += group.lstrip("\n") + "\n"
        for related, values in sorted(wanted.items()):
            if "written" not in values:
                arcs += scalar_arc(related, "rising_edge",
                                   [("cell_" + edge, values[edge]) for edge in ("rise", "fall") if edge in values],
                                   indent + "  ")
        return head + arcs + indent + "}" + tail

    return "".join([kept.rsplit("}", 1)[0]] + [group for group in groups] + ["\n" + indent + "}" + tail])


def write_model(nominal, checks, outputs, cfg_clk, mode, side, path, library):
    text = nominal
    text = re.sub(r"library \((\w+)\)", "library (%s)" % library, text, count=1)
    use = "late arcs, read with -max" if side == "max" else "early arcs, read with -min"
    text = re.sub(r'comment\s*: "";', 'comment : "loess_h2s, mode %s, %s; the arcs carry the block\'s own OCV derate and assume the driving cell of the constraints at every input";'
                  % (mode, use), text, count=1)
    for supply, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        text = re.sub(r'pin\("%s"\) \{[^}]*\}' % supply,
                      'pg_pin("%s") {\n      pg_type : %s;\n      voltage_name : %s;\n    }' % (supply, kind, supply),
                      text)
    out = []
    position = 0
    pattern = re.compile(r'(\n(\s*)pin\("([^"]+)"\) \{)')
    while True:
        match = pattern.search(text, position)
        if not match:
            out.append(text[position:])
            break
        end = block_end(text, match.start(1))
        out.append(text[position:match.end(1)])
        body = text[match.end(1):end]
        out.append(rebuild_pin(match.group(3), body, match.group(2), checks, outputs, cfg_clk, mode, side))
        position = end
    with open(path, "w") as target:
        target.write("".join(out))


def main():
    nominal_path, arcs_path, environment, netlist, mode, late_path, early_path = sys.argv[1:]
    with open(nominal_path) as source:
        nominal = source.read()
    library = re.search(r"library \((\w+)\)", nominal).group(1)
    drive = port_drive(nominal_path, environment, netlist, arcs_path.replace("_arcs.txt", "_drive.txt"))
    checks, outputs, cfg_clk = referred_to_parent(*read_arcs(arcs_path), drive, mode)
    write_model(nominal, checks, outputs, cfg_clk, mode, "max", late_path, library)
    write_model(nominal, checks, outputs, cfg_clk, mode, "min", early_path, library + "_early")


if __name__ == "__main__":
    main()
