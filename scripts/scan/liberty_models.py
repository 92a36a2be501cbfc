#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import os
import re
import sys

GROUPS = ("AO", "INVBUF", "OA", "SIMPLE")
VTS = ("LVT", "RVT", "SLVT")


class LibertyError(Exception):
    pass


def kit_libraries(lib_dir, corner):
    paths = []
    for vt in VTS:
        for group in GROUPS:
            found = [path for path in glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib.gz")
                     if "250407" not in path]
            if len(found) != 1:
                raise LibertyError(f"expected one {group} {vt} {corner} library in {lib_dir}, found {len(found)}")
            paths += found
        found = glob.glob(f"{lib_dir}/asap7sc7p5t_SEQ_{vt}_{corner}_nldm_2*.lib")
        if len(found) != 1:
            raise LibertyError(f"expected one SEQ {vt} {corner} library in {lib_dir}, found {len(found)}")
        paths += found
    return paths


def read_cells(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?.*\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    stack = []
    cell = pin = None
    with opener(path, "rt") as text:
        for line in text:
            head = group.match(line)
            if head:
                kind, name = head.group(1), head.group(2).strip()
                depth = len(stack)
                if kind == "cell" and depth == 1:
                    cell = {"pins": {}, "storage": [], "attributes": {}}
                    cells[name] = cell
                elif kind in ("pin", "bus") and depth == 2 and cell is not None:
                    pin = cell["pins"].setdefault(name, {"bus": kind == "bus"})
                elif kind in ("ff", "latch", "statetable") and depth == 2 and cell is not None:
                    cell["storage"].append({"type": kind})
                stack.append(kind)
            else:
                pair = attribute.match(line)
                if pair and stack:
                    key, value = pair.group(1), pair.group(2).strip()
                    if stack[-1] == "pin" and len(stack) == 3 and pin is not None:
                        pin[key] = value
                    elif stack[-1] in ("ff", "latch") and len(stack) == 3:
                        cell["storage"][-1][key] = value
                    elif stack[-1] == "cell" and len(stack) == 2:
                        cell["attributes"][key] = value
            quoted = re.sub(r'"[^"]*"', "", line)
            for _ in range(quoted.count("}")):
                if not stack:
                    raise LibertyError(f"{path}: unbalanced braces")
                closed = stack.pop()
                if closed == "cell" and len(stack) == 1:
                    cell = None
                elif closed in ("pin", "bus") and len(stack) == 2:
                    pin = None
    if stack:
        raise LibertyError(f"{path}: file ends inside a group")


# LIBERTY FUNCTIONS
def tokens(function):
    position = 0
    result = []
    for match in re.finditer(r"\s*([A-Za-z_]\w*|[01]|[!'*&+|^()])|\s*(\S)", function):
        if match.group(2):
            raise LibertyError(f"unknown character {match.group(2)!r} in {function!r}")
        if match.group(1):
            result.append(match.group(1))
        position = match.end()
    if function[position:].strip():
        raise LibertyError(f"cannot read {function!r}")
    return result


def to_verilog(function, inputs):
    items = tokens(function)
    index = 0

    def peek():
        return items[index] if index < len(items) else None

    def take():
        nonlocal index
        index += 1
        return items[index - 1]

    def primary():
        item = take() if peek() is not None else None
        if item == "!":
            return f"~{primary()}"
        if item == "(":
            inner = disjunction()
            if take() != ")":
                raise LibertyError(f"unbalanced parentheses in {function!r}")
            text = f"({inner})"
        elif item in ("0", "1"):
            text = f"1'b{item}"
        elif item is not None and re.match(r"[A-Za-z_]\w*$", item):
            if item not in inputs:
                raise LibertyError(f"{function!r} names {item}, which is no input")
            text = item
        else:
            raise LibertyError(f"cannot read {function!r}")
        while peek() == "'":
            take()
            text = f"~{text}"
        return text

    def exclusive():
        text = primary()
        while peek() == "^":
            take()
            text = f"({text} ^ {primary()})"
        return text

    def conjunction():
        text = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            text = f"{text} & {exclusive()}"
        return text

    def disjunction():
        text = conjunction()
        while peek() in ("+", "|"):
            take()
            text = f"{text} | {conjunction()}"
        return text

    result = disjunction()
    if peek() is not None:
        raise LibertyError(f"cannot read {function!r}")
    return result


# CLASSIFICATION
def classify(name, cell):
    pins = cell["pins"]
    inputs = sorted(pin for pin, data in pins.items() if data.get("direction") == "input")
    outputs = sorted(pin for pin, data in pins.items() if data.get("direction") == "output")
    entry = {"inputs": inputs, "outputs": outputs}
    storage = cell["storage"]
    gate = cell["attributes"].get("clock_gating_integrated_cell")
    if any(data.get("bus") for data in pins.values()):
        entry["kind"] = "unsupported"
    elif name.startswith("SDFH") and inputs == ["CLK", "D", "SE", "SI"] and outputs == ["QN"] \
            and len(storage) == 1 and storage[0].get("clocked_on") == "CLK":
        entry["kind"] = "scan_flop"
    elif name.startswith("DFFHQN") and inputs == ["CLK", "D"] and outputs == ["QN"] \
            and len(storage) == 1 and storage[0].get("clocked_on") == "CLK":
        entry["kind"] = "flop"
    elif gate == "latch_posedge_precontrol" and inputs == ["CLK", "ENA", "SE"] and outputs == ["GCLK"]:
        entry["kind"] = "clock_gate"
    elif storage or gate:
        entry["kind"] = "sequential"
    elif inputs == ["A"] and outputs == ["Y"] and pins["Y"].get("function", "").replace(" ", "") == "A":
        entry["kind"] = "buffer"
    elif inputs == ["A"] and outputs == ["Y"] and pins["Y"].get("function", "").replace(" ", "") == "!A":
        entry["kind"] = "inverter"
    elif not inputs and len(outputs) == 1 and pins[outputs[0]].get("function") in ("0", "1"):
        entry["kind"] = "tie"
        entry["value"] = pins[outputs[0]]["function"]
    elif outputs and all("function" in pins[pin] for pin in outputs):
        entry["kind"] = "logic"
        entry["functions"] = {pin: to_verilog(pins[pin]["function"], inputs) for pin in outputs}
    else:
        entry["kind"] = "unsupported"
    return entry


def model(name, entry):
    kind = entry["kind"]
    if kind == "scan_flop":
        return f"`SCAN_FLOP({name})"
    if kind == "flop":
        return f"`PLAIN_FLOP({name})"
    if kind == "clock_gate":
        return f"`CLOCK_GATE({name})"
    if kind == "buffer":
        return f"`BUFFER({name})"
    if kind == "inverter":
        return f"`INVERTER({name})"
    if kind == "tie":
        return f"`TIE({name}, {entry['outputs'][0]}, 1'b{entry['value']})"
    if kind == "logic":
        ports = [f"input logic {pin}" for pin in entry["inputs"]] + [f"output logic {pin}" for pin in entry["outputs"]]
        lines = [f"module {name} ({', '.join(ports)});"]
        lines += [f"  assign {pin} = {expression};" for pin, expression in entry["functions"].items()]
        lines.append("endmodule")
        return "\n".join(lines)
    return None


# NETLIST MASTERS
def used_masters(paths):
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)")
    masters = {}
    defined = set()
    for path in paths:
        with open(path) as text:
            for line in text:
                definition = re.match(r"^\s*module\s+([A-Za-z_]\w*)", line)
                if definition:
                    defined.add(definition.group(1))
                    continue
                found = instance.match(line)
                if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                    portless = re.match(r"\s*\)\s*;", found.group(3)) is not None
                    masters.setdefault(found.group(1), set()).add(portless)
    return masters, defined


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--models", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    cells = {}
    for path in kit_libraries(options.lib_dir, options.corner):
        read_cells(path, cells)
    if not cells:
        raise LibertyError("no cells read")

    masters, defined = used_masters(options.netlists)
    macro_modules = set()
    for path in options.macros:
        with open(path) as text:
            macro_modules.update(re.findall(r"^\s*module\s+([A-Za-z_]\w*)", text.read(), re.M))

    table = {}
    lines = ["// Generated by scripts/scan/liberty_models.py from the kit's Liberty; do not edit.",
             '`include "cells.vh"', ""]
    missing = []
    for name in sorted(masters):
        if name in defined or name in macro_modules:
            continue
        if name not in cells:
            if masters[name] == {True}:
                table[name] = {"kind": "physical", "inputs": [], "outputs": []}
                lines.append(f"`PHYSICAL({name})")
                continue
            missing.append(f"{name} (not in the kit's Liberty)")
            continue
        entry = classify(name, cells[name])
        text = model(name, entry)
        if text is None:
            missing.append(f"{name} ({entry['kind']})")
            continue
        table[name] = entry
        lines.append(text)
    if missing:
        raise LibertyError("no shift model for: " + ", ".join(missing))

    with open(options.models, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(options.cells, "w") as out:
        json.dump({"cells": table, "macros": sorted(macro_modules)}, out, indent=1, sort_keys=True)
    counts = {}
    for entry in table.values():
        counts[entry["kind"]] = counts.get(entry["kind"], 0) + 1
    print("models: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))


if __name__ == "__main__":
    try:
        main()
    except (LibertyError, OSError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        sys.exit(1)
