"""Copy a timing view with one clock-to-output arc made later.

Usage: shift_view_fault.py VIEW PIN PS COPY
"""
import re
import sys


def main():
    if len(sys.argv) != 5:
        print(__doc__.strip())
        return 1
    view, pin, added, copy = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    with open(view) as handle:
        lines = handle.read().split("\n")

    # Find the pin's group and its late clock-to-output arc
    # The writer puts the early times in a rising_edge group with an
    # sdf_cond, so the late arc is the one without.
    start = next((index for index, line in enumerate(lines) if line.strip() == f'pin("{pin}") {{'), None)
    if start is None:
        print(f"shift_view_fault: FAIL: {view} has no pin {pin}")
        return 1
    groups = []
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if lines[index].strip() == "timing() {":
            groups.append([index, None])
        if groups and groups[-1][1] is None and depth == 1:
            groups[-1][1] = index
        if depth == 0:
            break
    late = [(first, last) for first, last in groups
            if any("timing_type : rising_edge;" in line for line in lines[first:last])
            and not any("sdf_cond" in line for line in lines[first:last])]
    if len(late) != 1:
        print(f"shift_view_fault: FAIL: {pin} has {len(late)} late clock-to-output arcs, where one was expected")
        return 1
    first, last = late[0]

    # Raise the delays of the arc, and leave its transitions as they are
    changed = 0
    table = None
    for index in range(first, last):
        name = re.match(r"\s*(\w+)\(", lines[index])
        if name and name.group(1) != "values":
            table = name.group(1)
        if table in ("cell_rise", "cell_fall") and '"' in lines[index]:
            lines[index] = re.sub(r'"([^"]*)"', lambda quoted: '"' + ",".join(
                f"{float(value) + added:g}" for value in quoted.group(1).split(",")) + '"', lines[index])
            changed += 1
    if changed == 0:
        print(f"shift_view_fault: FAIL: the late arc of {pin} has no delay table")
        return 1
    with open(copy, "w") as handle:
        handle.write("\n".join(lines))
    print(f"shift_view_fault: raised {changed} rows of the late clock-to-output arc of {pin} "
          f"(lines {first + 1} to {last + 1}) by {added:g} ps in {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
