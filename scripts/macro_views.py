#!/usr/bin/env python3
"""Copy a macro's Liberty view without the internal power of its clock pins.

The kit's views carry placeholder clock-pin energies. The macros' power is
given to sign-off per instance instead, so these would count it twice.
"""
import re
import sys


def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def strip_clock_power(text):
    out = []
    position = 0
    removed = 0
    for match in re.finditer(r"\bpin\s*\(\s*\w+\s*\)\s*\{", text):
        if match.start() < position:
            continue
        end = group_end(text, match.end() - 1)
        body = text[match.start():end]
        if re.search(r"\bclock\s*:\s*true\s*;", body):
            while True:
                power = re.search(r"\binternal_power\s*\(\s*\)\s*\{", body)
                if not power:
                    break
                stop = group_end(body, power.end() - 1)
                body = body[:power.start()] + body[stop:]
                removed += 1
        out.append(text[position:match.start()])
        out.append(body)
        position = end
    out.append(text[position:])
    return "".join(out), removed


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    text, removed = strip_clock_power(text)
    if removed == 0:
        sys.exit(f"{source}: no clock-pin internal power found")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"{target}: {removed} clock-pin internal power groups removed")


if __name__ == "__main__":
    main()
