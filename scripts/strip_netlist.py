#!/usr/bin/env python3
# Netlist copy without some output ports and without physical cells

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist, turning output ports into wires and "
                                                 "dropping instances that connect nothing.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL strip_netlist: {error}")
        return 1
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(args.top), text, flags=re.S)
    if not match:
        print(f"FAIL strip_netlist: no module {args.top} in {args.netlist}")
        return 1
    end = text.index("endmodule", match.end())
    header, body = text[:match.end()], text[match.end():end]

    # take the ports off the header and declare them as wires
    for port in args.remove_port:
        ports = [name.strip() for name in match.group(1).split(",")]
        if port not in ports:
            print(f"FAIL strip_netlist: {args.top} has no port {port}")
            return 1
        kept = ", ".join(name for name in ports if name != port)
        header = header.replace(match.group(0), f"module {args.top} ({kept});")
        match = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(args.top), header, flags=re.S)
        body, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), r"wire\1%s;" % port, body)
        if count != 1:
            print(f"FAIL strip_netlist: no output declaration of {port}")
            return 1

    # drop taps, fill and other cells without pins
    body, dropped = re.subn(r"^\s*\w+\s+\\?\S+\s*\(\s*\)\s*;\s*$\n?", "", body, flags=re.M)
    with open(args.copy, "w") as handle:
        handle.write(header + body + text[end:])
    print(f"strip netlist: removed {' '.join(args.remove_port) or 'no port'}, dropped {dropped} cells without pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
