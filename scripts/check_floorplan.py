#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level and its flow settings."""

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])

# Targets
ASPECT_MAX = {"slice": 1.3, "top": 1.5}
SLICE_UTILIZATION = 58.0

# The slice's core is sized for 58% of its synthesized cells, and placement buffers and the rounding of the
# outline to rows and sites move the figure by a point or two.
SLICE_UTILIZATION_TOLERANCE = 3.0
CHANNEL_MAX_UM = 10.0
TOP_LAYER = {"slice": "M6", "top": "M7"}
POWER_ONLY_LAYERS = {"top": ["M8", "M9"]}
CHAINS = {"slice": 4, "top": 32}
CHAIN_BALANCE = 0.03
CLOCK_CENTER_TOLERANCE_UM = 2.0
SLICE_MASTER = "pxa_slice"
SRAM_MASTER = "fakeram_256x64"


class Report:
    def __init__(self):
        self.failed = 0
        self.pending = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1

    def waiting(self, name, detail):
        print(f"PENDING {name}: {detail}")
        self.pending += 1


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(?:\?|:)?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return db, block


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def pin_edge(block, bterm):
    die = box_um(block, block.getDieArea())
    pins = bterm.getBPins()
    if not pins:
        return None, None
    box = box_um(block, pins[0].getBBox())
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    edge = min(distances, key=distances.get)
    center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    return edge, center


def signal_bterms(block):
    return [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]


