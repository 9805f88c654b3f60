import re
import sys
import tomllib
from pathlib import Path

import klayout.db as kdb

DIE = (170.100, 227.352)
SUPPLIES = {"VDD", "VSS"}
PIN_LAYERS = ("M4", "M6")
SUPPLY_LAYER = "M9"
GDS_LAYERS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}
GDS_PIN_TYPE = 251
GDS_LABEL_TYPE = 2

# North pins on M4 and M6 sit on the last horizontal track below the edge, up to 0.136 um in.
EDGE_REACH = 0.2
POSITION_TOLERANCE = 0.0015

# Interfaces by edge, as the specification places them
WEST = ("wi_", "axi_")
EAST = ("tri_",)

problems = []


def fail(kind, message):
    problems.append(f"{kind}: {message}")


def unparsed(path, number, line):
    fail(path.name, f"line {number} not understood: {line.strip()[:80]}")


def nm(value):
    return round(float(value) * 1000)


def expand(name, low, high):
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


# LEF
def read_lef(path):
    pins = {}
    size = None
    macros = []
    section = None
    pin = None
    layer = None
    patterns = [
        (r"VERSION \S+ ;|BUSBITCHARS \S+ ;|DIVIDERCHAR \S+ ;|UNITS|DATABASE MICRONS \d+ ;|END UNITS", None),
        (r"MACRO (\S+)", "macro"),
        (r"FOREIGN \S+( \S+ \S+)? ;|CLASS \S+ ;|ORIGIN \S+ \S+ ;|SYMMETRY .* ;", None),
        (r"SIZE (\S+) BY (\S+) ;", "size"),
        (r"PIN (\S+)", "pin"),
        (r"DIRECTION (\S+) ;", "direction"),
        (r"USE \S+ ;|SHAPE \S+ ;|PORT", None),
        (r"OBS", "obs"),
        (r"LAYER (\S+) ;", "layer"),
        (r"RECT (\S+) (\S+) (\S+) (\S+) ;", "rect"),
        (r"END LIBRARY", "library"),
        (r"END (\S+)", "end"),
        (r"END", None),
    ]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = " ".join(line.split())
        if not text:
            continue
        for pattern, action in patterns:
            found = re.fullmatch(pattern, text)
            if found:
                break
        else:
            unparsed(path, number, line)
            continue
        if action == "macro":
            macros.append(found[1])
            section = "macro"
        elif action == "size":
            size = (float(found[1]), float(found[2]))
        elif action == "pin":
            pin = found[1]
            pins[pin] = {"direction": None, "shapes": []}
            section = "pin"
        elif action == "direction" and section == "pin":
            pins[pin]["direction"] = found[1]
        elif action == "obs":
            section = "obs"
        elif action == "layer":
            layer = found[1]
        elif action == "rect" and section == "pin":
            pins[pin]["shapes"].append((layer, *(nm(value) for value in found.groups())))
        elif action == "end" and section == "pin" and found[1] == pin:
            section = "macro"
        elif action == "end" and found[1] in macros:
            section = None
    if macros != ["mfe"]:
        fail("lef", f"macros {macros}, not mfe alone")
    return size, pins


