#!/usr/bin/env python3

import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"drop_ports: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        body, count = re.subn(r"\boutput\b(\s*(?:wire\s*)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"drop_ports: {port} is no output of {top}")
    return (text[:header.start()] + f"module {top}({kept});" + body + text[body_end:])


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py IN.v OUT.v TOP PORT...")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as stream:
        text = stream.read()
    with open(target, "w") as stream:
        stream.write(drop_ports(text, top, ports))


if __name__ == "__main__":
    main()
