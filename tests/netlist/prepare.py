#!/usr/bin/env python3
# ============================================================================
# prepare.py  Simulation copy of the synthesized netlist
# ============================================================================
import re
import sys

BLOCK = re.compile(r"^  DP16KD #\(\n(.*?)^  \) (\S+) +\(", re.M | re.S)
PARAMETER = re.compile(r"^    \.(\w+)\((.*)\),?$", re.M)


def main():
    if len(sys.argv) != 3:
        print("usage: prepare.py NETLIST OUTPUT", file=sys.stderr)
        return 2
    with open(sys.argv[1]) as handle:
        text = handle.read()

    counts = {"DP16KD": 0, "DP16KD_R18": 0}
    problems = []
    pieces = []
    last = 0
    for match in BLOCK.finditer(text):
        parameters = dict(PARAMETER.findall(match.group(1)))
        widths = (parameters.get("DATA_WIDTH_A", "").split("d")[-1],
                  parameters.get("DATA_WIDTH_B", "").split("d")[-1])

        # Yosys adds clock selects that sim/DP16KD.v lacks, and Verilator
        # stops on an unknown parameter. Only the plain clock is accepted.
        for name, plain in (("CLKAMUX", '"CLKA"'), ("CLKBMUX", '"CLKB"')):
            if parameters.get(name, plain) != plain:
                problems.append("%s has %s %s" % (match.group(2), name, parameters[name]))
        body = re.sub(r"^    \.CLK[AB]MUX\(.*\),\n", "", match.group(1), flags=re.M)

        # sim/DP16KD.v models the 36-bit pseudo dual port only
        if widths == ("36", "36"):
            cell = "DP16KD"
        elif widths in (("36", "18"), ("18", "18")):
            cell = "DP16KD_R18"
            # Its model starts from zero and takes no initial contents
            for name, value in parameters.items():
                if name.startswith("INITVAL_") and set(value.split("h")[-1]) != {"0"}:
                    problems.append("%s has %s set" % (match.group(2), name))
            body = re.sub(r"^    \.INITVAL_\w+\(.*\),\n", "", body, flags=re.M)
        else:
            problems.append("%s has widths %s and %s" % (match.group(2), widths[0], widths[1]))
            cell = "DP16KD"
        counts[cell] += 1
        pieces.append(text[last:match.start()])
        pieces.append(text[match.start():match.start(1)].replace("DP16KD", cell, 1))
        pieces.append(body)
        pieces.append(text[match.end(1):match.end()])
        last = match.end()
    pieces.append(text[last:])

    instances = len(re.findall(r"^  DP16KD ", text, re.M))
    if instances != sum(counts.values()):
        problems.append("%d DP16KD instances, %d read" % (instances, sum(counts.values())))
    for problem in problems:
        print("prepare.py: %s" % problem, file=sys.stderr)
    if problems:
        return 1
    with open(sys.argv[2], "w") as handle:
        handle.write("".join(pieces))
    print("prepare.py: %d DP16KD, %d DP16KD_R18" % (counts["DP16KD"], counts["DP16KD_R18"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
