#!/usr/bin/env python3
# ----------------------------------------------------------------------
# move_pin.py: DEF copy with one pin moved north
# ----------------------------------------------------------------------

import re
import sys


def main():
    source, pin, target = sys.argv[1:4]
    text = open(source).read()
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    north = max(int(y) for y in re.findall(r"(?:FIXED|PLACED) \( \d+ (\d+) \)", pins))
    start = text.index(f"- {pin} ")
    end = text.index(";", start)
    block = text[start:end]
    moved = re.sub(r"(FIXED|PLACED) \( (\d+) (\d+) \) \w+",
                   lambda m: f"{m.group(1)} ( {m.group(2)} {north} ) N", block)
    if moved == block:
        sys.exit(f"move_pin: no placement for {pin} in {source}")
    open(target, "w").write(text[:start] + moved + text[end:])


if __name__ == "__main__":
    main()
