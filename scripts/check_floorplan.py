import os
import re
import sys

import odb

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
CHANNEL = 60.0
EDGE_CHANNEL = 30.0
SOUTH_KEEPOUT = 300.0
UTILIZATION = (0.50, 0.65)
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
CORE_CHAINS = 8
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds)_\d+$")
# Timing repair at placement may put inverter pairs on a scan path. The chain's polarity is left
# to the scan shift simulation.
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp)_\d+$")


def pin_order():
    order = ["scan_en", "test_mode"]
    order += [f"scan_in[{i}]" for i in range(9)] + [f"scan_out[{i}]" for i in range(9)]
    order += ["hresetn", "hclk", "hsel", "htrans[1]", "htrans[0]", "hwrite", "hsize[2]", "hsize[1]", "hsize[0]", "hready"]
    order += [f"haddr[{i}]" for i in range(16)] + [f"hwdata[{i}]" for i in range(32)]
    order += ["hreadyout", "hresp"] + [f"hrdata[{i}]" for i in range(32)] + ["rst_n"]
    order += ["enq_valid", "enq_ready"] + [f"enq_data[{i}]" for i in range(64)]
    order += ["rel_valid", "rel_ready"] + [f"rel_handle[{i}]" for i in range(16)]
    order += ["clk", "deq_valid", "deq_ready"] + [f"deq_data[{i}]" for i in range(64)]
    order += [f"pause[{i}]" for i in range(8)]
    return order


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'ok  ' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def load(def_path):
    platform = os.environ["PLATFORM_DIR"]
    kit = os.environ["KIT_DIR"]
    db = odb.dbDatabase.create()
    odb.read_lef(db, f"{platform}/lef/sky130_fd_sc_hd.tlef")
    odb.read_lef(db, f"{platform}/lef/sky130_fd_sc_hd_merged.lef")
    odb.read_lef(db, f"{kit}/lef/{MACRO}.lef")
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None:
        sys.exit(f"cannot read {def_path}")
    return chip.getBlock()


def clock_port(net, depth=0):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    if depth > 64:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            for pin in ("CLK", "A"):
                source = inst.findITerm(pin)
                if source is not None and source.getNet() is not None:
                    return clock_port(source.getNet(), depth + 1)
    return None


def through_buffers(net):
    """The net and every net that buffers and inverters of it drive."""
    nets = [net]
    for current in nets:
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.getMTerm().getName() != "A":
                continue
            master = inst.getMaster().getName()
            if BUFFER.search(master):
                out = inst.findITerm("X").getNet()
            elif INVERTER.search(master):
                out = inst.findITerm("Y").getNet()
            else:
                continue
            if out is not None and out not in nets and len(nets) < 256:
                nets.append(out)
    return nets


def trace_chain(block, index):
    net = block.findNet(f"scan_in[{index}]")
    chain = []
    seen = set()
    while net is not None:
        nets = through_buffers(net)
        following = [iterm for n in nets for iterm in n.getITerms() if iterm.getMTerm().getName() == "SCD"]
        if len(following) != 1:
            break
        inst = following[0].getInst()
        if inst.getName() in seen:
            return chain, False
        seen.add(inst.getName())
        chain.append(inst)
        net = inst.findITerm("Q").getNet()
    ends = net is not None and any(b.getName() == f"scan_out[{index}]" for n in through_buffers(net) for b in n.getBTerms())
    return chain, ends


