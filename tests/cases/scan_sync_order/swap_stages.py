# Put a synchronizer's second stage in front of its first stage in a chain

import re
import sys


def net_chunks(text, start, end):
    """Spans of the nets between two offsets, one a net."""
    heads = [match.start() for match in re.finditer(r"^\s*- ", text[start:end], re.M)]
    bounds = [start + head for head in heads] + [end]
    return list(zip(bounds[:-1], bounds[1:]))


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: swap_stages.py IN.def OUT.def")
    source, target = sys.argv[1:]
    text = open(source).read()
    nets_start = text.index("\nNETS ")
    nets_end = text.index("\nEND NETS", nets_start)
    chunks = net_chunks(text, nets_start, nets_end)

    def holding(token):
        found = [span for span in chunks if token in text[span[0]:span[1]]]
        return found[0] if len(found) == 1 else None

    # Find a first stage that its own second stage follows in a chain
    for match in re.finditer(r"\( (\S+\.meta\$\S*) Q \)", text[nets_start:nets_end]):
        first = match.group(1)
        second = first.split(".meta$")[0] + ".q$" + first.split(".meta$")[1]
        first_net = holding(f"( {first} Q )")
        second_net = holding(f"( {second} Q )")
        before_net = holding(f"( {first} SCD )")
        if None in (first_net, second_net, before_net) or f"( {second} SCD )" not in text[slice(*first_net)]:
            continue
        after = re.search(r"\( (\S+) SCD \)", text[slice(*second_net)])
        if after:
            break
    else:
        raise SystemExit(f"swap_stages: no first stage followed by its second stage in {source}")
    after_token = after.group(0)

    # Rewire the chain from before -> first -> second -> after to
    # before -> second -> first -> after
    edits = {
        before_net: (f"( {first} SCD )", f"( {second} SCD )"),
        first_net: (f"( {second} SCD )", after_token),
        second_net: (after_token, f"( {first} SCD )"),
    }
    pieces = []
    last = 0
    for span in sorted(edits):
        old, new = edits[span]
        chunk = text[slice(*span)]
        if chunk.count(old) != 1:
            raise SystemExit(f"swap_stages: {old} is not once in its net")
        pieces += [text[last:span[0]], chunk.replace(old, new)]
        last = span[1]
    pieces.append(text[last:])
    open(target, "w").write("".join(pieces))
    print(f"swap_stages: {second} now precedes {first}, which drives {after.group(1)} in {target}")


if __name__ == "__main__":
    main()
