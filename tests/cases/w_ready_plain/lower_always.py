# Let sts_w_ready fall at the end of every J2, with or without adaptation

import sys


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: lower_always.py IN.sv OUT.sv")
    source, target = sys.argv[1:]
    text = open(source).read()

    # Lower the flag beside sts_e_ready, before the adaptation test
    end_of_j2 = "            sts_e_ready <= 1'b1;\n"
    if text.count(end_of_j2) != 1:
        raise SystemExit("lower_always.py: the end of J2 was not found once")
    text = text.replace(end_of_j2, end_of_j2 + "            sts_w_ready <= 1'b0;\n")

    # Raise it again on the first normalized beat of a block without adaptation
    idle = "        S_IDLE: begin\n"
    if text.count(idle) != 1:
        raise SystemExit("lower_always.py: the idle state was not found once")
    text = text.replace(idle, idle + "          if (norm_first) begin\n"
                                     "            sts_w_ready <= 1'b1;\n"
                                     "          end\n")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
