#!/usr/bin/env python3
# Copies the RTL and bench that design.json names into an ECO's folder, with a design.json that points at the copies.
import argparse
import json
import os
import shutil
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the repository's design.json")
    parser.add_argument("--out", required=True, help="folder of the copies, named from the repository's root")
    parser.add_argument("--json", required=True, help="design.json to write")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def copy(path):
        if os.path.isabs(path) or path.startswith(".."):
            sys.exit(f"eco_source: error: {path} lies outside the repository")
        target = os.path.join(args.out, path)
        if os.path.isdir(path):
            shutil.copytree(path, target, dirs_exist_ok=True)
        elif os.path.isfile(path):
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(path, target)
        else:
            sys.exit(f"eco_source: error: {path} named in {args.design} does not exist")
        return target

    # RTL AND BENCH
    design["files"] = [copy(path) for path in design["files"]]
    design["inc"] = [copy(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [copy(path) for path in bench["files"]]
    bench["inc"] = [copy(path) for path in bench["inc"]]

    with open(args.json, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_source: {len(design['files'])} RTL and {len(bench['files'])} bench files copied to {args.out}")


if __name__ == "__main__":
    main()
