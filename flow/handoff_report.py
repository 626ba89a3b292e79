"""Hold report and manifest: handoff_report.py hold HANDOFF_DIR REPORT, or manifest HANDOFF_DIR RUN_NAME MANIFEST RELEASE"""

import datetime
import hashlib
import os
import subprocess
import sys

MODES = ("func", "shift")

DESCRIPTIONS = [
    ("loess_h2s.gds", "GDS of the block (copy of the final layout)"),
    ("loess_h2s.lef", "Abstract: pins on M4 and M5 by side, M9 supply pins, obstruction over M1 to M8"),
    ("loess_h2s.v", "Netlist without taps, fill and decap"),
    ("loess_h2s_%s.spef", "Parasitics extracted at the %s corner"),
    ("loess_h2s_%s_%s.lib", "Timing model, mode %s, %s corner, late (setup) arcs"),
    ("loess_h2s_%s_%s_early.lib", "Timing model, mode %s, %s corner, early (hold) arcs"),
    ("loess_h2s_%s.sdc", "Stand-alone constraints of mode %s, written by the timer, reasons kept"),
    ("loess_h2s_hold.txt", "Hold slack by mode, corner and clock pair; hold buffers by domain pair, macro and chain"),
]


def hold(handoff, report_path):
    lines = ["Hold slack of loess_h2s by mode, corner and clock pair (ps), read with the hand-off SDC of the mode",
             "and the hand-off parasitics, one corner per session", ""]
    for mode in MODES:
        rows = []
        for corner in ("slow", "typical", "fast"):
            path = os.path.join(handoff, "checks", "loess_h2s_%s_%s_timing.txt" % (mode, corner))
            if not os.path.isfile(path):
                sys.exit("FAIL %s not found" % path)
            with open(path) as table:
                found = [line.split(None, 5) for line in table.read().splitlines()[1:]]
            found = [row for row in found if row[1] == "hold"]
            if not found:
                sys.exit("FAIL %s has no hold rows" % path)
            rows += found
        lines.append("Mode %s" % mode)
        lines.append("%-8s %-9s %-9s %9s  %s" % ("corner", "launch", "capture", "slack", "worst path"))
        for corner, _, launch, capture, slack, path_text in rows:
            lines.append("%-8s %-9s %-9s %9s  %s" % (corner, launch, capture, slack, path_text))
        lines.append("")
    buffers_path = os.path.join(handoff, "checks", "hold_buffers.txt")
    if not os.path.isfile(buffers_path):
        sys.exit("FAIL %s not found" % buffers_path)
    with open(buffers_path) as buffers:
        lines.append("Hold buffers (placement parasitics, fast corner, flow constraints)")
        lines.append(buffers.read().rstrip())
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")


def describe(name):
    corners = ("slow", "typical", "fast")
    for pattern, text in DESCRIPTIONS:
        if "%s" not in pattern:
            if name == pattern:
                return text
            continue
        for mode in MODES:
            for corner in corners:
                for values in ((mode, corner), (corner,), (mode,)):
                    try:
                        if name == pattern % values:
                            return text % values
                    except TypeError:
                        continue
    return None


def manifest(handoff, run_name, manifest_path, release):
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                             text=True, check=True).stdout.split("\n")
    changed = [line[3:] for line in changed if line.strip()]
    rows = []
    for name in sorted(os.listdir(handoff)):
        path = os.path.join(handoff, name)
        if not os.path.isfile(path) or name == os.path.basename(manifest_path):
            continue
        text = describe(name)
        if text is None:
            sys.exit("FAIL no description for %s" % path)
        digest = hashlib.sha256()
        with open(path, "rb") as content:
            for chunk in iter(lambda: content.read(1 << 20), b""):
                digest.update(chunk)
        rows.append((name, os.path.getsize(path), digest.hexdigest()[:16], text))
    lines = ["loess_h2s hand-off views", "",
             "Release: %s" % release,
             "Run: %s" % run_name,
             "Commit: %s%s" % (commit, " with local changes to " + ", ".join(changed) if changed else ""),
             "Written: %s UTC" % datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M"),
             "Timing models: read the late library with -max and the early one with -min. Their arcs carry",
             "the block's own 5% OCV derate, so the model instance takes no further derate in the parent. They",
             "assume the SDC's driving cell at every input and its load at every output. Each model is",
             "compared with the block in checks/*_model_check.txt.",
             "",
             "%-32s %11s  %-16s  %s" % ("file", "bytes", "sha256 (start)", "content")]
    for name, size, digest, text in rows:
        lines.append("%-32s %11d  %-16s  %s" % (name, size, digest, text))
    lines.append("%-32s %11s  %-16s  %s" % ("checks/", "", "", "Read-back reports and intermediate files"))
    with open(manifest_path, "w") as target:
        target.write("\n".join(lines) + "\n")


def main():
    if sys.argv[1] == "hold":
        hold(sys.argv[2], sys.argv[3])
    elif sys.argv[1] == "manifest":
        manifest(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5])
    else:
        sys.exit("unknown step %s" % sys.argv[1])


if __name__ == "__main__":
    main()
