"""Port slack of the hand-off timing model against the block: handoff_model.py HANDOFF_DIR MODE CORNER"""

import os
import re
import subprocess
import sys

FLOW = os.path.dirname(os.path.abspath(__file__))

# Tolerance of the model against the block (ps). The figures agree to 0.01 ps
# where the model can be exact, so an optimistic model fails at 0.5 ps, a
# pessimistic one at 5 ps.
OPTIMISTIC = 0.5
PESSIMISTIC = 5.0

# The AXI inputs count from a clk_cfg register, and the block removes the
# common-path pessimism between it and the capturing register (25.5 ps at SS
# on run f2). The model's cfg_clk has one arrival and cannot give that credit,
# so these rows are judged against the block's slack without it.
WITHOUT_CREDIT = {"cfg_inputs"}


def ports_of(netlist):
    """Declarations of the module's ports, in order."""
    declarations = []
    with open(netlist) as source:
        text = source.read(400000)
    header = text[text.index("module loess_h2s"):]
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([\w\\\[\]]+)\s*;", header, re.M):
        declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
        if len(declarations) > 2000:
            break
    return declarations


def write_wrapper(declarations, path):
    names = [name for _, _, name in declarations]
    lines = ["module loess_h2s_wrapper (%s);" % ", ".join(names)]
    for direction, width, name in declarations:
        lines.append("  %s %s%s;" % (direction, width + " " if width else "", name))
    connections = ",\n    ".join(".%s(%s)" % (name, name) for name in names)
    lines.append("  loess_h2s u_block (\n    %s);" % connections)
    lines.append("endmodule")
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def statements(path):
    current = ""
    with open(path) as source:
        for line in source:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                current += line[:-1] + " "
                continue
            yield current + line
            current = ""


def translate(sdc, references, cfg_latency, drive, corner, path):
    """The hand-off SDC for the wrapper.

    The model has no registers inside, so a port delay that counts from a
    reference register gets that register's clock arrival in the block
    instead, and clk_cfg is defined on the model's cfg_clk pin, whose own
    arrival the delays of the AXI ports then leave out.
    """
    clk_cfg_source = None
    out = []
    for statement in statements(sdc):
        text = statement.strip()
        if text.startswith("current_design"):
            out.append("current_design loess_h2s_wrapper")
            continue
        if "get_lib_cells" in text:
            continue
        if text.startswith("create_generated_clock") and "-name clk_cfg" in text:
            clk_cfg_source = re.search(r"\[get_pins \{([^}]+)\}\]\s*$", text).group(1)
            text = re.sub(r"\[get_pins \{[^}]+\}\]\s*$", "[get_pins {u_block/cfg_clk}]", text)
        if clk_cfg_source and clk_cfg_source in text:
            text = text.replace("[get_pins {%s}]" % clk_cfg_source, "[get_pins {u_block/cfg_clk}]")
        match = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", text)
        if match and re.match(r"set_(input|output)_delay", text):
            reference = match.group(1)
            clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", text).group(1)
            value = float(re.match(r"set_\w+_delay\s+(-?[\d.]+)", text).group(1))
            sides = [side for side in ("max", "min") if "-" + side in text.split()] or ["max", "min"]
            base = re.sub(r"-reference_pin \[get_pins \{[^}]+\}\]", "", text)
            base = re.sub(r"\s-(max|min)(?=\s)", " ", base)
            for side in sides:
                # The timer reads the reference register's late arrival for a
                # max delay and its early arrival for a min delay, at inputs
                # and outputs alike. The wrapper's clk_cfg arrives at cfg_clk
                # through the clk_core port's driving cell, late at a launch
                # and early at a capture for setup.
                launch = text.startswith("set_input_delay")
                at_reference = references[(reference, corner, side)]
                opposite = "min" if side == "max" else "max"
                at_pin = 0.0
                if clock == "clk_cfg":
                    at_pin = cfg_latency["max"] - drive[("clk_core", "max")] + \
                        drive[("clk_core", side if launch else opposite)]
                delay = value + at_reference - at_pin if launch else value - at_reference + at_pin
                translated = re.sub(r"^(set_\w+_delay)\s+-?[\d.]+", r"\1 %.4f -%s" % (delay, side), base)
                out.append(" ".join(translated.split()))
            continue
        out.append(text)
    with open(path, "w") as target:
        target.write("\n".join(out) + "\n")


def table(path, corner):
    rows = {}
    with open(path) as source:
        for line in source.read().splitlines()[1:]:
            fields = line.split()
            if fields[0] == corner:
                rows[(fields[2], fields[1])] = (fields[3], fields[4])
    return rows


