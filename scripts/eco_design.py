#!/usr/bin/env python3
# ==================================================================
# eco_design.py
# Design description of the patched copy, from the root
# ==================================================================
"""Writes the patched copy's top design description and file list with paths from the project's root."""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="patched copy, relative to the project's root")
    parser.add_argument("--design", required=True, help="design description to write")
    parser.add_argument("--files", required=True, help="file list to write")
    options = parser.parse_args()

    copy = pathlib.PurePosixPath(options.copy)
    source = pathlib.Path(options.copy) / "signoff" / "designs" / "rbf_top.json"
    if not source.is_file():
        sys.exit(f"eco_design: {source} is missing; the copy's designs are written first")
    design = json.loads(source.read_text())

    def rooted(name):
        path = copy / name
        if not pathlib.Path(path).exists():
            sys.exit(f"eco_design: {path} does not exist")
        return str(path)

    # The bench reads its vectors from the folder that +vectors names,
    # since sign-off runs it from the project's root.
    vectors = rooted("tb/vectors") + "/"
    design["files"] = [rooted(name) for name in design["files"]]
    design["inc"] = [rooted(name) for name in design["inc"]]
    design["model"] = rooted(design["model"])
    bench = design["bench"]
    bench["files"] = [rooted(name) for name in bench["files"]]
    bench["inc"] = [rooted(name) for name in bench["inc"]]
    bench["data"] = [rooted(name) for name in bench["data"]]
    bench["plusargs"] = [f"{plusargs} +vectors={vectors}" for plusargs in bench["plusargs"]]

    pathlib.Path(options.design).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(options.design).write_text(json.dumps(design, indent=2) + "\n")
    lines = (pathlib.Path(options.copy) / "rtl" / "files.f").read_text().splitlines()
    listed = [rooted(line.strip()) if line.strip().endswith((".sv", ".v")) else line for line in lines]
    pathlib.Path(options.files).write_text("\n".join(listed) + "\n")


if __name__ == "__main__":
    main()
