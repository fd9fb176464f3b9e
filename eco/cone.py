#!/usr/bin/env python3
"""Functional patch from two syntheses: the changed registers and the gates that feed them."""

import argparse
import hashlib
import json
import re
import random
import subprocess
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
NET = re.compile(r"\\\S+\s|[^\s,{}]+")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
TIES = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
BUFFER = re.compile(r"^sg13g2_buf_\d+$")


def fail(message):
    print(f"cone: {message}", file=sys.stderr)
    sys.exit(1)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_liberty(paths):
    """Output pins of every cell, and the functions of the outputs as Python expressions over integers."""
    outputs = {}
    functions = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w]+)", line)
            if match:
                pin = match.group(1)
                continue
            if not cell or not pin:
                continue
            if re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match:
                expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = expression
    return outputs, functions


class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        body = text[text.index(";") + 1:]
        self.inputs = set()
        self.outputs = set()
        for direction, high, low, name in PORT.findall(body):
            bits = [name] if high == "" else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)
        if re.search(r"^\s*assign\s", body, re.M):
            fail(f"{path}: assign statements are not handled")
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "endmodule"):
                continue
            if master not in outputs:
                fail(f"{path}: cell {clean(name)} of unknown master {master}")
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                if net.startswith("{"):
                    bits = [clean(bit) for bit in NET.findall(net[1:-1])]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                else:
                    connections[pin] = clean(net)
            name = clean(name)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if net == "":
                    continue
                if pin.split("[")[0] in outputs[master]:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.output_pins = outputs


    def rename(self, name, replacement):
        self.cells[replacement] = self.cells.pop(name)
        for net, driver in list(self.driver.items()):
            if driver[0] == name:
                self.driver[net] = (replacement, driver[1])
        for net, loads in self.loads.items():
            self.loads[net] = [(replacement if cell == name else cell, pin) for cell, pin in loads]


def is_boundary(master):
    """A cell whose outputs start a cone: flip-flops, latches, clock gates, macros and ties."""
    if master in TIES:
        return True
    if not master.startswith("sg13g2_"):
        return True
    base = master[len("sg13g2_"):]
    return base.startswith(("dfr", "sdf", "dll", "dlh", "slgcp", "lgcp", "sighold"))


