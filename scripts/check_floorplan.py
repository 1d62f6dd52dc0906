#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tomllib

import check_lef_pins

TARGET_UTILIZATION = 0.54
ASPECT_TOLERANCE = 0.001
CHAIN_COUNT = 16
CHAIN_SPREAD = 0.05
CORNER_REACH_UM = 2.0
EDGE_REACH_UM = 0.5
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

PIN_SIDES = [
    ("pix_clk", "south"),
    ("quad_", "west"),
    ("rfw_", "east"),
    ("rf_busy", "east"),
    ("wc_", "east"),
    ("ahb_", "south"),
    ("scan_", "south"),
    ("fab_clk", "south"),
    ("fab_rst_n", "south"),
    ("pix_rst_n", "south"),
]

# staging macros: (lane group is odd, half) -> orientation in DEF terms
STAGING_ORIENTATION = {
    (False, "low"): "FN",
    (True, "low"): "N",
    (False, "high"): "S",
    (True, "high"): "FS",
}
MASK_ORIENTATION = "N"

failures = []


def report(name, passed, figure):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {figure}")
    if not passed:
        failures.append(name)


def plain(name):
    return name.replace("\\", "")


# The settings are read by Tcl itself, at the level's own outline.
SETTINGS_DUMP = r"""
source [lindex $argv 0]
foreach name [info vars] {
    if {[array exists $name] || [string match tcl* $name] || $name in {argc argv argv0 errorCode errorInfo}} continue
    puts "$name\t[string map [list \n " " \t " "] [set $name]]"
}
"""


def read_settings(path, level):
    done = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP, capture_output=True, text=True,
                          env={**os.environ, "FLOW_LEVEL": level})
    if done.returncode != 0:
        raise ValueError(f"{path} does not read at level {level}: {done.stderr.strip()}")
    settings = {}
    for line in done.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = " ".join(value.split())
    return settings


def goal_range(limits, figure):
    for goal in limits.get("goal", []):
        if goal.get("figure") == figure:
            return goal["min"], goal["max"]
    return None


def read_lef(path, cells, tech):
    text = open(path).read()
    match = re.search(r"MANUFACTURINGGRID\s+([\d.]+)", text)
    if match:
        tech["grid"] = float(match.group(1))
    for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        body = macro.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
        cells[macro.group(1)] = {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}


def def_section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    layout = {"dbu": int(re.search(r"UNITS DISTANCE MICRONS\s+(\d+)", text).group(1))}
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout["die"] = tuple(int(value) for value in die.groups())
    layout["rows"] = [
        (int(x), int(y), int(count), int(step))
        for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)
    ]
    components = {}
    for statement in def_section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[plain(name)] = {"master": master, "x": int(x), "y": int(y), "orient": orient}
    layout["components"] = components
    pins = {}
    for statement in def_section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match or "+ SPECIAL" in statement:
            continue
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins[plain(match.group(1))] = {
            "net": plain(match.group(2)),
            "layers": layers,
            "x": int(place.group(1)) if place else None,
            "y": int(place.group(2)) if place else None,
        }
    layout["pins"] = pins
    nets = {}
    routed_layers = set()
    for statement in def_section(text, "NETS").split(";"):
        match = re.search(r"-\s+(\S+)", statement)
        if not match:
            continue
        members = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
        nets[plain(match.group(1))] = members
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", statement))
    layout["nets"] = nets
    layout["routed_layers"] = routed_layers
    special_layers = {}
    for statement in def_section(text, "SPECIALNETS").split(";"):
        match = re.search(r"-\s+(\S+)", statement)
        if match:
            special_layers[match.group(1)] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", statement))
    layout["special_layers"] = special_layers
    return layout


def netlist_masters(path):
    masters = []
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    skip = {"module", "input", "output", "wire", "inout", "assign", "endmodule"}
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) not in skip:
            masters.append(match.group(1))
    return masters


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else len(LAYERS)


