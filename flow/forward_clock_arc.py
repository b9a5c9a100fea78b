"""Rewrite the forwarded clock's arcs in a partition's timing model.

write_timing_model gives the path from core_clk to tx_clk as two clocked
arcs, one per edge, and OpenSTA passes no generated clock's source latency
through a clocked arc. The path is an inverting clock path, so we give it
as one combinational negative-unate arc: the output rises on the falling
edge's arc and falls on the rising edge's arc.
"""

import re
import sys


def find_group(lines, start, header):
    """Index range of the group whose first line matches header, from start."""
    for i in range(start, len(lines)):
        if re.match(header, lines[i].strip()):
            depth = 0
            for j in range(i, len(lines)):
                depth += lines[j].count("{") - lines[j].count("}")
                if depth == 0:
                    return i, j
            break
    raise SystemExit(f"no group {header!r} after line {start + 1}")


def subgroup(lines, name):
    start, end = find_group(lines, 0, re.escape(name) + r"\(")
    return lines[start:end + 1]


def main(path, pin, clock):
    with open(path) as handle:
        lines = handle.read().split("\n")

    pin_start, pin_end = find_group(lines, 0, rf'pin\("?{re.escape(pin)}"?\)')
    arcs = {}
    i = pin_start + 1
    while i < pin_end:
        if lines[i].strip() == "timing() {":
            start, end = find_group(lines, i, r"timing\(\)")
            body = lines[start:end + 1]
            text = "\n".join(body)
            related = re.search(r'related_pin : "([^"]+)"', text)
            kind = re.search(r"timing_type : (\w+);", text)
            if not related or not kind:
                raise SystemExit(f"{path}: timing group at line {start + 1} has no related_pin or timing_type")
            arcs.setdefault((related.group(1), kind.group(1)), []).append((start, end, body))
            i = end + 1
        else:
            i += 1

    rising = arcs.get((clock, "rising_edge"), [])
    falling = arcs.get((clock, "falling_edge"), [])
    if len(rising) != 1 or len(falling) != 1:
        raise SystemExit(f"{path}: pin {pin} has {len(rising)} rising_edge and {len(falling)} falling_edge "
                         f"arcs from {clock}, expected one of each")
    if len(arcs) != 2:
        raise SystemExit(f"{path}: pin {pin} has other arcs {sorted(arcs)}; left unchanged")

    indent = re.match(r"\s*", rising[0][2][0]).group(0)
    inner = indent + "  "
    rise_body = falling[0][2]
    fall_body = rising[0][2]
    merged = [indent + "timing() {",
              f'{inner}related_pin : "{clock}";',
              f"{inner}timing_sense : negative_unate;",
              f"{inner}timing_type : combinational;"]
    merged += subgroup(rise_body, "cell_rise") + subgroup(rise_body, "rise_transition")
    merged += subgroup(fall_body, "cell_fall") + subgroup(fall_body, "fall_transition")
    merged.append(indent + "}")

    first = min(rising[0][0], falling[0][0])
    last = max(rising[0][1], falling[0][1])
    between = [k for k in range(first, last + 1)
               if not (rising[0][0] <= k <= rising[0][1] or falling[0][0] <= k <= falling[0][1])]
    if any(lines[k].strip() for k in between):
        raise SystemExit(f"{path}: unexpected text between the arcs of pin {pin}")
    lines[first:last + 1] = merged

    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{path}: {pin} now has one combinational negative-unate arc from {clock}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit("usage: forward_clock_arc.py LIBERTY PIN CLOCK")
    main(*sys.argv[1:])