# PIN ORDER
def read_pins(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        found = re.fullmatch(r"(north|south|east|west) (M\d) (\d+\.\d+) (\d+\.\d+) (\S+)", line.strip())
        if not found:
            unparsed(path, number, line)
            continue
        edge, layer, x, y, name = found.groups()
        rows.append((edge, layer, float(x), float(y), name))
    return rows


def check_pins(rows, lef_pins, netlist_ports):
    width, height = DIE
    names = [row[4] for row in rows]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        fail("pins", f"listed more than once: {', '.join(repeated[:5])}")
    signals = set(lef_pins) - SUPPLIES
    for name in sorted(signals - set(names))[:10]:
        fail("pins", f"LEF pin {name} is not in the pin order")
    for name in sorted(set(names) - signals)[:10]:
        fail("pins", f"{name} is in the pin order but not a LEF pin")
    for name in sorted(set(netlist_ports) ^ signals)[:10]:
        fail("pins", f"{name} is {'a netlist port without a LEF pin' if name in netlist_ports else 'a LEF pin without a netlist port'}")
    for name in sorted(signals & set(netlist_ports)):
        if lef_pins[name]["direction"] != netlist_ports[name].upper():
            fail("lef", f"pin {name} is {lef_pins[name]['direction']}, the netlist has an {netlist_ports[name]}")

    # Supply pins are the M9 straps.
    for name in sorted(SUPPLIES):
        layers = {shape[0] for shape in lef_pins.get(name, {"shapes": []})["shapes"]}
        if layers != {SUPPLY_LAYER}:
            fail("lef", f"supply pin {name} has shapes on {sorted(layers) or 'no layer'}, not on {SUPPLY_LAYER} alone")

    last = {}
    for edge, layer, x, y, name in rows:
        if name.startswith(WEST):
            expected = "west"
        elif name.startswith(EAST):
            expected = "east"
        else:
            expected = "north"
        if edge != expected:
            fail("pins", f"{name} is on the {edge} edge, its interface on the {expected}")

        # Along each edge from north to south or from west to east
        along = x if edge in ("north", "south") else -y
        if edge in last and along <= last[edge][0]:
            fail("pins", f"{name} is out of order after {last[edge][1]} on the {edge} edge")
        last[edge] = (along, name)

        if name not in lef_pins:
            continue
        shapes = lef_pins[name]["shapes"]
        if len(shapes) != 1:
            fail("lef", f"pin {name} has {len(shapes)} shapes, not one")
            continue
        shape_layer, x0, y0, x1, y1 = shapes[0]
        if shape_layer not in PIN_LAYERS:
            fail("lef", f"pin {name} is on {shape_layer}, not on {' or '.join(PIN_LAYERS)}")
        if shape_layer != layer:
            fail("lef", f"pin {name} is on {shape_layer}, the pin order gives {layer}")
        centre = ((x0 + x1) / 2000, (y0 + y1) / 2000)
        if abs(centre[0] - x) > POSITION_TOLERANCE or abs(centre[1] - y) > POSITION_TOLERANCE:
            fail("lef", f"pin {name} is at ({centre[0]:.3f}, {centre[1]:.3f}), the pin order gives ({x:.3f}, {y:.3f})")
        reach = {"west": x0 / 1000, "east": width - x1 / 1000, "south": y0 / 1000, "north": height - y1 / 1000}
        if not 0 <= reach[edge] <= EDGE_REACH:
            fail("lef", f"pin {name} lies {reach[edge]:.3f} um from the {edge} edge")


# GDS
def read_gds(path):
    layout = kdb.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "mfe":
        fail("gds", f"top cells {[cell.name for cell in tops]}, not mfe alone")
        return set(), []
    top = tops[0]
    dbu = layout.dbu
    shapes = set()
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in GDS_LAYERS or info.datatype not in (GDS_PIN_TYPE, GDS_LABEL_TYPE):
            continue
        layer = GDS_LAYERS[info.layer]
        for shape in top.shapes(index).each():
            if info.datatype == GDS_PIN_TYPE and shape.is_box():
                box = shape.box
                shapes.add((layer, *(round(value * dbu * 1000) for value in (box.left, box.bottom, box.right, box.top))))
            elif info.datatype == GDS_LABEL_TYPE and shape.is_text():
                text = shape.text
                labels.append((text.string, layer, round(text.x * dbu * 1000), round(text.y * dbu * 1000)))
            else:
                fail("gds", f"unexpected shape on {info.layer}/{info.datatype}: {shape}")
    return shapes, labels


def check_gds(shapes, labels, lef_pins):
    lef_shapes = {shape: name for name, pin in lef_pins.items() for shape in pin["shapes"]}
    for shape in sorted(set(lef_shapes) - shapes)[:10]:
        fail("gds", f"LEF shape of {lef_shapes[shape]} {shape} has no pin shape in the GDS")
    for shape in sorted(shapes - set(lef_shapes))[:10]:
        fail("gds", f"GDS pin shape {shape} is not a LEF pin shape")
    labelled = set()
    for name, layer, x, y in labels:
        inside = [shape for shape in lef_pins.get(name, {"shapes": []})["shapes"]
                  if shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]]
        if not inside:
            fail("gds", f"label {name} on {layer} at ({x / 1000:.3f}, {y / 1000:.3f}) is on no shape of a LEF pin of that name")
        labelled.add(name)
    for name in sorted(set(lef_pins) - labelled)[:10]:
        fail("gds", f"LEF pin {name} has no label in the GDS")


