#!/usr/bin/env python3
"""Release 1.2 ECO on release 1.1's routed layout: the memory BIST background select."""

# OpenROAD's Python runs it, one step a session: openroad -python -exit scripts/eco_background.py STEP ...

import argparse
import json
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

import numpy
import odb
from openroad import Design, Tech

# names of the design, from the specification
MEMORIES = ["u_dly.u_dly_ram", "u_sub_banks.u_sub_ram0", "u_sub_banks.u_sub_ram1", "u_map_banks.u_map_ram0",
            "u_map_banks.u_map_ram1", "u_map_banks.u_map_ram2", "u_map_banks.u_map_ram3"]
ADDR_BIST_START = 0x05
FANOUT_LIMIT = 8
REMOVABLE = re.compile(r"sg13g2_(decap|fill)_\d+$")
FILLER = re.compile(r"sg13g2_fill_\d+$")
SPARE_CELL = re.compile(r"spare_(\d+)_(\d+)$")
SPARE_TIE = re.compile(r"spare_\d+_low\d+$")
BUFFERS = re.compile(r"sg13g2_(buf|inv|dlygate\w*|clkbuf|clkinv)_\d+$")
FLOPS = re.compile(r"sg13g2_s?dfrbp_\d+$")
DIODE = "sg13g2_antennanp"
LOCKUP = "sg13g2_dllrq_1"
BIN = 10000


def plain(name):
    """An instance or net name without the DEF escapes."""
    return name.replace("\\", "")


