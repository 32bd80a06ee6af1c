#!/usr/bin/env python3
# Port removal from a flat netlist

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_port.py NETLIST COPY PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as file:
        text = file.read()

    # Drop the ports from the header of the one module
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None or len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        sys.exit(f"remove_port: {source} is not a netlist of one module")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"remove_port: {source} has no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Turn their declarations into wires
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, flags=re.M)
        if count != 1:
            sys.exit(f"remove_port: {port} is not declared once as an output")

    with open(target, "w") as file:
        file.write(text)
    print(f"remove_port: wrote {target} without {', '.join(ports)}")


if __name__ == "__main__":
    main()