def main():
    handoff, mode, corner = sys.argv[1:]
    checks = os.path.join(handoff, "checks")
    work = os.path.join(checks, "model_%s_%s" % (mode, corner))
    os.makedirs(work, exist_ok=True)

    references = {}
    with open(os.path.join(checks, "loess_h2s_%s_%s_references.txt" % (mode, corner))) as source:
        for line in source:
            pin, side, value = line.split()
            references[(pin.strip("{}"), corner, side)] = float(value)
    cfg_latency = {}
    with open(os.path.join(checks, "loess_h2s_%s_%s_arcs.txt" % (mode, corner))) as source:
        for line in source:
            fields = line.split()
            if fields[0] == "clock" and fields[2] == "rise":
                cfg_latency[fields[3]] = float(fields[5])

    drive = {}
    with open(os.path.join(checks, "loess_h2s_%s_%s_drive.txt" % (mode, corner))) as source:
        for line in source:
            pin, edge, side, value = line.split()
            if edge == "rise":
                drive[(pin, side)] = float(value)

    write_wrapper(ports_of(os.path.join(handoff, "loess_h2s.v")), os.path.join(work, "wrapper.v"))
    translate(os.path.join(handoff, "loess_h2s_%s.sdc" % mode), references, cfg_latency, drive, corner,
              os.path.join(work, "wrapper.sdc"))
    with open(os.path.join(checks, "loess_h2s_%s_%s_environment.sdc" % (mode, corner))) as source:
        libraries = sorted(set(re.findall(r"^# library (\S+)", source.read(), re.M)))
    script = os.path.join(work, "wrapper.tcl")
    commands = ["define_corners %s" % corner]
    commands += ["read_liberty -corner %s %s" % (corner, library) for library in libraries]
    commands += [
        "read_liberty -corner %s -max %s/loess_h2s_%s_%s.lib" % (corner, handoff, mode, corner),
        "read_liberty -corner %s -min %s/loess_h2s_%s_%s_early.lib" % (corner, handoff, mode, corner),
        "read_verilog %s/wrapper.v" % work,
        "link_design loess_h2s_wrapper",
        "read_sdc %s/wrapper.sdc" % work,
        "# The model's arcs carry the block's own derates.",
        "set_timing_derate -cell_delay -early 1.0 [get_cells u_block]",
        "set_timing_derate -cell_delay -late 1.0 [get_cells u_block]",
        "source %s/handoff_timing.tcl" % FLOW,
        "write_port_table %s/ports.txt %s" % (work, corner),
        ""]
    with open(script, "w") as target:
        target.write("\n".join(commands))
    with open(os.path.join(work, "sta.log"), "w") as log:
        result = subprocess.run(["sta", "-no_init", "-exit", script], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit("FAIL sta stopped, see %s/sta.log" % work)

    block = table(os.path.join(checks, "loess_h2s_%s_%s_ports.txt" % (mode, corner)), corner)
    model = table(os.path.join(work, "ports.txt"), corner)
    lines = ["Port slack by interface, mode %s, %s corner (ps): the block with its parasitics, and the model in"
             % (mode, corner),
             "a wrapper. The block's slack is given with and without the timer's removal of common-path pessimism",
             "between the reference register of a port delay and the register at the other end of the path. The",
             "judged difference is model less block (less the block without the credit for %s); it fails above"
             % ", ".join(sorted(WITHOUT_CREDIT)),
             "+%.1f ps (optimistic) or below -%.1f ps (pessimistic)." % (OPTIMISTIC, PESSIMISTIC),
             "%-13s %-6s %10s %10s %10s %10s %10s  %s" % ("interface", "check", "block", "no credit", "model",
                                                        "difference", "no credit", "verdict")]
    failures = 0
    if not block:
        lines.append("FAIL no interface rows for the block")
        failures += 1
    for key in sorted(set(block) | set(model), key=lambda item: (item[1], item[0])):
        interface, check = key
        block_slack, bare_slack = block.get(key, ("missing", "missing"))
        model_slack = model.get(key, ("missing", "missing"))[1]
        columns = []
        for reference in (block_slack, bare_slack):
            try:
                columns.append(float(model_slack) - float(reference))
            except ValueError:
                columns.append(None)
        judged = columns[1] if interface in WITHOUT_CREDIT else columns[0]
        if judged is None or judged > OPTIMISTIC or judged < -PESSIMISTIC:
            verdict = "FAIL"
        else:
            verdict = "pass"
        failures += verdict == "FAIL"
        lines.append("%-13s %-6s %10s %10s %10s %s  %s" % (
            interface, check, block_slack, bare_slack, model_slack,
            " ".join("%10.2f" % column if column is not None else "%10s" % "-" for column in columns), verdict))
    report = os.path.join(checks, "loess_h2s_%s_%s_model_check.txt" % (mode, corner))
    with open(report, "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        sys.exit("FAIL %d interface checks of the %s %s model are outside the tolerance, see %s"
                 % (failures, mode, corner, report))


if __name__ == "__main__":
    main()
