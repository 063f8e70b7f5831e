import re
import sys


def main():
    module, ports = sys.argv[1], set(sys.argv[2:])
    text = sys.stdin.read()

    header = re.search(r"\bmodule\s+\\?" + re.escape(module) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"module {module} not found")

    # header list, one port name per entry
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"not ports of {module}: {' '.join(sorted(missing))}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    # declarations become wires of the same range
    for port in ports:
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire {match.group(2) or ''}{port};", body)
        if count != 1:
            sys.exit(f"no single output declaration of {port}")

    start = text[:header.start()] + text[header.start():header.start(1)] + kept + text[header.end(1):body_start]
    sys.stdout.write(start + body + text[body_end:])


if __name__ == "__main__":
    main()
