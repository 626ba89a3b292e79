#!/usr/bin/env python3
"""Trace every reset_sync output through combinational logic to register inputs."""
import json
import sys

FLOPS = {
    "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr",
}
CLEAR_PORTS = {"SRST", "ARST", "CLR", "SET", "ALOAD"}
DATA_PORTS = {"D", "EN", "AD"}
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$bwmux"}
UNSUPPORTED = {"$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit",
               "$meminit_v2", "$memory"}


def stop(message):
    print(f"reset_crossing: FAIL, {message}")
    sys.exit(1)


def main():
    netlist_path, top = sys.argv[1], sys.argv[2]
    try:
        with open(netlist_path) as netlist_file:
            module = json.load(netlist_file)["modules"][top]
    except (OSError, ValueError, KeyError) as error:
        stop(f"cannot read module {top} from {netlist_path} ({error})")
    cells = module["cells"]

    # Readers of every net bit
    readers = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        if cell["type"] in UNSUPPORTED:
            stop(f"memory cell {name} is left in the netlist")
        if set(directions) != set(cell["connections"]):
            stop(f"cell {name} ({cell['type']}) has ports of unknown direction")
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                for index, bit in enumerate(bits):
                    readers.setdefault(bit, []).append((name, port, index))

    # Register names: the public net that holds exactly a register's outputs, preferably one
    # declared in the file that declares the register, otherwise the net that holds its first bit
    nets_of_bit = {}
    for net, entry in module["netnames"].items():
        if not entry.get("hide_name"):
            for bit in entry["bits"]:
                nets_of_bit.setdefault(bit, []).append(net)

    def source_file(attributes):
        return attributes.get("src", "").split(":")[0]

    def register_net(name):
        cell = cells[name]
        outputs = cell["connections"]["Q"]
        home = source_file(cell.get("attributes", {}))

        def rank(net):
            entry = module["netnames"][net]
            return (entry["bits"] == outputs, source_file(entry.get("attributes", {})) == home,
                    net.count("."), -len(net))

        candidates = nets_of_bit.get(outputs[0], [])
        if not candidates:
            return name, outputs
        best = max(candidates, key=rank)
        return best, module["netnames"][best]["bits"]

    def register_name(name):
        net, bits = register_net(name)
        outputs = cells[name]["connections"]["Q"]
        if bits == outputs or net == name:
            return net
        positions = [bits.index(bit) for bit in outputs if bit in bits]
        return f"{net}[{max(positions)}:{min(positions)}]" if positions else net

    # A register split by opt keeps the width of the variable it belongs to
    def register_width(name):
        return max(len(cells[name]["connections"]["Q"]), len(register_net(name)[1]))

    def outputs_reached(cell, port, index):
        connections = cell["connections"]
        directions = cell["port_directions"]
        outputs = [p for p, d in directions.items() if d == "output"]
        kind = cell["type"]
        if kind in BITWISE and all(len(connections[p]) == len(connections["Y"])
                                   for p in connections):
            return [connections["Y"][index]]
        if kind in ("$mux", "$pmux") and port in ("A", "B"):
            width = len(connections["Y"])
            return [connections["Y"][index % width]]
        return [bit for p in outputs for bit in connections[p]]

    sources = [(name, port, bits) for name, cell in cells.items() if cell["type"] == "reset_sync"
               for port, bits in cell["connections"].items()
               if cell.get("port_directions", {}).get(port) == "output"]
    if not sources:
        stop("no reset_sync output found")
    if not any(cell["type"] in FLOPS for cell in cells.values()):
        stop("no register found")

    offences = []
    for instance, port, bits in sorted(sources):
        reset_name = f"{instance}.{port}"
        reached = {}
        seen = set(bit for bit in bits if isinstance(bit, int))
        work = list(seen)
        while work:
            bit = work.pop()
            for name, cell_port, index in readers.get(bit, []):
                cell = cells[name]
                kind = cell["type"]
                if kind in FLOPS:
                    reached.setdefault(name, set()).add(cell_port)
                elif kind.startswith("$"):
                    for out in outputs_reached(cell, cell_port, index):
                        if isinstance(out, int) and out not in seen:
                            seen.add(out)
                            work.append(out)
        if not reached:
            stop(f"{reset_name} reaches no register")
        for name, ports in sorted(reached.items(), key=lambda item: register_name(item[0])):
            width = register_width(name)
            if width > 1 and ports & DATA_PORTS and not ports & CLEAR_PORTS:
                offences.append((reset_name, register_name(name), width, cells[name]["type"],
                                 sorted(ports & DATA_PORTS)))

    for reset_name, register, width, kind, ports in offences:
        print(f"{reset_name} -> {register} ({width} bits, {kind}, {'/'.join(ports)})")
    if offences:
        print(f"reset_crossing: FAIL, {len(offences)} registers wider than one bit take a reset "
              f"on their data or enable that does not clear them")
        sys.exit(1)
    print(f"reset_crossing: PASS, {len(sources)} reset_sync outputs traced")


if __name__ == "__main__":
    main()
