#!/usr/bin/env python3
# Bad layouts for the layout target checks
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
OUT = os.path.join(ROOT, "build", "checks", "bad")


def layout_def(level, layout):
    for stage in ("final", "place"):
        path = os.path.join(ROOT, "build", level, layout, "%s.def" % stage)
        if os.path.exists(path):
            return path
    raise SystemExit("no DEF of %s" % layout)


def main():
    os.makedirs(OUT, exist_ok=True)

    # Every RVT and LVT cell of the crossbar turned into its SLVT twin
    with open(layout_def("ldpc_xbar", "ldpc_xbar")) as handle:
        text = handle.read()
    text = re.sub(r"_ASAP7_75t_[RL]\b", "_ASAP7_75t_SL", text)
    with open(os.path.join(OUT, "ldpc_xbar_all_slvt.def"), "w") as handle:
        handle.write(text)
    print("bad input: crossbar with every cell in SLVT")

    # The wide slice in a die 4.4 um lower, which takes its utilization about 3.5 points
    # over the target: within the old tolerance of 6 points, outside the 2 of today
    with open(layout_def("ldpc_slice", "ldpc_slice_ns")) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    lower = "DIEAREA ( %s %s ) ( %s %d )" % (die.group(1), die.group(2), die.group(3),
                                            int(die.group(4)) - round(4.4 * units))
    text = text[:die.start()] + lower + text[die.end():]
    with open(os.path.join(OUT, "ldpc_slice_ns_small_die.def"), "w") as handle:
        handle.write(text)
    print("bad input: wide slice in a die 4.4 um lower")

    # The east slice of the top moved 4 um further east
    with open(layout_def("ldpc_dec", "ldpc_dec")) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(r"(- g_slice\\\[1\\\]\.g_we\.u_slice ldpc_slice_we \+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))")
    text, count = pattern.subn(lambda match: "%s%d%s" % (match.group(1), int(match.group(2)) + 4 * units,
                                                         match.group(3)), text)
    if count != 1:
        raise SystemExit("the east slice was not found in the top's DEF")
    with open(os.path.join(OUT, "ldpc_dec_wide_channel.def"), "w") as handle:
        handle.write(text)
    print("bad input: top with the east slice 4 um further east")
    return 0


if __name__ == "__main__":
    sys.exit(main())
