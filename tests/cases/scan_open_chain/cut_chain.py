# Open a scan chain of a DEF at the scan input of one flop

import re
import sys


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: cut_chain.py IN.def OUT.def")
    source, target = sys.argv[1:]
    text = open(source).read()
    nets = text.index("\nNETS ")
    match = re.compile(r" \( (\S+) SCD \)").search(text, nets)
    if not match:
        raise SystemExit(f"cut_chain: no scan input in the nets of {source}")
    text = text[:match.start()] + text[match.end():]
    open(target, "w").write(text)
    print(f"cut_chain: scan input of {match.group(1)} taken off its net in {target}")


if __name__ == "__main__":
    main()
