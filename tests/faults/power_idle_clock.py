#!/usr/bin/env python3
# Deliberate test bug: idle clock power at full load, as with clock gates left open
import json
from pathlib import Path

folder = Path("build/checks/power")
full = json.loads((folder / "workload.typ.json").read_text())
idle_path = folder / "idle.typ.json"
idle = json.loads(idle_path.read_text())

# Give the idle report the clock tree of full load
for kind in ("internal", "switching", "leakage", "total"):
    idle["Total"][kind] += full["Clock"][kind] - idle["Clock"][kind]
    idle["Clock"][kind] = full["Clock"][kind]
idle_path.write_text(json.dumps(idle, indent=2))
print(f"fault: {idle_path} now has {1e3 * idle['Clock']['total']:.3f} mW of clock power")
