import json
from pathlib import Path


def read_module(name):
    """The one flattened module of a JSON netlist that nextpnr wrote, or None after printing why not."""
    path = Path(name)
    if not path.is_file():
        print(f"FAIL: {path} is missing")
        return None
    try:
        modules = json.loads(path.read_text()).get("modules", {})
    except json.JSONDecodeError as error:
        print(f"FAIL: {path} is not JSON: {error}")
        return None
    if len(modules) != 1:
        print(f"FAIL: expected one flattened module, found {len(modules)}")
        return None
    return next(iter(modules.values()))
