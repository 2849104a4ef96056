#!/usr/bin/env python3
"""Points the design files of a patched copy at the copy's own sources."""

import argparse
import json
import os


def moved(path, root):
    return os.path.join(root, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="the patched copy, relative to the project")
    parser.add_argument("designs", nargs="+", help="design files inside the copy, relative to it")
    arguments = parser.parse_args()
    for name in arguments.designs:
        path = os.path.join(arguments.root, name)
        with open(path) as source:
            design = json.load(source)
        design["files"] = [moved(item, arguments.root) for item in design["files"]]
        bench = design["bench"]
        bench["files"] = [moved(item, arguments.root) for item in bench["files"]]
        bench["data"] = [moved(item, arguments.root) for item in bench["data"]]
        design["model"] = moved(design["model"], arguments.root)
        for item in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
            if not os.path.exists(item):
                raise SystemExit(f"{path}: {item} does not exist")
        with open(path, "w") as output:
            json.dump(design, output, indent=2)
            output.write("\n")
        print(f"{path}: sources in {arguments.root}")


if __name__ == "__main__":
    main()
