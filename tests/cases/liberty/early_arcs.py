#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# early_arcs.py: models with broken early arcs for check_liberty.tcl
# ----------------------------------------------------------------------------
# Usage: python3 tests/cases/liberty/early_arcs.py BASE.lib OUT_DIR
# Each case is the base model with its early clock-to-output groups changed,
# written to OUT_DIR/CASE.lib, so that no generated model enters the
# repository.

import os
import re
import sys

# Later than the flat block's earliest path by more than the 20 ps limit
LATE_OFFSET = 0.030

GROUP = re.compile(r"^( +)timing\(\) \{\n.*?^\1\}\n", re.S | re.M)
EARLY = re.compile(r'^ *sdf_cond : "early";\n', re.M)
CELL_VALUES = re.compile(r'(cell_(?:rise|fall)\(\w+\) \{\n *index_1\("[^"]*"\);\n *values\(")([^"]*)("\);)')


def later(group):
    def shift(match):
        numbers = ",".join(f"{float(value) + LATE_OFFSET:.5f}" for value in match.group(2).split(","))
        return match.group(1) + numbers + match.group(3)
    shifted, count = CELL_VALUES.subn(shift, group)
    if count != 2:
        sys.exit(f"early_arcs: {count} cell tables in an early group, not 2")
    return shifted


CASES = {
    "early_late":    later,
    "early_missing": lambda group: "",
    "early_merged":  lambda group: EARLY.sub("", group),
}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: early_arcs.py BASE.lib OUT_DIR")
    base, out_dir = sys.argv[1:]
    with open(base) as stream:
        text = stream.read()
    os.makedirs(out_dir, exist_ok=True)
    for name, change in CASES.items():
        changed = 0

        def edit(match):
            nonlocal changed
            if not EARLY.search(match.group(0)):
                return match.group(0)
            changed += 1
            return change(match.group(0))

        result = GROUP.sub(edit, text)
        if changed == 0:
            sys.exit(f"early_arcs: no early group in {base}")
        with open(os.path.join(out_dir, f"{name}.lib"), "w") as stream:
            stream.write(result)
        print(f"early_arcs: {name}.lib, {changed} early groups changed")


if __name__ == "__main__":
    main()