# NETLIST
def read_netlist(path):
    text = path.read_text()
    header = re.search(r"^module mfe \(([^;]*)\);\n(.*?)\n\n", text, re.S | re.M)
    if not header or not text.rstrip().endswith("endmodule") or text.count("\nmodule ") + text.startswith("module ") != 1:
        fail("netlist", f"{path.name} does not hold module mfe alone, with its ports declared ahead of its wires")
        return {}
    listed = [name.strip() for name in header[1].split(",")]
    ports = {}
    declared = []
    for line in header[2].splitlines():
        found = re.fullmatch(r"\s*(input|output|inout) (?:\[(\d+):(\d+)\] )?(\w+);", line)
        if not found:
            unparsed(path, text[:header.start(2)].count("\n") + 1 + len(declared), line)
            continue
        direction, high, low, name = found.groups()
        declared.append(name)
        bits = expand(name, int(low), int(high)) if high is not None else [name]
        for bit in bits:
            ports[bit] = direction
    if sorted(listed) != sorted(declared):
        fail("netlist", "the port list and the declarations differ")
    return ports


# LIBERTY
def read_liberty(path):
    cells = {}
    stack = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        opened = re.fullmatch(r'(\w+)\s*\(\s*"?([^"()]*)"?\s*\)\s*\{', text)
        attribute = re.fullmatch(r'(\w+)\s*:\s*("[^"]*"|[^;"\s]+)\s*;?', text)
        complex_attribute = re.fullmatch(r'(\w+)\s*\((.*)\)\s*;', text)
        if opened:
            group, name = opened.groups()
            node = {"group": group, "name": name, "attributes": {}, "tables": {}, "children": []}
            if stack:
                stack[-1]["children"].append(node)
            elif group != "library":
                unparsed(path, number, line)
            stack.append(node)
            if group == "cell":
                cells[name] = node
        elif text == "}" and stack:
            stack.pop()
        elif attribute and stack:
            stack[-1]["attributes"][attribute[1]] = attribute[2].strip('"')
        elif complex_attribute and stack:
            if complex_attribute[1] in ("values", "index_1"):
                numbers = [float(value) for value in complex_attribute[2].strip('"').split(",")]
                stack[-1]["tables"][complex_attribute[1]] = numbers
        else:
            unparsed(path, number, line)
    if stack:
        fail(path.name, "ends inside a group")
    if list(cells) != ["mfe"]:
        fail(path.name, f"cells {list(cells)}, not mfe alone")
        return {}

    # Pins stand in the cell or in its buses.
    pins = {}
    nodes = list(cells["mfe"]["children"])
    while nodes:
        node = nodes.pop()
        if node["group"] == "bus":
            nodes.extend(node["children"])
        elif node["group"] == "pin":
            arcs = []
            for timing in (child for child in node["children"] if child["group"] == "timing"):
                tables = {child["group"]: child["tables"] for child in timing["children"]}
                arcs.append((timing["attributes"].get("related_pin"), timing["attributes"].get("timing_type"), tables))
            pins[node["name"]] = {"direction": node["attributes"].get("direction"), "arcs": arcs}
    return pins


def exempt_ports(config):
    # Constant outputs and unread inputs carry no arc. The functional views hold scan_en at 0, which makes every
    # scan_out a constant 0.
    exempt = {"scan_en": "held at 0", "scan_out": "gated by scan_en"}
    for entry in tomllib.loads(config.read_text()).get("allow", []):
        if entry.get("what") in ("constant_output", "unread_input"):
            for name in entry["names"]:
                exempt[name] = entry["what"].replace("_", " ")
    return exempt


