#!/usr/bin/env python3
import re
import sys

# OpenSTA leaves a net that crosses into a copy partly unannotated, so a chained net would be timed
# without the parasitics of either port net. Each chained net of the pair is written here as one net
# of the top (the sending copy's port net, the channel and the receiving copy's port net), and each
# clock input as the top's port with its copy's clk net.
CHANNEL_CAP_FF = 1.9            # 10 um of M4 at 0.19 fF/um
CHANNEL_RES_OHM = 200.0         # 10 um of M4 at 20 ohm/um
CAP_UNITS_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
RES_UNITS_OHM = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}

CHAINS = [("halo_we_valid", "west", "halo_e_out_valid", "east", "halo_w_in_valid"),
          ("halo_ew_valid", "east", "halo_w_out_valid", "west", "halo_e_in_valid"),
          ("slot_we_strobe", "west", "slot_e_strobe", "east", "slot_w_strobe")]
CHAINS += [(f"halo_we_data[{bit}]", "west", f"halo_e_out_data[{bit}]", "east", f"halo_w_in_data[{bit}]")
           for bit in range(64)]
CHAINS += [(f"halo_ew_data[{bit}]", "east", f"halo_w_out_data[{bit}]", "west", f"halo_e_in_data[{bit}]")
           for bit in range(64)]
CHAINS += [(f"slot_we_{field}[{bit}]", "west", f"slot_e_{field}[{bit}]", "east", f"slot_w_{field}[{bit}]")
           for field, width in (("pass", 2), ("row", 16)) for bit in range(width)]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    text = open(path).read()
    if "*D_NET" not in text:
        fail(f"{path} holds no net")
    header = text[:min(text.find(key) for key in ("*NAME_MAP", "*POWER_NETS", "*GROUND_NETS", "*PORTS", "*D_NET")
                       if key in text)]
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text[len(header):text.index("*D_NET")], re.M))
    delimiter = re.search(r"^\*DELIMITER (\S)", text, re.M).group(1)

    def resolve(token):
        base, _, pin = token.partition(delimiter)
        base = names.get(base, base)
        return f"{base}{delimiter}{pin}" if pin else base

    # Port nets by the port on their *P entry: {port: (net, sections)}
    ports = {}
    for block in re.findall(r"^\*D_NET .*?^\*END$", text, re.S | re.M):
        sections = {"CONN": [], "CAP": [], "RES": []}
        section = None
        lines = block.splitlines()
        for line in lines[1:-1]:
            if line.strip() in ("*CONN", "*CAP", "*RES"):
                section = line.strip()[1:]
            elif line.strip() and section:
                sections[section].append(line.split())
        net = plain(resolve(lines[0].split()[1]))
        for entry in sections["CONN"]:
            if entry[0] == "*P":
                ports[plain(resolve(entry[1]))] = (net, sections)
    return header, resolve, delimiter, ports


def units(header):
    # The channel's values are written in the units of the block's SPEF (OpenRCX writes pF and ohm).
    found = {key: re.search(rf"^\*{key}_UNIT\s+(\S+)\s+(\S+)", header, re.M) for key in ("C", "R")}
    if not found["C"] or not found["R"]:
        fail("the SPEF header has no *C_UNIT or *R_UNIT")
    cap_scale = float(found["C"][1]) * CAP_UNITS_FF.get(found["C"][2].upper(), 0)
    res_scale = float(found["R"][1]) * RES_UNITS_OHM.get(found["R"][2].upper(), 0)
    if not cap_scale or not res_scale:
        fail(f"unknown SPEF units {found['C'][0]!r}, {found['R'][0]!r}")
    return CHANNEL_CAP_FF / cap_scale, CHANNEL_RES_OHM / res_scale


def join(ports, resolve, delimiter, top, sides, channel):
    # Port nodes become the ends of the channel, or the top's own port for a clock, inner nodes are
    # numbered afresh, and pins get their copy's path. Coupling goes to ground.
    nodes = {}

    def node(token, copy, port, net):
        name = resolve(token)
        if plain(name) == port:
            if len(sides) == 1:
                return top
            name = f"{copy}_end"
        elif plain(name).startswith(net + delimiter):
            name = f"{copy}_{name}"
        else:
            return f"{copy}/{name}"
        nodes.setdefault(name, len(nodes) + 1)
        return f"{top}{delimiter}{nodes[name]}"

    def own(token, port, net):
        name = plain(resolve(token))
        return name == port or name.startswith(net + delimiter)

    connections = [f"*P {top} I"] if len(sides) == 1 else []
    capacitors, resistors = [], []
    for copy, port in sides:
        if port not in ports:
            fail(f"no parasitics of {port}")
        net, sections = ports[port]
        for entry in sections["CONN"]:
            if entry[0] == "*I":
                connections.append(" ".join(["*I", node(entry[1], copy, port, net)] + entry[2:]))
        for entry in sections["CAP"]:
            local = entry[1] if own(entry[1], port, net) or len(entry) < 4 else entry[2]
            capacitors.append((node(local, copy, port, net), float(entry[-1])))
        for entry in sections["RES"]:
            resistors.append((node(entry[1], copy, port, net), node(entry[2], copy, port, net), entry[3]))
    if len(sides) == 2:
        ends = [f"{top}{delimiter}{nodes.setdefault(f'{copy}_end', len(nodes) + 1)}" for copy, port in sides]
        capacitance, resistance = channel
        capacitors += [(end, capacitance / 2) for end in ends]
        resistors.append((*ends, f"{resistance:.6g}"))

    total = sum(value for name, value in capacitors)
    lines = [f"*D_NET {top} {total:.6g}", "*CONN", *connections, "*CAP"]
    lines += [f"{index} {name} {value:.6g}" for index, (name, value) in enumerate(capacitors, 1)]
    lines += ["*RES"] + [f"{index} {a} {b} {value}" for index, (a, b, value) in enumerate(resistors, 1)]
    return "\n".join(lines + ["*END", ""])


def main(spef, output):
    header, resolve, delimiter, ports = read_spef(spef)
    channel = units(header)
    written = []
    for top, sender, sender_port, receiver, receiver_port in CHAINS:
        written.append(join(ports, resolve, delimiter, top, [(sender, sender_port), (receiver, receiver_port)], channel))
    for copy in ("west", "east"):
        written.append(join(ports, resolve, delimiter, f"clk_{copy}", [(copy, "clk")], channel))

    header = re.sub(r'^\*DESIGN .*$', '*DESIGN "jabugo_pair"', header, flags=re.M)
    with open(output, "w") as file:
        file.write(header + "\n" + "\n".join(written))
    print(f"{len(CHAINS)} chained nets and both clock inputs written to {output}")


if __name__ == "__main__":
    main(*sys.argv[1:])