def check_outline(report, block, level):
    die = box_um(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = max(width, height) / min(width, height)
    report.item("outline", aspect <= ASPECT_MAX[level],
                f"{width:.2f} x {height:.2f} um, aspect {aspect:.3f} (at most {ASPECT_MAX[level]})")


def cell_area(block):
    core = block.getCoreArea()
    total = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(block, master.getWidth()) * um(block, master.getHeight())
        if master.isBlock():
            macros += area
        elif master.getType() not in ("CORE_SPACER",) and not master.isFiller():
            total += area
    core_area = um(block, core.dx()) * um(block, core.dy())
    return total, macros, core_area


def check_utilization(report, block, level):
    cells, macros, core = cell_area(block)
    if level == "slice":
        utilization = 100.0 * cells / core
        low = SLICE_UTILIZATION - SLICE_UTILIZATION_TOLERANCE
        high = SLICE_UTILIZATION + SLICE_UTILIZATION_TOLERANCE
        report.item("utilization", low <= utilization <= high,
                    f"{utilization:.1f}% of the core in cells (target {SLICE_UTILIZATION:.0f} +- {SLICE_UTILIZATION_TOLERANCE:.0f})")
    else:
        free = core - macros
        report.item("utilization", cells <= free,
                    f"{100.0 * cells / free:.1f}% of the core outside macros in cells, "
                    f"{100.0 * (cells + macros) / core:.1f}% with macros")


def check_slice_pins(report, block):
    wrong = []
    for bterm in signal_bterms(block):
        edge, _ = pin_edge(block, bterm)
        if edge != "north":
            wrong.append(f"{bterm.getName()} ({edge or 'unplaced'})")
    count = len(signal_bterms(block))
    report.item("pin_sides", not wrong,
                f"{count - len(wrong)} of {count} pins on the north edge, which faces the spine"
                + (f"; elsewhere: {', '.join(wrong[:8])}" if wrong else ""))


def top_pin_edge(name):
    if re.match(r"dd[012]_", name):
        return "north"
    if name.startswith("lr_"):
        return "west"
    return "south"


def check_top_pins(report, block):
    die = box_um(block, block.getDieArea())
    wrong = []
    lanes = {"dd0": [], "dd1": [], "dd2": []}
    for bterm in signal_bterms(block):
        name = bterm.getName()
        edge, center = pin_edge(block, bterm)
        want = top_pin_edge(name)
        if edge != want:
            wrong.append(f"{name} ({edge or 'unplaced'}, not {want})")
            continue
        if want == "west" and center[1] < (die[1] + die[3]) / 2:
            wrong.append(f"{name} (lower half of the west edge)")
        if want == "north":
            lanes[name[:3]].append(center[0])
        if name == "core_clk":
            offset = center[0] - (die[0] + die[2]) / 2
            if abs(offset) > CLOCK_CENTER_TOLERANCE_UM:
                wrong.append(f"core_clk ({offset:+.2f} um from the centre of the south edge)")
    count = len(signal_bterms(block))
    report.item("pin_sides", not wrong,
                f"{count - len(wrong)} of {count} pins on their edges (dd north, lr upper west, the rest south, "
                "core_clk at the centre)" + (f"; wrong: {', '.join(wrong[:8])}" if wrong else ""))

    spans = [(min(xs), max(xs)) if xs else None for xs in lanes.values()]
    ordered = all(spans) and spans[0][1] < spans[1][0] and spans[1][1] < spans[2][0]
    detail = ", ".join(f"{lane} {span[0]:.1f}-{span[1]:.1f} um" if span else f"{lane} none"
                       for lane, span in zip(lanes, spans))
    report.item("lane_order", ordered, f"north edge west to east: {detail}")


def check_layers(report, block, level, settings):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(TOP_LAYER[level])
    configured = settings.get("MAX_ROUTING_LAYER")
    report.item("routing_layers", configured == TOP_LAYER[level],
                f"MAX_ROUTING_LAYER {configured} (target {TOP_LAYER[level]})")

    above = []
    for bterm in signal_bterms(block):
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer and layer.getRoutingLevel() > top.getRoutingLevel():
                    above.append(f"{bterm.getName()} on {layer.getName()}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer and layer.getType() == "ROUTING" and layer.getRoutingLevel() > top.getRoutingLevel():
                above.append(f"{net.getName()} on {layer.getName()}")
                break
    report.item("signal_layers", not above,
                f"no signal pin or wire above {TOP_LAYER[level]}" if not above else f"above {TOP_LAYER[level]}: {', '.join(above[:8])}")

    for name in POWER_ONLY_LAYERS.get(level, []):
        layer = tech.findLayer(name)
        nets = set()
        for net in block.getNets():
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    if sbox.getTechLayer() == layer:
                        nets.add((net.getName(), net.getSigType()))
        signals = [n for n, kind in nets if kind not in ("POWER", "GROUND")]
        supplies = sorted(n for n, kind in nets if kind in ("POWER", "GROUND"))
        report.item(f"power_layer_{name}", not signals and supplies,
                    f"{name} carries {', '.join(supplies) or 'nothing'}"
                    + (f" and signals {', '.join(signals)}" if signals else ""))


def macros_of(block, master):
    return sorted((i for i in block.getInsts() if i.getMaster().getName() == master), key=lambda i: i.getName())


def check_top_macros(report, block, settings):
    slices = {i.getName(): i for i in macros_of(block, SLICE_MASTER)}
    names = [f"u_slice{index}" for index in range(8)]
    missing = [n for n in names if n not in slices]
    if missing:
        report.item("macro_orientation", False, f"no instances {', '.join(missing)}")
        return

    wrong = []
    for index, name in enumerate(names):
        inst = slices[name]
        want = "MX" if index < 4 else "R0"
        if inst.getOrient() != want:
            wrong.append(f"{name} {inst.getOrient()}, not {want}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            wrong.append(f"{name} {inst.getPlacementStatus()}")
    for inst in macros_of(block, SRAM_MASTER):
        match = re.search(r"g_bank\\?\[(\d)", inst.getName())
        want = "MY" if match and match.group(1) == "0" else "R0"
        if inst.getOrient() != want:
            wrong.append(f"{inst.getName()} {inst.getOrient()}, not {want}")
    report.item("macro_orientation", not wrong,
                "upper row mirrored (MX) with pins south, lower row R0 with pins north, SRAM pins facing their lane"
                if not wrong else "; ".join(wrong))

    boxes = {n: box_um(block, slices[n].getBBox()) for n in names}
    problems = []
    channels = []
    for row in (names[:4], names[4:]):
        for left, right in zip(row, row[1:]):
            gap = boxes[right][0] - boxes[left][2]
            channels.append(gap)
            if gap < 0 or gap > CHANNEL_MAX_UM + 1e-6:
                problems.append(f"{left}-{right} {gap:.2f} um")
    for upper, lower in zip(names[:4], names[4:]):
        if abs(boxes[upper][0] - boxes[lower][0]) > 1e-3:
            problems.append(f"{upper} and {lower} not in one column")
        if boxes[upper][1] <= boxes[lower][3]:
            problems.append(f"{upper} not above {lower}")
    report.item("channels", not problems,
                f"channels {min(channels):.2f} to {max(channels):.2f} um (at most {CHANNEL_MAX_UM:.0f})"
                + (f"; {'; '.join(problems)}" if problems else ""))

    srams = macros_of(block, SRAM_MASTER)
    spine_top = boxes["u_slice0"][3]
    sram_low = min(box_um(block, s.getBBox())[1] for s in srams) if srams else 0
    report.item("north_band", len(srams) == 8 and sram_low >= spine_top,
                f"{len(srams)} SRAMs, lowest at {sram_low:.2f} um, above the upper row's top at {spine_top:.2f} um")


def check_keepouts(report, block, settings, legalized):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    macros = [(i.getName(), box_um(block, i.getBBox())) for i in block.getInsts() if i.getMaster().isBlock()]

    def inside(box):
        for name, macro in macros:
            if (box[0] < macro[2] + halo_x - 1e-3 and box[2] > macro[0] - halo_x + 1e-3
                    and box[1] < macro[3] + halo_y - 1e-3 and box[3] > macro[1] - halo_y + 1e-3):
                return name
        return None

    rows = [(row.getName(), inside(box_um(block, row.getBBox()))) for row in block.getRows()]
    bad_rows = [f"{name} under {macro}" for name, macro in rows if macro]
    report.item("keepouts", bool(macros) and not bad_rows,
                f"no row within {halo_x} um beside or {halo_y} um above and below any of {len(macros)} macros"
                if not bad_rows else f"{len(bad_rows)} rows inside a keep-out, e.g. {', '.join(bad_rows[:3])}")

    if legalized:
        cells = [i.getName() for i in block.getInsts()
                 if not i.getMaster().isBlock() and i.isPlaced() and inside(box_um(block, i.getBBox()))]
        report.item("keepout_cells", not cells,
                    "no legalized cell inside a keep-out" if not cells
                    else f"{len(cells)} cells inside a keep-out, e.g. {', '.join(cells[:5])}")


def is_scan_flop(master):
    return master.findMTerm("SI") is not None and master.findMTerm("SE") is not None


def is_repeater(master):
    return re.match(r"(BUF|INV|HB)", master.getName()) is not None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def is_chain_link(net):
    """Whether a net reaches a scan input, a lockup latch, a slice's scan input or a scan output port directly."""
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            return True
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        master = iterm.getInst().getMaster()
        pin = iterm.getMTerm().getName()
        if (is_scan_flop(master) and pin == "SI") or (re.match(r"DLL|DHL", master.getName()) and pin == "D") \
                or (master.getName() == SLICE_MASTER and pin.startswith("scan_in")):
            return True
    return False


def repeater_towards_chain(net, depth=16):
    """The repeater on net whose buffer tree, repeaters only, reaches the chain's next link; else the first one.
    A flop's output can feed its logic and a port through buffers as well as the chain through hold buffers, so
    taking the first buffer can follow the logic instead of the chain."""
    first = None
    for iterm in net.getITerms():
        if iterm.isOutputSignal() or not is_repeater(iterm.getInst().getMaster()):
            continue
        inst = iterm.getInst()
        first = first or inst
        frontier = [output_net(inst)]
        for _ in range(depth):
            frontier = [n for n in frontier if n is not None]
            if not frontier:
                break
            if any(is_chain_link(n) for n in frontier):
                return inst
            frontier = [output_net(i.getInst()) for n in frontier for i in n.getITerms()
                        if not i.isOutputSignal() and is_repeater(i.getInst().getMaster())]
    return first


def trace_chain(block, start_net, slice_lengths):
    """Follows one chain from a scan input to a scan output port: (length, end port or None, slices passed)."""
    net = start_net
    length = 0
    slices_crossed = []
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                return length, bterm.getName(), slices_crossed
        # A flop's output also feeds its logic, so the next link of the chain is looked for before any buffer.
        following = None
        repeater = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if is_scan_flop(master) and pin == "SI":
                length += 1
                following = output_net(inst)
                break
            match = re.match(r"scan_in\[(\d+)\]", pin)
            if master.getName() == SLICE_MASTER and match:
                chain = int(match.group(1))
                length += slice_lengths.get(chain, 0)
                slices_crossed.append(inst.getName())
                out = inst.findITerm(f"scan_out[{chain}]")
                following = out.getNet() if out else None
                break
            if re.match(r"DLL|DHL", master.getName()) and pin == "D":
                following = output_net(inst)
                break
            if is_repeater(master) and repeater is None:
                repeater = repeater_towards_chain(net)
        if following is None and repeater is not None:
            following = output_net(repeater)
        net = following
    return length, None, slices_crossed


def chain_lengths(block, slice_lengths=None):
    lengths = {}
    for bterm in block.getBTerms():
        match = re.match(r"scan_in\[(\d+)\]$", bterm.getName())
        if not match or bterm.getNet() is None:
            continue
        length, end, _ = trace_chain(block, bterm.getNet(), slice_lengths or {})
        if end is not None and length > 0:
            lengths[int(match.group(1))] = length
    return lengths


def check_scan(report, block, level, require, slice_lengths):
    lengths = chain_lengths(block, slice_lengths)
    want = CHAINS[level]
    if not lengths:
        if require:
            report.item("scan_chains", False, f"not inserted (target {want})")
        else:
            report.waiting("scan_chains", f"not inserted yet, target {want} chains within {100 * CHAIN_BALANCE:.0f}% of the mean")
        return
    mean = sum(lengths.values()) / len(lengths)
    longest = max(lengths.values())
    balanced = longest <= (1 + CHAIN_BALANCE) * mean
    report.item("scan_chains", len(lengths) == want and balanced,
                f"{len(lengths)} chains (target {want}), longest {longest} against a mean of {mean:.1f} flops"
                f" (at most {100 * CHAIN_BALANCE:.0f}% over)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--slice-odb")
    parser.add_argument("--require-scan", action="store_true")
    parser.add_argument("--legalized", action="store_true")
    args = parser.parse_args()

    report = Report()
    for path in [args.odb, args.config] + ([args.slice_odb] if args.slice_odb else []):
        if not os.path.isfile(path):
            report.item("inputs", False, f"{path} does not exist")
            print(f"check_floorplan {args.level}: FAIL")
            return 1

    settings = read_settings(args.config)
    _, block = load(args.odb)
    print(f"check_floorplan {args.level}: {args.odb}")

    check_outline(report, block, args.level)
    check_utilization(report, block, args.level)
    if args.level == "slice":
        check_slice_pins(report, block)
    else:
        check_top_pins(report, block)
        check_top_macros(report, block, settings)
        check_keepouts(report, block, settings, args.legalized)
    check_layers(report, block, args.level, settings)

    slice_lengths = {}
    if args.slice_odb:
        _, slice_block = load(args.slice_odb)
        slice_lengths = chain_lengths(slice_block)
    check_scan(report, block, args.level, args.require_scan, slice_lengths)

    verdict = "FAIL" if report.failed else "PASS"
    print(f"check_floorplan {args.level}: {verdict} ({report.failed} failed, {report.pending} pending)")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
