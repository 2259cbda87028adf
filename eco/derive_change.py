#!/usr/bin/env python3
"""Derive the ECO's netlist change from the patched copy's synthesis and release 1.1's final netlist."""
import argparse
import glob
import gzip
import os
import random
import re
import sys

sys.setrecursionlimit(200000)
LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM/")
# Nets are matched by their values over this many random register, port and macro states. A match
# only picks a cut point: sign-off's equiv and rtl checks prove the result.
WIDTH = 262144
MASK = (1 << WIDTH) - 1

def base_name(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)

def liberty_functions():
    funcs = {}
    for path in glob.glob(LIB + "asap7sc7p5t_*_RVT_TT_nldm_*.lib*"):
        handle = gzip.open(path, "rt") if path.endswith(".gz") else open(path)
        cell = pin = None
        for line in handle:
            m = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if m:
                cell, pin = base_name(m.group(1)), None
                continue
            m = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if m:
                pin = m.group(1)
                continue
            m = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
            if m and cell and pin:
                funcs[(cell, pin)] = m.group(1)
    return funcs

def compile_function(expr):
    py = expr.replace("!", " ~").replace("*", "&").replace("+", "|")
    py = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", py)
    return compile(py.strip(), expr, "eval")

def parse(path):
    text = open(path).read()
    start = re.search(r"module jabugo_bmd\s*\(", text).start()
    body = text[start:]
    body = body[:body.index("endmodule")]
    body = re.sub(r"\(\*.*?\*\)", "", body, flags=re.S)
    ports = {}
    for m in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", body, re.M):
        if m.group(2):
            hi, lo = int(m.group(2)), int(m.group(3))
            for b in range(min(hi, lo), max(hi, lo) + 1):
                ports["%s[%d]" % (m.group(4), b)] = m.group(1)
        else:
            ports[m.group(4)] = m.group(1)
    insts = {}
    for m in re.finditer(r"^\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.M | re.S):
        cell, name, conns = m.group(1), m.group(2).lstrip("\\"), m.group(3)
        if cell in ("input", "output", "wire", "assign"):
            continue
        pins = {}
        for pm in re.finditer(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", conns, re.S):
            pin, net = pm.group(1), pm.group(2).strip()
            if net.startswith("{"):
                parts = [p.strip().lstrip("\\").strip() for p in net[1:-1].split(",")]
                for i, p in enumerate(reversed(parts)):
                    pins["%s[%d]" % (pin, i)] = p
            else:
                pins[pin] = net.lstrip("\\").strip()
        insts[name] = (cell, pins)
    return ports, insts

class Netlist:
    def __init__(self, path, funcs):
        self.ports, self.insts = parse(path)
        self.driver = {}
        self.funcs = funcs
        for name, (cell, pins) in self.insts.items():
            b = base_name(cell)
            for pin, net in pins.items():
                if (b, pin) in funcs or (self.is_source(cell) and self.is_output(cell, pin)):
                    self.driver[net] = (name, pin)
        self.values = {}
        self.undriven = set()

    @staticmethod
    def is_source(cell):
        return cell.startswith(("DFF", "SDF", "fakeram", "ICG", "TIE"))

    @staticmethod
    def is_output(cell, pin):
        if cell.startswith("fakeram"):
            return pin.startswith("rd_out")
        return pin in ("QN", "Q", "GCLK", "H", "L")

def source_value(key):
    rng = random.Random(key)
    return rng.getrandbits(WIDTH)

def value(nl, net):
    if net in nl.values:
        return nl.values[net]
    if net in CUT_NAMES:
        nl.values[net] = source_value("undriven:" + net)
        return nl.values[net]
    if net in ("1'b0", "1'h0"):
        v = 0
    elif net in ("1'b1", "1'h1"):
        v = MASK
    elif net not in nl.driver:
        if net not in nl.ports:
            nl.undriven.add(net)
        v = source_value("net:" + net)
    else:
        name, pin = nl.driver[net]
        cell, pins = nl.insts[name]
        if cell.startswith("TIEHI"):
            v = MASK
        elif cell.startswith("TIELO"):
            v = 0
        elif cell.startswith(("DFF", "SDF")):
            v = source_value("reg:" + ALIAS.get(name, name)) ^ (MASK if pin == "QN" else 0)
        elif Netlist.is_source(cell):
            v = source_value("src:%s:%s" % (name, pin))
        else:
            expr = nl.funcs[(base_name(cell), pin)]
            code = compiled(expr)
            ins = {p: value(nl, n) for p, n in pins.items() if (base_name(cell), p) not in nl.funcs}
            v = eval(code, {}, {"v": ins}) & MASK
    nl.values[net] = v
    return v

_compiled = {}
CUT_NAMES = set()
ALIAS = {}
def compiled(expr):
    if expr not in _compiled:
        _compiled[expr] = compile_function(expr)
    return _compiled[expr]

def endpoints(nl):
    points = {}
    for name, (cell, pins) in nl.insts.items():
        if cell.startswith(("DFF", "SDF")):
            points["reg:%s:D" % name] = pins.get("D")
        elif cell.startswith("ICG"):
            points["icg:%s:ENA" % name] = pins.get("ENA")
        elif cell.startswith("fakeram"):
            for p, n in pins.items():
                if not p.startswith("rd_out") and not p.startswith("clk"):
                    points["mac:%s:%s" % (name, p)] = n
    for port, direction in nl.ports.items():
        if direction == "output":
            points["out:" + port] = port
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="the patched copy's synthesized netlist")
    parser.add_argument("start", help="release 1.1's final netlist, written from its database")
    parser.add_argument("change", help="the change list to write")
    args = parser.parse_args()

    funcs = liberty_functions()
    if not funcs:
        sys.exit("derive_change: no cell functions read from " + LIB)
    new = Netlist(args.copy, funcs)
    old = Netlist(args.start, funcs)

    # HIERARCHY AND NAMES
    # The reset synchronizers keep their own modules in synthesis, so their outputs are cut by name.
    for cell, pins in new.insts.values():
        if "reset_sync" in cell:
            CUT_NAMES.add(pins["rst_sync_n"])
    auto_new = [n for n, (c, p) in new.insts.items() if c.startswith(("DFF", "SDF")) and re.fullmatch(r"_\d+_", n)]
    auto_old = [n for n, (c, p) in old.insts.items() if c.startswith(("DFF", "SDF")) and re.fullmatch(r"_\d+_", n)]
    if len(auto_new) != len(auto_old) or len(auto_new) > 1:
        sys.exit(f"derive_change: unnamed flops {auto_new} and {auto_old} cannot be paired")
    if auto_new:
        ALIAS[auto_old[0]] = auto_new[0]

    # CHANGED ENDPOINTS
    start_points = endpoints(old)
    copy_points = endpoints(new)
    renamed = {"reg:%s:D" % n: "reg:%s:D" % o for o, n in ALIAS.items()}
    changed = []
    for key, net in sorted(copy_points.items()):
        if key.startswith("out:scan_out"):
            continue
        start_key = renamed.get(key, key)
        if start_key not in start_points:
            changed.append((key, "new"))
        elif value(new, net) != value(old, start_points[start_key]):
            changed.append((key, "changed"))
    for netlist, path in ((new, args.copy), (old, args.start)):
        if netlist.undriven:
            sys.exit(f"derive_change: {path} reads undriven nets {sorted(netlist.undriven)[:10]}")
    lost = [key for key in start_points if key not in copy_points and key not in renamed.values()
            and not key.startswith("reg:u_reset_sync")]
    if lost:
        sys.exit(f"derive_change: endpoints of the start netlist missing in the copy: {lost[:10]}")

    # CONES
    # Each changed register's D cone is copied from the copy's netlist back to nets whose values equal
    # a net of the start netlist.
    start_nets = {}
    for net in old.driver:
        start_nets.setdefault(hash(value(old, net)), net)
    cells = {}
    cuts = {}
    def walk(net):
        match = start_nets.get(hash(value(new, net)))
        if match is not None:
            cuts[net] = match
            return
        if net not in new.driver:
            sys.exit(f"derive_change: {net} has no driver and no match in the start netlist")
        name, pin = new.driver[net]
        cell, pins = new.insts[name]
        if cell.startswith(("DFF", "SDF")):
            cuts[net] = "flop " + name
            return
        if name in cells:
            return
        cells[name] = (cell, pins)
        for input_pin, input_net in pins.items():
            if (base_name(cell), input_pin) not in new.funcs:
                walk(input_net)
    for key, kind in changed:
        name = key.split(":")[1]
        walk(new.insts[name][1]["D"])

    with open(args.change, "w") as out:
        for key, kind in changed:
            name = key.split(":")[1]
            out.write(f"endpoint {kind} {name} {new.insts[name][0]} D {new.insts[name][1]['D']}\n")
        for name, (cell, pins) in sorted(cells.items()):
            out.write(f"cell {name} {cell} " + " ".join(f"{p}={n}" for p, n in sorted(pins.items())) + "\n")
        for net, match in sorted(cuts.items()):
            out.write(f"cut {net} {match.replace(' ', ':')}\n")
    print(f"derive_change: {len(changed)} endpoints changed or new, {len(cells)} cells, {len(cuts)} cut points")


if __name__ == "__main__":
    main()
