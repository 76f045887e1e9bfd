#!/usr/bin/env python3
import csv
import re
import sys
from pathlib import Path

design = "cdeq_slice"
corners = ["SS", "TT", "FF"]
tolerance = 0.002
shown = 20
supply_layer = "M9"
obstructed_layers = [f"M{number}" for number in range(1, 8)]

# clock of each data port, by name
main_clock_ports = [
    "in_ready", "in_valid", "in_first", "in_switch", "in_len", "in_data",
    "out_ready", "out_valid", "out_first", "out_last", "out_data",
] + [f"scan_in[{chain}]" for chain in range(7)] + [f"scan_out[{chain}]" for chain in range(7)]
fabric_clock_ports = [
    "hresetn", "hsel", "htrans[1]", "hwrite", "hsize", "haddr", "hwdata", "hready",
    "hreadyout", "hresp", "hrdata",
    "status_clk_req", "status_active_set", "status_shadow_ready", "status_switch_wait",
    "status_error", "status_set_broken",
    "scan_in[7]", "scan_out[7]",
]
port_clocks = dict.fromkeys(main_clock_ports, "clk") | dict.fromkeys(fabric_clock_ports, "hclk")

# ports that need no arc
without_arc = {
    "clk": "main clock",
    "hclk": "fabric clock",
    "rst_n": "asynchronous main reset, bounded by a maximum delay only",
    "scan_en": "held low in the functional mode",
    "test_mode": "held low in the functional mode",
    "hburst": "not read by the slice",
    "hmastlock": "not read by the slice",
    "hprot": "not read by the slice",
    "htrans[0]": "not read by the slice",
}


class ViewError(Exception):
    pass


def bit_name(port, index):
    return port if index is None else f"{port}[{index}]"


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bit_order(name):
    port, index = split_bit(name)
    return (port, -1 if index is None else index)


def bits_of(ports):
    bits = {}
    for port, (direction, bounds) in ports.items():
        if bounds is None:
            bits[port] = direction
        else:
            low, high = sorted(bounds)
            for index in range(low, high + 1):
                bits[bit_name(port, index)] = direction
    return bits


def lookup(table, bit):
    port, _ = split_bit(bit)
    for key in (bit, port):
        if key in table:
            return table[key]
    return None


# lef

def read_lef(path):
    macro = None
    pins = {}
    obstructions = {}
    size = None
    stack = []
    pin = None
    layer = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        where = f"{path}:{number}"
        keyword = words[0]
        state = stack[-1] if stack else "library"
        if state == "library":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if keyword == "UNITS":
                stack.append("units")
            elif keyword == "MACRO":
                if macro is not None:
                    raise ViewError(f"{where}: a second macro {words[1]}")
                macro = words[1]
                stack.append("macro")
            elif words == ["END", "LIBRARY"]:
                stack.append("done")
            else:
                raise ViewError(f"{where}: unexpected line: {raw.strip()}")
        elif state == "units":
            if keyword == "DATABASE":
                continue
            if words == ["END", "UNITS"]:
                stack.pop()
            else:
                raise ViewError(f"{where}: unexpected line: {raw.strip()}")
        elif state == "macro":
            if keyword in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
                continue
            if keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                stack.append("pin")
            elif keyword == "OBS":
                stack.append("obs")
            elif words == ["END", macro]:
                stack.pop()
            else:
                raise ViewError(f"{where}: unexpected line: {raw.strip()}")
        elif state == "pin":
            if keyword == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif keyword == "USE":
                pin["use"] = words[1].upper()
            elif keyword == "SHAPE" or keyword.startswith("ANTENNA"):
                continue
            elif keyword == "PORT":
                stack.append("port")
            elif words == ["END", pin["name"]]:
                if pin["name"] in pins:
                    raise ViewError(f"{where}: pin {pin['name']} written twice")
                pins[pin["name"]] = pin
                stack.pop()
            else:
                raise ViewError(f"{where}: unexpected line in pin {pin['name']}: {raw.strip()}")
        elif state in ("port", "obs"):
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if state == "port":
                    pin["shapes"].append((layer, box))
                else:
                    obstructions.setdefault(layer, []).append(box)
            elif keyword == "CLASS":
                continue
            elif words == ["END"]:
                stack.pop()
                layer = None
            else:
                raise ViewError(f"{where}: unexpected line: {raw.strip()}")
        else:
            raise ViewError(f"{where}: text after END LIBRARY: {raw.strip()}")
    if stack != ["done"]:
        raise ViewError(f"{path}: ends inside {stack[-1] if stack else 'the library'}")
    if macro != design:
        raise ViewError(f"{path}: macro {macro}, expected {design}")
    if size is None:
        raise ViewError(f"{path}: no SIZE")
    return pins, obstructions, size


# liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'\n|[^\S\n]+|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')
    position = 0
    tokens = []
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            raise ViewError(f"cannot read liberty text at offset {position}: {text[position:position + 40]!r}")
        token = match.group(0)
        if token == "\n" or not token.isspace():
            tokens.append(token[1:-1] if token.startswith('"') else token)
        position = match.end()
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(path.read_text())
    position = 0

    def skip_lines():
        nonlocal position
        while position < len(tokens) and tokens[position] == "\n":
            position += 1

    def expect(token):
        nonlocal position
        skip_lines()
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "the end"
            raise ViewError(f"{path}: expected {token!r} at token {position}, found {found!r}")
        position += 1

    def statement():
        nonlocal position
        skip_lines()
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            position += 1
            value = []
            while tokens[position] != ";":
                if tokens[position] == "\n":
                    raise ViewError(f"{path}: attribute {name} : {' '.join(value)} has no semicolon")
                value.append(tokens[position])
                position += 1
            position += 1
            return ("attribute", name, " ".join(value))
        expect("(")
        arguments = []
        while tokens[position] != ")":
            if tokens[position] not in (",", "\n"):
                arguments.append(tokens[position])
            position += 1
        position += 1
        skip_lines()
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            body = []
            skip_lines()
            while tokens[position] != "}":
                body.append(statement())
                skip_lines()
            position += 1
            return ("group", name, arguments, body)
        expect(";")
        return ("complex", name, arguments)

    try:
        top = statement()
    except IndexError:
        raise ViewError(f"{path}: ends inside a group") from None
    skip_lines()
    if position != len(tokens):
        raise ViewError(f"{path}: text after the library group")
    if top[0] != "group" or top[1] != "library":
        raise ViewError(f"{path}: no library group")
    return top


def attributes(group):
    return {item[1]: item[2] for item in group[3] if item[0] == "attribute"}


def groups(group, kind):
    return [item for item in group[3] if item[0] == "group" and item[1] == kind]


