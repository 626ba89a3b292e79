# Writes the design description of a patched copy of rtl/, tb/ and model/
import json
import sys

source, copy = sys.argv[1], sys.argv[2].rstrip("/")
folders = ("rtl/", "tb/", "model/")


def moved(path):
    return copy + "/" + path if path.startswith(folders) else path


with open(source) as handle:
    design = json.load(handle)
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
design["model"] = moved(design["model"])
with open(copy + "/design.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
