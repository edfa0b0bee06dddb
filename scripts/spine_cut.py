#!/usr/bin/env python3

import argparse
import collections
import functools
import json
import os
import re
import subprocess
import sys
import tempfile

# GEOMETRY
# x in um from the die centre, at the outline of eight 111.9 um slices with
# 12 um channels. Regions as in the top floorplan: centre 35 um either way,
# each chain stage under its slice's pin group of its bus, the requantizer's
# lanes in a band on either side of the centre, and the output register in a
# region of its own.
SLICE_WIDTH = 111.9
CHANNEL = 12.0
PITCH = SLICE_WIDTH + CHANNEL
DIE_HALF = 500.5
SLICE_PIN_MARGIN = 2.0
TOP_BUS_PITCH = 0.48
OUTPUT_PITCH = 0.48
STAGE_MARGIN = 5.0


def slice_west(index):
    return (index - 4) * PITCH + CHANNEL / 2


REGIONS = {
    "centre": (-35.0, 35.0),
    "parent_skid": (-80.0, 0.0),
    "output": (-16.5, 16.5),
    "requant_west": (-100.0, -35.0),
    "requant_east": (35.0, 100.0),
    "ring_node": (-DIE_HALF + 1.08, -DIE_HALF + 41.08),
    "ring_out": (DIE_HALF - 21.08, DIE_HALF - 1.08),
    "free": (-DIE_HALF + 1.08, DIE_HALF - 1.08),
}

# Pin group of the slice that each unit's stages stand under
STAGE_GROUPS = {
    "u_parent_broadcast": ["par_valid", "par_last", "par_data"],
    "u_load_dist": ["ld_valid", "ld_kind", "ld_addr", "ld_data"],
    "u_readout": ["rd_valid", "rd_group", "rd_row", "rd_data_valid", "rd_data"],
    "u_spine_reset": ["clk", "rst_n"],
}
REQUANT_LANE_BITS = {"factor": 64, "amount": 6, "word": 32}
STAGE_FILES = {"tcu_parent_stage.sv": "u_parent_broadcast", "tcu_load_stage.sv": "u_load_dist",
               "tcu_read_stage.sv": "u_readout"}
STAGE_CELL = re.compile(r"^(u_parent_broadcast|u_load_dist|u_readout|u_spine_reset)\.gen_stage\[(\d)\]\.")

# Slice pin order on its south edge, west to east in orientation R0
SLICE_GROUPS = [
    ["scan_en", "scan_in"],
    ["par_credit", "ld_credit", "rd_done"],
    ["par_valid", "par_last", "par_data"],
    ["clk", "rst_n"],
    ["ld_valid", "ld_kind", "ld_addr", "ld_data"],
    ["rd_valid", "rd_group", "rd_row", "rd_data_valid", "rd_data"],
    ["scan_out"],
]

DISTRIBUTION = ("tcu_parent_broadcast.sv", "tcu_load_dist.sv", "tcu_readout.sv", "tcu_tile_ctrl.sv",
                "tcu_parent_stage.sv", "tcu_load_stage.sv", "tcu_read_stage.sv", "tcu_spine_reset.sv")
CENTRE_FILES = ("tcu_top_skid.sv", "tcu_out_stage.sv")
CLOCKS = ("clk", "ring_clk")

TOP_SOURCES = ["tcu.sv", "tcu_parent_broadcast.sv", "tcu_load_dist.sv", "tcu_readout.sv",
               "tcu_parent_stage.sv", "tcu_load_stage.sv", "tcu_read_stage.sv", "tcu_spine_reset.sv",
               "tcu_tile_ctrl.sv", "tcu_requant.sv", "tcu_out_stage.sv", "tcu_ring_node.sv",
               "tcu_cdc.sv", "tcu_sync.sv", "tcu_reset_sync.sv", "tcu_lockup_latch.sv",
               "tcu_top_skid.sv", "tcu_clock_gate.sv"]

