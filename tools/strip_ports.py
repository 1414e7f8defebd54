#!/usr/bin/env python3
"""Copy a flat gate netlist with the named output ports turned into wires."""
import re
import sys


def strip(text, ports):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, flags=re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = ",\n    ".join(name for name in names if name and name not in ports)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        pattern = r"^(\s*)output(\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)"
        text, count = re.subn(pattern, r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"strip_ports: no output {port}")
    return text


def main(source, target, ports):
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, ports))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
