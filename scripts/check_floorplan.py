#!/usr/bin/env python3
"""Holds a placed database and the flow's settings to the floorplan and scan targets."""
import argparse
import json
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SIDES = {
    "north": {"layers": {"M5", "M7"}, "ports": [r"ld[01]_", r"fwd[01]_", r"core_clk$"]},
    "south": {"layers": {"M5", "M7"}, "ports": [r"ring_", r"core_rst_n$", r"scan_"]},
    "west": {"layers": {"M4", "M6"}, "ports": [r"st"]},
    "east": {"layers": {"M4", "M6"}, "ports": [r"mv[01]_", r"rv[01]_"]},
}
BIT = re.compile(r"^(.*?)(?:\[(\d+)\])?$")


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def um(value, dbu):
    return value / dbu


def edge_of(box, die):
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return None


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def frozen_cell_area():
    with open(os.path.join(PROJECT, "flow", "floorplan.py")) as handle:
        match = re.search(r"^FROZEN_CELL_AREA = ([\d.]+)$", handle.read(), re.M)
    if not match:
        sys.exit("check_floorplan: no FROZEN_CELL_AREA in flow/floorplan.py")
    return float(match.group(1))


def check_outline(check, block, plan, dbu):
    die, core = block.getDieArea(), block.getCoreArea()
    width, height = um(core.dx(), dbu), um(core.dy(), dbu)
    ratio = die.dx() / die.dy()
    check.expect(abs(ratio - plan["aspect"]) <= 0.005 * plan["aspect"],
                 f"outline is {ratio:.4f}:1, not {plan['aspect']:g}:1")
    check.expect(width >= plan["min_core_width"] - 1e-6,
                 f"core is {width:.3f} um wide, below {plan['min_core_width']:g} um")
    planned = plan["core"]
    check.expect(abs(width - (planned[2] - planned[0])) < 0.01 and abs(height - (planned[3] - planned[1])) < 0.01,
                 f"core {width:.3f} x {height:.3f} um differs from the plan's")

    # The target holds for the netlist of the RTL freeze, whose area the
    # floorplan generator keeps. A later netlist only reports its own figure.
    target = plan["utilization_target"]
    frozen = (frozen_cell_area() + plan["macro_area_um2"]) / (width * height)
    basis = (plan["cell_area_um2"] + plan["macro_area_um2"]) / (width * height)
    at_floor = abs(width - plan["min_core_width"]) < 0.6
    check.expect(abs(frozen - target) <= 0.005 or (at_floor and frozen < target),
                 f"utilization of the frozen netlist {frozen:.3f} misses the target {target:.2f}")
    placed = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if re.match(r"(FILLER|DECAP)", master.getName()):
            continue
        placed += um(master.getWidth(), dbu) * um(master.getHeight(), dbu)
    print(f"outline: die {um(die.dx(), dbu):.3f} x {um(die.dy(), dbu):.3f} um, core {width:.3f} x {height:.3f} um, "
          f"floorplan utilization {frozen:.3f} (frozen netlist), {basis:.3f} (this netlist), "
          f"placed {placed / (width * height):.3f}")


def macro_pin_side(inst):
    """Which vertical edge of the placed macro its signal pins lie on."""
    box = inst.getBBox()
    middle = (box.xMin() + box.xMax()) / 2
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        shape = iterm.getBBox()
        xs.append((shape.xMin() + shape.xMax()) / 2)
    if not xs:
        return None
    return "east" if sum(xs) / len(xs) > middle else "west"


