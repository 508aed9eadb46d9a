#!/usr/bin/env python3
"""Turn output ports of a netlist's top module into plain wires."""
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py IN.v OUT.v TOP PORT [PORT ...]")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    text = open(source).read()

    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports: module {top} not found in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: no port {' '.join(missing)} on {top}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Declarations of the dropped ports become wires
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        pattern = re.compile(r"\boutput\b(\s*(?:\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;")
        body, count = pattern.subn(lambda match: "wire" + match.group(1) + port + ";", body)
        if count != 1:
            sys.exit(f"drop_ports: {count} output declarations of {port}")
    text = text[:body_start] + body + text[body_end:]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
