#!/usr/bin/env python3
"""Scan shift simulation through every chain. SCAN_DATABASE (default the placed database), SCAN_WORK and
SCAN_NETLIST point it elsewhere."""
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHAINS = 20


def fail(message):
    print(f"scan: FAIL, {message}")
    sys.exit(1)


root = Path(__file__).resolve().parents[2]
os.chdir(root)
work = Path(os.environ.get("SCAN_WORK", "build/scan"))
work.mkdir(parents=True, exist_ok=True)
database = Path(os.environ.get("SCAN_DATABASE", "build/pd/5_place.odb"))
report = Path("build/pd/5_place_chains.txt")
kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog"

for tool in ("openroad", "iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} not found")

# Icarus 12 and older leave the delayed signals of the kit models' timing checks undriven.
banner = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
version = re.match(r"Icarus Verilog version (\d+)", banner)
if not version or int(version.group(1)) < 13:
    fail("Icarus 13 or later needed")

for path in (database, report):
    if not path.is_file():
        fail(f"{path} not found")

# Netlist and traced chains
for stale in (work / "5_place.v", work / "chains_traced.txt"):
    stale.unlink(missing_ok=True)
environment = dict(os.environ, SCAN_DATABASE=str(database), SCAN_WORK=str(work))
with open(work / "chains.log", "w") as log:
    result = subprocess.run(["openroad", "-no_init", "-exit", "tests/scan/chains.tcl"], env=environment,
                            stdout=log, stderr=subprocess.STDOUT, timeout=600)
if result.returncode != 0:
    fail(f"openroad exit status {result.returncode}, see {work / 'chains.log'}")

traced = {}
ports = 0
for line in open(work / "chains_traced.txt"):
    fields = line.split()
    if fields[0] == "ports":
        ports = int(fields[1])
    else:
        traced[int(fields[1])] = (int(fields[2]), int(fields[3]), " ".join(fields[4:]))

reported = {}
for line in open(report):
    fields = line.split(maxsplit=4)
    reported[int(fields[1])] = (fields[2], int(fields[3]))

if ports != CHAINS or len(reported) != CHAINS:
    fail(f"{ports} scan_in ports and {len(reported)} chains in {report}, expected {CHAINS}")

# The report gives each chain's length, the database its inverting stages.
table = []
for chain in range(CHAINS):
    if chain not in traced or chain not in reported:
        fail(f"chain {chain} is missing from the database or the report")
    flops, inversions, end = traced[chain]
    if end != f"scan_out[{chain}]" or flops != reported[chain][1]:
        fail(f"chain {chain} in the database has {flops} flops to {end}, "
             f"the report {reported[chain][1]} flops to scan_out[{chain}]")
    table.append(f"{chain} {flops} {inversions % 2}\n")
(work / "chains.txt").write_text("".join(table))

# Simulation netlist
# The kit has Verilog models of its RVT cells only. The L and SL cells have the same
# functions, so they are renamed to them.
netlist = Path(os.environ.get("SCAN_NETLIST", work / "5_place.v"))
if not netlist.is_file():
    fail(f"{netlist} not found")
text = re.sub(r"\b(\w+)_ASAP7_75t_(L|SL)\b", r"\1_ASAP7_75t_R", netlist.read_text())
text = re.sub(r"\bSDFHx1_ASAP7_75t_R\b", "scan_flop", text)
(work / "netlist_sim.v").write_text(text)

# Icarus cannot parse the edge path in the fakeram specify blocks, so they are dropped.
for macro in ("fakeram_256x128", "fakeram7_256x32"):
    model = (kit / f"{macro}.v").read_text()
    (work / f"{macro}.v").write_text(re.sub(r"^\s*specify.*?endspecify", "", model, flags=re.S | re.M))

cells = [str(path) for path in sorted((kit / "stdcell").glob("asap7sc7p5t_*_RVT_*.v"))]
cells.append(str(kit / "stdcell/empty.v"))
sources = ["tests/scan/scan_tb.sv", str(work / "netlist_sim.v"), str(work / "fakeram_256x128.v"),
           str(work / "fakeram7_256x32.v"), "tb/models/fakeregfile_128x64.v", "tb/models/fakeregfile_32x46.v"]

# Compile and run
command = ["iverilog", "-g2012", "-o", str(work / "scan.vvp"), "-s", "scan_tb"] + sources + cells
compile_result = subprocess.run(command, capture_output=True, text=True, timeout=1200)
errors = [line for line in compile_result.stderr.splitlines() if "sorry: ifnone" not in line]
(work / "compile.log").write_text("\n".join(errors) + "\n")
if compile_result.returncode != 0:
    print("\n".join(errors[:20]))
    fail(f"compile error, see {work / 'compile.log'}")

try:
    run = subprocess.run(["vvp", "-n", str(work / "scan.vvp"), f"+chains={work / 'chains.txt'}"],
                         capture_output=True, text=True, timeout=1800)
except subprocess.TimeoutExpired:
    fail("simulation timed out after 1800 s")
(work / "scan.log").write_text(run.stdout + run.stderr)
lines = [line for line in run.stdout.splitlines() if line.startswith("scan:")]
print("\n".join(lines))
if run.returncode != 0:
    fail(f"vvp exit status {run.returncode}")
if not lines or not lines[-1].startswith("scan: PASS"):
    sys.exit(1)