def check_liberty(corner, pins, netlist_ports, exempt):
    for name in sorted(set(netlist_ports) - set(pins))[:10]:
        fail(f"lib {corner}", f"netlist port {name} is missing")
    for name in sorted(set(pins) - set(netlist_ports) - SUPPLIES)[:10]:
        fail(f"lib {corner}", f"pin {name} is not a netlist port")
    counts = {"checks": 0, "arcs": 0, "exempt": 0}
    for name, direction in sorted(netlist_ports.items()):
        if name not in pins:
            continue
        pin = pins[name]
        if pin["direction"] != direction:
            fail(f"lib {corner}", f"{name} is an {pin['direction']}, the netlist has an {direction}")
        types = {arc[1] for arc in pin["arcs"]}
        clocks = {arc[0] for arc in pin["arcs"] if arc[0]}
        expected_clock = "pclk" if name.startswith("apb_") or name in ("preset_n", "scan_in[7]", "scan_out[7]") else "clk"
        if name.split("[")[0] in exempt or name in exempt:
            counts["exempt"] += 1
            continue
        if name in ("clk", "pclk"):
            if not {"min_clock_tree_path", "max_clock_tree_path"} <= types:
                fail(f"lib {corner}", f"clock {name} has no clock tree path")
            continue
        if clocks != {expected_clock}:
            fail(f"lib {corner}", f"{name} is timed against {sorted(clocks) or 'no clock'}, not {expected_clock}")
        if direction == "input":
            # The resets keep no hold check, because the SDC cuts hold from them.
            needed = {"setup_rising"} if name in ("rst_n", "preset_n") else {"setup_rising", "hold_rising"}
            if not needed <= types:
                fail(f"lib {corner}", f"input {name} lacks {' and '.join(sorted(needed - types))}")
            counts["checks"] += 1
        else:
            if "rising_edge" not in types:
                fail(f"lib {corner}", f"output {name} has no clock-to-output arc")
            counts["arcs"] += 1
    return counts


def check_corners(slow, fast):
    compared = 0
    worst = 0.0
    for name, pin in slow.items():
        for related, kind, tables in pin["arcs"]:
            if kind not in ("rising_edge", "max_clock_tree_path", "min_clock_tree_path"):
                continue
            partner = [arc for arc in fast.get(name, {"arcs": []})["arcs"] if arc[:2] == (related, kind)]
            if len(partner) != 1:
                fail("corners", f"{name} has {len(partner)} {kind} arcs from {related} in the FF view")
                continue
            for table, slow_table in tables.items():
                fast_table = partner[0][2].get(table)
                if not fast_table or fast_table.get("index_1") != slow_table.get("index_1"):
                    fail("corners", f"{name} {kind} {table} has no FF table on the same index")
                    continue
                for slow_value, fast_value in zip(slow_table["values"], fast_table["values"]):
                    if fast_value >= slow_value:
                        fail("corners", f"{name} {kind} {table}: FF {fast_value:.1f} ps is not below SS {slow_value:.1f} ps")
                        break
                    worst = max(worst, fast_value / slow_value)
                compared += 1
    if compared == 0:
        fail("corners", "no clock-to-output arc to compare")
    return compared, worst


# CONSTRAINTS
SDC_COMMANDS = {"create_clock", "set_propagated_clock", "set_clock_uncertainty", "set_timing_derate", "set_case_analysis",
                "set_driving_cell", "set_load", "set", "set_input_delay", "set_output_delay", "set_max_delay",
                "set_false_path"}


def read_commands(path):
    commands = []
    text = ""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not text and (not line.strip() or line.lstrip().startswith("#")):
            continue
        text += line + "\n"
        depth = sum(text.count(opening) - text.count(closing) for opening, closing in ("[]", "{}"))
        if depth < 0:
            unparsed(path, number, line)
            text = ""
        elif depth == 0:
            commands.append((number, text.strip()))
            text = ""
    if text:
        fail(path.name, "ends inside a command")
    return commands


