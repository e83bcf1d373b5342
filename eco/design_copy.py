"""Points the design files of a patched source copy at the copy's own RTL, bench, model and vectors."""
import json
import pathlib
import sys

folder = pathlib.Path(sys.argv[1])
root = sys.argv[2].rstrip("/")
prefixes = ("rtl/", "tb/", "model/", "tests/cases")


def moved(path):
    return f"{root}/{path}" if path.startswith(prefixes) else path


for design_file in sorted(folder.glob("*.json")):
    design = json.loads(design_file.read_text())
    design["files"] = [moved(p) for p in design["files"]]
    design["model"] = moved(design["model"])
    bench = design.get("bench", {})
    for key in ("files", "data"):
        if key in bench:
            bench[key] = [moved(p) for p in bench[key]]
    design_file.write_text(json.dumps(design, indent=2) + "\n")
