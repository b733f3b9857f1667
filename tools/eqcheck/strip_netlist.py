#!/usr/bin/env python3
# ===========================================================================
# strip_netlist.py
# Netlist copy without scan outputs and physical cells
# ===========================================================================

import re
import sys

PHYSICAL = r"(?:TAPCELL|FILLER|DECAP)\w*"


def main():
    source, target, top, *ports = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    module = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"strip_netlist: no module {top} in {source}")
    header, body = module[1], module[2]

    for port in ports:
        names = [name.strip() for name in header.split(",")]
        if port not in names:
            sys.exit(f"strip_netlist: {top} has no port {port}")
        header = ", ".join(name for name in names if name != port)
        body, count = re.subn(rf"\boutput\s+((?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"wire \1{port};", body)
        if count != 1:
            sys.exit(f"strip_netlist: {port} is not declared as one output")

    # Tap, fill and decap cells carry no function, and the libraries give them none.
    body, removed = re.subn(rf"^\s*{PHYSICAL}\s+\S+\s*\([^;]*\)\s*;\s*$", "", body, flags=re.M)

    text = text[:module.start()] + f"module {top} ({header});" + body + "endmodule" + text[module.end():]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"strip_netlist: {len(ports)} ports and {removed} physical cells taken off {top}")


if __name__ == "__main__":
    main()
