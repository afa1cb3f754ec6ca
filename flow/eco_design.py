#!/usr/bin/env python3
"""Writes the design description of the patched copy, its paths under the copy's folder."""

import json
import sys

source, copy, output = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)


def moved(path):
    folder = path.split("/")[0]
    return f"{copy}/{path}" if folder in ("rtl", "tb", "model") else path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])
with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
