"""Hold a placed dmc database and the flow's settings to the floorplan and scan targets.

Run inside OpenROAD's Python:
    openroad -python -exit tests/floorplan_check.py --odb build/flow/stitch.odb
    openroad -python -exit tests/floorplan_check.py --def tests/cases/bad_floorplan.def
"""
import argparse
import os
import pathlib
import re
import sys
import tomllib

import odb

ROOT = pathlib.Path(__file__).resolve().parent.parent
SETTINGS = ROOT / "flow" / "setup.tcl"
LIMITS = ROOT / "signoff" / "dmc.limits.toml"
SRAM_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
CORE_CONTROLS = {"clk_core_src", "clk_safe", "clk_scan", "rst_core_n", "safe_sel_core", "safe_active_core", "test_mode"}
MEMORY_CONTROLS = {"clk_mem_src", "rst_mem_n", "safe_sel_mem", "safe_active_mem"}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Tolerances of this check
UTILIZATION_TOLERANCE = 0.015
ASPECT_TOLERANCE = 0.01
GAP_TOLERANCE = 0.10
CONTROL_WINDOW = 0.10
MEMORY_WINDOW_UM = 400.0

failures = []


def fail(message):
    failures.append(message)


def read_settings():
    settings = {}
    for line in SETTINGS.read_text().splitlines():
        match = re.match(r"^set (\w+) (\{[^}]*\}|\S+)\s*$", line)
        if match and not match.group(2).startswith("["):
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def load(arguments):
    db = odb.dbDatabase.create()
    if arguments.odb:
        odb.read_db(db, arguments.odb)
    else:
        platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
        sram_lef = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
        odb.read_lef(db, str(platform / "lef" / "sg13g2_tech.lef"))
        odb.read_lef(db, str(platform / "lef" / "sg13g2_stdcell.lef"))
        odb.read_lef(db, str(sram_lef / f"{SRAM_MASTER}.lef"))
        odb.read_def(db.getTech(), arguments.def_file)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit("floorplan check: no design in the input")
    return db, chip.getBlock()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def check_outline(block, settings, um):
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    target = float(settings["aspect_ratio"])
    if abs(aspect - target) > ASPECT_TOLERANCE:
        fail(f"outline: die aspect {aspect:.3f}, target {target}")
    if settings.get("die_size"):
        width, height = (round(float(value) * um) for value in settings["die_size"].split())
        if (die.dx(), die.dy()) != (width, height):
            fail(f"outline: die {die.dx() / um:.2f} x {die.dy() / um:.2f} um, fixed at {settings['die_size']}")
    core = block.getCoreArea()
    width = core.dx() / um
    height = core.dy() / um

    # The starting utilization counts the netlist's cells and the SRAMs. Buffers that repair
    # inserted (source type TIMING) come on top and are only reported.
    netlist_area = 0.0
    repair_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        area = master.getWidth() * master.getHeight() / (um * um)
        if inst.getSourceType() == "TIMING":
            repair_area += area
        else:
            netlist_area += area
    core_area = width * height
    utilization = netlist_area / core_area
    goal = float(settings["utilization"])
    print(f"floorplan check: die {die.dx() / um:.2f} x {die.dy() / um:.2f} um, core {width:.2f} x {height:.2f} um,"
          f" starting utilization {100 * utilization:.1f}%,"
          f" {100 * (netlist_area + repair_area) / core_area:.1f}% with repair buffers")
    if abs(utilization - goal) > UTILIZATION_TOLERANCE:
        fail(f"outline: starting utilization {100 * utilization:.1f}%, target {100 * goal:.0f}%")


def check_macros(block, settings, um):
    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER),
                   key=lambda inst: inst.getBBox().xMin())
    order = settings["sram_order"].split()
    names = [inst.getName().split(".")[0] for inst in srams]
    if names != order:
        fail(f"macros: west to east {' '.join(names)}, planned {' '.join(order)}")
    if len(srams) != len(order):
        return srams
    core = box_of(block.getCoreArea())
    bottoms = {inst.getBBox().yMin() for inst in srams}
    if len(bottoms) != 1:
        fail("macros: the SRAMs do not share one bottom edge")
    for index, inst in enumerate(srams):
        box = box_of(inst.getBBox())
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            fail(f"macros: {inst.getName()} lies outside the core")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            fail(f"macros: {inst.getName()} is {inst.getPlacementStatus()}")
        wanted = "R90" if index % 2 == 0 else "MXR90"
        if inst.getOrient() != wanted:
            fail(f"macros: {inst.getName()} turned {inst.getOrient()}, wanted {wanted}")
        clock_pin = inst.findITerm("A_CLK").getBBox()
        pin_side = "east" if clock_pin.xMax() == box[2] else "west" if clock_pin.xMin() == box[0] else "none"
        facing = "east" if index % 2 == 0 else "west"
        if pin_side != facing:
            fail(f"macros: {inst.getName()} has its pins on the {pin_side} edge, not facing its partner")

    for west, east in zip(srams[0::2], srams[1::2]):
        channel = (east.getBBox().xMin() - west.getBBox().xMax()) / um
        target = float(settings["channel_width"])
        if abs(channel - target) > GAP_TOLERANCE * target:
            fail(f"macros: channel of {west.getName()} and {east.getName()} is {channel:.1f} um, planned {target}")
    spine = (srams[4].getBBox().xMin() - srams[3].getBBox().xMax()) / um
    target = float(settings["spine_width"])
    if abs(spine - target) > GAP_TOLERANCE * target:
        fail(f"macros: spine is {spine:.1f} um, planned {target}")
    return srams


