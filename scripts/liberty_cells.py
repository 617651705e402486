#!/usr/bin/env python3

import argparse
import gzip
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def fail(message):
    print(f"liberty_cells: {message}", file=sys.stderr)
    sys.exit(1)


# NETLIST
def netlist_cells(path):
    """Cell names of the netlist, and those whose instances connect nothing."""
    used = set()
    connected = set()
    lines = Path(path).read_text().splitlines()
    for line in lines:
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell = match.group(1)
        used.add(cell)
        if not re.match(r"\s*\)\s*;", match.group(3)):
            connected.add(cell)
    modules = {match.group(1) for line in lines if (match := re.match(r"^\s*module\s+(\w+)", line))}
    return used - modules, connected


# LIBERTY
def read_cells(paths, wanted):
    """Parse the groups of each wanted cell into nested dictionaries."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk[: chunk.index(")")].strip().strip('"')
            if name in wanted and name not in cells:
                cells[name] = parse_group(chunk.splitlines()[1:])
    return cells


def parse_group(lines):
    root = {"attributes": {}, "groups": []}
    stack = [root]
    pending = ""
    for line in lines:
        if pending or line.rstrip().endswith("\\"):
            pending += line.rstrip().rstrip("\\")
            if line.rstrip().endswith("\\"):
                continue
            line, pending = pending, ""
        group = GROUP.match(line)
        if group:
            node = {"kind": group.group(1), "name": group.group(2).strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(node)
            if "}" not in line[group.end():]:
                stack.append(node)
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute:
            stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip()
        if line.strip().startswith("}"):
            if len(stack) == 1:
                break
            stack.pop()
    return root


def expression(text, known):
    """Liberty Boolean expression to Verilog."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|\S", text)
    out = []
    for token in tokens:
        if token in ("(", ")", "^"):
            out.append(token)
        elif token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token in ("0", "1"):
            out.append(f"1'b{token}")
        elif token in known:
            out.append(token)
        else:
            fail(f"cannot translate '{token}' in '{text}'")
    return " ".join(out)


# MODELS
def model(name, cell):
    pins = [group for group in cell["groups"] if group["kind"] == "pin"]
    ports = [pin for pin in pins if pin["attributes"].get("direction") in ("input", "output")]
    states = [group for group in cell["groups"] if group["kind"] in ("ff", "latch", "statetable")]
    known = {pin["name"] for pin in pins}
    for state in states:
        if state["kind"] != "statetable":
            known.update(part.strip() for part in state["name"].split(","))

    lines = [f"module {name} ({', '.join(pin['name'] for pin in ports)});"]
    for pin in ports:
        lines.append(f"  {pin['attributes']['direction']} {pin['name']};")

    for state in states:
        if state["kind"] == "ff":
            lines += flop(state, known)
        elif state["kind"] == "latch":
            lines += latch(state, known)
        elif cell["attributes"].get("clock_gating_integrated_cell") == "latch_posedge_precontrol":
            lines += clock_gate_latch(pins)
        else:
            fail(f"{name} has a state table that is not a known clock gate")

    for pin in ports:
        if pin["attributes"]["direction"] != "output":
            continue
        function = pin["attributes"].get("function") or pin["attributes"].get("state_function")
        if function is None:
            fail(f"{name} pin {pin['name']} has no function")
        lines.append(f"  assign {pin['name']} = {expression(function, known)};")
    lines.append("endmodule")
    return lines


def flop(state, known):
    attributes = state["attributes"]
    true_state, false_state = (part.strip() for part in state["name"].split(","))
    clock = attributes["clocked_on"]
    edge = "negedge" if clock.startswith("!") else "posedge"
    lines = [f"  reg {true_state};", f"  wire {false_state} = ~{true_state};"]
    events = [f"{edge} {clock.lstrip('!')}"]
    body = []
    clear = attributes.get("clear")
    preset = attributes.get("preset")
    if clear:
        lines.append(f"  wire clear_active = {expression(clear, known)};")
        events.append("posedge clear_active")
    if preset:
        lines.append(f"  wire preset_active = {expression(preset, known)};")
        events.append("posedge preset_active")
    if clear and preset:
        both = {"L": "1'b0", "H": "1'b1"}.get(attributes.get("clear_preset_var1"))
        if both is None:
            fail(f"flop state {true_state} has an unsupported clear_preset_var1")
        body.append(f"    if (clear_active && preset_active) {true_state} <= {both};")
        body.append("    else if (clear_active)")
    elif clear:
        body.append("    if (clear_active)")
    if clear:
        body.append(f"      {true_state} <= 1'b0;")
    if preset:
        body.append(f"    {'else if' if clear else 'if'} (preset_active)")
        body.append(f"      {true_state} <= 1'b1;")
    prefix = "    else " if clear or preset else "    "
    body.append(f"{prefix}{true_state} <= {expression(attributes['next_state'], known)};")
    return lines + [f"  always @({' or '.join(events)})"] + ["  begin"] + body + ["  end"]


def latch(state, known):
    attributes = state["attributes"]
    if "clear" in attributes or "preset" in attributes:
        fail("latches with clear or preset are not modelled")
    true_state, false_state = (part.strip() for part in state["name"].split(","))
    return [
        f"  reg {true_state};",
        f"  wire {false_state} = ~{true_state};",
        "  always @*",
        f"    if ({expression(attributes['enable'], known)})",
        f"      {true_state} <= {expression(attributes['data_in'], known)};",
    ]


def clock_gate_latch(pins):
    roles = {}
    for pin in pins:
        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
            if pin["attributes"].get(role) == "true":
                roles[role] = pin["name"]
    internal = [pin["name"] for pin in pins if pin["attributes"].get("direction") == "internal"]
    if len(roles) != 3 or len(internal) != 1:
        fail("clock gate without clock, enable, test and one internal pin")
    # The latch is open while the clock is low.
    return [
        f"  reg {internal[0]};",
        "  always @*",
        f"    if (!{roles['clock_gate_clock_pin']})",
        f"      {internal[0]} <= {roles['clock_gate_enable_pin']} | {roles['clock_gate_test_pin']};",
    ]


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of a netlist's cells from their Liberty functions.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--skip", action="append", default=[], help="a cell that another model provides")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    used, connected = netlist_cells(args.netlist)
    used -= set(args.skip)
    cells = read_cells(args.liberty, used)
    lines = ["`timescale 1ns/1ps"]
    physical = []
    for name in sorted(used):
        if name in cells:
            lines += model(name, cells[name])
        elif name not in connected:
            physical.append(name)
            lines += [f"module {name};", "endmodule"]
        else:
            fail(f"{name} is in no Liberty file")
    Path(args.out).write_text("\n".join(lines) + "\n")
    modelled = len(used) - len(physical)
    print(f"liberty_cells: {modelled} cells modelled, {len(physical)} without pins ({' '.join(physical)})")


if __name__ == "__main__":
    main()