def check_spares(settings, record_path, components, cells, nets, pin_net, chains, clock_of, scan_pattern,
                 lockup_master, pins):
    fields = settings["spare_cells"].split()
    kinds = {fields[i]: (fields[i + 1], int(fields[i + 2])) for i in range(0, len(fields), 3)}
    tie = settings["spare_tie"]
    fields = settings["spare_units"].split()
    unit_groups = {fields[i]: (int(fields[i + 1]), fields[i + 2]) for i in range(0, len(fields), 3)}
    expected = {f"{kind}_{i}": master for kind, (master, count) in kinds.items() for i in range(count)}
    expected["tie"] = tie
    expected["flop_tie"] = tie

    # groups in the record against the layout
    record = {}
    for line in open(record_path):
        parts = line.split()
        if len(parts) != 5:
            report("spare record", False, f"unparsed line: {line.strip()}")
            return
        record[parts[0]] = {"region": parts[1], "clock": parts[2]}
    spares = {name: item for name, item in components.items() if name.startswith("spare_")}
    found = {}
    strays = []
    for name, item in spares.items():
        match = re.match(r"(spare_\d+)_(\w+)$", name)
        if not match or match.group(1) not in record or match.group(2) not in expected:
            strays.append(name)
            continue
        found.setdefault(match.group(1), {})[match.group(2)] = item["master"]
    incomplete = [group for group in record if found.get(group) != expected]
    by_kind = {kind: sum(1 for group in found.values() for member in group if re.fullmatch(rf"{kind}_\d+", member))
               for kind in kinds}
    by_region = {}
    for group in record.values():
        by_region[group["region"]] = by_region.get(group["region"], 0) + 1
    wrong_units = [unit for unit, (count, clock) in unit_groups.items()
                   if by_region.get(unit, 0) != count
                   or any(group["clock"] != clock for group in record.values() if group["region"] == unit)]
    unknown_regions = [region for region in by_region if region != "grid" and region not in unit_groups]
    report("spare groups", record and not strays and not incomplete and not wrong_units and not unknown_regions,
           f"{len(record)} groups ({', '.join(f'{region} {count}' for region, count in sorted(by_region.items()))}), "
           f"{', '.join(f'{count} {kind}' for kind, count in by_kind.items())}, {len(strays)} stray spares, "
           f"{len(incomplete)} incomplete groups" + (f", units {wrong_units} off their settings" if wrong_units else ""))

    # clocks and ties
    flops = [f"{group}_{member}" for group in found for member in found[group] if re.fullmatch(r"flop_\d+", member)]
    clocks = {}
    wrong_clock = []
    for name in flops:
        clock = clock_of(name)
        clocks[clock] = clocks.get(clock, 0) + 1
        if clock != record[name.rsplit("_", 2)[0]]["clock"]:
            wrong_clock.append(name)
    untied = []
    for name in spares:
        group = name.rsplit("_", 2)[0] if not name.endswith("_tie") else None
        master = cells.get(components[name]["master"], {})
        for pin, kind in master.get("pins", {}).items():
            if kind != "INPUT" or (name in flops and pin in ("CLK", "SE", "SI")):
                continue
            net = pin_net.get((name, pin))
            drivers = [inst for inst, other in nets.get(net, []) if inst != "PIN"
                       and components.get(inst, {}).get("master") == tie]
            if len(drivers) != 1 or not drivers[0].startswith((group or "") + "_"):
                untied.append(f"{name}/{pin}")
    report("spare clocks and ties", not wrong_clock and not untied,
           f"{', '.join(f'{count} flops on {clock}' for clock, count in sorted(clocks.items(), key=str))}, "
           f"{len(wrong_clock)} on another clock than their region's, {len(untied)} inputs not on their group's tie"
           + (f", such as {(wrong_clock + untied)[0]}" if wrong_clock or untied else ""))

    # outputs
    # A spare gate drives nothing, and a spare flop only the scan path: a scan input, a lockup
    # latch or a scan output, through buffers at most.
    def scan_only(net, depth=0):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if not pin.startswith("scan_out"):
                    return False
                continue
            master = components.get(inst, {}).get("master", "")
            direction = cells.get(master, {}).get("pins", {}).get(pin, "INOUT")
            if direction != "INPUT":
                continue
            if scan_pattern.match(master) and pin == "SI" or master == lockup_master and pin == "D":
                continue
            if re.match(r"BUF|HB", master) and depth < 6 and not inst.startswith("spare_"):
                outputs = [pin_net.get((inst, out)) for out, kind in cells[master]["pins"].items() if kind == "OUTPUT"]
                if all(scan_only(out, depth + 1) for out in outputs if out):
                    continue
            return False
        return True

    loaded = []
    for name in spares:
        if name.endswith("_tie"):
            continue
        master = cells.get(components[name]["master"], {})
        for pin, kind in master.get("pins", {}).items():
            if kind != "OUTPUT" or (name, pin) not in pin_net:
                continue
            net = pin_net[(name, pin)]
            if name in flops:
                if not scan_only(net):
                    loaded.append(f"{name}/{pin}")
            elif any(other != (name, pin) for other in nets.get(net, [])):
                loaded.append(f"{name}/{pin}")
    report("spare outputs", not loaded,
           f"{len(loaded)} spare outputs reach more than the scan path" + (f", such as {loaded[0]}" if loaded else ""))

    # pairs
    position = {}
    for index, chain in enumerate(chains):
        for step, (kind, name) in enumerate(chain):
            position[name] = (index, step)
    off_chain = [name for name in flops if name not in position]
    broken = []
    for group in found:
        first, second = f"{group}_flop_0", f"{group}_flop_1"
        sinks = [member for member in nets.get(pin_net.get((first, "QN")), []) if member != (first, "QN")]
        chained = (first in position and second in position and position[second][0] == position[first][0]
                   and position[second][1] == position[first][1] + 1)
        if sinks != [(second, "SI")] or not chained:
            broken.append(group)
    report("spare pairs", not off_chain and not broken,
           f"{len(flops)} spare flops, {len(off_chain)} off the chains, "
           f"{len(found) - len(broken)} of {len(found)} pairs stitched first into second alone"
           + (f", such as {(off_chain + broken)[0]}" if off_chain or broken else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="galjoen_pis")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--spares", required=True)
    arguments = parser.parse_args()

    limits_path = f"signoff/{arguments.level}.limits.toml"
    for path in (arguments.settings, arguments.netlist, arguments.def_file, arguments.chains, arguments.spares, limits_path):
        if not os.path.isfile(path):
            print(f"FAIL  inputs: {path} is missing")
            return 2

    try:
        settings = read_settings(arguments.settings, arguments.level)
    except ValueError as error:
        print(f"FAIL  inputs: {error}")
        return 2
    limits = tomllib.load(open(limits_path, "rb"))

    # The level's locked limits fix its die width and height, and so the aspect that it targets.
    width_goal = goal_range(limits, "die_width_um")
    height_goal = goal_range(limits, "die_height_um")
    if width_goal is None or height_goal is None:
        print(f"FAIL  inputs: {limits_path} has no goal on the die width and height")
        return 2
    target_aspect = sum(height_goal) / sum(width_goal)
    platform = settings["platform"]
    macro_master = settings["macro_master"]
    halo_um = float(settings["macro_halo"])
    tolerance = float(settings["utilization_tolerance"])

    cells = {}
    tech = {}
    read_lef(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"), cells, tech)
    for flavor in settings["vt_flavors"].split():
        read_lef(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef"), cells, tech)
    read_lef(os.path.join(platform, "lef", f"{macro_master}.lef"), cells, tech)

    layout = read_def(arguments.def_file)
    dbu = layout["dbu"]
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    components = layout["components"]
    pins = layout["pins"]
    nets = layout["nets"]

    # flow settings against the targets
    report("utilization setting", abs(float(settings["target_utilization"]) - TARGET_UTILIZATION) < 1e-9,
           f"{settings['target_utilization']} against {TARGET_UTILIZATION}")
    report("aspect setting", abs(float(settings["die_aspect"]) - target_aspect) <= ASPECT_TOLERANCE,
           f"{settings['die_aspect']} against {target_aspect:.4f} of {limits_path}")
    frozen_die = [float(value) for value in settings["die_size"].split()]
    frozen_core = [float(value) for value in settings["core_box"].split()]
    report("frozen outline setting", len(frozen_die) == 2 and len(frozen_core) == 4
           and width_goal[0] <= frozen_die[0] <= width_goal[1] and height_goal[0] <= frozen_die[1] <= height_goal[1],
           f"level {arguments.level}, die {' x '.join(settings['die_size'].split())} um, core box {settings['core_box']}")
    report("chain count setting", int(settings["chain_count"]) == CHAIN_COUNT,
           f"{settings['chain_count']} against {CHAIN_COUNT}")
    report("chain tolerance setting", float(settings["chain_tolerance"]) <= CHAIN_SPREAD,
           f"{settings['chain_tolerance']} against {CHAIN_SPREAD}")

    # starting utilization
    core_x0 = min(x for x, y, count, step in layout["rows"])
    core_y0 = min(y for x, y, count, step in layout["rows"])
    core_x1 = max(x + count * step for x, y, count, step in layout["rows"])
    row_height = round(cells["TAPCELL_ASAP7_75t_R"]["height"] * dbu)
    core_y1 = max(y for x, y, count, step in layout["rows"]) + row_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0) / dbu ** 2
    cell_area = 0.0
    for master in netlist_masters(arguments.netlist):
        flop = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if flop:
            master = f"SDFHx{flop.group(1)}_ASAP7_75t_{flop.group(2)}"
        if master not in cells:
            report("netlist cells", False, f"{master} has no LEF view")
            continue
        cell_area += cells[master]["width"] * cells[master]["height"]

    # The outline was derived from the netlist of the RTL freeze of 1.0, whose cell area the
    # settings keep. A later netlist in the same outline may fill it up to the settings' limit.
    freeze_area = float(settings["freeze_cell_area"])
    freeze_utilization = freeze_area / core_area
    report("starting utilization at freeze", abs(freeze_utilization - TARGET_UTILIZATION) <= tolerance,
           f"{100 * freeze_utilization:.2f}% of a {core_area:.1f} um2 core from {freeze_area:.1f} um2 of cells, "
           f"target {100 * TARGET_UTILIZATION:.0f}% within {100 * tolerance:.1f}")
    utilization = cell_area / core_area
    fill_limit = float(settings["netlist_fill_limit"])
    report("netlist in the frozen outline", utilization <= fill_limit,
           f"{100 * utilization:.2f}% from {cell_area:.1f} um2 of cells, at most {100 * fill_limit:.1f}%")

    # outline
    core_box = [value / dbu for value in (core_x0, core_y0, core_x1, core_y1)]
    die_box = [value / dbu for value in (die_x0, die_y0, die_x1, die_y1)]
    report("frozen die", len(frozen_die) == 2 and max(abs(a - b) for a, b in zip(die_box, [0.0, 0.0] + frozen_die)) < 0.5 / dbu,
           f"die ({', '.join(f'{value:.3f}' for value in die_box)}) against 0 x 0 to {' x '.join(f'{value:.3f}' for value in frozen_die)} um")
    report("frozen core", len(frozen_core) == 4 and max(abs(a - b) for a, b in zip(core_box, frozen_core)) < 0.5 / dbu,
           f"rows span ({', '.join(f'{value:.3f}' for value in core_box)}) against ({', '.join(f'{value:.3f}' for value in frozen_core)}) um")
    width = (die_x1 - die_x0) / dbu
    height = (die_y1 - die_y0) / dbu
    aspect = height / width
    report("aspect", abs(aspect - target_aspect) <= ASPECT_TOLERANCE and height > width,
           f"die {width:.3f} x {height:.3f} um, height over width {aspect:.4f}")

    # macros and keep-outs
    macros = {name: item for name, item in components.items() if item["master"] == macro_master}
    macro_width = round(cells[macro_master]["width"] * dbu)
    macro_height = round(cells[macro_master]["height"] * dbu)
    boxes = {}
    for name, item in macros.items():
        if item["orient"] in ("W", "E", "FW", "FE"):
            boxes[name] = (item["x"], item["y"], item["x"] + macro_height, item["y"] + macro_width)
        else:
            boxes[name] = (item["x"], item["y"], item["x"] + macro_width, item["y"] + macro_height)
    grid = round(tech.get("grid", 0.001) * dbu)
    misplaced = [name for name, (x0, y0, x1, y1) in boxes.items()
                 if x0 < core_x0 or y0 < core_y0 or x1 > core_x1 or y1 > core_y1 or x0 % grid or y0 % grid]
    overlapping = [(a, b) for a in boxes for b in boxes if a < b
                   and boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2]
                   and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    report("macros in core and on grid", len(macros) == 9 and not misplaced and not overlapping,
           f"{len(macros)} macros, {len(misplaced)} outside the core or off grid, {len(overlapping)} overlaps")

    halo = round(halo_um * dbu)
    intruders = []
    for name, item in components.items():
        master = cells.get(item["master"])
        if item["master"] == macro_master or master is None:
            continue
        x0, y0 = item["x"], item["y"]
        x1 = x0 + round(master["width"] * dbu)
        y1 = y0 + round(master["height"] * dbu)
        for macro, (mx0, my0, mx1, my1) in boxes.items():
            if x0 < mx1 + halo and mx0 - halo < x1 and y0 < my1 + halo and my0 - halo < y1:
                intruders.append(f"{name} at {macro}")
    report("macro keep-outs", not intruders,
           f"{len(intruders)} cells within {halo_um} um of a macro" + (f", such as {intruders[0]}" if intruders else ""))

    # macro orientation and arrangement
    wrong = []
    columns = {}
    for name, item in macros.items():
        staging = re.search(r"gen_group\W*(\d+)\W+u_(low|high)\W", name)
        if staging:
            group, half = int(staging.group(1)), staging.group(2)
            expected = STAGING_ORIENTATION[(group % 2 == 1, half)]
            columns.setdefault(group, {})[half] = item
        elif re.search(r"^u_complete\W.*u_mask\W", name):
            expected = MASK_ORIENTATION
        else:
            expected = None
        if item["orient"] != expected:
            wrong.append(f"{name} {item['orient']} (expected {expected})")
    arranged = (sorted(columns) == [0, 1, 2, 3]
                and all(set(columns[group]) == {"low", "high"} for group in columns)
                and all(columns[group]["low"]["y"] < columns[group]["high"]["y"] for group in columns)
                and all(columns[group]["low"]["x"] < columns[group + 1]["low"]["x"] for group in range(3)))
    report("macro orientation", not wrong and arranged,
           f"{len(wrong)} macros turned otherwise" + (f", such as {wrong[0]}" if wrong else "")
           + ("" if arranged else ", columns or rows out of order"))

    # pin sides
    def side_of(pin):
        distances = {
            "west": pin["x"] - die_x0,
            "east": die_x1 - pin["x"],
            "south": pin["y"] - die_y0,
            "north": die_y1 - pin["y"],
        }
        side = min(distances, key=distances.get)
        return side if distances[side] <= EDGE_REACH_UM * dbu else "inside"

    def expected_side(name):
        for prefix, side in PIN_SIDES:
            if name == prefix or name.startswith(prefix):
                return side
        return None

    stray = []
    for name, pin in pins.items():
        if pin["x"] is None:
            stray.append(f"{name} unplaced")
            continue
        side = side_of(pin)
        if side != expected_side(name):
            stray.append(f"{name} on {side}")
    clock = pins.get("pix_clk")
    corner = clock is not None and clock["x"] is not None and side_of(clock) == "south" \
        and clock["x"] - die_x0 <= CORNER_REACH_UM * dbu
    report("pin sides", not stray and corner,
           f"{len(pins)} pins, {len(stray)} on the wrong edge" + (f", such as {stray[0]}" if stray else "")
           + (f", pix_clk {(clock['x'] - die_x0) / dbu:.2f} um from the southwest corner" if clock else ", no pix_clk"))

    def bits(prefix):
        found = {}
        for name, pin in pins.items():
            match = re.fullmatch(rf"{prefix}\[(\d+)\]", name)
            if match:
                found[int(match.group(1))] = pin["y"]
        return found

    # pin order along each edge, against the released LEF that every outline keeps
    reference_pins, reference_size = check_lef_pins.read_pins(settings["pin_order_reference"])
    reference_order = check_lef_pins.edge_order(reference_pins, reference_size) if reference_size else {}
    layout_pins = {name: {"shapes": [(pin["layers"][0] if pin["layers"] else None,
                                      (pin["x"] / dbu, pin["y"] / dbu, pin["x"] / dbu, pin["y"] / dbu))],
                          "direction": None, "use": None}
                   for name, pin in pins.items() if pin["x"] is not None}
    layout_order = check_lef_pins.edge_order(layout_pins, ((die_x1 - die_x0) / dbu, (die_y1 - die_y0) / dbu))
    out_of_order = [name for name in sorted(set(reference_order) | set(layout_order))
                    if reference_order.get(name, (None,) * 3)[:3] != layout_order.get(name, (None,) * 3)[:3]]
    report("pin order", reference_order and not out_of_order,
           f"{len(layout_order)} pins against {len(reference_order)} of {settings['pin_order_reference']}, "
           f"{len(out_of_order)} off their edge, rank or layer" + (f", such as {out_of_order[0]}" if out_of_order else ""))

    quad = bits("quad_tdata")
    pixel_spans = [(min(quad[64 * p + b] for b in range(64)), max(quad[64 * p + b] for b in range(64)))
                   for p in range(4)] if len(quad) == 432 else []
    in_order = len(pixel_spans) == 4 and all(pixel_spans[p][1] < pixel_spans[p + 1][0] for p in range(3))
    report("quad pins in pixel order", in_order,
           "pixels 0 to 3 from the south" if in_order else "pixel fields overlap or run out of order")

    data = bits("rfw_data")
    low_rows = [boxes[name] for name in boxes if re.search(r"u_low\W", name)]
    high_rows = [boxes[name] for name in boxes if re.search(r"u_high\W", name)]
    outside_rows = []
    for bit, y in data.items():
        rows = low_rows if bit % 128 < 64 else high_rows
        if not rows or not min(box[1] for box in rows) <= y <= max(box[3] for box in rows):
            outside_rows.append(bit)
    report("rfw_data beside its staging row", len(data) == 512 and not outside_rows,
           f"{len(data)} bits, {len(outside_rows)} outside the height of their macro row")

    # routing layers
    signal_top = limits.get("routing", {}).get("top_layer", "M7")
    supply_top = limits.get("routing", {}).get("top_supply_layer", "M9")
    setting_tops = [settings[key].split("-")[1] for key in ("signal_layers", "clock_layers")]
    high_pins = [name for name, pin in pins.items() if any(layer_index(layer) > layer_index(signal_top) for layer in pin["layers"])]
    high_wires = [layer for layer in layout["routed_layers"] if layer_index(layer) > layer_index(signal_top)]
    high_supply = [net for net, layers in layout["special_layers"].items()
                   if any(layer_index(layer) > layer_index(supply_top) for layer in layers)]
    report("routing layers",
           all(layer_index(top) <= layer_index(signal_top) for top in setting_tops)
           and not high_pins and not high_wires and not high_supply,
           f"signals and clocks up to {'/'.join(setting_tops)} against {signal_top}, "
           f"{len(high_pins)} signal pins and {len(high_wires)} signal layers above it")

    # scan chains, traced through the layout's nets
    scan_pattern = re.compile(settings["scan_flop_pattern"])
    lockup_master = settings["lockup_master"]
    sync_pattern = re.compile(settings["sync_first_stage"])
    pin_net = {}
    port_net = {pin["net"]: name for name, pin in pins.items()}
    for net, members in nets.items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net

    def direction(inst, pin):
        if inst == "PIN":
            return "PORT"
        return cells.get(components.get(inst, {}).get("master"), {}).get("pins", {}).get(pin, "INOUT")

    def single_input(inst):
        master = components[inst]["master"]
        return re.match(r"(BUF|INV|HB)", master) is not None

    def output_net(inst):
        master = cells[components[inst]["master"]]
        for pin, kind in master["pins"].items():
            if kind == "OUTPUT" and (inst, pin) in pin_net:
                return pin_net[(inst, pin)]
        return None

    def input_net(inst):
        master = cells[components[inst]["master"]]
        for pin, kind in master["pins"].items():
            if kind == "INPUT" and (inst, pin) in pin_net:
                return pin_net[(inst, pin)]
        return None

    def next_elements(net, depth=0):
        found = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if pins.get(pin, {}).get("net") == net and pin.startswith("scan_out"):
                    found.append(("end", pin))
                continue
            master = components.get(inst, {}).get("master", "")
            if direction(inst, pin) != "INPUT":
                continue
            if scan_pattern.match(master) and pin == "SI":
                found.append(("flop", inst))
            elif master == lockup_master and pin == "D":
                found.append(("lockup", inst))
            elif single_input(inst) and depth < 6:
                out = output_net(inst)
                if out:
                    found.extend(next_elements(out, depth + 1))
        return found

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if net in port_net:
                return port_net[net]
            driver = [(i, p) for i, p in nets.get(net, []) if i != "PIN" and direction(i, p) == "OUTPUT"]
            if not driver:
                return None
            source = driver[0][0]
            if (source, "CLK") in pin_net:
                net = pin_net[(source, "CLK")]
            elif single_input(source):
                net = input_net(source)
            else:
                return None
        return None

    chains = []
    broken = []
    complete = 0
    for index in range(CHAIN_COUNT):
        start = pins.get(f"scan_in[{index}]")
        if start is None:
            broken.append(f"scan_in[{index}] missing")
            chains.append([])
            continue
        elements = []
        net = start["net"]
        while True:
            following = next_elements(net)
            if len(following) != 1:
                broken.append(f"chain {index} forks or stops after {len(elements)} elements")
                break
            kind, name = following[0]
            if kind == "end":
                if name != f"scan_out[{index}]":
                    broken.append(f"chain {index} ends on {name}")
                else:
                    complete += 1
                break
            elements.append((kind, name))
            net = pin_net.get((name, "QN" if kind == "flop" else "Q"))
            if net is None or len(elements) > len(components):
                broken.append(f"chain {index} has no output after {name}")
                break
        chains.append(elements)

    lengths = [sum(1 for kind, name in chain if kind == "flop") for chain in chains]
    scan_flops = {name for name, item in components.items() if scan_pattern.match(item["master"])}
    stitched = [name for chain in chains for kind, name in chain if kind == "flop"]
    missing = len(scan_flops - set(stitched))
    twice = len(stitched) - len(set(stitched))
    report("chain count", not broken and complete == CHAIN_COUNT and missing == 0 and twice == 0,
           f"{complete} chains from scan_in to scan_out, {missing} scan flops left out, "
           f"{twice} stitched twice" + (f", {broken[0]}" if broken else ""))
    spread = (max(lengths) - min(lengths)) / max(lengths) if lengths and max(lengths) else 1.0
    report("chain lengths", spread <= CHAIN_SPREAD,
           f"{min(lengths)} to {max(lengths)} flops, spread {100 * spread:.2f}% against {100 * CHAIN_SPREAD:.0f}%")

    crossings = []
    for index, chain in enumerate(chains):
        changes = 0
        previous = None
        latch = None
        for kind, name in chain:
            if kind == "lockup":
                latch = name
                continue
            clock = clock_of(name)
            if clock is None:
                crossings.append(f"chain {index}: no clock traced for {name}")
            if previous is not None and clock != previous[1]:
                changes += 1
                if latch is None or clock_of(latch) != previous[1]:
                    crossings.append(f"chain {index}: {previous[1]} to {clock} at {name} without a lockup latch")
            elif latch is not None:
                crossings.append(f"chain {index}: lockup latch {latch} inside one clock domain")
            previous = (name, clock)
            latch = None
        if changes > 1:
            crossings.append(f"chain {index}: {changes} clock changes")
    report("lockup latches", not crossings,
           f"{sum(1 for chain in chains for kind, name in chain if kind == 'lockup')} latches, "
           f"{len(crossings)} faults" + (f", such as {crossings[0]}" if crossings else ""))

    endings = [chain[-1][1] for chain in chains if chain and sync_pattern.search(chain[-1][1])]
    report("chain ends", not endings,
           f"{len(endings)} chains end on a synchronizer first stage")

    recorded = {}
    for line in open(arguments.chains):
        fields = line.split()
        if len(fields) >= 4 and fields[3] != lockup_master:
            recorded[int(fields[0])] = recorded.get(int(fields[0]), 0) + 1
    record_lengths = [recorded.get(index, 0) for index in range(CHAIN_COUNT)]
    report("chain record", record_lengths == lengths,
           "matches the layout" if record_lengths == lengths else f"records {record_lengths}, layout has {lengths}")

    check_spares(settings, arguments.spares, components, cells, nets, pin_net, chains, clock_of, scan_pattern,
                 lockup_master, pins)

    print(f"{len(failures)} of the checks failed" if failures else "all floorplan and scan targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