def read_liberty(path):
    library = parse_liberty(path)
    if attributes(library).get("time_unit") != "1ps":
        raise ViewError(f"{path}: time_unit {attributes(library).get('time_unit')}, expected 1ps")
    types = {}
    for bus_type in groups(library, "type"):
        values = attributes(bus_type)
        types[bus_type[2][0]] = (int(values["bit_from"]), int(values["bit_to"]))
    cells = groups(library, "cell")
    if [cell[2][0] for cell in cells] != [design]:
        raise ViewError(f"{path}: cells {[cell[2][0] for cell in cells]}, expected {design} only")
    cell = cells[0]
    ports = {}
    arcs = {}
    clocks = set()
    supplies = {}
    delays = {}
    for pg_group in groups(cell, "pg_pin"):
        supplies[pg_group[2][0]] = attributes(pg_group).get("pg_type")

    def add_arcs(bits, pin_group):
        for timing in groups(pin_group, "timing"):
            values = attributes(timing)
            if values.get("timing_type") in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            if "related_pin" not in values:
                raise ViewError(f"{path}: a timing group of {bits[0]} has no related_pin")
            for related in values["related_pin"].split():
                for bit in bits:
                    arcs.setdefault(bit, set()).add((related, values.get("timing_type", "combinational")))
            if values.get("timing_type") == "rising_edge":
                first = []
                for table in groups(timing, "cell_rise") + groups(timing, "cell_fall"):
                    rows = [item for item in table[3] if item[0] == "complex" and item[1] == "values"]
                    if len(rows) != 1 or not rows[0][2]:
                        raise ViewError(f"{path}: a {table[1]} table of {bits[0]} has no values")
                    first.append(float(rows[0][2][0].split(",")[0]))
                if not first:
                    raise ViewError(f"{path}: the rising_edge arc of {bits[0]} has no cell_rise or cell_fall table")
                for bit in bits:
                    delays[bit] = max(delays.get(bit, 0.0), *first)

    for pin_group in groups(cell, "pin"):
        name = pin_group[2][0]
        values = attributes(pin_group)
        if "direction" not in values:
            raise ViewError(f"{path}: pin {name} has no direction")
        ports[name] = (values["direction"], None)
        if values.get("clock") == "true":
            clocks.add(name)
        add_arcs([name], pin_group)
    for bus_group in groups(cell, "bus"):
        name = bus_group[2][0]
        values = attributes(bus_group)
        if values.get("bus_type") not in types:
            raise ViewError(f"{path}: bus {name} has no known bus_type")
        if "direction" not in values:
            raise ViewError(f"{path}: bus {name} has no direction")
        bounds = types[values["bus_type"]]
        ports[name] = (values["direction"], bounds)
        low, high = sorted(bounds)
        add_arcs([bit_name(name, index) for index in range(low, high + 1)], bus_group)
        for bit_group in groups(bus_group, "pin"):
            bit = bit_group[2][0]
            if split_bit(bit)[0] != name:
                raise ViewError(f"{path}: pin {bit} inside bus {name}")
            add_arcs([bit], bit_group)
    return ports, arcs, clocks, supplies, delays


# netlist

