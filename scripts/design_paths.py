import json
import sys

# Sign-off reads the files of a design description from the project's root, so the copy's
# description names the copy's files.
path, folder = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(path))


def moved(name):
    return f"{folder}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
for key in ("spec", "model"):
    design[key] = moved(design[key])
with open(path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
