#!/usr/bin/env python3
# Doradito-CPS pin map, supply straps, scan chains and model-against-flat figures of the hand-off views
import re
import sys
from collections import defaultdict

DESIGN = "doradito_cps"


def read_abstract(path):
    text = open(path).read()
    width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups())
    pins = {}
    for name, body in re.findall(r"PIN (\S+)\n(.*?)END \1\n", text, re.S):
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;\s+((?:RECT[^;]*;\s*)+)", body):
            for rect in re.findall(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", rects):
                shapes.append((layer, *map(float, rect)))
        pins[name] = shapes
    return width, height, pins


def edge_of(rect, width, height):
    x1, y1, x2, y2 = rect
    if x1 == 0:
        return "West"
    if x2 == width:
        return "East"
    if y1 == 0:
        return "South"
    if y2 == height:
        return "North"
    return "inside"


def pin_map(path):
    width, height, pins = read_abstract(path)
    print(f"abstract {width:.3f} x {height:.3f} um, {len(pins)} pins")

    # Signal pins by edge, layer and port family
    groups = defaultdict(lambda: defaultdict(list))
    for name, shapes in pins.items():
        if name in ("VDD", "VSS"):
            continue
        for layer, *rect in shapes:
            edge = edge_of(rect, width, height)
            family = re.match(r"s_axi|[a-z]+", name).group(0)
            along = (rect[1], rect[3]) if edge in ("West", "East") else (rect[0], rect[2])
            groups[(edge, layer)][family].append((name, along))
    for (edge, layer), families in sorted(groups.items()):
        axis = "y" if edge in ("West", "East") else "x"
        rows = [row for family in families.values() for row in family]
        print(f"{edge:6s} {layer} {len({name for name, _ in rows}):4d} pins, "
              f"{axis} {min(a for _, (a, b) in rows):.3f} to {max(b for _, (a, b) in rows):.3f}")
        for family, rows in sorted(families.items()):
            print(f"         {family + '_*':8s} {len(rows):4d}, "
                  f"{axis} {min(a for _, (a, b) in rows):.3f} to {max(b for _, (a, b) in rows):.3f}")

    # Clock pins against the middle of the south edge
    for name in ("clk", "axi_clk"):
        layer, x1, y1, x2, y2 = pins[name][0]
        centre = (x1 + x2) / 2
        print(f"{name} at x {centre:.3f} um, {centre - width / 2:+.3f} um from the middle")

    # Supply straps
    for name in ("VDD", "VSS"):
        shapes = sorted(pins[name], key=lambda shape: shape[1])
        lefts = [shape[1] for shape in shapes]
        pitches = {round(b - a, 3) for a, b in zip(lefts, lefts[1:])}
        widths = {round(shape[3] - shape[1], 3) for shape in shapes}
        layers = {shape[0] for shape in shapes}
        print(f"{name} {len(shapes)} straps on {','.join(sorted(layers))} from x {lefts[0]:.3f}, "
              f"pitch {pitches}, width {widths}, y {shapes[0][2]:.3f} to {shapes[0][4]:.3f}")


def read_model(path):
    text = open(path).read()
    ports = {}
    for match in re.finditer(r'pin\("([^"]+)"\) \{\s*direction : (\w+);\s*capacitance : ([\d.]+);(.*?)(?=\n\s*(?:pin|bus)\(|\Z)',
                             text, re.S):
        name, direction, capacitance, body = match.groups()
        arcs = {}
        for group in body.split("timing()")[1:]:
            kind = re.search(r"timing_type : (\w+);", group).group(1)
            tables = {}
            for table, index, values in re.findall(r'(\w+)\(\w+\) \{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\)', group):
                tables[table] = ([float(x) for x in index.split(",")] if index else None,
                                 [float(x) for x in values.split(",")])
            arcs[kind] = tables
        ports[name] = (direction, float(capacitance), arcs)
    return ports


def lookup(table, load):
    index, values = table
    if index is None:
        return values[0]
    step = max(i for i in range(len(index) - 1) if i == 0 or index[i] <= load)
    low, high = index[step], index[step + 1]
    return values[step] + (load - low) / (high - low) * (values[step + 1] - values[step])


def output_times(model, port):
    direction, capacitance, arcs = model[port]
    load = (5.0 if port.startswith("hbm_") else 2.0) + capacitance
    return [lookup(arcs["rising_edge"][table], load) for table in ("cell_rise", "cell_fall")]


def model_figures(build):
    for corner in ("slow", "fast"):
        late = read_model(f"{build}/views/{DESIGN}_{corner}.lib")
        early = read_model(f"{build}/views/{DESIGN}_{corner}_early.lib")
        flat = {}
        for line in open(f"{build}/views_flat_{corner}.txt"):
            port, figure, value = line.split()
            flat[(port, figure)] = float(value)

        # Sampled ports, model less flat
        print(f"{corner}: port, figure, flat, late model less flat, early model less flat (ps)")
        for (port, figure), value in flat.items():
            if figure in ("setup", "hold"):
                constraint = late[port][2][f"{figure}_rising"]
                model = max(lookup(constraint[table], 0) for table in ("rise_constraint", "fall_constraint"))
                print(f"  {port:18s} {figure:8s} {value:8.1f} {model - value:+7.1f}")
            elif figure == "late":
                print(f"  {port:18s} {'latest':8s} {value:8.1f} {max(output_times(late, port)) - value:+7.1f}")
            else:
                print(f"  {port:18s} {'earliest':8s} {value:8.1f} {min(output_times(late, port)) - value:+7.1f} "
                      f"{min(output_times(early, port)) - value:+7.1f}")

        # Early tables against late, hbm_evict_data apart
        moves = defaultdict(list)
        for port, (direction, capacitance, arcs) in late.items():
            if "rising_edge" not in arcs:
                continue
            family = "hbm_evict_data" if port.startswith("hbm_evict_data") else "other outputs"
            for table in ("cell_rise", "cell_fall"):
                shifts = [b - a for a, b in zip(arcs["rising_edge"][table][1], early[port][2]["rising_edge"][table][1])]
                moves[family].extend(shifts)
        for family, shifts in sorted(moves.items()):
            print(f"  early tables moved on {family}: {min(shifts):.1f} to {max(shifts):.1f} ps")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    loads = defaultdict(list)
    aliases = defaultdict(list)
    for statement in body.split(";"):
        statement = statement.strip()
        alias = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if alias:
            aliases[alias.group(2)].append(alias.group(1))
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "wire"):
            continue
        cell, name, connections = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            loads[net].append((name, cell, pin))
    return cells, loads, aliases


