#!/usr/bin/env python3
import argparse
import os
import re
import sys

from flow_settings import read_settings

SIDES = {
    "west": ["pcs_rx_data", "pcs_rx_ctrl", "pcs_tx_data", "pcs_tx_ctrl", "rx_clk"],
    "east": ["xbar_"],
    "north": ["reg_", "core_rst_n", "rx_rst_n", "core_clk", "stop_req", "stop_ack", "link_up",
              "test_mode", "scan_en", "scan_in", "scan_out"],
}
WEST_ORDER = ["pcs_tx_data", "pcs_tx_ctrl", "rx_clk", "pcs_rx_ctrl", "pcs_rx_data"]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHAIN_CLOCKS = ["core_clk"] * 6 + ["rx_clk", "reg_clk"]

CLOCK_THROUGH = {"sg13g2_slgcp_1": ("CLK", "GCLK"), "sg13g2_lgcp_1": ("CLK", "GCLK")}


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    sizes = {}
    outputs = set()
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs.add((macro, pin))
    return sizes, outputs


def read_site(paths, name):
    for path in paths:
        inside = False
        for line in open(path):
            words = line.split()
            if words[:2] == ["SITE", name] and len(words) == 2:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
            elif words[:2] == ["END", name]:
                inside = False
    raise SystemExit(f"no size of site {name} in {paths}")


def read_netlist_cells(path):
    cells = {}
    for line in open(path):
        match = re.match(r"\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+\S+\s*\(", line)
        if match:
            cells[match.group(1)] = cells.get(match.group(1), 0) + 1
    return cells


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "special_layers": set()}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    design["die"] = (x0, y0, x1, y1)
    rows = [tuple(map(int, m.groups())) for m in re.finditer(
        r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text)]
    design["rows"] = rows

    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        design["components"][unescape(match.group(1))] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }

    section = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section, re.S):
        body = match.group(3)
        layers = re.findall(r"\+ LAYER (\S+)", body)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        direction = re.search(r"\+ DIRECTION (\S+)", body)
        design["pins"][match.group(1)] = {
            "direction": direction.group(1) if direction else None,
            "layers": layers,
            "x": int(place.group(1)) if place else None,
            "y": int(place.group(2)) if place else None,
            "special": "+ SPECIAL" in body,
        }

    if "\nBLOCKAGES" in text:
        section = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for match in re.finditer(r"- (LAYER (\S+)|PLACEMENT)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
            design["blockages"].append((match.group(2) or "PLACEMENT",) + tuple(map(int, match.groups()[2:])))

    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", section))

    section = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"- (\S+)((?:\s*\( [^)]*\))*)", section):
        connections = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        design["nets"][unescape(match.group(1))] = [(unescape(a), b) for a, b in connections]
    return design


