#!/usr/bin/env python3
import re
import sys


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"unbalanced group at offset {start}")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: cut_arc.py SOURCE.lib TARGET.lib PIN")
    source, target, pin = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    found = re.search(r'pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not found:
        sys.exit(f"{source}: no pin {pin}")
    end = group_end(text, found.start())
    body = text[found.start():end]

    # the pin's timing groups, last first so that the offsets hold
    timings = [match.start() for match in re.finditer(r"timing\s*\(\s*\)\s*\{", body)]
    if not timings:
        sys.exit(f"{source}: pin {pin} has no timing group")
    for start in reversed(timings):
        body = body[:start] + body[group_end(body, start):]

    with open(target, "w") as handle:
        handle.write(text[:found.start()] + body + text[end:])
    print(f"{target}: {len(timings)} timing groups of {pin} taken out")


if __name__ == "__main__":
    main()