KIT_CELLS = """
(* blackbox *) module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK); endmodule
(* blackbox *) module DLLx1_ASAP7_75t_L (input CLK, input D, output Q); endmodule
"""

BUSES = [
    ("credits and rd_done", r"slice_(par|ld)_credit|slice_rd_done|slice_done|credit_returned|u_stage\.(credit|done)"),
    ("parent broadcast", r"u_parent_broadcast\.(gen_stage|stage_)|slice_par_(valid|last|data)|tcu_parent_stage"),
    ("parent port and skid", r"^par_|u_parent_broadcast\.(u_skid|head)"),
    ("load commands", r"u_load_dist\.(centre|gen_stage|stage_|issue)|slice_ld_(valid|kind|addr|data)|tcu_load_(dist|stage)"),
    ("load port and skid", r"^ld_|u_load_dist\.(u_skid|head|word)"),
    ("read requests", r"u_readout\.(gen_stage\[\d\]\.u_stage\.(valid|row|group|gen_delay)|stage_(valid|row|group)|issue_valid)"
                      r"|slice_rd_(valid|row|group)"),
    ("readout words", r"u_readout\.(gen_stage|stage_word|word)|slice_rd_data|^word_|tcu_read(out|_stage)"),
    ("credit and tile control", r"u_parent_broadcast\.|u_load_dist\.|u_tile_ctrl\.|u_readout\."),
    ("ring and configuration", r"ring|u_cdc|tcu_cdc|config|received_|status"),
    ("scan", r"scan"),
    ("core reset", r"rst_n|u_spine_reset"),
    ("requantizer and output", r"u_requant|u_out_stage|result_|row_|^out_"),
]


SPLIT_CELLS = False


def synthesize(rtl, work):
    stub_path = os.path.join(work, "tcu_slice_stub.sv")
    with open(os.path.join(rtl, "tcu_slice.sv")) as source:
        text = source.read()
    header = text[text.index("module"):text.index(");") + 2]
    with open(stub_path, "w") as stub:
        stub.write("(* blackbox *)\n" + header + "\nendmodule\n" + KIT_CELLS)
    netlist = os.path.join(work, "tcu.json")
    files = " ".join([stub_path] + [os.path.join(rtl, name) for name in TOP_SOURCES])
    split = "splitcells; opt_clean; " if SPLIT_CELLS else ""
    script = (f"read_slang -D SYNTHESIS {files} --top tcu; hierarchy -top tcu; proc; memory; "
              f"rename -wire; opt_clean; flatten; opt_clean; {split}write_json {netlist}")
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    with open(netlist) as handle:
        return json.load(handle)["modules"]["tcu"]


def slice_pin_positions(ports):
    order = []
    for group in SLICE_GROUPS:
        for name in group:
            order.extend((name, bit) for bit in range(len(ports[name])))
        order.append(None)
    order.pop()
    pitch = (SLICE_WIDTH - 2 * SLICE_PIN_MARGIN) / (len(order) - 1)
    offsets = {}
    for slot, item in enumerate(order):
        if item is not None:
            offsets[item] = SLICE_PIN_MARGIN + slot * pitch
    return offsets


def top_pin_positions(ports):
    positions = {}

    def along(names, start, pitch):
        x = start
        for name in names:
            for bit in range(len(ports[name]["bits"])):
                positions[(name, bit)] = x
                x += pitch

    parent = ["par_valid", "par_ready", "par_last", "par_data"]
    parent_count = sum(len(ports[name]["bits"]) for name in parent)
    along(parent, -(parent_count + 1) * TOP_BUS_PITCH, TOP_BUS_PITCH)
    along(["clk"], 0.0, TOP_BUS_PITCH)
    along(["rst_n"], TOP_BUS_PITCH, TOP_BUS_PITCH)
    along(["ld_valid", "ld_ready", "ld_data"], 3 * TOP_BUS_PITCH, TOP_BUS_PITCH)
    along(["out_valid", "out_ready", "out_data"], -DIE_HALF + 2 * (2 * DIE_HALF) / 3 + 2.0, OUTPUT_PITCH)
    along(["ring_clk", "ring_rst_n", "ring_in", "scan_en", "scan_in"], -DIE_HALF, 0.0)
    along(["ring_out", "scan_out"], DIE_HALF, 0.0)
    return positions