class Checker:
    def __init__(self):
        self.faults = []

    def expect(self, condition, message):
        if not condition:
            self.faults.append(message)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", help="the kit's and the macros' LEF, by default those that the settings name")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings, ("FLOORPLAN_BUFFER_MACRO", "FLOORPLAN_SPINE_MACROS", "FLOORPLAN_NORTH_MACROS",
                                                 "FLOORPLAN_SOUTH_MACROS", "FLOORPLAN_SOUTH_FLUSH"))
    except (OSError, ValueError) as error:
        sys.exit(f"check_floorplan: FAIL {error}")
    buffer_macro = settings["FLOORPLAN_BUFFER_MACRO"]
    spine_macros = settings["FLOORPLAN_SPINE_MACROS"].split()
    north_count = int(settings["FLOORPLAN_NORTH_MACROS"])
    south_count = int(settings["FLOORPLAN_SOUTH_MACROS"])
    south_flush = int(settings["FLOORPLAN_SOUTH_FLUSH"])
    lefs = args.lef or [
        f"{os.environ.get('FLOW_HOME', '')}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
        f"{os.environ.get('FLOW_HOME', '')}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"] + [
        f"{os.environ.get('PDK_ROOT', '')}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{name}.lef"
        for name in [buffer_macro] + spine_macros]
    sizes, outputs = read_lef(lefs)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    check = Checker()

    # outline
    margin = float(settings["FLOORPLAN_CORE_MARGIN"]) * dbu
    core = (die_x0 + margin, die_y0 + margin, die_x1 - margin, die_y1 - margin)
    row_box = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
               max(r[0] + r[2] * r[3] for r in design["rows"]),
               max(r[1] for r in design["rows"]) + sizes["sg13g2_inv_1"][1] * dbu)
    check.expect(all(abs(a - b) < 1 for a, b in zip(row_box, core)),
                 f"outline: rows span {[v / dbu for v in row_box]}, not the core {[v / dbu for v in core]}")
    aspect = (die_x1 - die_x0) / (die_y1 - die_y0)
    site_width, row_height = read_site(lefs, settings["FLOW_SITE"])
    frozen = (int(settings["FLOORPLAN_SITES"]) * site_width + 2 * margin / dbu,
              int(settings["FLOORPLAN_ROWS"]) * row_height + 2 * margin / dbu)
    die_size = ((die_x1 - die_x0) / dbu, (die_y1 - die_y0) / dbu)
    check.expect(all(abs(a - b) < 0.01 for a, b in zip(die_size, frozen)),
                 f"outline: die {die_size[0]:.2f} x {die_size[1]:.2f} um, frozen {frozen[0]:.2f} x {frozen[1]:.2f} um")
    check.expect(abs(aspect - float(settings["FLOORPLAN_ASPECT"])) < 0.005, f"outline: die aspect {aspect:.4f}")

    # starting utilization without the keep-out, from the synthesized cells
    keepout = float(settings["FLOORPLAN_KEEPOUT"])
    margin_um = margin / dbu
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    keepout_in_core = (keepout - margin_um) ** 2
    cells = read_netlist_cells(args.netlist)
    cell_area = sum(n * sizes[m][0] * sizes[m][1] for m, n in cells.items())
    utilization = 100.0 * cell_area / (core_area - keepout_in_core)
    target = float(settings["FLOORPLAN_UTILIZATION"])
    check.expect(target == 53.0, f"settings: starting utilization {target}%, the plan's is 53%")
    # The outline was sized for release 1.0's netlist at the target and is frozen since, so a
    # netlist with fewer cells, as with clock gating, fills less of it. Only a fuller core fails.
    check.expect(utilization < target + 0.5,
                 f"utilization: {utilization:.2f}% of the core without the keep-out, target {target}%")
    placed_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"].values()
                      if c["master"] in sizes and not c["master"].startswith("sg13g2_fill"))
    placed = 100.0 * placed_area / (core_area - keepout_in_core)

    # keep-out with its halo, at the die's southwest corner
    edge = (keepout + float(settings["FLOORPLAN_KEEPOUT_HALO"])) * dbu
    keepout_box = (die_x0, die_y0, die_x0 + edge, die_y0 + edge)
    covered = {b[0] for b in design["blockages"] if tuple(b[1:]) == keepout_box}
    for layer in ["PLACEMENT"] + SIGNAL_LAYERS + ["TopMetal1", "TopMetal2"]:
        check.expect(layer in covered, f"keep-out: no {layer} blockage over the keep-out and its halo")
    for name, component in design["components"].items():
        if component["x"] is None or component["master"] not in sizes:
            continue
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        if component["x"] < keepout_box[2] and component["y"] < keepout_box[3] and \
                component["x"] + width * dbu > keepout_box[0] and component["y"] + height * dbu > keepout_box[1]:
            check.faults.append(f"keep-out: {name} lies in it")
    for row in design["rows"]:
        check.expect(not (row[0] < keepout_box[2] and row[1] < keepout_box[3]),
                     f"keep-out: a row starts in it at {row[0] / dbu} {row[1] / dbu}")

    # Buffer macros: the north row in R0 (pins south) flush with the north core edge from its west
    # to its east end, with equal gaps; the south row in MX (pins north), flush with the south core
    # edge or above the keep-out. The spine's macros lie between the rows with pins north.
    banks = sorted((c["y"], c["x"], c["orient"], n) for n, c in design["components"].items() if c["master"] == buffer_macro)
    check.expect(len(banks) == north_count + south_count, f"macros: {len(banks)} buffer macros")
    bank_width, bank_height = [v * dbu for v in sizes[buffer_macro]]
    north = [b for b in banks if abs(b[0] + bank_height - core[3]) < 1]
    check.expect(len(north) == north_count, f"macros: {len(north)} buffer macros flush with the north core edge")
    check.expect(all(b[2] == "N" for b in north), "macros: a north row macro is not R0")
    north_x = sorted(b[1] for b in north)
    gaps = [north_x[i + 1] - north_x[i] - bank_width for i in range(len(north_x) - 1)]
    check.expect(len(gaps) == north_count - 1 and (not gaps or max(gaps) - min(gaps) <= 10),
                 f"macros: north row gaps {[g / dbu for g in gaps]}")
    if north_x:
        check.expect(abs(north_x[0] - core[0]) < 1 and abs(north_x[-1] + bank_width - core[2]) < 1,
                     "macros: the north row does not reach both ends of the core")
    south = [b for b in banks if b not in north]
    check.expect(all(b[2] == "FS" for b in south), "macros: a south row macro is not MX")
    flush = sum(abs(b[0] - core[1]) < 1 for b in south)
    check.expect(flush >= south_flush, f"macros: {flush} flush with the south core edge, fewer than {south_flush}")
    for b in south:
        if abs(b[0] - core[1]) >= 1:
            check.expect(b[0] >= keepout_box[3], f"macros: {b[3]} neither flush south nor clear of the keep-out")
    south_top = max((b[0] + bank_height for b in south if abs(b[0] - core[1]) < 1), default=core[1])
    north_bottom = min((b[0] for b in north), default=core[3])
    for master in spine_macros:
        found = [c for c in design["components"].values() if c["master"] == master]
        check.expect(len(found) == 1 and found[0]["orient"] == "FS", f"macros: {master} is not placed once with pins north")
        if len(found) == 1:
            height = sizes[master][1] * dbu
            check.expect(found[0]["y"] >= south_top and found[0]["y"] + height <= north_bottom,
                         f"macros: {master} is not in the spine between the rows")
    for name, component in design["components"].items():
        if component["master"].startswith("RM_IHPSG13"):
            check.expect(component["status"] == "FIXED", f"macros: {name} is {component['status']}")

    # pins: sides and order
    def side(pin):
        if pin["x"] <= die_x0 + 5 * dbu:
            return "west"
        if pin["x"] >= die_x1 - 5 * dbu:
            return "east"
        if pin["y"] >= die_y1 - 5 * dbu:
            return "north"
        if pin["y"] <= die_y0 + 5 * dbu:
            return "south"
        return "inside"

    for name, pin in design["pins"].items():
        if pin["special"]:
            check.expect(set(pin["layers"]) == {"TopMetal1"}, f"pins: supply {name} on {pin['layers']}")
            continue
        wanted = [s for s, prefixes in SIDES.items() if any(name.startswith(p) for p in prefixes)]
        check.expect(pin["x"] is not None, f"pins: {name} is not placed")
        if pin["x"] is None:
            continue
        check.expect(wanted == [side(pin)], f"pins: {name} on the {side(pin)} edge, wanted {wanted}")
        check.expect(all(layer in SIGNAL_LAYERS for layer in pin["layers"]), f"pins: {name} on {pin['layers']}")
    west = sorted((p["y"], n) for n, p in design["pins"].items() if p["x"] is not None and side(p) == "west")
    groups = [next(i for i, g in enumerate(WEST_ORDER) if n.startswith(g)) for _, n in west
              if any(n.startswith(g) for g in WEST_ORDER)]
    check.expect(groups == sorted(groups), "pins: the west edge is out of its documented order")
    clock = design["pins"].get("core_clk")
    if clock and clock["x"] is not None:
        check.expect(abs(clock["x"] - (die_x0 + die_x1) / 2) < 5 * dbu, "pins: core_clk is not at the north centre")
    for name, pin in design["pins"].items():
        if pin["x"] is not None and not pin["special"] and side(pin) == "north":
            check.expect(not any(x < pin["x"] < x + bank_width for x in north_x),
                         f"pins: {name} lies over a north row macro, not in a gap")

    # routing layers and supply layers
    low, high = settings["FLOW_SIGNAL_LAYERS"].split("-")
    check.expect(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, f"settings: signal layers {low} to {high}")
    check.expect("TopMetal2" not in design["special_layers"], "grid: TopMetal2 is the chip's")
    check.expect({"Metal1", "Metal5", "TopMetal1"} <= design["special_layers"],
                 f"grid: layers {sorted(design['special_layers'])}")

    # scan chains
    drivers = {}
    loads = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                if design["pins"][pin]["direction"] == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
            elif (design["components"][inst]["master"], re.sub(r"\[\d+\]$", "", pin)) in outputs:
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def master(inst):
        return design["components"][inst]["master"]

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(100):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            cell = master(driver[0])
            if cell in CLOCK_THROUGH:
                net = net_of.get((driver[0], CLOCK_THROUGH[cell][0]))
            elif re.match(r"sg13g2_(buf|inv)_", cell):
                net = net_of.get((driver[0], "A"))
            else:
                return None
        return None

    # loads at a pin, past buffers and inverters, with the number of inversions
    def through_buffers(net, wanted, inverted=0):
        found = []
        for inst, pin in loads.get(net, []):
            if inst != "PIN" and pin == "A" and re.match(r"sg13g2_(buf|inv)_", master(inst)):
                out = "X" if master(inst).startswith("sg13g2_buf") else "Y"
                found += through_buffers(net_of.get((inst, out)), wanted, inverted ^ (out == "Y"))
            elif pin == wanted:
                found.append((inst, inverted))
        return found

    flops = {n for n, c in design["components"].items() if re.match(r"sg13g2_s?df", c["master"])}
    plain = [n for n in flops if not master(n).startswith("sg13g2_sdf")]
    check.expect(not plain, f"chains: {len(plain)} flops without scan, such as {plain[:3]}")
    domain = {n: clock_of(n) for n in flops}
    stitched = set()
    for index, chain_clock in enumerate(CHAIN_CLOCKS):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        order = []
        while net is not None:
            nexts = through_buffers(net, "SCD")
            if len(nexts) != 1 or nexts[0][1]:
                break
            inst = nexts[0][0]
            if inst in stitched or inst in order:
                check.faults.append(f"chains: {inst} is stitched twice")
                break
            order.append(inst)
            net = net_of.get((inst, "Q"))
        stitched.update(order)
        clocks = {domain[i] for i in order}
        check.expect(order and clocks == {chain_clock}, f"chains: chain {index} on {sorted(map(str, clocks))}, wanted {chain_clock}")
        if order:
            gates = [inst for inst, _ in through_buffers(net_of.get((order[-1], "Q")), "A")
                     if master(inst).startswith("sg13g2_and2")]
            reached = any(inst == "PIN" for gate in gates
                          for inst, _ in through_buffers(net_of.get((gate, "X")), f"scan_out[{index}]"))
            check.expect(reached, f"chains: chain {index} does not reach scan_out[{index}] through its test_mode gate")
        if order:
            last = order[-1]
            d_net = net_of.get((last, "D"))
            source = drivers.get(d_net)
            foreign = source is None or source[0] == "PIN" or master(source[0]).startswith("sg13g2_tie") or \
                (source[0] in domain and domain[source[0]] != domain[last])
            prefix = last[:last.rfind(".") + 1]
            stages = [i for i, inverted in through_buffers(net_of.get((last, "Q")), "D") if not inverted]
            first_stage = foreign and len(stages) == 1 and stages[0].startswith(prefix) and \
                len(loads.get(net_of.get((last, "Q")), [])) <= 2
            check.expect(not first_stage, f"chains: chain {index} ends on {last}, a synchronizer's first stage")
        print(f"check_floorplan: chain {index} on {chain_clock}: {len(order)} flops")
    missing = flops - stitched
    check.expect(not missing, f"chains: {len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")

    # output ports: each driven from a register's Q or Q_N through buffers only, the register beside the pin
    def describe(driver):
        if driver is None:
            return "no cell"
        if driver[0] == "PIN":
            return f"port {driver[1]}"
        return f"{driver[0]} ({master(driver[0])}) pin {driver[1]}"

    farthest = {}
    by_output = {"Q": 0, "Q_N": 0}
    for pin_name, pin in sorted(design["pins"].items()):
        if pin["direction"] != "OUTPUT" or pin["special"] or pin_name.startswith("scan_out"):
            continue
        driver = drivers.get(net_of.get(("PIN", pin_name)))
        cells = []
        while driver and driver[0] != "PIN" and re.match(r"sg13g2_(buf_|inv_|dlygate)", master(driver[0])) and len(cells) < 100:
            cells.append(driver[0])
            driver = drivers.get(net_of.get((driver[0], "A")))
        inverters = [cell for cell in cells if master(cell).startswith("sg13g2_inv_")]
        registered = driver is not None and driver[0] in flops and driver[1] in by_output and not inverters
        check.expect(registered, f"ports: {pin_name} has {len(inverters)} inverters ({', '.join(inverters) or 'none'}) and "
                     f"{len(cells) - len(inverters)} buffers up to {describe(driver)}, "
                     "where a register's Q or Q_N must drive it through buffers only")
        if not registered:
            continue
        by_output[driver[1]] += 1
        register = design["components"][driver[0]]
        distance = (abs(register["x"] - pin["x"]) + abs(register["y"] - pin["y"])) / dbu
        edge = min([("west", pin["x"] - die_x0), ("east", die_x1 - pin["x"]),
                    ("south", pin["y"] - die_y0), ("north", die_y1 - pin["y"])], key=lambda e: e[1])[0]
        if distance > farthest.get(edge, (0.0, ""))[0]:
            farthest[edge] = (distance, pin_name)
        limit = float(settings["PLACE_PORT_REGISTER_DISTANCE"])
        check.expect(distance <= limit, f"ports: register of {pin_name} is {distance:.1f} um from its pin, over {limit:.0f} um")
    print(f"check_floorplan: {by_output['Q']} output ports driven from a register's Q and {by_output['Q_N']} from Q_N, "
          "through buffers only")
    for edge, (distance, pin_name) in sorted(farthest.items()):
        print(f"check_floorplan: port registers on the {edge} edge at most {distance:.1f} um from their pins ({pin_name})")

    print(f"check_floorplan: die {(die_x1 - die_x0) / dbu:.2f} x {(die_y1 - die_y0) / dbu:.2f} um, "
          f"starting utilization {utilization:.2f}%, placed {placed:.2f}% without the keep-out")
    for fault in check.faults:
        print(f"check_floorplan: FAIL {fault}")
    if check.faults:
        print(f"check_floorplan: {len(check.faults)} faults")
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
