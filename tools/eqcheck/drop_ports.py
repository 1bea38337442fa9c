#!/usr/bin/env python3
# ==============================================================================
# drop_ports.py : turn output ports of a netlist into wires
# ==============================================================================
import re
import sys


def main():
    source, target, top, *ports = sys.argv[1:]
    text = open(source).read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"drop_ports: module {top} not found in {source}")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]
    header_end = body.index(";") + 1
    header, rest = body[:header_end], body[header_end:]

    for port in ports:
        pattern = r"(,\s*)?\b" + re.escape(port) + r"\b(\s*,)?"
        found = re.search(pattern, header)
        if not found:
            sys.exit(f"drop_ports: port {port} not in the header of {top}")
        keep = "," if found.group(1) and found.group(2) else ""
        header = header[:found.start()] + keep + header[found.end():]
        declaration = re.compile(r"\boutput\b(\s*(?:wire\s*)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        rest, count = declaration.subn(lambda m: "wire" + m.group(1) + port + ";", rest)
        if count != 1:
            sys.exit(f"drop_ports: no single output declaration of {port}")

    open(target, "w").write(text[:start.start()] + header + rest + text[end:])


if __name__ == "__main__":
    main()