def check_keepouts(block, settings, srams, um):
    back = round(float(settings["halo_back"]) * um)
    end = round(float(settings["halo_end"]) * um)
    pin = round(float(settings["halo_pin"]) * um)
    keepouts = []
    for index, inst in enumerate(srams):
        x0, y0, x1, y1 = box_of(inst.getBBox())
        keepouts.append((inst.getName(), (x0, y0, x1, y1)))
        if index % 2 == 0:
            keepouts.append((inst.getName() + " pin edge", (x1, y0, x1 + pin, y1)))
            keepouts.append((inst.getName() + " back", (x0 - back, y0, x0, y1)))
            keepouts.append((inst.getName() + " ends", (x0 - back, y0 - end, x1, y0)))
            keepouts.append((inst.getName() + " ends", (x0 - back, y1, x1, y1 + end)))
        else:
            keepouts.append((inst.getName() + " pin edge", (x0 - pin, y0, x0, y1)))
            keepouts.append((inst.getName() + " back", (x1, y0, x1 + back, y1)))
            keepouts.append((inst.getName() + " ends", (x0, y0 - end, x1 + back, y0)))
            keepouts.append((inst.getName() + " ends", (x0, y1, x1 + back, y1 + end)))
    for row in block.getRows():
        row_box = box_of(row.getBBox())
        for name, box in keepouts:
            if overlaps(row_box, box):
                fail(f"keep-outs: row {row.getName()} enters {name}")
    crowded = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell_box = box_of(inst.getBBox())
        for name, box in keepouts:
            if overlaps(cell_box, box):
                crowded.setdefault(name, []).append(inst.getName())
    for name, cells in crowded.items():
        fail(f"keep-outs: {len(cells)} cells in {name}, first {cells[0]}")


def pin_sides(block):
    die = box_of(block.getDieArea())
    sides = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                x0, y0, x1, y1 = box_of(box)
                if y1 == die[3]:
                    side = "north"
                elif y0 == die[1]:
                    side = "south"
                elif x0 == die[0]:
                    side = "west"
                elif x1 == die[2]:
                    side = "east"
                else:
                    side = "inside"
                sides[bterm.getName()] = (side, (x0 + x1) / 2, box.getTechLayer().getName())
    return sides


def check_pins(block, settings, um):
    die = box_of(block.getDieArea())
    middle = (die[0] + die[2]) / 2
    sides = pin_sides(block)
    low, high = settings["signal_layers"].split()
    allowed = METALS[METALS.index(low):METALS.index(high) + 1]
    spans = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
            if layers != {settings["supply_pin_layer"]}:
                fail(f"pins: supply {name} on {sorted(layers)}, not {settings['supply_pin_layer']}")
            continue
        if name not in sides:
            fail(f"pins: {name} is not placed")
            continue
        side, x, layer = sides[name]
        if layer not in allowed:
            fail(f"pins: {name} on {layer}, outside {low} to {high}")
        if re.match(r"p[0-3]_", name):
            wanted = "north"
            spans.setdefault(name[:2], []).append(x)
        elif name in CORE_CONTROLS:
            wanted = "north"
            if abs(x - middle) > CONTROL_WINDOW * (die[2] - die[0]):
                fail(f"pins: {name} is {abs(x - middle) / um:.0f} um from the north centre")
        elif name.startswith("phy_") or name in MEMORY_CONTROLS:
            wanted = "south"
            if abs(x - middle) > MEMORY_WINDOW_UM * um:
                fail(f"pins: {name} is {abs(x - middle) / um:.0f} um from the south centre")
        elif name.startswith("scan_"):
            wanted = "west"
        else:
            fail(f"pins: {name} belongs to no pin group")
            continue
        if side != wanted:
            fail(f"pins: {name} on the {side} edge, wanted {wanted}")
    ports = [port for port in settings["request_ports"].split() if port in spans]
    for west, east in zip(ports, ports[1:]):
        if max(spans[west]) >= min(spans[east]):
            fail(f"pins: request port {west} is not wholly west of {east}")


def driver(net):
    return net.getFirstOutput() if net is not None else None


def clock_root(iterm):
    while True:
        source = driver(iterm.getNet())
        if source is None:
            return None
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_mux2"):
            return inst
        if master.startswith("sg13g2_slgcp"):
            iterm = inst.findITerm("CLK")
        elif master.startswith(("sg13g2_buf", "sg13g2_inv")):
            iterm = inst.findITerm("A")
        else:
            return None


