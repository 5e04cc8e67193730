#!/usr/bin/env python3
"""Design description of a patched copy of the sources, with its paths from the project's root."""
import json
import sys
from pathlib import Path


def main():
    source = Path(sys.argv[1])
    design = json.loads((source / "design.json").read_text())

    def moved(path):
        copied = source / path
        if not copied.exists():
            sys.exit(f"eco_design: {copied} is missing from the patched copy")
        return str(copied)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    design["model"] = moved(design["model"])
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
