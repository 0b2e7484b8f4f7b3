#!/usr/bin/env python3
import importlib.util
import pathlib
import sys
import traceback

here = pathlib.Path(__file__).resolve().parent
failed = 0
count = 0
for path in sorted(here.glob("test_*.py")):
    spec = importlib.util.spec_from_file_location(path.stem, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    for name in sorted(dir(module)):
        if not name.startswith("test_"):
            continue
        count += 1
        try:
            getattr(module, name)()
            print(f"PASS {path.stem}.{name}")
        except Exception:
            failed += 1
            print(f"FAIL {path.stem}.{name}")
            traceback.print_exc()

print(f"{count - failed} of {count} passed")
sys.exit(1 if failed or not count else 0)