def read_netlist(path):
    text = path.read_text()
    start = re.search(rf"^\s*module\s+{design}\s*\(", text, re.M)
    if not start:
        raise ViewError(f"{path}: no module {design}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise ViewError(f"{path}: module {design} has no endmodule")
    header_end = text.find(";", start.end())
    listed = [name.strip() for name in text[start.end():header_end].rstrip().rstrip(")").split(",")]
    ports = {}
    body = text[header_end + 1:end]
    for match in re.finditer(r"^\s*(input|output|inout)\b([^;]*);", body, re.M):
        declaration = re.fullmatch(r"\s*(?:wire\s+)?(?:\[(\d+):(\d+)\])?\s*([\w\s,\\\[\]$]+)", match.group(2))
        if not declaration:
            raise ViewError(f"{path}: cannot read the declaration {match.group(0).strip()}")
        high, low, names = declaration.groups()
        for name in names.split(","):
            ports[name.strip()] = (match.group(1), None if high is None else (int(high), int(low)))
    if set(listed) != set(ports):
        raise ViewError(f"{path}: the module's port list and its declarations differ: "
                        f"{sorted(set(listed) ^ set(ports))}")
    return ports


# pin order

def read_pin_order(path):
    rows = {}
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(lines):
        if set(row) != {"pin", "edge", "layer", "position_um"}:
            raise ViewError(f"{path}: columns {list(row)}, expected pin, edge, layer, position_um")
        rows[row["pin"]] = (row["edge"], row["layer"], float(row["position_um"]))
    if not rows:
        raise ViewError(f"{path}: no pins")
    return rows


def lef_edge(box, size):
    width, height = size
    x_low, y_low, x_high, y_high = box
    touching = []
    if abs(x_low) < 1e-6:
        touching.append(("west", (y_low + y_high) / 2))
    if abs(x_high - width) < 1e-6:
        touching.append(("east", (y_low + y_high) / 2))
    if abs(y_low) < 1e-6:
        touching.append(("south", (x_low + x_high) / 2))
    if abs(y_high - height) < 1e-6:
        touching.append(("north", (x_low + x_high) / 2))
    return touching


# checks

def check(views, pin_order_path):
    failures = []
    paths = {"lef": views / f"{design}.lef", "netlist": views / f"{design}.v"}
    for corner in corners:
        paths[corner] = views / f"{design}_{corner}.lib"
    for label, path in list(paths.items()) + [("pin order", pin_order_path)]:
        if not path.is_file():
            raise ViewError(f"{label}: {path} is missing")

    lef_pins, obstructions, size = read_lef(paths["lef"])
    netlist = read_netlist(paths["netlist"])
    liberty = {corner: read_liberty(paths[corner]) for corner in corners}
    pin_order = read_pin_order(pin_order_path)
    print(f"read {paths['lef']}: {len(lef_pins)} pins, size {size[0]} x {size[1]} um")
    print(f"read {paths['netlist']}: {len(netlist)} ports")
    for corner in corners:
        ports, arcs, _, _, _ = liberty[corner]
        print(f"read {paths[corner]}: {len(ports)} ports, {sum(len(found) for found in arcs.values())} arcs")

    # supply pins and obstructions
    supplies = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in supplies.values()):
            failures.append(f"lef: no {use.lower()} pin")
    for name, pin in supplies.items():
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {supply_layer}:
            failures.append(f"lef: supply pin {name} on {sorted(layers)}, expected {supply_layer}")
    pg_types = {"POWER": "primary_power", "GROUND": "primary_ground"}
    for corner in corners:
        liberty_supplies = liberty[corner][3]
        for name, pin in supplies.items():
            if liberty_supplies.get(name) != pg_types[pin["use"]]:
                failures.append(f"{corner}: supply {name} is not a pg_pin of type {pg_types[pin['use']]}")
        for name in sorted(set(liberty_supplies) - set(supplies)):
            failures.append(f"{corner}: pg_pin {name} is no supply pin of the lef")
    for layer in obstructed_layers:
        if layer not in obstructions:
            failures.append(f"lef: no obstruction on {layer}")
    if supply_layer in obstructions:
        failures.append(f"lef: an obstruction on {supply_layer} covers the supply pins")

    # ports
    lef_ports = {}
    for name, pin in lef_pins.items():
        if name in supplies:
            continue
        port, index = split_bit(name)
        lef_ports.setdefault(port, []).append((index, pin["direction"]))
    views_ports = {"netlist": netlist}
    for corner in corners:
        views_ports[corner] = liberty[corner][0]
    views_ports["lef"] = {}
    for port, bits in lef_ports.items():
        directions = {direction for _, direction in bits}
        indices = sorted(index for index, _ in bits if index is not None)
        if len(directions) != 1:
            failures.append(f"lef: bits of {port} have directions {sorted(directions)}")
        if indices and len(indices) != len(bits):
            failures.append(f"lef: {port} is both a bus and a single pin")
        if indices and indices != list(range(indices[0], indices[-1] + 1)):
            missing = sorted(set(range(indices[0], indices[-1] + 1)) - set(indices))
            failures.append(f"lef: bus {port} lacks bits {missing}")
        bounds = (indices[-1], indices[0]) if indices else None
        views_ports["lef"][port] = (directions.pop(), bounds)

    reference = views_ports["netlist"]
    every_port = sorted(set().union(*views_ports.values()))
    for port in every_port:
        shapes = {}
        for view, ports in views_ports.items():
            if port not in ports:
                failures.append(f"{port}: missing from the {view} view")
                continue
            direction, bounds = ports[port]
            shapes[view] = (direction, None if bounds is None else tuple(sorted(bounds, reverse=True)))
        if len(set(shapes.values())) > 1:
            described = ", ".join(f"{view} {direction} {'bit' if bounds is None else f'[{bounds[0]}:{bounds[1]}]'}"
                                  for view, (direction, bounds) in shapes.items())
            failures.append(f"{port}: views differ: {described}")
    print(f"ports: {len(every_port)} ports, {len(bits_of(reference))} bits, compared in lef, netlist, "
          + ", ".join(corners))

    # pin positions
    position_failures = []
    for bit in sorted(bits_of(reference), key=bit_order):
        if bit not in lef_pins:
            continue
        if bit not in pin_order:
            position_failures.append(f"{bit}: not in the pin order")
            continue
        edge, layer, position = pin_order[bit]
        shapes = lef_pins[bit]["shapes"]
        if len(shapes) != 1:
            position_failures.append(f"{bit}: {len(shapes)} shapes in the lef, expected one")
            continue
        found_layer, box = shapes[0]
        touching = lef_edge(box, size)
        if len(touching) != 1:
            position_failures.append(f"{bit}: shape {box} is not on exactly one die edge")
            continue
        found_edge, found_position = touching[0]
        if (found_edge, found_layer) != (edge, layer) or abs(found_position - position) > tolerance:
            position_failures.append(f"{bit}: lef {found_edge} {found_layer} {found_position:.3f}, "
                                     f"pin order {edge} {layer} {position:.3f}")
    for bit in sorted(set(pin_order) - set(bits_of(reference)), key=bit_order):
        position_failures.append(f"{bit}: in the pin order but not a port of the netlist")
    if position_failures:
        failures.append(f"pin positions: {len(position_failures)} of {len(pin_order)} pins differ "
                        f"from {pin_order_path} (tolerance {tolerance} um)")
        failures += position_failures[:shown]
        if len(position_failures) > shown:
            failures.append(f"pin positions: {len(position_failures) - shown} more pins differ")
    else:
        print(f"pin positions: {len(pin_order)} pins match {pin_order_path} within {tolerance} um")

    # timing arcs
    for corner in corners:
        ports, arcs, clocks, _, _ = liberty[corner]
        for clock in ("clk", "hclk"):
            if clock not in clocks:
                failures.append(f"{corner}: {clock} is not marked as a clock")
        checked = 0
        for bit, direction in sorted(bits_of(ports).items(), key=lambda item: bit_order(item[0])):
            if lookup(without_arc, bit) is not None:
                continue
            clock = lookup(port_clocks, bit)
            if clock is None:
                failures.append(f"{corner}: {bit} has no clock in the checker and is not listed as without arc")
                continue
            wanted = [("setup_rising", clock), ("hold_rising", clock)] if direction == "input" else [("rising_edge", clock)]
            found = arcs.get(bit, set())
            for timing_type, related in wanted:
                if (related, timing_type) not in found:
                    failures.append(f"{corner}: {bit} has no {timing_type} arc to {related}"
                                    f" (has {sorted(found) if found else 'none'})")
            checked += 1
        print(f"arcs {corner}: {checked} data bits checked against clk and hclk")

    # corner order of the clock-to-output delays: each view written with one
    # corner loaded, so the fast view's delays lie below the typical's and
    # those below the slow's; a view written with several corners loaded
    # carries the slow delays into the fast view, which hides hold at the top
    order_failures = []
    compared = 0
    for bit in sorted(liberty["SS"][4], key=bit_order):
        found = [liberty[corner][4].get(bit) for corner in corners]
        if None in found:
            missing = [corner for corner, delay in zip(corners, found) if delay is None]
            order_failures.append(f"{bit}: no clock-to-output delay at {', '.join(missing)}")
            continue
        slow, typical, fast = found
        if not fast < typical < slow:
            order_failures.append(f"{bit}: clock-to-output SS {slow:.1f}, TT {typical:.1f}, FF {fast:.1f} ps "
                                  "are not in falling order")
        compared += 1
    if not compared and not order_failures:
        order_failures.append("no clock-to-output delay in the SS view")
    if order_failures:
        failures.append(f"corner order: {len(order_failures)} output bits out of order")
        failures += order_failures[:shown]
        if len(order_failures) > shown:
            failures.append(f"corner order: {len(order_failures) - shown} more output bits out of order")
    else:
        print(f"corner order: clock-to-output of {compared} output bits falls from SS to TT to FF")
    print("without arc: " + "; ".join(f"{port} ({reason})" for port, reason in without_arc.items()))
    return failures


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_views.py VIEWS_FOLDER PIN_ORDER_CSV")
    try:
        failures = check(Path(sys.argv[1]), Path(sys.argv[2]))
    except (ViewError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL: the check could not run: {error}")
        sys.exit(2)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"check-views: FAIL, {len(failures)} finding{'' if len(failures) == 1 else 's'}")
        sys.exit(1)
    print("check-views: PASS")


if __name__ == "__main__":
    main()
