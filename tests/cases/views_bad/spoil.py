# Bad copies of hand-off views

import re
import sys


def move_pin(source, target, pin, step):
    """Shift every shape of one LEF pin along x."""
    text = open(source).read()
    block = re.search(rf"\n  PIN {re.escape(pin)}\n.*?\n  END {re.escape(pin)}\n", text, re.S)
    if not block:
        raise SystemExit(f"spoil: no pin {pin} in {source}")

    def shifted(match):
        llx, lly, urx, ury = (float(value) for value in match.group(1, 2, 3, 4))
        return f"RECT  {llx + step:g} {lly:g} {urx + step:g} {ury:g} ;"

    moved = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", shifted, block.group(0))
    open(target, "w").write(text[:block.start()] + moved + text[block.end():])


def nudge(source, target, pin, kind, step):
    """Add a step to every value of one pin's first timing group of a kind."""
    text = open(source).read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"spoil: no pin {pin} in {source}")
    group = text.find(f"timing_type : {kind};", start)
    end = text.find("timing()", group)
    if group < 0:
        raise SystemExit(f"spoil: pin {pin} has no {kind} group")
    end = end if end > 0 else len(text)

    def stepped(match):
        return ",".join(f"{float(value) + step:.5f}" for value in match.group(1).split(","))

    body = re.sub(r'(?<=")([-0-9.,]+)(?=")', stepped, text[group:end])
    open(target, "w").write(text[:group] + body + text[end:])


def closing(text, start):
    """Index just past the brace that closes the group opening at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("spoil: unbalanced braces")


def untime(source, target, pin):
    """Leave out every setup and hold group of one pin."""
    text = open(source).read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"spoil: no pin {pin} in {source}")
    end = closing(text, start)
    body = text[start:end]
    kept = []
    dropped = 0
    at = 0
    for match in re.finditer(r"timing\s*\(\s*\)", body):
        if match.start() < at:
            continue
        group_end = closing(body, match.start())
        group = body[match.start():group_end]
        kept.append(body[at:match.start()])
        if re.search(r"timing_type\s*:\s*\"?(setup|hold)_", group):
            dropped += 1
        else:
            kept.append(group)
        at = group_end
    kept.append(body[at:])
    if not dropped:
        raise SystemExit(f"spoil: pin {pin} has no setup or hold group")
    open(target, "w").write(text[:start] + "".join(kept) + text[end:])


def drop(source, target, command):
    """Leave out every use of one SDC command, with its continued lines."""
    kept = []
    dropping = False
    dropped = 0
    for line in open(source).read().split("\n"):
        if line.startswith(command + " ") or line.startswith(command + "\\"):
            dropping = True
            dropped += 1
        if not dropping:
            kept.append(line)
        elif not line.endswith("\\"):
            dropping = False
    if not dropped:
        raise SystemExit(f"spoil: {source} has no {command}")
    open(target, "w").write("\n".join(kept))


def cut(source, target):
    """Keep the first half of a file."""
    data = open(source, "rb").read()
    open(target, "wb").write(data[:len(data) // 2])


def main():
    command, *words = sys.argv[1:]
    if command == "move-pin" and len(words) == 4:
        move_pin(words[0], words[1], words[2], float(words[3]))
    elif command == "nudge" and len(words) == 5:
        nudge(words[0], words[1], words[2], words[3], float(words[4]))
    elif command == "untime" and len(words) == 3:
        untime(*words)
    elif command == "drop" and len(words) == 3:
        drop(*words)
    elif command == "cut" and len(words) == 2:
        cut(*words)
    else:
        raise SystemExit("usage: spoil.py move-pin LEF OUT PIN STEP | nudge LIB OUT PIN TYPE STEP | untime LIB OUT PIN | drop SDC OUT COMMAND | cut IN OUT")


if __name__ == "__main__":
    main()
