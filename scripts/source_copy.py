#!/usr/bin/env python3
"""Point a copy of the sources at its own files in its design description"""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="folder of the copy, relative to the project's root")
    arguments = parser.parse_args()
    copy = Path(arguments.copy)
    path = copy / "design.json"
    design = json.loads(path.read_text())

    # Prefix every source, bench file, document and constraint; bench data stays where the bench reads it
    def moved(name):
        target = copy / name
        if not target.exists():
            sys.exit(f"source_copy: {target} is missing from the copy")
        return str(target)

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    design["flow"]["sdc"] = [moved(name) for name in design["flow"]["sdc"]]
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"source_copy: {path} names {len(design['files'])} sources under {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
