#!/usr/bin/env python3
"""Design file of a patched copy, with its paths from the project's root."""
import json
import sys

source, folder = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def moved(path):
    return f"{folder}/{path}"


design["files"] = [moved(p) for p in design["files"]]
design["inc"] = [moved(p) for p in design.get("inc") or []]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(p) for p in bench["files"]]
bench["inc"] = [moved(p) for p in bench.get("inc") or []]
bench["data"] = [moved(p) for p in bench.get("data") or []]
json.dump(design, sys.stdout, indent=2)
print()
