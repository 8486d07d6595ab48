#!/usr/bin/env python3
# Cell models of the kit under each Vt flavour's names

import argparse
import glob
import os
import re
import sys

KIT_FLAVOUR = "R"


def write_models(kit_dir, flavours, out_dir):
    """Copy the kit's models, which name the RVT cells only, once for each flavour."""
    sources = sorted(glob.glob(os.path.join(kit_dir, f"asap7sc7p5t_*_{KIT_FLAVOUR}VT_*.v")))
    sources.append(os.path.join(kit_dir, "empty.v"))
    if len(sources) < 2 or not all(os.path.isfile(path) for path in sources):
        raise OSError(f"no cell models in {kit_dir}")
    os.makedirs(out_dir, exist_ok=True)
    written = []
    for flavour in sorted(flavours):
        for source in sources:
            with open(source, errors="replace") as handle:
                text = handle.read()
            text = re.sub(rf"_ASAP7_75t_{KIT_FLAVOUR}\b", f"_ASAP7_75t_{flavour}", text)
            target = os.path.join(os.path.abspath(out_dir), f"{flavour}_{os.path.basename(source)}")
            with open(target, "w") as handle:
                handle.write(text)
            written.append(target)
    return written


def main():
    parser = argparse.ArgumentParser(description="Write the kit's cell models for some Vt flavours.")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--flavour", action="append", required=True, help="cell name suffix, such as L or SL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        for path in write_models(args.cells, args.flavour, args.out):
            print(path)
    except OSError as error:
        print(f"kit models: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
