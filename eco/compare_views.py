# Interface timing of two releases' hand-off models, by model and interface: the largest change of any arc
import re
import sys
from pathlib import Path

before_dir, after_dir, report_path = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
models = [f"{mode}_{corner}" for mode in ("func",) for corner in ("slow", "typical", "fast")] + ["shift_slow", "shift_fast"]
groups = [("cfg", "cfg_"), ("hdmi", "hdmi_"), ("pass", "pass_"), ("scan", "scan_"), ("sdi", "sdi")]


def interface(direction, port):
    for name, prefix in groups:
        if port.startswith(prefix):
            return f"{name}_{direction}s"
    return f"other_{direction}s"


def read_arcs(path):
    arcs = {}
    if not path.is_file():
        sys.exit(f"compare_views: FAIL, {path} not found")
    for line in path.read_text().splitlines():
        match = re.match(r"(clock|input|output) \{?([^ }]+)\}? (rise|fall) (\w+) (\S+) (-?[0-9.]+)$", line)
        if not match:
            sys.exit(f"compare_views: FAIL, unread line in {path}: {line}")
        kind, port, edge, check, clock, value = match.groups()
        arcs[(kind, port, edge, check, clock)] = float(value)
    return arcs


lines = ["Change of the hand-off timing models' arcs, %s against %s (ps)" % (after_dir, before_dir),
         "%-12s %-14s %6s %10s  %s" % ("model", "interface", "arcs", "largest", "arc")]
for model in models:
    before = read_arcs(before_dir / "checks" / f"loess_h2s_{model}_arcs.txt")
    after = read_arcs(after_dir / "checks" / f"loess_h2s_{model}_arcs.txt")
    if before.keys() != after.keys():
        sys.exit(f"compare_views: FAIL, the arcs of {model} differ in name ({len(before)} against {len(after)})")
    by_interface = {}
    for key, value in before.items():
        kind, port = key[0], key[1]
        name = "clocks" if kind == "clock" else interface(kind, port)
        change = after[key] - value
        count, largest, arc = by_interface.get(name, (0, 0.0, "none"))
        if abs(change) > abs(largest) or arc == "none":
            largest, arc = change, " ".join(key)
        by_interface[name] = (count + 1, largest, arc)
    for name in sorted(by_interface):
        count, largest, arc = by_interface[name]
        lines.append("%-12s %-14s %6d %+10.2f  %s" % (model, name, count, largest, arc))
report_path.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
