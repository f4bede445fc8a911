# Add a row above a DEF's core so that its utilization falls

import re
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: grow_core.py IN.def OUT.def FACTOR")
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    text = open(source).read()
    rows = re.findall(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0 ;$", text, re.M)
    if not rows:
        raise SystemExit(f"grow_core: no rows in {source}")

    # Find the core as the rows' bounding box
    height = min(int(b[3]) for a, b in zip(rows, rows[1:]) if int(b[3]) > int(a[3])) - min(int(row[3]) for row in rows)
    bottom = min(int(row[3]) for row in rows)
    top = max(int(row[3]) for row in rows) + height
    widest = max(rows, key=lambda row: int(row[5]) * int(row[6]))

    # Place one more row where the grown core must end
    grown = bottom + round((top - bottom) * factor)
    extra = f"ROW ROW_GROWN {widest[1]} {widest[2]} {grown - height} N DO {widest[5]} BY 1 STEP {widest[6]} 0 ;"
    last = text.rfind("\nROW ")
    end = text.index("\n", last + 1)
    text = text[:end + 1] + extra + "\n" + text[end + 1:]
    open(target, "w").write(text)
    print(f"grow_core: core top moved from {top} to {grown} in {target}")


if __name__ == "__main__":
    main()
