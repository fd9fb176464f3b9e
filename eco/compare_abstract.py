#!/usr/bin/env python3
"""Compare release 1.1's hand-off views with release 1.0's.

The abstract (LEF) of the ECO must keep the released outline and pins: the macro's SIZE and ORIGIN, the
set of pins, and each pin's direction, use and port shapes (layer and rectangle) must be equal. Antenna
areas are listed but not compared, as the core reset buffer changes core_rst_n's on purpose, and the
obstructions are not compared, as the patch's wiring lies inside the block.

The Liberty views must show the reset pin's capacitance with the other inputs': core_rst_n at most the
largest capacitance of the other input pins (clock inputs included), in each view given.

Writes a report and exits 1 if anything differs or can't be read.
"""
import argparse
import re
import sys


def parse_lef(path):
    """SIZE, ORIGIN and pins of the one MACRO in PATH."""
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin_body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        antenna = re.findall(r"(ANTENNA\w+)\s+([\d.]+)", pin_body)
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else None,
            "shapes": sorted(shapes),
            "antenna": antenna,
        }
    if not pins:
        raise ValueError(f"{path}: no PIN")
    return {
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": pins,
    }


def input_capacitance(path):
    """Capacitance (pF) of each input pin of a Liberty view, bus members included."""
    text = open(path).read()
    caps = {}
    # Groups: name(args) { ... }; a stack gives each pin its own and its bus's direction.
    stack = []
    position = 0
    token = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for match in token.finditer(text):
        if match.group(1):
            stack.append({"group": match.group(1), "name": match.group(2), "attrs": {}})
        elif match.group(0) == "}":
            if not stack:
                raise ValueError(f"{path}: unbalanced braces at {match.start()}")
            group = stack.pop()
            if group["group"] == "pin":
                direction = group["attrs"].get("direction")
                for outer in reversed(stack):
                    if direction is None and outer["group"] == "bus":
                        direction = outer["attrs"].get("direction")
                if direction == "input":
                    if "capacitance" not in group["attrs"]:
                        raise ValueError(f"{path}: input {group['name']} has no capacitance")
                    caps[group["name"]] = float(group["attrs"]["capacitance"])
        elif stack:
            stack[-1]["attrs"].setdefault(match.group(3), match.group(4).strip())
        position = match.end()
    if stack:
        raise ValueError(f"{path}: unbalanced braces at the end")
    if not caps:
        raise ValueError(f"{path}: no input pin")
    return caps


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="release 1.0's abstract (LEF)")
    parser.add_argument("--eco", required=True, help="release 1.1's abstract (LEF)")
    parser.add_argument("--liberty", nargs="+", required=True, help="release 1.1's Liberty views")
    parser.add_argument("--start-liberty", nargs="*", default=[], help="release 1.0's Liberty views, listed only")
    parser.add_argument("--pin", default="core_rst_n")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failed = False
    try:
        start = parse_lef(args.start)
        eco = parse_lef(args.eco)
    except (OSError, ValueError) as error:
        print(f"compare_abstract: FAIL: {error}", file=sys.stderr)
        return 1

    def check(name, equal, detail):
        nonlocal failed
        lines.append(f"{name:<28} {'equal' if equal else 'DIFFERS'}  {detail}")
        failed |= not equal

    check("outline SIZE", start["size"] == eco["size"], f"1.0 {start['size']}  1.1 {eco['size']}")
    check("outline ORIGIN", start["origin"] == eco["origin"], f"1.0 {start['origin']}  1.1 {eco['origin']}")
    only_start = sorted(set(start["pins"]) - set(eco["pins"]))
    only_eco = sorted(set(eco["pins"]) - set(start["pins"]))
    check("pin names", not only_start and not only_eco,
          f"{len(start['pins'])} in 1.0, {len(eco['pins'])} in 1.1; only in 1.0: {only_start[:5]}; only in 1.1: {only_eco[:5]}")
    differing = []
    shapes = 0
    for name in sorted(set(start["pins"]) & set(eco["pins"])):
        a, b = start["pins"][name], eco["pins"][name]
        shapes += len(a["shapes"])
        if (a["direction"], a["use"], a["shapes"]) != (b["direction"], b["use"], b["shapes"]):
            differing.append(name)
    check("pin direction, use, shapes", not differing,
          f"{shapes} shapes compared; differing pins: {differing[:10]}")
    for name in sorted(set(start["pins"]) & set(eco["pins"])):
        if start["pins"][name]["antenna"] != eco["pins"][name]["antenna"]:
            lines.append(f"{'antenna (listed only)':<28} {name}: 1.0 {start['pins'][name]['antenna']}"
                         f"  1.1 {eco['pins'][name]['antenna']}")

    for label, paths in (("1.1", args.liberty), ("1.0", args.start_liberty)):
        for path in paths:
            try:
                caps = input_capacitance(path)
            except (OSError, ValueError) as error:
                print(f"compare_abstract: FAIL: {error}", file=sys.stderr)
                return 1
            if args.pin not in caps:
                print(f"compare_abstract: FAIL: {path} has no input {args.pin}", file=sys.stderr)
                return 1
            others = {name: cap for name, cap in caps.items() if name != args.pin}
            largest = max(others, key=others.get)
            detail = (f"{args.pin} {caps[args.pin] * 1000:.2f} fF, largest other input {largest} "
                      f"{others[largest] * 1000:.2f} fF ({path})")
            if label == "1.1":
                check(f"{args.pin} capacitance", caps[args.pin] <= others[largest], detail)
            else:
                lines.append(f"{'1.0 (listed only)':<28} {detail}")

    lines.append("compare_abstract: " + ("FAIL" if failed else "PASS"))
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
