#!/usr/bin/env python3
"""Turn output ports of a netlist's top module into plain wires.

Usage: remove_outputs.py TOP PORT... < netlist.v > copy.v
"""
import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__.strip())
    top, ports = sys.argv[1], set(sys.argv[2:])
    text = sys.stdin.read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_outputs: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"remove_outputs: {top} has no port {' '.join(sorted(missing))}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        body, found = re.subn(r"(^|;)(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1\2wire\3" + port + ";", body, flags=re.M)
        if found != 1:
            sys.exit(f"remove_outputs: no single output declaration of {port}")
    sys.stdout.write(text[:header.start()] + f"module {top} ({kept});" + body + text[body_end:])


if __name__ == "__main__":
    main()