def main(def_path, flow_dir):
    block = load(def_path)
    check = Check()
    um = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    # utilization of cells, taps and macros over the core
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        area += master.getWidth() * master.getHeight() / um / um
    core_area = core.dx() * core.dy() / um / um
    utilization = area / core_area
    low, high = UTILIZATION
    check.result("utilization", low <= utilization <= high, f"{100 * utilization:.1f}% (start 55%, at most {100 * high:.0f}% placed)")

    # outline
    ratio = die.dx() / die.dy()
    check.result("outline", abs(ratio - 1.6) < 0.01, f"{die.dx() / um:.2f} x {die.dy() / um:.2f} um, {ratio:.3f}:1")

    # macros: orientation, keep-outs and channels
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == MACRO]
    check.result("macro count", len(macros) == 14, f"{len(macros)} instances of {MACRO}")
    bad = [m.getName() for m in macros if m.getOrient() not in ("R0", "MX")]
    check.result("macro orientation", not bad, "R0 or MX" if not bad else f"not R0 or MX: {', '.join(bad)}")
    low_macros = [m.getName() for m in macros if (m.getBBox().yMin() - core.yMin()) / um < SOUTH_KEEPOUT]
    check.result("south keep-out", not low_macros, f"no macro within {SOUTH_KEEPOUT:.0f} um of the south edge" if not low_macros else ", ".join(low_macros))
    gaps = []
    for a in macros:
        box = a.getBBox()
        if (box.xMin() - core.xMin()) / um < EDGE_CHANNEL - 1e-6 or (core.xMax() - box.xMax()) / um < EDGE_CHANNEL - 1e-6:
            gaps.append(f"{a.getName()} at a west or east edge")
        if (core.yMax() - box.yMax()) / um < CHANNEL - 1e-6:
            gaps.append(f"{a.getName()} at the north edge")
        for b in macros:
            if a is b:
                continue
            other = b.getBBox()
            dx = max(other.xMin() - box.xMax(), box.xMin() - other.xMax()) / um
            dy = max(other.yMin() - box.yMax(), box.yMin() - other.yMax()) / um
            if max(dx, dy) < CHANNEL - 1e-6:
                gaps.append(f"{a.getName()} and {b.getName()} {max(dx, dy):.1f} um apart")
    check.result("channels", not gaps, "60 um between macros and north, 30 um west and east" if not gaps else "; ".join(sorted(set(gaps))[:5]))
    crowded = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for m in macros:
            halo = m.getBBox()
            if box.xMax() > halo.xMin() - 2 * um and box.xMin() < halo.xMax() + 2 * um and box.yMax() > halo.yMin() - 2 * um and box.yMin() < halo.yMax() + 2 * um:
                crowded.append(inst.getName())
                break
    check.result("macro halo", not crowded, "no cell within 2 um of a macro" if not crowded else f"{len(crowded)} cells, such as {crowded[0]}")

    # pins: south edge, frozen order, signal layers
    pins = []
    wrong_side = []
    wrong_layer = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                if shape.yMin() != die.yMin():
                    wrong_side.append(bterm.getName())
                if shape.getTechLayer().getName() not in SIGNAL_LAYERS:
                    wrong_layer.append(bterm.getName())
                pins.append((shape.xMin(), bterm.getName()))
    order = [name for _, name in sorted(pins)]
    check.result("pin side", not wrong_side, "every signal pin on the south edge" if not wrong_side else ", ".join(wrong_side[:5]))
    expected = pin_order()
    if order == expected:
        check.result("pin order", True, f"{len(order)} pins in the frozen order, west to east")
    else:
        first = next((k for k, (a, b) in enumerate(zip(order, expected)) if a != b), min(len(order), len(expected)))
        found = order[first] if first < len(order) else "none"
        wanted = expected[first] if first < len(expected) else "none"
        check.result("pin order", False, f"position {first} holds {found}, the frozen order has {wanted}")

    # routing layers: pins and wires of signal nets, and the flow's setting
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        for layer in {shape.getTechLayer().getName() for shape in net.getWire().getShapes() if not shape.isVia()}:
            if layer not in SIGNAL_LAYERS:
                wrong_layer.append(net.getName())
    with open(os.path.join(flow_dir, "floorplan.tcl")) as handle:
        setting = re.search(r"set_routing_layers\s+-signal\s+(\S+)", handle.read())
    check.result("routing layers", not wrong_layer and setting is not None and setting.group(1) == "met1-met4",
                 f"signals on met1 to met4, flow sets {setting.group(1) if setting else 'nothing'}" + (f"; off: {wrong_layer[:3]}" if wrong_layer else ""))

    # scan chains
    flops = {inst.getName(): inst for inst in block.getInsts() if re.match(r"sky130_fd_sc_hd__s(e)?df", inst.getMaster().getName())}
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"sky130_fd_sc_hd__(e)?df", inst.getMaster().getName())]
    check.result("scan flops", not plain, f"{len(flops)} scan flops, no plain flop" if not plain else f"{len(plain)} plain flops, such as {plain[0]}")
    stitched = set()
    lengths = []
    for index in range(CORE_CHAINS + 1):
        chain, ends = trace_chain(block, index)
        clock = "hclk" if index == CORE_CHAINS else "clk"
        domains = {clock_port(inst.findITerm("CLK").getNet()) for inst in chain}
        check.result(f"chain {index}", ends and chain and domains == {clock},
                     f"{len(chain)} flops on {', '.join(sorted(str(d) for d in domains)) or 'no clock'}" + ("" if ends else f", does not reach scan_out[{index}]"))
        stitched.update(inst.getName() for inst in chain)
        if index < CORE_CHAINS:
            lengths.append(len(chain))
    check.result("chain balance", lengths and max(lengths) - min(lengths) <= 1, f"core chains of {min(lengths)} to {max(lengths)} flops")
    # The spare flops of the spare groups hold no state and must stay off every chain.
    spares = {name for name in flops if re.match(r"spare_\d+_flop$", name)}
    missing = set(flops) - spares - stitched
    check.result("chain coverage", not missing, "every scan flop on a chain" if not missing else f"{len(missing)} flops on no chain")
    check.result("spare flops", not spares & stitched,
                 f"{len(spares)} spare flops, off every chain" if not spares & stitched else f"{len(spares & stitched)} spare flops on a chain")

    print("floorplan check: " + ("PASS" if check.failures == 0 else f"FAIL ({check.failures})"))
    return 1 if check.failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: openroad -python check_floorplan.py PLACED.def")
        sys.exit(2)
    sys.exit(main(sys.argv[1], "flow"))