def check_constraints(path, corner):
    text = path.read_text()
    clocks = set()
    propagated = False
    delays = 0
    for number, command in read_commands(path):
        name = command.split()[0]
        if name not in SDC_COMMANDS:
            unparsed(path, number, command)
            continue
        if re.search(r"/opt/signoff|at_mean_arrival|mean_clock_arrival|-reference_pin|\{\*\}", command):
            fail("sdc", f"{path.name} line {number} is not stand-alone: {command[:80]}")
        if name == "create_clock":
            clocks.add(re.search(r"-name (\w+)", command)[1])
        elif name == "set_propagated_clock":
            propagated = True
        elif name in ("set_input_delay", "set_output_delay"):
            if not re.fullmatch(r"set_(input|output)_delay (-clock \w+ (-max|-min) -?\d+(\.\d+)?|-?\d+(\.\d+)? -clock \w+) \S.*",
                                command, re.S):
                fail("sdc", f"{path.name} line {number} has no clock and plain delay: {command[:80]}")
            delays += 1
    if clocks != {"clk", "pclk"}:
        fail("sdc", f"{path.name} creates the clocks {sorted(clocks)}, not clk and pclk")
    if not propagated:
        fail("sdc", f"{path.name} does not propagate the clocks")
    if delays == 0:
        fail("sdc", f"{path.name} sets no port delay")

    # Each clock's budgets state the mean arrival and the reference register's arrivals at this corner.
    comments = " ".join(line.lstrip("# ") for line in text.splitlines() if line.startswith("#"))
    for clock in sorted(clocks):
        pattern = (rf"Budgets on {clock} count from its mean arrival at the registers, [\d.]+ ps at {corner.upper()} "
                   rf".* sees the clock at [\d.]+ ps late and [\d.]+ ps early")
        if not re.search(pattern, comments):
            fail("sdc", f"{path.name} does not give the mean arrival of {clock} at {corner.upper()}")


def insertion(pins, clock):
    values = {}
    for related, kind, tables in pins.get(clock, {"arcs": []})["arcs"]:
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            values[kind] = max(value for table in tables.values() for value in table["values"])
    return values


def main():
    if len(sys.argv) != 2:
        print("usage: views_check.py VIEWS_FOLDER")
        return 2
    folder = Path(sys.argv[1])
    names = ["mfe.lef", "mfe.gds", "mfe.pins", "mfe.v", "mfe_ss.lib", "mfe_ff.lib", "mfe_ss.spef", "mfe_ff.spef",
             "mfe_func_ss.sdc", "mfe_func_ff.sdc", "mfe_shift_ss.sdc", "mfe_shift_ff.sdc"]
    missing = [name for name in names if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    if missing:
        print(f"VIEWS FAIL: {folder} lacks {', '.join(missing)}")
        return 1
    config = Path(__file__).resolve().parent.parent / "signoff" / "mfe.toml"

    size, lef_pins = read_lef(folder / "mfe.lef")
    if size is None or tuple(nm(value) for value in size) != tuple(nm(value) for value in DIE):
        fail("lef", f"SIZE {size}, the die is {DIE[0]:.3f} x {DIE[1]:.3f} um")
    netlist_ports = read_netlist(folder / "mfe.v")
    check_pins(read_pins(folder / "mfe.pins"), lef_pins, netlist_ports)
    shapes, labels = read_gds(folder / "mfe.gds")
    check_gds(shapes, labels, lef_pins)

    exempt = exempt_ports(config)
    libraries = {}
    for corner in ("ss", "ff"):
        libraries[corner] = read_liberty(folder / f"mfe_{corner}.lib")
        counts = check_liberty(corner, libraries[corner], netlist_ports, exempt)
        print(f"VIEWS lib {corner}: {counts['checks']} inputs with checks, {counts['arcs']} outputs with arcs, "
              f"{counts['exempt']} constant, unread or scan ports without either")
        for clock in ("clk", "pclk"):
            values = insertion(libraries[corner], clock)
            if len(values) == 2:
                print(f"VIEWS lib {corner}: {clock} insertion {values['min_clock_tree_path']:.1f} ps at least, "
                      f"{values['max_clock_tree_path']:.1f} ps at most")
    compared, worst = check_corners(libraries["ss"], libraries["ff"])
    for mode in ("func", "shift"):
        for corner in ("ss", "ff"):
            check_constraints(folder / f"mfe_{mode}_{corner}.sdc", corner)

    print(f"VIEWS lef: {len(set(lef_pins) - SUPPLIES)} signal pins, SIZE {size[0]:.3f} x {size[1]:.3f} um"
          if size else "VIEWS lef: no SIZE")
    print(f"VIEWS gds: {len(shapes)} pin shapes and {len(labels)} labels")
    print(f"VIEWS corners: {compared} tables compared, FF at most {worst:.2f} of SS")
    for problem in problems[:40]:
        print(f"VIEWS FAIL {problem}")
    if problems:
        print(f"VIEWS FAIL: {len(problems)} problems in {folder}")
        return 1
    print(f"VIEWS PASS: {folder}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"VIEWS FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
