#!/usr/bin/env python3
"""Write design_135.json, the design file of the 135 MHz speed grade, from design.json.

It is design.json with every clock's period and target at 7.407 ns, so that sign-off runs the
bench at that period. With --check it compares the committed file with what it would write, and
fails on any difference.
"""
import json
import sys

PERIOD_NS = 7.407


def grade_design(source):
    design = json.load(open(source))
    for clock in design["clocks"]:
        clock["period_ns"] = PERIOD_NS
        clock["target_ns"] = PERIOD_NS
    return json.dumps(design, indent=2) + "\n"


def main():
    check = "--check" in sys.argv[1:]
    text = grade_design("design.json")
    if check:
        try:
            committed = open("design_135.json").read()
        except OSError as error:
            print(f"GRADE DESIGN FAIL: {error}")
            return 1
        if committed != text:
            print("GRADE DESIGN FAIL: design_135.json differs from design.json at 7.407 ns; "
                  "run scripts/grade_design.py")
            return 1
        print("design_135.json is design.json with every clock at 7.407 ns")
        return 0
    open("design_135.json", "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
