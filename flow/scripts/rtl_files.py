"""Print the RTL files that synthesis reads, from a design JSON file."""
import json
import pathlib
import sys

# Wrappers that the flow replaces with its own kit-cell views in flow/cells
REPLACED = {"clock_gate", "clock_mux", "reset_sync"}

design = json.loads(pathlib.Path(sys.argv[1]).read_text())
for name in design["files"]:
    path = pathlib.PurePosixPath(name)
    if "models" in path.parts or path.stem in REPLACED:
        continue
    print(name)
