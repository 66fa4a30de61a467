#!/usr/bin/env python3
"""Write a level's design description for the second revision, with its sources in the patched copy."""
import json
import sys

level, source, target = sys.argv[1:4]
with open(f"designs/{level}.json") as handle:
    design = json.load(handle)


def patched(path):
    if path.split("/")[0] in ("rtl", "tb", "model"):
        return f"{source}/{path}"
    return path


design["files"] = [patched(path) for path in design["files"]]
design["model"] = patched(design["model"])
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
for macro in design["macros"]:
    macro["model"] = patched(macro["model"])

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