def source_file(cell):
    source = cell.get("attributes", {}).get("src", "")
    return os.path.basename(source.split(":")[0]) if source else ""


def is_register(cell):
    return cell["type"] in ("$dff", "$dffe", "$sdff", "$sdffe", "$adff", "DLLx1_ASAP7_75t_L")


def median(values):
    values.sort()
    return values[len(values) // 2]


def build(module):
    cells = module["cells"]
    ports = module["ports"]
    stub_ports = None
    for cell in cells.values():
        if cell["type"] == "tcu_slice":
            stub_ports = cell["connections"]
            break
    slice_offsets = slice_pin_positions(stub_ports)
    top_positions = top_pin_positions(ports)

    # PINS AND CELLS
    # A node is a cell, a slice pin or a top port bit. Slice pins and top
    # ports have fixed positions.
    nodes = {}
    fixed = {}
    net_pins = collections.defaultdict(list)   # bit -> [(node, is_driver)]
    slice_of_node = {}
    for name, cell in cells.items():
        if cell["type"] == "tcu_slice":
            index = int(re.search(r"gen_slice\[(\d+)\]", name).group(1))
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"][port]
                for bit_index, bit in enumerate(bits):
                    offset = slice_offsets[(port, bit_index)]
                    x = slice_west(index) + (offset if index < 4 else SLICE_WIDTH - offset)
                    node = ("slice", index, port, bit_index)
                    fixed[node] = x
                    slice_of_node[node] = index
                    if isinstance(bit, int):
                        net_pins[bit].append((node, direction == "output"))
            continue
        nodes[name] = cell
        for port, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(port, "input")
            for bit in bits:
                if isinstance(bit, int):
                    net_pins[bit].append((name, direction == "output"))
    for name, port in ports.items():
        for bit_index, bit in enumerate(port["bits"]):
            if isinstance(bit, int):
                node = ("port", name, bit_index)
                fixed[node] = top_positions[(name, bit_index)]
                net_pins[bit].append((node, port["direction"] == "input"))
    return nodes, fixed, net_pins, slice_of_node


def stage_regions(ports):
    """Region of each chain stage, under its slice's pin group of the stage's bus."""
    offsets = slice_pin_positions(ports)
    regions = {}
    for unit, group in STAGE_GROUPS.items():
        spots = [offset for (name, _), offset in offsets.items() if name in group]
        low, high = min(spots), max(spots)
        for index in range(1, 7):
            if index < 4:
                west, east = slice_west(index) + low, slice_west(index) + high
            else:
                west, east = slice_west(index) + SLICE_WIDTH - high, slice_west(index) + SLICE_WIDTH - low
            regions[f"{unit}:{index}"] = (west - STAGE_MARGIN, east + STAGE_MARGIN)
    return regions


def register_region(name):
    """Region of a register from its name, or None."""
    path = name.lstrip("$")
    stage = STAGE_CELL.match(path)
    if stage:
        unit, index = stage.group(1), int(stage.group(2))
        # The valid registers of both stages 1 stand beside the send logic.
        if unit == "u_parent_broadcast" and index in (3, 4) and ".u_stage.valid" in path:
            return "centre"
        return f"{unit}:{index}"
    if path.startswith("u_parent_broadcast.u_skid"):
        return "parent_skid"
    if path.startswith("u_out_stage.out_"):
        return "output"
    lane = re.match(r"u_requant\.gen_(lane|coefficients)\[(\d)\]", path)
    if lane:
        return "requant_west" if int(lane.group(2)) < 2 else "requant_east"
    # Registers of all four lanes, split by bits: bit b of each belongs to
    # lane b div width.
    for register, width in REQUANT_LANE_BITS.items():
        split = re.match(rf"u_requant\.{register}\[(\d+):(\d+)\]", path)
        if split:
            return "requant_west" if int(split.group(2)) // width < 2 else "requant_east"
    return None


def assign_regions(nodes, net_pins, slice_of_node):
    cell_bits = collections.defaultdict(lambda: collections.defaultdict(list))
    for bit, pins in net_pins.items():
        for node, driver in pins:
            if isinstance(node, str):
                cell_bits[node]["out" if driver else "in"].append(bit)

    region = {}
    for name, cell in nodes.items():
        source = source_file(cell)
        if cell["type"] == "DLLx1_ASAP7_75t_L":
            index = int(re.search(r"gen_slice\[(\d+)\]", name).group(1))
            region[name] = ("point", slice_west(index) - CHANNEL / 2)
        elif "u_ring_node.out_flit" in name:
            region[name] = "ring_out"
        elif source == "tcu_ring_node.sv" or "u_ring_reset" in name:
            region[name] = "ring_node"
        elif is_register(cell):
            spot = register_region(name)
            if spot is not None:
                region[name] = spot

    # Logic without a name joins the region of the registers that it drives,
    # up to eight levels back, when they all lie in one region. Logic of a
    # stage that drives slice pins (the load's steering multiplexer) joins
    # the stage of that slice.
    placed_files = DISTRIBUTION + CENTRE_FILES + ("tcu_requant.sv",)
    for _ in range(8):
        for name, cell in nodes.items():
            if name in region or is_register(cell) or source_file(cell) not in placed_files:
                continue
            unit = STAGE_FILES.get(source_file(cell))
            seen = set()
            for bit in cell_bits[name]["out"]:
                for node, driver in net_pins[bit]:
                    if driver or not (isinstance(node, str) or node in slice_of_node):
                        continue
                    if node in slice_of_node:
                        if unit is not None:
                            seen.add(f"{unit}:{min(max(slice_of_node[node], 1), 6)}")
                        continue
                    seen.add(region.get(node, "none"))
            if len(seen) == 1 and "none" not in seen:
                region[name] = seen.pop()

    # The rest of the distribution units and the skid buffers sit at the
    # centre, and every other cell is free.
    for name, cell in nodes.items():
        if name not in region:
            source = source_file(cell)
            region[name] = "centre" if source in DISTRIBUTION or source in CENTRE_FILES else "free"
    return region


def place(nodes, fixed, net_pins, region, rounds):
    position = dict(fixed)
    for name in nodes:
        spot = region[name]
        position[name] = spot[1] if isinstance(spot, tuple) else sum(REGIONS[spot]) / 2
    cell_nets = collections.defaultdict(list)
    for bit, pins in net_pins.items():
        if len(pins) < 2:
            continue
        for node, _ in pins:
            if isinstance(node, str):
                cell_nets[node].append(bit)
    movable = [name for name in nodes if not isinstance(region[name], tuple)]
    for _ in range(rounds):
        # Two lowest and two highest pins of every net, so that the span of
        # a net without one of its pins is found at once
        extremes = {}
        for bit, pins in net_pins.items():
            if len(pins) < 2:
                continue
            ranked = sorted((position[node], index) for index, (node, _) in enumerate(pins))
            extremes[bit] = (ranked[0], ranked[1], ranked[-1], ranked[-2], pins)
        for name in movable:
            targets = []
            for bit in cell_nets[name]:
                low_first, low_second, high_first, high_second, pins = extremes[bit]
                low = low_second[0] if pins[low_first[1]][0] == name else low_first[0]
                high = high_second[0] if pins[high_first[1]][0] == name else high_first[0]
                targets.append(low)
                targets.append(high)
            if not targets:
                continue
            low, high = REGIONS[region[name]]
            position[name] = min(max(median(targets), low), high)
    return position


def net_names(module, net_pins, nodes):
    names = {}
    for name, net in module["netnames"].items():
        hidden = name.startswith("$")
        for bit in net["bits"]:
            if not isinstance(bit, int):
                continue
            best = names.get(bit)
            if best is None or (best[0] and not hidden) or (best[0] == hidden and len(name) < len(best[1])):
                names[bit] = (hidden, name)
    # A net without a name of its own is known by its driver's source file
    labels = {}
    for bit, (hidden, name) in names.items():
        if hidden:
            drivers = [node for node, driver in net_pins.get(bit, []) if driver and isinstance(node, str)]
            if drivers:
                name = f"{source_file(nodes[drivers[0]])} {name}"
        labels[bit] = name
    return labels


def bus_of(name):
    for bus, pattern in BUSES:
        if re.search(pattern, name):
            return bus
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl"))
    parser.add_argument("--cut", type=float, action="append", help="cut position, um from the die centre")
    parser.add_argument("--profile", action="store_true", help="total at every 10 um of the spine")
    parser.add_argument("--rounds", type=int, default=30)
    parser.add_argument("--nets", action="store_true", help="list the nets at each cut")
    parser.add_argument("--split", action="store_true", help="split multi-bit cells by the use of their bits")
    arguments = parser.parse_args()
    global SPLIT_CELLS
    SPLIT_CELLS = arguments.split

    with tempfile.TemporaryDirectory() as work:
        module = synthesize(arguments.rtl, work)
    nodes, fixed, net_pins, slice_of_node = build(module)
    stub_ports = next(cell["connections"] for cell in module["cells"].values() if cell["type"] == "tcu_slice")
    REGIONS.update(stage_regions(stub_ports))
    region = assign_regions(nodes, net_pins, slice_of_node)
    position = place(nodes, fixed, net_pins, region, arguments.rounds)
    names = net_names(module, net_pins, nodes)
    clock_bits = {bit for name in CLOCKS for bit in module["ports"][name]["bits"]}

    spans = []
    for bit, pins in net_pins.items():
        if bit in clock_bits or len(pins) < 2:
            continue
        xs = [position[node] for node, _ in pins]
        spans.append((min(xs), max(xs), names.get(bit, f"bit {bit}")))

    cuts = arguments.cut or [-249.0, -200.0, -36.0]
    counts = collections.Counter(spot if isinstance(spot, str) else "points" for spot in region.values())
    print(f"{len(nodes)} cells; slice 3 from {slice_west(3):.1f} to {slice_west(3) + SLICE_WIDTH:.1f} um")
    for unit in STAGE_GROUPS:
        extents = ", ".join(f"{index}: {REGIONS[f'{unit}:{index}'][0]:.0f} to {REGIONS[f'{unit}:{index}'][1]:.0f}"
                          for index in range(1, 7))
        cells = sum(counts[f"{unit}:{index}"] for index in range(1, 7))
        print(f"{unit} stages ({cells} cells) at x {extents} um")
    for cut in cuts:
        crossing = [name for low, high, name in spans if low < cut < high]
        groups = collections.Counter(bus_of(name) for name in crossing)
        print(f"\ncut at x = {cut:.1f} um: {len(crossing)} wires")
        for bus, count in sorted(groups.items(), key=lambda item: -item[1]):
            print(f"  {bus:28s} {count:5d}")
        if arguments.nets:
            prefixes = collections.Counter(re.sub(r"\[\d+\]", "", name) for name in crossing)
            for prefix, count in sorted(prefixes.items()):
                print(f"    {count:5d}  {prefix}")
    if arguments.profile:
        print("\nx (um)  wires")
        for tenth in range(-49, 51):
            cut = tenth * 10.0 - 0.5
            count = sum(1 for low, high, _ in spans if low < cut < high)
            print(f"{cut:7.1f} {count:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