def root_domain(root):
    mixer = driver(root.findITerm("A0").getNet()).getInst()
    for pin in ("A", "B"):
        gate = driver(mixer.findITerm(pin).getNet()).getInst()
        for iterm in gate.getITerms():
            net = iterm.getNet()
            if iterm.isInputSignal() and net is not None:
                for bterm in net.getBTerms():
                    if bterm.getName() == "clk_core_src":
                        return "core"
                    if bterm.getName() == "clk_mem_src":
                        return "memory"
    return None


def fanout(net):
    """Loads and ports of a net, seen through the buffers that repair inserted."""
    loads = []
    ports = []
    pending = [net]
    while pending:
        current = pending.pop()
        ports.extend(bterm.getName() for bterm in current.getBTerms())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("sg13g2_buf"):
                output = inst.findITerm("X").getNet()
                if output is not None:
                    pending.append(output)
            else:
                loads.append(iterm)
    return loads, ports


def check_chains(block, settings):
    # Repair may have resized scan registers to a stronger drive of the same cell.
    scan_family = settings["scan_master"].rsplit("_", 1)[0] + "_"
    scan_cells = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(scan_family)]
    domains = {}
    roots = {}
    for inst in scan_cells:
        root = clock_root(inst.findITerm("CLK"))
        if root is None:
            fail(f"chains: the clock of {inst.getName()} reaches no root mux")
            continue
        if root.getName() not in roots:
            roots[root.getName()] = root_domain(root)
        domains[inst.getName()] = roots[root.getName()]
    for inst in block.getInsts():
        clock_pin = inst.findITerm("CLK")
        net = clock_pin.getNet() if clock_pin is not None else None
        if net is not None and net.getBTerms() and inst.getMaster().getName().startswith(scan_family):
            fail(f"chains: {inst.getName()} runs on a source pin but was scan-replaced")

    core_chains = int(settings["scan_chains_core"])
    memory_chains = int(settings["scan_chains_memory"])
    seen = set()
    for index in range(core_chains + memory_chains):
        wanted = "core" if index < core_chains else "memory"
        scan_in = block.findBTerm(f"scan_in[{index}]")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        if scan_in is None or scan_out is None or scan_in.getNet() is None:
            fail(f"chains: chain {index} has no scan ports")
            continue
        net = scan_in.getNet()
        length = 0
        last = None
        chain_domains = set()
        reaches_out = False
        while True:
            loads, ports = fanout(net)
            scan_loads = [iterm for iterm in loads if iterm.getMTerm().getName() == "SCD"]
            if len(scan_loads) != 1:
                reaches_out = scan_out.getName() in ports
                break
            inst = scan_loads[0].getInst()
            if inst.getName() in seen:
                fail(f"chains: chain {index} meets {inst.getName()} twice")
                break
            seen.add(inst.getName())
            chain_domains.add(domains.get(inst.getName()))
            length += 1
            last = inst
            net = inst.findITerm("Q").getNet()
        if length == 0:
            fail(f"chains: scan_in[{index}] reaches no register")
            continue
        if not reaches_out:
            fail(f"chains: chain {index} does not end on scan_out[{index}]")
        if chain_domains != {wanted}:
            fail(f"chains: chain {index} crosses domains {sorted(map(str, chain_domains))}, wanted {wanted}")
        if "first_stage" in last.getName():
            fail(f"chains: chain {index} ends on the synchronizer stage {last.getName()}")
        print(f"floorplan check: chain {index}, {wanted}, {length} registers")
    missing = [inst.getName() for inst in scan_cells if inst.getName() not in seen]
    if missing:
        fail(f"chains: {len(missing)} scan registers on no chain, first {missing[0]}")


def check_layers(block, settings):
    limits = tomllib.loads(LIMITS.read_text())["routing"]
    low, high = settings["signal_layers"].split()
    if high != limits["top_layer"] or settings["clock_layers"].split()[1] != limits["top_layer"]:
        fail(f"layers: signals and clocks route up to {high}, the specification's top layer is {limits['top_layer']}")
    if METALS.index(low) > METALS.index("Metal2"):
        fail(f"layers: signals start on {low}")
    supply = settings["supply_layers"].split()
    if supply[-1] != limits["top_supply_layer"] or "TopMetal1" not in supply:
        fail(f"layers: the grid uses {supply}, planned up to {limits['top_supply_layer']} with TopMetal1")
    # Via stacks from the straps down to the rails and the SRAM pins leave small landings on the
    # layers between, but no supply wire runs there.
    landing = 10 * block.getDbUnitsPerMicron()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                layer = wire.getTechLayer().getName()
                if layer in supply or max(wire.getDX(), wire.getDY()) <= landing:
                    continue
                fail(f"layers: {net.getName()} has a wire on {layer}")
                break


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    arguments = parser.parse_args()

    settings = read_settings()
    db, block = load(arguments)
    um = block.getDbUnitsPerMicron()

    check_outline(block, settings, um)
    srams = check_macros(block, settings, um)
    if len(srams) == 8:
        check_keepouts(block, settings, srams, um)
    check_pins(block, settings, um)
    check_chains(block, settings)
    check_layers(block, settings)

    for message in failures:
        print(f"floorplan check: FAIL {message}")
    print(f"floorplan check: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    sys.exit(1 if failures else 0)


main()