def net_hashes(netlist):
    """Structural hash of every net, with cones cut at the boundary cells and the inputs."""
    memo = {}

    def visit(root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            if net in netlist.inputs:
                memo[net] = "input:" + net
                stack.pop()
                continue
            if net not in netlist.driver:
                memo[net] = "undriven:" + net
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            master, connections = netlist.cells[name]
            if master in TIES:
                memo[net] = "constant:" + TIES[master]
                stack.pop()
                continue
            if is_boundary(master):
                memo[net] = f"boundary:{name}/{pin}"
                stack.pop()
                continue
            if BUFFER.match(master):
                source = connections["A"]
                if source not in memo:
                    stack.append(source)
                    continue
                memo[net] = memo[source]
                stack.pop()
                continue
            pending = [source for input_pin, source in connections.items()
                       if input_pin.split('[')[0] not in netlist.output_pins[master] and source and source not in memo]
            if pending:
                stack.extend(pending)
                continue
            terms = ",".join(f"{input_pin}={memo[source]}" for input_pin, source in sorted(connections.items())
                             if input_pin.split('[')[0] not in netlist.output_pins[master] and source)
            memo[net] = hashlib.sha1(f"{master}/{pin}({terms})".encode()).hexdigest()
            stack.pop()

    for net in list(netlist.driver) + list(netlist.inputs):
        visit(net)
    return memo


def simulate(netlist, functions, values, width):
    """Values of every net for random patterns on the cut inputs (boundary outputs and ports)."""
    mask = (1 << width) - 1
    result = {}
    compiled = {}

    def cut_value(key):
        if key not in values:
            values[key] = random.getrandbits(width)
        return values[key]

    order = []
    for net in list(netlist.driver) + list(netlist.inputs):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in result:
                stack.pop()
                continue
            if current in netlist.inputs or current not in netlist.driver:
                result[current] = cut_value("input:" + current)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master, connections = netlist.cells[name]
            if master in TIES:
                result[current] = mask if TIES[master] == "1" else 0
                stack.pop()
                continue
            if is_boundary(master):
                result[current] = cut_value(f"boundary:{name}/{pin}")
                stack.pop()
                continue
            pending = [source for input_pin, source in connections.items()
                       if input_pin.split("[")[0] not in netlist.output_pins[master] and source
                       and source not in result]
            if pending:
                stack.extend(pending)
                continue
            expression = functions[master][pin]
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile(expression, master, "eval")
            scope = {input_pin: result[source] for input_pin, source in connections.items()
                     if input_pin.split("[")[0] not in netlist.output_pins[master] and source}
            result[current] = eval(compiled[key], {}, scope) & mask
            stack.pop()
    return result


def sinks(netlist):
    """Every input pin of a boundary cell, and every output port: where a changed function is seen."""
    found = {}
    for name, (master, connections) in netlist.cells.items():
        if master in TIES or not is_boundary(master):
            continue
        for pin, net in connections.items():
            if pin.split('[')[0] not in netlist.output_pins[master] and net:
                found[f"{name}/{pin}"] = net
    for port in netlist.outputs:
        found[f"port:{port}"] = port
    return found


def comparison_module(netlist, module, prefix, candidates, outputs, extra=()):
    """The combinational part of a netlist, with every boundary cell cut into inputs and outputs."""
    def escaped(name):
        return "\\" + name + " "

    def signal(net):
        if net in netlist.inputs:
            return escaped("pi:" + net)
        driver = netlist.driver.get(net)
        if driver is not None and is_boundary(netlist.cells[driver[0]][0]) and netlist.cells[driver[0]][0] not in TIES:
            return escaped(f"q:{driver[0]}/{driver[1]}")
        return escaped(f"{prefix}:{net}")

    ports = set()
    body = []
    for name, (master, connections) in netlist.cells.items():
        if is_boundary(master) and master not in TIES:
            continue
        pins = ", ".join(f".{pin}({signal(net)})" for pin, net in connections.items() if net)
        body.append(f"  {master} {escaped(prefix + 'cell:' + name)} ({pins});")
    for name, (master, connections) in netlist.cells.items():
        if not is_boundary(master) or master in TIES:
            continue
        for pin, net in connections.items():
            if pin.split("[")[0] in outputs[master] and net:
                ports.add(("input", escaped(f"q:{name}/{pin}")))
    for net in netlist.inputs:
        ports.add(("input", escaped("pi:" + net)))
    ports.update(extra)
    for sink, net in candidates:
        ports.add(("output", escaped("s:" + sink)))
        body.append(f"  assign {escaped('s:' + sink)} = {signal(net)};")
    wires = set()
    for line in body:
        wires.update(re.findall(r"(\\" + prefix + r":\S+ )", line))
    if module is None:
        return ports
    lines = [f"module {module} ({', '.join(name for _, name in sorted(ports))});"]
    lines += [f"  {direction} {name};" for direction, name in sorted(ports)]
    lines += [f"  wire {name};" for name in sorted(wires)]
    lines += body
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run_yosys(folder, name, liberty, commands):
    script = [f"read_liberty -ignore_miss_func {path}" for path in liberty[:1]]
    script += [f"read_liberty -lib {path}" for path in liberty[1:]]
    script += [f"read_verilog {folder}/{name}_old.v", f"read_verilog {folder}/{name}_new.v", "hierarchy -check",
               "flatten gold gate"] + commands
    with open(f"{folder}/{name}.ys", "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", f"{folder}/{name}.log", f"{folder}/{name}.ys"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys comparison failed, see {folder}/{name}.log")
    return open(f"{folder}/{name}.log").read()


def write_pair(old, new, pairs, outputs, folder, name):
    old_candidates = [(label, old_net) for label, old_net, _ in pairs]
    new_candidates = [(label, new_net) for label, _, new_net in pairs]
    ports = comparison_module(old, None, "a", old_candidates, outputs) | \
        comparison_module(new, None, "b", new_candidates, outputs)
    inputs = {port for port in ports if port[0] == "input"}
    with open(f"{folder}/{name}_old.v", "w") as handle:
        handle.write(comparison_module(old, "gold", "a", old_candidates, outputs, inputs))
    with open(f"{folder}/{name}_new.v", "w") as handle:
        handle.write(comparison_module(new, "gate", "b", new_candidates, outputs, inputs))


def functional_changes(old, new, pairs, outputs, liberty, folder):
    """The pairs (label, old net, new net) whose functions differ, proved with yosys.

    equiv_simple proves each point with the other points taken as equal, so a point can pass only because a
    point in its cone was assumed. The points that it passes are therefore proved again together, by one
    miter with no assumption. A counterexample moves the points that it tells apart to the changed ones,
    and the rest are tried again until the miter holds.
    """
    candidates = [label for label, _, _ in pairs]
    write_pair(old, new, pairs, outputs, folder, "compare")
    run_yosys(folder, "compare", liberty, ["equiv_make gold gate equiv", "hierarchy -top equiv", "equiv_simple",
                                           f"tee -o {folder}/compare_status.txt equiv_status"])
    status = open(f"{folder}/compare_status.txt").read()
    match = re.search(r"Found (\d+) \$equiv cells in equiv", status)
    if not match or int(match.group(1)) < len(candidates):
        fail(f"comparison covers fewer points than the {len(candidates)} candidates")
    unproven = set(re.findall(r"Unproven \$equiv \S+ \\s:(\S+)_gold ", status))
    if len(unproven) != len(re.findall(r"Unproven \$equiv", status)):
        fail("unparsed line in the comparison's status")

    for round_number in range(64):
        passed = [pair for pair in pairs if pair[0] not in unproven]
        if not passed:
            break
        write_pair(old, new, passed, outputs, folder, "confirm")
        log = run_yosys(folder, "confirm", liberty, [
            "miter -equiv -flatten -make_outputs gold gate miter", "hierarchy -top miter",
            "sat -prove trigger 0 -show-outputs miter"])
        if "SAT proof finished - no model found: SUCCESS!" in log:
            break
        if "SAT proof finished - model found: FAIL!" not in log:
            fail(f"no verdict in {folder}/confirm.log")
        values = {}
        for side, label, value in re.findall(r"^\s*\\(gold|gate)_s:(\S+)\s+\S+\s+\S+\s+([01x])\s*$", log, re.M):
            values.setdefault(label, {})[side] = value
        told_apart = {label for label, sides in values.items() if sides.get("gold") != sides.get("gate")}
        if not told_apart:
            fail(f"counterexample in {folder}/confirm.log tells no point apart")
        unproven |= told_apart
    else:
        fail("points still told apart after 64 rounds")
    return sorted(unproven), len(candidates) - len(unproven)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesis of the released RTL")
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the start database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--frozen", nargs="*", default=[], help="register name prefixes that must not change")
    parser.add_argument("--work", required=True, help="folder for the comparison")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patch", required=True, help="JSON patch for the database")
    args = parser.parse_args()

    outputs, functions = read_liberty(args.liberty)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    layout = Netlist(args.layout, outputs)
    # Registers that synthesis merged under another name
    # Equal registers are merged, and which name survives can change with the RTL, so an unmatched
    # register of the new synthesis takes the name of the unmatched old one with the same master and inputs.
    renamed = {}
    while True:
        old_hash = net_hashes(old)
        new_hash = net_hashes(new)

        def signature(netlist, hashes, name):
            master, connections = netlist.cells[name]
            return (master,) + tuple(sorted((pin, hashes.get(net, net)) for pin, net in connections.items()
                                            if pin.split("[")[0] not in outputs[master] and net))

        old_only = [name for name, (master, _) in old.cells.items()
                    if is_boundary(master) and master not in TIES and name not in new.cells]
        new_only = [name for name, (master, _) in new.cells.items()
                    if is_boundary(master) and master not in TIES and name not in old.cells]
        by_signature = {}
        for name in old_only:
            by_signature.setdefault(signature(old, old_hash, name), []).append(name)
        progress = False
        for name in new_only:
            candidates = by_signature.get(signature(new, new_hash, name), [])
            if len(candidates) == 1:
                new.rename(name, candidates[0])
                renamed[name] = candidates[0]
                by_signature[signature(old, old_hash, candidates[0])] = []
                progress = True
        if not progress:
            break

    # Sinks whose function changed
    old_sinks = sinks(old)
    new_sinks = sinks(new)
    added_cells = sorted(name for name, (master, _) in new.cells.items()
                         if is_boundary(master) and master not in TIES and name not in old.cells)
    removed_cells = sorted(name for name, (master, _) in old.cells.items()
                           if is_boundary(master) and master not in TIES and name not in new.cells)
    if removed_cells:
        fail("registers or macros removed by the patch: " + " ".join(removed_cells[:10]))
    changed = []
    for sink, net in sorted(new_sinks.items()):
        cell = sink.split("/")[0]
        if cell in added_cells:
            changed.append(sink)
            continue
        if sink not in old_sinks:
            fail(f"sink {sink} of the patched synthesis has no counterpart")
        if new_hash[net] != old_hash[old_sinks[sink]]:
            changed.append(sink)

    # Functional check of the structural differences
    # Synthesis maps unchanged logic differently where timing moved, so every structural difference is
    # proved or disproved, with the cut registers, macros and clock gates as common inputs.
    structural = len(changed)
    candidates = [sink for sink in changed if sink.split("/")[0] not in added_cells]
    unproven, proven = functional_changes(old, new, [(sink, old_sinks[sink], new_sinks[sink]) for sink in candidates],
                                          outputs, args.liberty, args.work)
    changed = sorted(set(unproven) | {sink for sink in changed if sink.split("/")[0] in added_cells})

    # Registers of frozen units
    frozen = [sink for sink in changed if any(sink.startswith(prefix) for prefix in args.frozen)]

    # Nets of the start database that can feed the patch: old nets still driven as in the old synthesis
    reusable = {}
    for net, value in old_hash.items():
        if net in old.inputs:
            reusable.setdefault(value, net)
            continue
        driver = old.driver.get(net)
        if driver is None or layout.driver.get(net) != driver:
            continue
        if old.cells[driver[0]][0] in TIES:
            continue
        reusable.setdefault(value, net)

    # Gates of the patch: the new synthesis's cone of each changed sink, down to reusable nets
    # Buffers are passed through, as the layout has its own. Named nets of the RTL inside the cone that
    # the layout still has are proved equal and then reused, which keeps the patch to the changed logic.
    def through_buffers(net):
        for _ in range(64):
            driver = new.driver.get(net)
            if driver is None or not BUFFER.match(new.cells[driver[0]][0]):
                return net
            net = new.cells[driver[0]][1]["A"]
        fail(f"buffer chain at {net} too long")

    def build(anchors):
        patch_cells = {}
        patch_nets = {}

        def source_of(net):
            if net in anchors:
                return anchors[net]
            value = new_hash[net]
            if value in reusable:
                return reusable[value]
            if net in new.inputs:
                return net
            name, pin = new.driver[net]
            master, _ = new.cells[name]
            if master in TIES:
                return "constant:" + TIES[master]
            if is_boundary(master):
                if name not in old.cells:
                    return "patch:" + net
                fail(f"boundary net {net} of {name} is not in the start database as driven")
            return None

        stack = []
        for sink in changed:
            if sink.split("/")[0] not in added_cells:
                stack.append(new_sinks[sink])
        for name in added_cells:
            master, connections = new.cells[name]
            for pin, net in connections.items():
                if pin.split("[")[0] not in outputs[master] and net:
                    stack.append(net)
        while stack:
            net = through_buffers(stack.pop())
            if net in patch_nets:
                continue
            source = source_of(net)
            if source is not None:
                patch_nets[net] = source
                continue
            patch_nets[net] = "patch:" + net
            name, pin = new.driver[net]
            master, connections = new.cells[name]
            patch_cells[name] = (master, connections)
            for input_pin, source in connections.items():
                if input_pin.split("[")[0] not in outputs[master] and source:
                    stack.append(source)
        return patch_cells, patch_nets

    # Nets of the new cone that compute what a net of the layout already computes are found by random
    # simulation of both netlists with the same values on the cut registers and ports, proved with yosys,
    # and reused. The cone is then rebuilt down to them.
    random.seed(1)
    width = 4096
    values = {}
    old_values = simulate(old, functions, values, width)
    new_values = simulate(new, functions, values, width)
    by_value = {}
    for net, value in old_values.items():
        driver = old.driver.get(net)
        if net in old.inputs or (driver is not None and layout.driver.get(net) == driver
                                 and old.cells[driver[0]][0] not in TIES):
            by_value.setdefault(value, net)

    anchors = {}
    tried = set()
    rounds = []
    while True:
        patch_cells, patch_nets = build(anchors)
        matched = sorted((net, by_value[new_values[net]]) for net, source in patch_nets.items()
                         if source.startswith("patch:") and net not in tried and new_values[net] in by_value)
        rounds.append((len(patch_cells), len(matched)))
        if not matched or len(rounds) > 4:
            break
        tried.update(net for net, _ in matched)
        differ, _ = functional_changes(old, new, [("net:" + net, old_net, net) for net, old_net in matched],
                                       outputs, args.liberty, args.work)
        differ = {label[len("net:"):] for label in differ}
        for net, old_net in matched:
            if net not in differ:
                anchors[net] = old_net

    # A register of the same clock and reset for each new one, in the same unit where there is one
    def reference(name):
        master, connections = new.cells[name]
        unit = name.split(".")[0]
        choices = sorted(other for other, (other_master, other_connections) in new.cells.items()
                         if other in old.cells and other in layout.cells and other_master == master
                         and other_connections.get("CLK") == connections.get("CLK")
                         and other_connections.get("RESET_B") == connections.get("RESET_B"))
        if not choices:
            fail(f"no register of the same clock and reset for {name}")
        same_unit = [other for other in choices if other.split(".")[0] == unit]
        return (same_unit or choices)[0]

    def resolve(net):
        net = through_buffers(net)
        return patch_nets.get(net, net)

    patch = {
        "cells": [{"name": name, "master": master,
                   "connections": {pin: resolve(net) if pin.split('[')[0] not in outputs[master] else "patch:" + net
                                   for pin, net in connections.items() if net}}
                  for name, (master, connections) in sorted(patch_cells.items())],
        "registers": [{"name": name, "master": new.cells[name][0], "reference": reference(name),
                       "connections": {pin: resolve(net) if pin.split("[")[0] not in outputs[new.cells[name][0]] else
                                       ("patch:" + net) for pin, net in new.cells[name][1].items() if net}}
                      for name in added_cells],
        "rewire": [{"sink": sink, "net": resolve(new_sinks[sink])}
                   for sink in changed if sink.split("/")[0] not in added_cells],
    }
    with open(args.patch, "w") as handle:
        json.dump(patch, handle, indent=1)

    with open(args.report, "w") as handle:
        handle.write(f"old synthesis {args.old}: {len(old.cells)} cells\n")
        handle.write(f"new synthesis {args.new}: {len(new.cells)} cells\n")
        handle.write(f"registers merged under another name: {len(renamed)}\n")
        for name in sorted(renamed):
            handle.write(f"  renamed {name} -> {renamed[name]}\n")
        handle.write(f"structurally different sinks: {structural}, proved equal: {proven}\n")
        handle.write(f"changed sinks: {len(changed)}\n")
        for sink in changed:
            handle.write(f"  changed {sink}\n")
        handle.write(f"added registers: {len(added_cells)}\n")
        for name in added_cells:
            handle.write(f"  added {name} {new.cells[name][0]}\n")
        for number, (gates, named) in enumerate(rounds):
            handle.write(f"patch round {number}: {gates} gates, {named} nets matched by simulation\n")
        handle.write(f"nets of the layout reused: {len(anchors)}\n")
        handle.write(f"patch gates: {len(patch_cells)}\n")
        masters = {}
        for master, _ in patch_cells.values():
            masters[master] = masters.get(master, 0) + 1
        for master in sorted(masters):
            handle.write(f"  {master} {masters[master]}\n")
        handle.write(f"frozen registers changed: {len(frozen)}\n")
        for sink in frozen:
            handle.write(f"  FROZEN {sink}\n")
    print(open(args.report).read(), end="")
    if frozen:
        fail(f"{len(frozen)} changed sinks are in frozen units")


if __name__ == "__main__":
    main()