def check_macros(check, block, plan, dbu, shapes):
    core = block.getCoreArea()
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                    key=lambda inst: inst.getBBox().xMin())
    check.expect(len(macros) == len(plan["slots"]), f"{len(macros)} macros, the plan has {len(plan['slots'])}")
    for inst in macros:
        name, master = inst.getName(), inst.getMaster().getName()
        check.expect(master in shapes, f"{name} is {master}, not an allowed SRAM shape")
        check.expect(inst.getBBox().yMin() == core.yMin(), f"{name} is not flush with the south core edge")
        found = re.search(r"u_lookup(\d+)\W+u_way(\d+)\W", name)
        if check.expect(found, f"{name} names no lookup pipe and way"):
            centre = (core.xMin() + core.xMax()) / 2
            west = inst.getBBox().xMax() <= centre
            check.expect(west == (found.group(1) == "0"),
                         f"{name} of pipe {found.group(1)} is in the {'west' if west else 'east'} half")

    # mirrored pairs whose pins face a routing-only channel
    blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    channel = plan["channel"]
    for left, right in zip(macros[0::2], macros[1::2]):
        pair = f"{left.getName()} and {right.getName()}"
        check.expect(macro_pin_side(left) == "east" and macro_pin_side(right) == "west",
                     f"{pair}: pins face {macro_pin_side(left)} and {macro_pin_side(right)}, not their channel "
                     f"(orientations {left.getOrient()} and {right.getOrient()})")
        gap = (left.getBBox().xMax(), left.getBBox().yMin(), right.getBBox().xMin(), left.getBBox().yMax())
        check.expect(abs(um(gap[2] - gap[0], dbu) - channel) < 0.1,
                     f"{pair}: channel is {um(gap[2] - gap[0], dbu):.3f} um, not {channel:g} um")
        covered = any(box.xMin() <= gap[0] and box.xMax() >= gap[2] and box.yMin() <= gap[1] and box.yMax() >= gap[3]
                      for box in blockages)
        check.expect(covered, f"{pair}: no placement blockage covers the channel")
        rows = [row.getName() for row in block.getRows()
                if row.getBBox().xMin() < gap[2] and row.getBBox().xMax() > gap[0]
                and row.getBBox().yMin() < gap[3] and row.getBBox().yMax() > gap[1]]
        check.expect(not rows, f"{pair}: {len(rows)} rows reach into the channel, such as {rows[:3]}")

    # the row's ends and the centre gap for the south pins
    if len(macros) == len(plan["slots"]):
        middle = len(macros) // 2
        ends = (um(macros[0].getBBox().xMin() - core.xMin(), dbu), um(core.xMax() - macros[-1].getBBox().xMax(), dbu))
        centre_gap = um(macros[middle].getBBox().xMin() - macros[middle - 1].getBBox().xMax(), dbu)
        check.expect(min(ends) >= plan["min_end_gap"] - 1e-3, f"row ends are {ends[0]:.2f} and {ends[1]:.2f} um")
        check.expect(centre_gap >= plan["min_centre_gap"] - 1e-3, f"centre gap is {centre_gap:.2f} um")
        print(f"macros: {len(macros)}, ends {ends[0]:.2f} and {ends[1]:.2f} um, centre gap {centre_gap:.2f} um")


