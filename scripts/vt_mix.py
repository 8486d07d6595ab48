#!/usr/bin/env python3
# Threshold voltage mix of placed cells

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files as files

SLVT_LIMIT = 25.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the placed standard cells.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare cells and their ties")
    args = parser.parse_args()

    try:
        library = files.read_lef(args.lef)
        print(f"reading {args.def_file}")
        layout = files.read_def(args.def_file, library, want_routes=False)
        if "COMPONENTS" not in layout.sections:
            raise files.ReadError(f"{args.def_file} has no COMPONENTS section")
    except files.ReadError as error:
        print(f"FAIL vt_mix: cannot read the design: {error}")
        return 1

    # count logic cells by flavour
    counts = collections.Counter()
    skipped = collections.Counter()
    unknown = []
    for name, (macro, status, *_) in layout.components.items():
        cell = library.macros.get(macro)
        if cell is None:
            unknown.append(f"{name} ({macro}, in no LEF)")
            continue
        if cell["class"].startswith("BLOCK"):
            skipped["macro"] += 1
            continue
        if cell["class"] in ("CORE SPACER", "CORE WELLTAP") or macro.startswith(("FILLER", "DECAP", "TAPCELL")):
            skipped["fill, decap and tap"] += 1
            continue
        if name.startswith(args.spare_prefix + "_"):
            skipped["spare and tie"] += 1
            continue
        if status not in ("PLACED", "FIXED", "COVER"):
            unknown.append(f"{name} (not placed)")
            continue
        match = re.search(r"_ASAP7_75t_(\w+)$", macro)
        if not match or match.group(1) not in FLAVOURS:
            unknown.append(f"{name} ({macro}, no flavour)")
            continue
        counts[FLAVOURS[match.group(1)]] += 1

    total = sum(counts.values())
    print(f"{total} placed logic cells; left out: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(skipped.items())))
    for flavour, count in counts.most_common():
        print(f"  {flavour:5} {count:7}  {100 * count / max(total, 1):5.1f}%")
    if unknown or total == 0:
        print(f"FAIL vt_mix: {len(unknown)} cells of no known flavour, first {unknown[:1]}, {total} counted")
        return 1
    share = 100 * counts["SLVT"] / total
    verdict = "PASS" if share <= SLVT_LIMIT else "FAIL"
    print(f"{verdict} vt_mix: SLVT {share:.1f}% of {total} cells on {os.path.basename(args.def_file)}, "
          f"limit {SLVT_LIMIT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