def next_in_chain(net, cells, loads, aliases):
    # Hold buffers and inverters may sit between a scan output and the next scan input
    found, seen, stack = [], set(), [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        stack.extend(aliases.get(net, []))
        if net.startswith("scan_out["):
            found.append(net)
        for name, cell, pin in loads[net]:
            if pin == "SI":
                found.append(name)
            elif pin == "A" and cell.startswith(("BUF", "INV", "HB")):
                stack.append(cells[name][1]["Y"])
    return found


def scan_and_vt(path):
    cells, loads, aliases = read_netlist(path)

    # Scan chains from scan_in to scan_out
    total = 0
    for chain in range(16):
        net, length = f"scan_in[{chain}]", 0
        while True:
            found = next_in_chain(net, cells, loads, aliases)
            if len(found) != 1:
                print(f"chain {chain} broken after {length} flops: {found[:4]}")
                break
            if found[0].startswith("scan_out["):
                print(f"chain {chain}: {length} flops to {found[0]}")
                break
            length += 1
            net = cells[found[0]][1]["QN"]
        total += length
    scan_cells = sum(1 for cell, _ in cells.values() if cell.startswith("SDF"))
    print(f"{total} flops in the chains, {scan_cells} scan flops in the netlist")

    # Threshold flavours of the standard cells
    flavours = defaultdict(int)
    for cell, _ in cells.values():
        if "_ASAP7_" in cell:
            flavours[cell.rsplit("_", 1)[1]] += 1
    count = sum(flavours.values())
    for flavour, name in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")):
        print(f"{name} {flavours[flavour]} of {count} standard cells, {100 * flavours[flavour] / count:.2f}%")


if __name__ == "__main__":
    build = sys.argv[1] if len(sys.argv) > 1 else f"build/{DESIGN}"
    pin_map(f"{build}/views/{DESIGN}.lef")
    model_figures(build)
    scan_and_vt(f"{build}/views/{DESIGN}.v")
