#!/usr/bin/env python3
# File list of a bench run on the RTL

import argparse
import json
import shlex
import sys


def main():
    parser = argparse.ArgumentParser(description="Write the simulator's file list for a bench on a level's RTL.")
    parser.add_argument("design", help="the level's design description")
    parser.add_argument("--define-option", required=True, help="the simulator's option that defines a macro")
    parser.add_argument("--define", action="append", default=[], help="a further macro, as NAME=VALUE")
    parser.add_argument("--bench", action="store_true", help="add the bench files of the description")
    parser.add_argument("files", nargs="*", help="files that follow the description's")
    args = parser.parse_intermixed_args()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        defines = {name: str(value) for name, value in design["bench"]["defines"].items()}
        sources = list(design["files"]) + (list(design["bench"]["files"]) if args.bench else [])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"bench files: cannot read {args.design}: {error}", file=sys.stderr)
        return 1

    # Add the further macros after the description's
    for item in args.define:
        name, equals, value = item.partition("=")
        if not name or not equals:
            print(f"bench files: define '{item}' is not NAME=VALUE", file=sys.stderr)
            return 1
        defines[name] = value

    # Quote each definition, so that a string keeps its quotes
    for name, value in defines.items():
        print(shlex.quote(f"{args.define_option}{name}={value}"))
    for path in sources + args.files:
        print(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
