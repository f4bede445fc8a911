# Move one port of a DEF to the opposite edge

import re
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: move_pin.py IN.def OUT.def PORT")
    source, target, port = sys.argv[1:]
    text = open(source).read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise SystemExit(f"move_pin: no DIEAREA in {source}")
    top = int(die.group(4))
    pattern = re.compile(rf"(- {re.escape(port)} \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)", re.S)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"move_pin: no placed port {port} in {source}")
    y = int(match.group(3))
    moved = top - y
    orient = {"N": "S", "S": "N", "FS": "FN", "FN": "FS"}.get(match.group(5), match.group(5))
    text = text[:match.start()] + f"{match.group(1)}{match.group(2)} {moved}{match.group(4)}{orient}" + text[match.end():]
    open(target, "w").write(text)
    print(f"move_pin: {port} moved from y {y} to y {moved} in {target}")


if __name__ == "__main__":
    main()