def open_design(args, def_path):
    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    for lib in args.lib:
        tech.readLiberty(lib)
    design = Design(tech)
    design.readDef(def_path)
    return tech, design, design.getBlock()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def iterm_place(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def source_flop(net):
    """The flop behind a net through buffers and inverters, with the pin it leaves on."""
    seen = 0
    while net is not None and seen < 20:
        found = driver(net)
        if found is None:
            return None, None
        master = found.getInst().getMaster().getName()
        if FLOPS.match(master):
            return found.getInst(), found.getMTerm().getName()
        if not BUFFERS.match(master):
            return None, None
        net = found.getInst().findITerm("A").getNet()
        seen += 1
    return None, None


class Rows:
    """Free row space: runs of decap and filler cells that a new cell may take."""

    def __init__(self, block, rectangles, fill_prefix="eco_fill"):
        self.block = block
        self.fill_prefix = fill_prefix
        self.row_of = {}
        self.cells = defaultdict(list)
        for row in block.getRows():
            self.row_of[row.getBBox().yMin()] = row
        for inst in block.getInsts():
            if REMOVABLE.match(inst.getMaster().getName()):
                box = inst.getBBox()
                self.cells[box.yMin()].append([box.xMin(), box.xMax(), inst])
        for cells in self.cells.values():
            cells.sort(key=lambda cell: cell[0])
        self.site = block.getRows()[0].getSite().getWidth()
        self.removed = []
        self.refill = 0
        self.kept = []

        # Metal2 wiring of the routed nets, which the router will hold as it lies: a new cell goes only where none
        # crosses it, so that its pins can be reached
        self.margin = block.getDbUnitsPerMicron() * 3 // 10
        self.bins = defaultdict(list)

        # Metal1 and Via1 of the signal nets, which a decap must keep its Metal1 clear of
        self.spacing = block.getDb().getTech().findLayer("Metal1").getSpacing()
        self.metal1 = defaultdict(list)
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        step = odb.dbWirePathShape()
        for net in block.getNets():
            wire = net.getWire()
            if wire is None:
                continue
            shapes = list(rectangles.get(net.getName(), []))
            paths.begin(wire)
            while paths.getNextPath(path):
                while paths.getNextShape(step):
                    shape = step.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        layer = via.getName().split("_")[0] if via else None
                    else:
                        layer = shape.getTechLayer().getName()
                    shapes.append((layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            for layer, x0, y0, x1, y1 in shapes:
                for column in range(x0 // BIN, x1 // BIN + 1):
                    if layer in ("Metal2", "Via1", "Via2"):
                        self.bins[column].append((x0, y0, x1, y1))
                    if layer in ("Metal1", "Via1"):
                        self.metal1[column].append((x0, y0, x1, y1, net.getName()))

    def clear(self, x0, y0, x1, y1):
        x0 -= self.margin
        x1 += self.margin
        y0 += self.margin
        y1 -= self.margin
        for column in range(x0 // BIN, x1 // BIN + 1):
            for bx0, by0, bx1, by1 in self.bins[column]:
                if bx0 < x1 and bx1 > x0 and by0 < y1 and by1 > y0:
                    return False
        return True

    def wired(self, x0, y0, x1, y1):
        """The signal net with Metal1 or Via1 within Metal1 spacing of this box, if any."""
        x0 -= self.spacing
        x1 += self.spacing
        for column in range(x0 // BIN, x1 // BIN + 1):
            for bx0, by0, bx1, by1, name in self.metal1[column]:
                if bx0 < x1 and bx1 > x0 and by0 < y1 and by1 > y0:
                    return name
        return None

    def runs(self, row_y):
        merged = []
        for x0, x1, _ in self.cells[row_y]:
            if merged and merged[-1][1] == x0:
                merged[-1][1] = x1
            else:
                merged.append([x0, x1])
        return merged

    def take(self, master, x, y):
        """Place a cell of this master in the free run nearest to (x, y), and refill what is left."""
        width = master.getWidth()
        best = None
        for row_y in sorted(self.cells, key=lambda row_y: abs(row_y - y)):
            dy = abs(row_y - y)
            if best and dy > best[0]:
                break
            origin = self.row_of[row_y].getBBox().xMin()
            height = master.getHeight()
            for x0, x1 in self.runs(row_y):
                if x1 - x0 < width:
                    continue
                first = origin + ((x0 - origin + self.site - 1) // self.site) * self.site
                spots = range(first, x1 - width + 1, self.site)
                for at in sorted(spots, key=lambda at: abs(at + width // 2 - x)):
                    cost = dy + abs(at + width // 2 - x)
                    if best is not None and cost >= best[0]:
                        break
                    if self.clear(at, row_y, at + width, row_y + height):
                        best = (cost, row_y, at)
                        break
        if best is None:
            sys.exit(f"eco: no free row space for {master.getName()} near ({x}, {y})")
        _, row_y, at = best
        row = self.row_of[row_y]
        kept = []
        gaps = []
        for cell in self.cells[row_y]:
            x0, x1, inst = cell
            if x1 > at and x0 < at + width:
                if x0 < at:
                    gaps.append((x0, at))
                if x1 > at + width:
                    gaps.append((at + width, x1))
                self.removed.append((inst.getName(), inst.getMaster().getName()))
                odb.dbInst_destroy(inst)
            else:
                kept.append(cell)

        # each gap joined with the filler beside it, so that decap goes wherever it fits
        for index, (start, end) in enumerate(gaps):
            for cell in reversed(kept[:]):
                if cell[1] == start and FILLER.match(cell[2].getMaster().getName()):
                    start = cell[0]
                    self.drop(cell, kept)
            for cell in kept[:]:
                if cell[0] == end and FILLER.match(cell[2].getMaster().getName()):
                    end = cell[1]
                    self.drop(cell, kept)
            gaps[index] = (start, end)
        for gap in gaps:
            for filler in self.fill_gap(row, *gap):
                box = filler.getBBox()
                kept.append([box.xMin(), box.xMax(), filler])
        kept.sort(key=lambda cell: cell[0])
        self.cells[row_y] = kept
        return at, row_y, row.getOrient()

    def drop(self, cell, kept):
        self.removed.append((cell[2].getName(), cell[2].getMaster().getName()))
        odb.dbInst_destroy(cell[2])
        kept.remove(cell)

    def fill_gap(self, row, x0, x1):
        """Decap wherever one fits clear of signal Metal1, and filler in the rest."""
        if (x1 - x0) % self.site:
            sys.exit(f"eco: a gap of {x1 - x0} dbu is not a whole number of sites")
        db = self.block.getDb()
        y = row.getBBox().yMin()
        decaps = [db.findMaster(name) for name in ("sg13g2_decap_8", "sg13g2_decap_4")]
        fills = [db.findMaster(name) for name in ("sg13g2_fill_2", "sg13g2_fill_1")]
        fillers = []
        x = x0
        while x < x1:
            fitting = [master for master in decaps if x + master.getWidth() <= x1]
            nets = [self.wired(x, y, x + master.getWidth(), y + master.getHeight()) for master in fitting]
            clear = [master for master, net in zip(fitting, nets) if net is None]
            if clear:
                master = clear[0]
            elif fitting:
                # A routed signal has Metal1 here, which a decap's own Metal1 would meet, so the site keeps filler.
                master = fills[-1]
                if self.kept and self.kept[-1][1:3] == [x, y]:
                    self.kept[-1][1] = x + master.getWidth()
                else:
                    self.kept.append([x, x + master.getWidth(), y, nets[-1]])
            else:
                master = next(master for master in fills if x + master.getWidth() <= x1)
            inst = odb.dbInst_create(self.block, master, f"{self.fill_prefix}_{self.refill}")
            self.refill += 1
            inst.setOrient(row.getOrient())
            inst.setLocation(x, y)
            inst.setPlacementStatus("PLACED")
            for pin, net in (("VDD", "VDD"), ("VSS", "VSS")):
                inst.findITerm(pin).connect(self.block.findNet(net))
            fillers.append(inst)
            x += master.getWidth()
        return fillers

    def print_kept(self, step):
        dbu = self.block.getDbUnitsPerMicron()
        for x0, x1, y, net in self.kept:
            print(f"eco {step}: filler kept at ({x0 / dbu:.2f}, {y / dbu:.2f}), {(x1 - x0) / dbu:.2f} um, "
                  f"beside Metal1 of {net}")


class Eco:
    """New cells, nets and connections, each recorded for the ECO's report."""

    def __init__(self, block, rows):
        self.block = block
        self.db = block.getDb()
        self.rows = rows
        self.cells = []
        self.nets = set()
        self.changed = set()
        self.moves = []
        self.number = defaultdict(int)
        self.vdd = block.findNet("VDD")
        self.vss = block.findNet("VSS")

    def cell(self, master_name, function, place):
        master = self.db.findMaster(master_name)
        at, row_y, orient = self.rows.take(master, *place)
        name = f"eco_{function}_{self.number[function]}"
        self.number[function] += 1
        inst = odb.dbInst_create(self.block, master, name)
        inst.setOrient(orient)
        inst.setLocation(at, row_y)
        inst.setPlacementStatus("PLACED")
        inst.findITerm("VDD").connect(self.vdd)
        inst.findITerm("VSS").connect(self.vss)
        self.cells.append((name, master_name, function))
        return inst

    def net(self, name):
        net = odb.dbNet_create(self.block, name)
        self.nets.add(name)
        self.changed.add(name)
        return net

    def connect(self, iterm, net):
        old = iterm.getNet()
        if old is not None:
            self.changed.add(old.getName())
            iterm.disconnect()
        iterm.connect(net)
        self.changed.add(net.getName())
        self.moves.append((iterm.getInst().getName(), iterm.getMTerm().getName(),
                           old.getName() if old else None, net.getName()))

    def output_net(self, inst, pin, name):
        net = self.net(name)
        self.connect(inst.findITerm(pin), net)
        return net


def centroid(places):
    return (sum(x for x, _ in places) // len(places), sum(y for _, y in places) // len(places))


def chunks(items, size):
    return [items[index:index + size] for index in range(0, len(items), size)]


def build_tree(eco, source, sinks, name):
    """Buffers from a source net to sink pins, at most eight loads a net: a buffer for each memory, and leaves."""
    by_memory = defaultdict(list)
    for memory, iterm in sinks:
        by_memory[memory].append(iterm)
    mids = []
    for memory in sorted(by_memory):
        pins = sorted(by_memory[memory], key=lambda iterm: iterm_place(iterm))
        groups = chunks(pins, FANOUT_LIMIT)
        leaves = []
        for group in groups:
            leaves.append((group, centroid([iterm_place(iterm) for iterm in group])))
        mid_place = centroid([place for _, place in leaves])
        mid = eco.cell("sg13g2_buf_4", f"{name}_memory", mid_place)
        mid_net = eco.output_net(mid, "X", f"eco_{name}_m{MEMORIES.index(memory)}")
        for index, (group, place) in enumerate(leaves):
            leaf = eco.cell("sg13g2_buf_2", f"{name}_leaf", place)
            eco.connect(leaf.findITerm("A"), mid_net)
            leaf_net = eco.output_net(leaf, "X", f"eco_{name}_m{MEMORIES.index(memory)}_l{index}")
            for iterm in group:
                eco.connect(iterm, leaf_net)
        mids.append(mid)
    return mids


def flop_named(block, pattern):
    found = [inst for inst in block.getInsts() if re.fullmatch(pattern, plain(inst.getName()))]
    if len(found) != 1:
        sys.exit(f"eco: {len(found)} cells match {pattern}")
    return found[0]


def net_root(net):
    """The first net up a buffer chain that a buffer does not drive."""
    for _ in range(40):
        found = driver(net)
        if found is None or not BUFFERS.match(found.getInst().getMaster().getName()):
            return net.getName()
        net = found.getInst().findITerm("A").getNet()
    return net.getName()


def spare_groups(block):
    groups = defaultdict(dict)
    for inst in block.getInsts():
        found = SPARE_CELL.fullmatch(inst.getName())
        if found:
            groups[int(found.group(1))][int(found.group(2))] = inst
    return groups


def spare_free(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isInputSignal() and (net is None or not SPARE_TIE.fullmatch(net.getName())):
            return False
        if iterm.isOutputSignal() and net is not None and loads(net):
            return False
    return True


def scan_successors(block):
    """Each scan element's next one: a flop's SCD or a lock-up latch's D, traced back through buffers."""
    following = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        pin = "SCD" if FLOPS.match(master) else "D" if master == LOCKUP else None
        if pin is None or inst.findITerm(pin) is None or inst.findITerm(pin).getNet() is None:
            continue
        net = inst.findITerm(pin).getNet()
        for _ in range(20):
            found = driver(net)
            if found is None:
                break
            source = found.getInst()
            if FLOPS.match(source.getMaster().getName()) or source.getMaster().getName() == LOCKUP:
                following[source.getName()] = inst.getName()
                break
            if not BUFFERS.match(source.getMaster().getName()):
                break
            net = source.findITerm("A").getNet()
    return following


def chain_report(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    rows = [line.split() for line in lines[1:] if line.strip()]
    return lines[0], rows


def keeps_reach(block, groups, free, reach):
    """Groups that can give up cells while every standard cell stays within reach of a group with all kinds free."""
    places = numpy.array([center(groups[number][0]) for number in free], dtype=float)
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isPad() or master.getType() != "CORE" or SPARE_CELL.fullmatch(inst.getName()):
            continue
        cells.append(inst.getLocation())
    cells = numpy.array(cells, dtype=float)
    gaps = numpy.hypot(cells[:, None, 0] - places[None, :, 0], cells[:, None, 1] - places[None, :, 1])
    order = numpy.argsort(gaps, axis=1)[:, :2]
    second = gaps[numpy.arange(len(cells)), order[:, 1]]
    worst = defaultdict(float)
    for owner, length in zip(order[:, 0], second):
        worst[free[owner]] = max(worst[free[owner]], length)
    return {number for number in free if worst[number] <= reach * 0.97}


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def with_room(nets, place, extra=1):
    """The nearest of these nets that can take more loads under the fanout limit."""
    usable = [net for net in nets if net is not None and len(loads(net)) + extra <= FANOUT_LIMIT]
    if not usable:
        return None
    return min(usable, key=lambda net: distance(place, centroid([iterm_place(iterm) for iterm in net.getITerms()])))


def compare_cone(block, fail_flops):
    """Cells that only feed the fail map's next state, and the nets that enter them from outside."""
    targets = {(flop.getName(), "D") for flop in fail_flops}
    cone = set()
    frontier = set()
    stack = [flop.findITerm("D").getNet() for flop in fail_flops]
    visited = set()
    while stack:
        net = stack.pop()
        if net.getName() in visited:
            continue
        visited.add(net.getName())
        found = driver(net)
        if found is None:
            continue
        inst = found.getInst()
        master = inst.getMaster()
        if FLOPS.match(master.getName()) or master.isBlock():
            continue
        cone.add(inst.getName())
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                stack.append(iterm.getNet())
    # keep only cells whose every load lies in the cone or is a fail map input
    changed = True
    while changed:
        changed = False
        for name in list(cone):
            inst = block.findInst(name)
            for iterm in inst.getITerms():
                if not iterm.isOutputSignal() or iterm.getNet() is None:
                    continue
                for load in loads(iterm.getNet()):
                    if load.getInst().getMaster().getName() == DIODE:
                        continue
                    if load.getInst().getName() not in cone and \
                            (load.getInst().getName(), load.getMTerm().getName()) not in targets:
                        cone.discard(name)
                        changed = True
                        break
                if name not in cone:
                    break
    for name in cone:
        if block.findInst(name).getMaster().getName() == DIODE:
            continue
        for iterm in block.findInst(name).getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                found = driver(iterm.getNet())
                if found is None or found.getInst().getName() not in cone:
                    frontier.add(iterm.getNet().getName())
    return cone, frontier


def edit(args):
    tech, design, block = open_design(args, args.base)
    dbu = block.getDbUnitsPerMicron()
    rows = Rows(block, patches(args.base))
    eco = Eco(block, rows)
    report = {"base": args.base}

    # memories, their BIST data pins and read registers
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            for memory in MEMORIES:
                if plain(inst.getName()) == f"u_core.{memory}.u_macro":
                    macros[memory] = inst
    if len(macros) != len(MEMORIES):
        sys.exit(f"eco: found memories {sorted(macros)}")
    odd_data = []
    read_registers = {}
    for memory, macro in macros.items():
        for iterm in macro.getITerms():
            found = re.fullmatch(r"A_BIST_DIN\[(\d+)\]", iterm.getMTerm().getName())
            if found and int(found.group(1)) % 2 == 1:
                odd_data.append((memory, iterm))
        for inst in block.getInsts():
            found = re.fullmatch(rf"u_core\.{re.escape(memory)}\.dout\[(\d+)\]\$\S+", plain(inst.getName()))
            if found:
                read_registers[inst.getName()] = (memory, int(found.group(1)))
    write_bit = flop_named(block, r"u_core\.u_mbist\.write_bit\$\S+")

    # feasibility: the write data tree and the compares as the base has them
    leaf_nets = {iterm.getNet().getName() for _, iterm in odd_data}
    fail_flops = [flop_named(block, rf"u_core\.u_mbist\.fail_map\[{bit}\]\$\S+") for bit in range(len(MEMORIES))]
    cone, frontier = compare_cone(block, fail_flops)
    cone_masters = defaultdict(int)
    for name in cone:
        cone_masters[block.findInst(name).getMaster().getName()] += 1
    per_bit = {}
    for net_name in sorted(frontier):
        net = block.findNet(net_name)
        flop, pin = source_flop(net)
        if flop is not None and flop.getName() in read_registers:
            memory, bit = read_registers[flop.getName()]
            per_bit.setdefault((memory, bit), []).append(net_name)
    odd_bits = sorted(key for key in per_bit if key[1] % 2 == 1)
    expected_odd = sum(macro.getMaster().getName().endswith("64_c2_bm_bist") and 32 or 16 for macro in macros.values())
    if len(odd_bits) != expected_odd or len(odd_data) != expected_odd:
        sys.exit(f"eco: {len(odd_bits)} odd read bits and {len(odd_data)} odd data pins found, {expected_odd} expected")
    xor_in_cone = sum(count for master, count in cone_masters.items() if "xor" in master or "xnor" in master)
    report["feasibility"] = {
        "write_data_pins": sum(1 for macro in macros.values() for iterm in macro.getITerms()
                               if iterm.getMTerm().getName().startswith("A_BIST_DIN")),
        "odd_write_data_pins": len(odd_data),
        "write_data_leaf_nets": len(leaf_nets),
        "compare_cells": len(cone),
        "compare_cells_by_master": dict(sorted(cone_masters.items(), key=lambda item: -item[1])),
        "compare_xor_cells": xor_in_cone,
        "compare_inputs": len(frontier),
        "odd_read_bits": len(odd_bits),
    }

    # spares within reach of the compare inputs and of the odd write data pins
    groups = spare_groups(block)
    reach = args.reach * dbu
    places = [centroid([iterm_place(iterm) for iterm in block.findNet(name).getITerms()])
              for key in odd_bits for name in per_bit[key]]
    near = set()
    for number, cells in groups.items():
        spot = center(cells[0])
        if any(distance(spot, place) <= reach for place in places):
            near.add(number)
    free_xor = sum(1 for number in near if 10 in groups[number] and spare_free(groups[number][10]))
    report["feasibility"]["spare_groups"] = len(groups)
    report["feasibility"]["spare_groups_in_reach_of_compares"] = len(near)
    report["feasibility"]["free_spare_xor_in_reach_of_compares"] = free_xor
    if args.feasibility_only:
        with open(args.report, "w") as stream:
            json.dump(report, stream, indent=1)
        return

    # the background register: a spare flop and its scan multiplexer, and a second group's multiplexer as the load
    # enable
    bist_start = flop_named(block, r"u_core\.u_regs\.bist_start\$\S+")
    write_data = flop_named(block, r"u_core\.u_spi\.wr_data\[1\]\$\S+")
    request = bist_start.findITerm("D").getNet()
    target = center(bist_start)
    free_groups = [number for number, cells in groups.items() if all(spare_free(inst) for inst in cells.values())]
    spare_reach = keeps_reach(block, groups, free_groups, reach)
    report["feasibility"]["groups_that_keep_the_reach"] = sorted(spare_reach)
    free_groups = [number for number in free_groups if number in spare_reach]
    free_groups.sort(key=lambda number: distance(center(groups[number][0]), target))
    clock_root = net_root(bist_start.findITerm("CLK").getNet())
    reset_root = net_root(bist_start.findITerm("RESET_B").getNet())
    chosen = None
    for number in free_groups[:6]:
        spot = center(groups[number][0])
        leaves = []
        for net in block.getNets():
            sinks = [iterm for iterm in loads(net) if iterm.getMTerm().getName() == "CLK"
                     and FLOPS.match(iterm.getInst().getMaster().getName())]
            if not sinks or len(loads(net)) >= FANOUT_LIMIT or net_root(net) != clock_root:
                continue
            leaves.append((distance(spot, centroid([iterm_place(iterm) for iterm in sinks])), net, sinks))
        leaves.sort(key=lambda leaf: leaf[0])
        for _, leaf, sinks in leaves[:20]:
            members = {iterm.getInst().getName() for iterm in sinks}
            for iterm in sinks:
                later = iterm.getInst()
                scan_in = later.findITerm("SCD")
                if scan_in is None or scan_in.getNet() is None:
                    continue
                earlier, pin = source_flop(scan_in.getNet())
                if earlier is not None and pin == "Q" and earlier.getName() in members:
                    chosen = (number, leaf, earlier, later)
                    break
            if chosen:
                break
        if chosen:
            break
    if chosen is None:
        sys.exit("eco: no clock leaf under the fanout limit holds two neighbours of a scan chain near a free group")
    number, leaf, earlier, later = chosen

    # the chain that the new element joins, by tracing from each chain's first flop
    header, chains = chain_report(args.chains)
    following = scan_successors(block)
    joined = None
    for row in chains:
        element = row[3]
        for _ in range(100000):
            if element == later.getName():
                joined = row[0]
                break
            if element not in following:
                break
            element = following[element]
        if joined is not None:
            break
    if joined is None:
        sys.exit(f"eco: {later.getName()} lies on no chain of {args.chains}")
    flop = groups[number][0]
    scan_mux = groups[number][7]
    load_mux = eco.cell("sg13g2_mux2_1", "load", center(flop))
    leaf_sinks = len(loads(leaf))
    for inst in (flop, scan_mux):
        inst.setDoNotTouch(False)
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                eco.changed.add(iterm.getNet().getName())
                iterm.disconnect()

    spot = center(flop)
    scan_root = net_root(later.findITerm("SCE").getNet())
    reset_nets, scan_nets = [], []
    for net in block.getNets():
        pins = {iterm.getMTerm().getName() for iterm in loads(net)}
        if "RESET_B" in pins and net_root(net) == reset_root:
            reset_nets.append(net)
        if "SCE" in pins and net_root(net) == scan_root:
            scan_nets.append(net)
    reset = with_room(reset_nets, spot)
    scan_enable = with_room(scan_nets, center(scan_mux))
    if reset is None or scan_enable is None:
        sys.exit("eco: no reset or scan enable net with room beside the new flop")
    scan_in_net = later.findITerm("SCD").getNet()

    background = eco.net("eco_background")
    eco.connect(flop.findITerm("Q"), background)
    eco.connect(flop.findITerm("CLK"), leaf)
    eco.connect(flop.findITerm("RESET_B"), reset)
    data = eco.net("eco_background_d")
    eco.connect(scan_mux.findITerm("X"), data)
    eco.connect(flop.findITerm("D"), data)
    eco.connect(scan_mux.findITerm("S"), scan_enable)
    eco.connect(scan_mux.findITerm("A1"), scan_in_net)
    eco.connect(later.findITerm("SCD"), background)
    following = eco.net("eco_background_next")
    eco.connect(load_mux.findITerm("X"), following)
    eco.connect(scan_mux.findITerm("A0"), following)
    eco.connect(load_mux.findITerm("A0"), background)
    eco.connect(load_mux.findITerm("A1"), write_data.findITerm("Q").getNet())
    eco.connect(load_mux.findITerm("S"), request)
    for net in (write_data.findITerm("Q").getNet(), request):
        if len(loads(net)) > FANOUT_LIMIT:
            sys.exit(f"eco: {net.getName()} is over the fanout limit")
    report["register"] = {
        "flop": flop.getName(), "scan_mux": scan_mux.getName(), "load_mux": load_mux.getName(),
        "clock_leaf": leaf.getName(), "clock_leaf_sinks_before": leaf_sinks, "clock_root": clock_root,
        "clock_root_of_bist": net_root(write_bit.findITerm("CLK").getNet()),
        "reset": reset.getName(), "scan_enable": scan_enable.getName(),
        "scan_after": earlier.getName(), "scan_before": later.getName(), "scan_in_net": scan_in_net.getName(),
        "load_enable": request.getName(), "load_data": write_data.findITerm("Q").getNet().getName(),
    }

    # background tree: a root buffer beside the flop, then a buffer for each memory and leaves
    root = eco.cell("sg13g2_buf_8", "background_root", spot)
    eco.connect(root.findITerm("A"), background)
    background_tree = eco.output_net(root, "X", "eco_background_tree")

    # read side: an XOR on each odd read bit where it enters the compare
    compare_sinks = []
    for memory, bit in odd_bits:
        for net_name in per_bit[(memory, bit)]:
            net = block.findNet(net_name)
            moved = [iterm for iterm in loads(net) if iterm.getInst().getName() in cone]
            gate = eco.cell("sg13g2_xor2_1", "check", centroid([iterm_place(iterm) for iterm in moved]))
            checked = eco.output_net(gate, "X", f"eco_check_{MEMORIES.index(memory)}_{bit}_{len(eco.nets)}")
            for iterm in moved:
                eco.connect(iterm, checked)
            eco.connect(gate.findITerm("A"), net)
            compare_sinks.append((memory, gate.findITerm("B")))
    mids = build_tree(eco, background_tree, compare_sinks, "background")
    for mid in mids:
        eco.connect(mid.findITerm("A"), background_tree)

    # write side: write_bit XOR the background, and a tree to the odd BIST data pins
    write_net = write_bit.findITerm("Q").getNet()
    if len(loads(write_net)) + 1 <= FANOUT_LIMIT:
        odd_gate = eco.cell("sg13g2_xor2_1", "write", center(write_bit))
    else:
        write_net = write_bit.findITerm("Q_N").getNet() or eco.output_net(write_bit, "Q_N", "eco_write_bit_n")
        odd_gate = eco.cell("sg13g2_xnor2_1", "write", center(write_bit))
    eco.connect(odd_gate.findITerm("A"), write_net)
    eco.connect(odd_gate.findITerm("B"), background_tree)
    odd_net = eco.output_net(odd_gate, "Y" if odd_gate.findITerm("Y") else "X", "eco_write_odd")

    # The SRAMs' BIST data pins need about 1 ns of hold after A_BIST_CLK, which the old tree met with a chain of hold
    # buffers behind write_bit. The new tree is shorter, so two delay cells follow the XOR.
    for index in range(2):
        delay = eco.cell("sg13g2_dlygate4sd3_1", "write_delay", center(write_bit))
        eco.connect(delay.findITerm("A"), odd_net)
        odd_net = eco.output_net(delay, "X", f"eco_write_odd_delay{index}")
    odd_root = eco.cell("sg13g2_buf_8", "write_root", center(write_bit))
    eco.connect(odd_root.findITerm("A"), odd_net)
    odd_tree = eco.output_net(odd_root, "X", "eco_write_odd_tree")
    for mid in build_tree(eco, odd_tree, odd_data, "write"):
        eco.connect(mid.findITerm("A"), odd_tree)
    if len(loads(odd_tree)) > FANOUT_LIMIT:
        sys.exit("eco: a root net is over the fanout limit")

    # read back: BIST_START[1] joins read_hold[1] when read_capture takes an address of BIST_START
    hold = flop_named(block, r"u_core\.u_spi\.read_hold\[1\]\$\S+")
    capture = flop_named(block, r"u_core\.u_spi\.read_capture\$\S+")
    literals = []
    for bit in range(7):
        address = flop_named(block, rf"u_core\.u_spi\.rd_addr\[{bit}\]\$\S+")
        pin = "Q" if (ADDR_BIST_START >> bit) & 1 else "Q_N"
        net = address.findITerm(pin).getNet() or eco.output_net(address, pin, f"eco_rd_addr_n{bit}")
        if len(loads(net)) + 1 > FANOUT_LIMIT:
            sys.exit(f"eco: read address net {net.getName()} is full")
        literals.append(net)
    capture_net = with_room([capture.findITerm("Q").getNet()]
                            + [load.getInst().findITerm("X").getNet() for load in loads(capture.findITerm("Q").getNet())
                               if BUFFERS.match(load.getInst().getMaster().getName())
                               and load.getInst().findITerm("X") is not None], center(hold))
    if capture_net is None:
        sys.exit("eco: read_capture has no net with room")
    literals.append(capture_net)
    place = center(hold)
    first = eco.cell("sg13g2_nand4_1", "read", place)
    second = eco.cell("sg13g2_nand4_1", "read", place)
    for iterm_name, net in zip("ABCD", literals[0:4]):
        eco.connect(first.findITerm(iterm_name), net)
    for iterm_name, net in zip("ABCD", literals[4:8]):
        eco.connect(second.findITerm(iterm_name), net)
    both = eco.cell("sg13g2_nor2_1", "read", place)
    eco.connect(both.findITerm("A"), eco.output_net(first, "Y", "eco_read_low"))
    eco.connect(both.findITerm("B"), eco.output_net(second, "Y", "eco_read_high"))
    merge = eco.cell("sg13g2_a21o_1", "read", place)
    eco.connect(merge.findITerm("A1"), eco.output_net(both, "Y", "eco_read_select"))
    eco.connect(merge.findITerm("A2"), background)
    old_data = hold.findITerm("D").getNet()
    eco.connect(merge.findITerm("B1"), old_data)
    eco.connect(hold.findITerm("D"), eco.output_net(merge, "X", "eco_read_hold_d"))
    report["read_back"] = {"hold": hold.getName(), "capture": capture_net.getName(), "old_data": old_data.getName()}

    # every changed net is left unrouted for the route step
    for name in sorted(eco.changed):
        net = block.findNet(name)
        if net is not None and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    for name in sorted(eco.changed):
        net = block.findNet(name)
        if net is not None and not net.getITerms() and not net.getBTerms():
            odb.dbNet_destroy(net)
            eco.changed.discard(name)

    unpowered = [inst.getName() for inst in block.getInsts() if inst.getName().startswith("eco_")
                 for pin in ("VDD", "VSS") if inst.findITerm(pin) is None or inst.findITerm(pin).getNet() is None]
    if unpowered:
        sys.exit(f"eco: supply pins left open on {len(unpowered)} new cells, as {unpowered[:3]}")
    over = [net.getName() for net in block.getNets() if net.getName() in eco.changed and len(loads(net)) > FANOUT_LIMIT]
    if over:
        sys.exit(f"eco: nets over the fanout limit: {over}")
    empty = [net.getName() for net in block.getNets() if net.getName() in eco.changed and not loads(net)]
    report["cells_added"] = eco.cells
    report["cells_removed"] = rows.removed
    report["fill_added"] = rows.refill
    report["fill_kept"] = rows.kept
    report["spares_used"] = {flop.getName(): "background register", scan_mux.getName(): "scan multiplexer"}
    report["changed_nets"] = sorted(eco.changed)
    report["new_nets"] = sorted(eco.nets)
    report["unloaded_nets"] = empty
    report["connections"] = eco.moves
    report["changed_instances"] = sorted({move[0] for move in eco.moves})
    odb.write_def(block, args.out)
    with open(os.path.join(os.path.dirname(os.path.abspath(args.out)), "chains.txt"), "w") as stream:
        stream.write(header + "\n")
        for row in chains:
            count = int(row[1]) + (1 if row[0] == joined else 0)
            stream.write(f"{int(row[0]):5d}{count:7d}{int(row[2]):10d}  {row[3]}  {row[4]}\n")
    report["register"]["chain"] = int(joined)
    with open(args.report, "w") as stream:
        json.dump(report, stream, indent=1)
    rows.print_kept("edit")
    print(f"eco edit: {len(eco.cells)} cells added, {len(rows.removed)} decap and filler cells removed, "
          f"{rows.refill} refilled, {len(rows.kept)} spots kept as filler, {len(eco.changed)} nets changed, "
          f"{len(report['changed_instances'])} instances reconnected, clock leaf {leaf.getName()} with {leaf_sinks} "
          f"sinks before")


PATCH = re.compile(r"(\w+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")


def patches(def_path):
    """The router's patch rectangles of every net, from the DEF text: the wire iterator does not return them."""
    found = defaultdict(list)
    inside = False
    name = None
    with open(def_path) as text:
        for line in text:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("    - "):
                name = line.split()[1]
            for layer, x, y, x1, y1, x2, y2 in PATCH.findall(line):
                x, y = int(x), int(y)
                found[name].append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
    return found


def hold_net(net, rectangles):
    """Turn a routed net's wiring into special wiring, which the router keeps as it lies."""
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    tech = net.getBlock().getDb().getTech()
    for layer, x1, y1, x2, y2 in rectangles:
        found = tech.findLayer(layer)
        if found is None:
            sys.exit(f"eco route: patch of {net.getName()} on unknown layer {layer}")
        odb.dbSBox_create(swire, found, x1, y1, x2, y2, "NONE")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                odb.dbSBox_create(swire, shape.getTechVia() or shape.getVia(), x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(),
                                  "NONE")
    odb.dbWire_destroy(wire)
    net.setSpecial()


def net_entries(path, wanted=None):
    """The NETS section of a DEF: its lines before and after, and each net's entry by name."""
    head, entries, order, tail = [], {}, [], []
    part = head
    current = None
    with open(path) as text:
        for line in text:
            if part is head:
                head.append(line)
                if line.startswith("NETS "):
                    part = entries
                continue
            if part is entries:
                if line.startswith("END NETS"):
                    tail.append(line)
                    part = tail
                    continue
                if current is None:
                    current = line.split()[1]
                    order.append(current)
                    entries[current] = []
                entries[current].append(line)
                if line.rstrip().endswith(";"):
                    current = None
                continue
            tail.append(line)
    return head, entries, order, tail


def antenna_violations(path):
    """The worst violated ratio at each gate pin, by net, from the router's antenna report."""
    worst = defaultdict(dict)
    net = pin = None
    ratio = 0.0
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if line.startswith("Net:"):
                net = words[1]
            elif words[:1] == ["Pin:"]:
                pin = plain(words[1])
            elif "ratio:" in line and "Required" not in line:
                ratio = float(words[-1])
            elif "(VIOLATED)" in line:
                worst[net][pin] = max(ratio, worst[net].get(pin, 0.0))
    return worst


def repair(args):
    """A diode beside the gate of each net that the router's antenna check names, where its worst ratio is, and on
    every other long new net beside its load farthest from the driver, where the net can take one more load. The nets
    are left unrouted for a routing round of their own."""
    tech, design, block = open_design(args, args.patched)
    with open(args.report) as stream:
        report = json.load(stream)
    rows = Rows(block, patches(args.patched), "eco_repair_fill")
    eco = Eco(block, rows)
    dbu = block.getDbUnitsPerMicron()
    violations = antenna_violations(args.antennas)
    for name in sorted(set(report["new_nets"]) | set(violations)):
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            continue
        length = net.getWire().getLength() / dbu
        if name not in violations and length < args.antenna_length:
            continue
        if len(loads(net)) + 1 > FANOUT_LIMIT:
            print(f"eco repair: {name} is {length:.0f} um long and has no room for a diode")
            continue
        if name in violations:
            pin = max(violations[name], key=violations[name].get)
            target = next(iterm for iterm in loads(net) if f"{plain(iterm.getInst().getName())}/"
                          f"{iterm.getMTerm().getName()}" == pin)
            why = f"antenna ratio {violations[name][pin]:.1f} at {pin}"
        else:
            source = iterm_place(driver(net))
            target = max(loads(net), key=lambda iterm: distance(iterm_place(iterm), source))
            why = f"{length:.0f} um long"
        diode = eco.cell(DIODE, "diode", iterm_place(target))
        odb.dbWire_destroy(net.getWire())
        eco.connect(diode.findITerm("A"), net)
        print(f"eco repair: {name}, {why}, diode {diode.getName()} beside {target.getInst().getName()}")
    odb.write_def(block, args.out)
    repaired = {"changed_nets": sorted(eco.changed), "new_nets": [], "cells_added": eco.cells,
                "cells_removed": rows.removed, "fill_kept": rows.kept, "connections": eco.moves}
    with open(args.repair_report, "w") as stream:
        json.dump(repaired, stream, indent=1)
    rows.print_kept("repair")
    print(f"eco repair: {len(eco.cells)} diodes, {len(eco.changed)} nets to route, {len(rows.kept)} spots kept as "
          f"filler")


def route_round(args):
    """One routing session: the changed nets, and the neighbours released so far, with every other net held."""
    tech, design, block = open_design(args, args.patched)
    with open(args.report) as stream:
        report = json.load(stream)
    folder = os.path.dirname(os.path.abspath(args.out))
    released = set()
    if os.path.exists(os.path.join(folder, "released.txt")):
        with open(os.path.join(folder, "released.txt")) as stream:
            released = set(stream.read().split())
    routed = set(report["changed_nets"]) | released
    rectangles = patches(args.patched)
    held = 0
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        if net.getName() in routed:
            odb.dbWire_destroy(net.getWire())
            continue
        hold_net(net, rectangles.get(net.getName(), []))
        held += 1
    print(f"eco route: {held} nets held as special wiring, {len(routed)} to route ({len(released)} neighbours)")
    commands = [
        f"set_thread_count {args.threads}",
        f"set_routing_layers -signal {args.layers}",
        *[f"set_global_routing_layer_adjustment {layer} {value}" for layer, value in
          zip(args.adjustments.split()[0::2], args.adjustments.split()[1::2])],
        f"global_route -guide_file {folder}/route.guide -congestion_report_file {folder}/congestion.rpt",
        f"detailed_route -output_drc {folder}/drc.rpt -verbose 1 -droute_end_iter {args.iterations}",
        f"check_antennas -report_file {folder}/antennas.txt",
    ]
    for command in commands:
        print(f"eco route: {command}")
        design.evalTclString(command)
    odb.write_def(block, os.path.join(folder, "scratch.def"))


def route(args):
    """Rounds of routing: a held net that the router reports against a routed one is released and routed too."""
    folder = os.path.dirname(os.path.abspath(args.out))
    released_path = os.path.join(folder, "released.txt")
    with open(args.report) as stream:
        changed = set(json.load(stream)["changed_nets"])
    released = set()
    with open(released_path, "w") as stream:
        stream.write("")
    for round_number in range(1, args.rounds + 1):
        # Short rounds find the held nets in the way; from the third on the router gets four times the iterations.
        iterations = args.iterations if round_number <= 2 else 4 * args.iterations
        command = [args.openroad, "-python", "-exit", "-no_splash", os.path.abspath(__file__), "route-round",
                   "--patched", args.patched, "--report", args.report, "--out", args.out,
                   "--threads", str(args.threads), "--layers", args.layers, "--adjustments", args.adjustments,
                   "--iterations", str(iterations)]
        for lef in args.lef:
            command += ["--lef", lef]
        log = os.path.join(folder, f"route_{round_number}.log")
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
        if status != 0:
            sys.exit(f"eco route: round {round_number} stopped, see {log}")
        with open(os.path.join(folder, "drc.rpt")) as stream:
            text = stream.read()
        violations = text.count("violation type")
        neighbours = set()
        for sources in re.findall(r"srcs:(.*)", text):
            for name in re.findall(r"net:(\S+)", sources):
                if name not in changed and name not in released and name not in ("VDD", "VSS"):
                    neighbours.add(name)
        print(f"eco route: round {round_number}: {iterations} iterations, {violations} router violations, "
              f"{len(neighbours)} held nets in them")
        if violations == 0:
            break
        released |= neighbours
        with open(released_path, "w") as stream:
            stream.write("\n".join(sorted(released)) + "\n")
    else:
        sys.exit(f"eco route: router violations left after {args.rounds} rounds")

    # splice the changed nets' and the released neighbours' wiring into the patched DEF
    rerouted = changed | released
    head, entries, order, tail = net_entries(args.patched)
    _, routed, _, _ = net_entries(os.path.join(folder, "scratch.def"))
    missing = [name for name in order if name in rerouted and name not in routed]
    if missing:
        sys.exit(f"eco route: {len(missing)} nets missing from the routed session, as {missing[:3]}")
    unwired = [name for name in order if name in rerouted and not any("ROUTED" in line for line in routed[name])]
    with open(args.out, "w") as stream:
        stream.writelines(head)
        for name in order:
            stream.writelines(routed[name] if name in rerouted else entries[name])
        stream.writelines(tail)
    with open(os.path.join(folder, "antennas.txt")) as stream:
        antenna_text = stream.read()
    print(f"eco route: {len(changed)} changed nets and {len(released)} neighbours spliced into {args.out}, "
          f"{len(unwired)} without wiring")
    if unwired:
        sys.exit(f"eco route: nets left without wiring: {unwired[:5]}")


def timing(args):
    tech, design, block = open_design(args, args.patched)
    with open(args.report) as stream:
        report = json.load(stream)
    spef = os.path.splitext(args.out)[0] + ".spef"
    commands = [f"set_thread_count {args.threads}", "set ::clock_tree_built 1", f"read_sdc {args.sdc}",
                f"source {args.rc}"]
    if args.routed:
        commands += ["foreach inst [[ord::get_db_block] getInsts] { if {[[$inst getMaster] getName] eq \"%s\"} "
                     "{ odb::dbInst_destroy $inst } }" % args.bondpad,
                     f"extract_parasitics -ext_model_file {args.rcx}",
                     f"write_spef {spef}", f"read_spef {spef}"]
    else:
        commands += ["estimate_parasitics -placement"]
    unannotated = "sta::redirect_string_begin; report_parasitic_annotation; sta::redirect_string_end"
    before = int(re.search(r"Found (\d+) unannotated", design.evalTclString(unannotated)).group(1))
    for command in commands:
        design.evalTclString(command)
    after = int(re.search(r"Found (\d+) unannotated", design.evalTclString(unannotated)).group(1))
    if after * 2 > before:
        sys.exit(f"eco timing: parasitics not read into the timer ({after} of {before} drivers left unannotated)")
    results = {}
    for name in report["new_nets"] + [report["register"]["scan_in_net"]]:
        for kind in ("max", "min"):
            text = design.evalTclString(
                f"set paths [find_timing_paths -through [get_nets {{{name}}}] -path_delay {kind} -group_path_count 1]\n"
                "if {[llength $paths]} { format %.3f [get_property [lindex $paths 0] slack] } else { format none }")
            results.setdefault(name, {})[kind] = text.strip()
    worst = {}
    for kind in ("max", "min"):
        slacks = [(float(values[kind]), name) for name, values in results.items() if values[kind] not in ("none", "")]
        worst[kind] = min(slacks) if slacks else None
    output = {"corner": args.corner, "sdc": args.sdc, "routed": args.routed, "nets": results,
              "worst_setup": worst["max"], "worst_hold": worst["min"]}
    with open(args.out, "w") as stream:
        json.dump(output, stream, indent=1)
    print(f"eco timing {args.corner} {os.path.basename(args.sdc)}: worst setup {worst['max']}, worst hold {worst['min']}")


def timing_summary(args):
    """The worst setup and hold through the ECO's nets in each run, and the nets behind them; fails on a negative or
    missing slack."""
    lines = [f"{'run':<22} {'setup':>8}  {'net':<40} {'hold':>8}  net"]
    failed = []
    for path in args.result:
        with open(path) as stream:
            result = json.load(stream)
        name = os.path.splitext(os.path.basename(path))[0]
        setup, hold = result["worst_setup"], result["worst_hold"]
        if setup is None or hold is None:
            failed.append(f"{name}: no path through the ECO's nets")
            continue
        lines.append(f"{name:<22} {setup[0]:8.3f}  {setup[1]:<40} {hold[0]:8.3f}  {hold[1]}")
        if setup[0] < 0 or hold[0] < 0:
            failed.append(f"{name}: negative slack")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines + failed) + "\n")
    print("\n".join(lines + failed))
    if failed:
        sys.exit("eco timing: " + "; ".join(failed))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["edit", "route", "route-round", "repair", "timing", "timing-summary"])
    parser.add_argument("--base", help="routed DEF of the base layout")
    parser.add_argument("--patched", help="patched DEF: written by edit, read by route")
    parser.add_argument("--out", help="DEF that the step writes")
    parser.add_argument("--report", help="JSON report of the step")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--reach", type=float, default=150.0)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--feasibility-only", action="store_true")
    parser.add_argument("--chains", help="scan chain report of the base")
    parser.add_argument("--layers", default="Metal2-Metal5")
    parser.add_argument("--adjustments", default="")
    parser.add_argument("--sdc")
    parser.add_argument("--rc")
    parser.add_argument("--rcx")
    parser.add_argument("--bondpad", default="bondpad_70x70")
    parser.add_argument("--corner", default="")
    parser.add_argument("--routed", action="store_true")
    parser.add_argument("--iterations", type=int, default=12)
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--result", action="append", default=[])
    parser.add_argument("--repair-report", help="report of the repair step (JSON)")
    parser.add_argument("--antenna-length", type=float, default=2000.0, help="um of new net that gets a diode")
    parser.add_argument("--antennas", help="the router's antenna report of the routed ECO")
    args = parser.parse_args()
    if args.step == "edit":
        edit(args)
    elif args.step == "route":
        route(args)
    elif args.step == "route-round":
        route_round(args)
    elif args.step == "repair":
        repair(args)
    elif args.step == "timing":
        timing(args)
    else:
        timing_summary(args)


if __name__ == "__main__":
    main()