def check_pins(check, block, plan, dbu):
    die = block.getDieArea()
    core = block.getCoreArea()
    centre = (core.xMin() + core.xMax()) / 2
    placed = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not check.expect(boxes, f"port {name} is not placed"):
            continue
        box = boxes[0]
        side = edge_of(box, die)
        layer = box.getTechLayer().getName()
        wanted = [edge for edge, rule in SIDES.items() if any(re.match(pattern, name) for pattern in rule["ports"])]
        check.expect(side in wanted, f"port {name} is on the {side} edge, not {'/'.join(wanted) or 'a planned one'}")
        check.expect(side is None or layer in SIDES[side]["layers"], f"port {name} is on {layer}")
        check.expect(layer in SIGNAL_LAYERS, f"port {name} is on {layer}, outside the signal layers")
        placed[name] = (side, (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)

    # north halves by load pipe, the clock at the centre, the south pins in the centre gap
    for name, (side, x, y) in placed.items():
        pipe = re.match(r"(?:ld|fwd)([01])_", name)
        if pipe and side == "north":
            check.expect((x < centre) == (pipe.group(1) == "0"), f"port {name} is in the wrong half of the north edge")
        if side == "south":
            gap = plan["centre_gap_span"]
            check.expect(gap[0] * dbu <= x <= gap[1] * dbu, f"port {name} is outside the south centre gap")
    if "core_clk" in placed:
        check.expect(abs(placed["core_clk"][1] - centre) <= 2 * dbu, "core_clk is not at the north centre")

    # east: pipe, then byte, then slot, from the top
    east = sorted((name for name, place in placed.items() if place[0] == "east"), key=lambda name: -placed[name][2])
    pipes = [int(re.match(r"(?:mv|rv)([01])_", name).group(1)) for name in east if re.match(r"(?:mv|rv)[01]_", name)]
    check.expect(pipes == sorted(pipes), "east pins do not run pipe by pipe")
    for pipe in (0, 1):
        match = [int(BIT.match(name).group(2)) for name in east if name.startswith(f"mv{pipe}_match[")]
        check.expect(match == sorted(match), f"mv{pipe}_match does not run by byte, then slot")
    counts = {side: sum(1 for place in placed.values() if place[0] == side) for side in SIDES}
    print("pins: " + ", ".join(f"{side} {count}" for side, count in counts.items()))


def check_layers(check, block, settings):
    check.expect(settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == "M7",
                 f"signal layers are {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, not M2 to M7")
    routed = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        # a layer counts once a path runs along it; the router starts paths at
        # M1 pins with a point and a via, which is no M1 wire
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        last = None
        while (op := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
                last = None
            elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                layer = decoder.getLayer()
                point = tuple(decoder.getPoint()[:2])
                if last is not None and last[0] == layer.getName() and last[1] != point \
                        and layer.getType() == "ROUTING":
                    routed.add(layer.getName())
                last = (layer.getName(), point)
            elif op == odb.dbWireDecoder.RECT:
                routed.add(decoder.getLayer().getName())
    check.expect(routed <= set(SIGNAL_LAYERS), f"signal wires on {sorted(routed - set(SIGNAL_LAYERS))}")
    supply_pins = {box.getTechLayer().getName() for bterm in block.getBTerms()
                   if bterm.getSigType() in ("POWER", "GROUND")
                   for pin in bterm.getBPins() for box in pin.getBoxes()}
    check.expect(supply_pins == {"M9"}, f"block supply pins are on {sorted(supply_pins) or 'no layer'}, not M9")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_of(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def through_buffers(net, pin):
    """The pins named pin that a net reaches through buffers and inverters."""
    found, todo, seen = [], [net], set()
    while todo:
        net = todo.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == pin and master.startswith("SDF"):
                found.append(inst)
            elif re.match(r"(BUF|INV|HB)", master):
                todo.append(inst.findITerm("Y").getNet())
    return found


def reaches_port(net, port):
    todo, seen = [net], set()
    while todo:
        net = todo.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            if not iterm.isOutputSignal() and re.match(r"(BUF|INV|HB)", master):
                todo.append(iterm.getInst().findITerm("Y").getNet())
    return False


def source_register(iterm):
    net = iterm.getNet()
    for _ in range(8):
        if net is None:
            return None
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if re.match(r"(SDF|DFF)", master):
            return inst
        if not re.match(r"(BUF|INV|HB)", master):
            return None
        net = inst.findITerm("A").getNet()
    return None


def check_chains(check, block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFF", inst.getMaster().getName())]
    check.expect(not plain, f"{len(plain)} flops are not scan flops, such as {plain[:3]}")
    clocks = {inst.getName(): clock_of(inst.findITerm("CLK")) for inst in flops}
    first_stages = set()
    for inst in flops:
        source = source_register(inst.findITerm("D"))
        if source is not None and clocks.get(source.getName()) != clocks[inst.getName()]:
            first_stages.add(inst.getName())

    ports = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")),
                   key=lambda bterm: int(BIT.match(bterm.getName()).group(2)))
    chained, summary = set(), {}
    for port in ports:
        index = BIT.match(port.getName()).group(2)
        members, net = [], port.getNet()
        while True:
            following = through_buffers(net, "SI")
            if not following:
                break
            if not check.expect(len(following) == 1, f"chain {index} forks after {len(members)} flops"):
                break
            inst = following[0]
            if not check.expect(inst.getName() not in chained, f"chain {index} loops at {inst.getName()}"):
                break
            chained.add(inst.getName())
            members.append(inst)
            net = inst.findITerm("QN").getNet()
        if not check.expect(members, f"chain {index} holds no flop"):
            continue
        check.expect(reaches_port(net, f"scan_out[{index}]"), f"chain {index} does not end on scan_out[{index}]")
        domains = {clocks[inst.getName()] for inst in members}
        check.expect(len(domains) == 1, f"chain {index} mixes clocks {sorted(map(str, domains))}")
        check.expect(members[-1].getName() not in first_stages,
                     f"chain {index} ends on a synchronizer's first stage, {members[-1].getName()}")
        summary[index] = (domains.pop() if len(domains) == 1 else "mixed", len(members))
    missing = [inst.getName() for inst in flops if inst.getName() not in chained]
    check.expect(not missing, f"{len(missing)} scan flops are on no chain, such as {missing[:3]}")
    by_clock = {}
    for clock, length in summary.values():
        by_clock.setdefault(clock, []).append(length)
    print("chains: " + ", ".join(f"{clock} {len(lengths)} of {min(lengths)} to {max(lengths)} flops"
                                 for clock, lengths in sorted(by_clock.items())))
    check.expect(len(by_clock.get("core_clk", [])) == 16 and len(by_clock.get("ring_clk", [])) == 1,
                 "expected 16 core_clk chains and one ring_clk chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--plan", required=True, help="plan.json written by flow/floorplan.py")
    parser.add_argument("--shapes", required=True, help="allowed shape list written by scripts/shape_list.py")
    parser.add_argument("--config", default=os.path.join(PROJECT, "flow", "config.mk"))
    args = parser.parse_args()

    if odb is None:
        command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
        return subprocess.run(command).returncode

    with open(args.plan) as handle:
        plan = json.load(handle)
    with open(args.shapes) as handle:
        shapes = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    settings = read_settings(args.config)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    check = Check()
    check_outline(check, block, plan, dbu)
    check_macros(check, block, plan, dbu, shapes)
    check_pins(check, block, plan, dbu)
    check_layers(check, block, settings)
    check_chains(check, block)

    for failure in check.failures:
        print(f"FAIL: {failure}")
    if check.failures:
        print(f"floorplan check failed: {len(check.failures)} problems in {args.odb}")
        return 1
    print(f"floorplan check passed: {args.odb}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
