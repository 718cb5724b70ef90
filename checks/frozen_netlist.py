#!/usr/bin/env python3
"""Frozen-netlist comparison of a re-closed layout's netlist with its start.

Stands in for the sign-off command's frozen logic check on the south
outline, which counts every scan input that the chains' reorder rewires as
a logic change (signoff/pending, row dve-south:frozen). The outline
revision allows buffering, sizing, threshold-voltage swaps, scan flop
replacement and scan reordering on the frozen netlist, and nothing else.

    frozen_netlist.py START.v FINAL.v

Both netlists are flat gate-level Verilog of one module, as Yosys and
OpenROAD write them. The comparison, cell by cell:
  - Every cell of START other than a buffer keeps its name in FINAL, with
    the same function: the cell name without its drive strength and
    threshold voltage is equal (BUFx4_ASAP7_75t_R and BUFx12_ASAP7_75t_L are
    both BUF), or the flop DFFHQN became the scan flop SDFH.
  - Each input pin of such a cell is driven by the same source: the
    driving cell and pin, or the top-level port, found through any number
    of buffers, and through inverters as a count of inversions, so that an
    added inverter pair or a cloned inverter is no change.
  - The scan flops' SE is driven from the port scan_en and SI from a scan
    flop or a scan_in port, with whatever order; that the chains shift is
    the scan flush test's to show.
  - Cells in FINAL that START lacks may only be buffers, inverters, tap,
    decap and filler cells.
It prints each difference (at most 20 of each kind), a count by kind of
the cells added, resized and kept, and then "PASS frozen_netlist" or
"FAIL frozen_netlist" with exit status 0 or 1. An unparsed netlist or an
empty comparison fails.
"""
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
SCAN_PINS = {"SE", "SI"}
PHYSICAL = ("TAPCELL", "DECAP", "FILLER")
CELL_RE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN_RE = re.compile(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def kind(master):
    """The function of a kit cell: its name without drive and Vt."""
    match = re.match(r"^([A-Za-z0-9]+?)(x[0-9p]+[a-z]*)?_ASAP7_75t_(L|R|SL)$", master)
    return match.group(1) if match else master


def is_buffer(master):
    return kind(master) in ("BUF", "HB1", "HB2", "HB3", "HB4")


def is_inverter(master):
    return kind(master) in ("INV", "CKINVDC")


def expand(item, widths):
    """The bits of one element of a connection, most significant first:
    a part-select, a whole bus, a sized constant or one net."""
    item = item.strip().lstrip("\\").strip()
    part = re.match(r"^(\S+?)\[(\d+):(\d+)\]$", item)
    if part:
        name, high, low = part.group(1), int(part.group(2)), int(part.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    constant = re.match(r"^(\d+)'([bhd])([0-9a-fA-FxzXZ_]+)$", item)
    if constant:
        width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
        value = int(digits, {"b": 2, "h": 16, "d": 10}[base]) if re.fullmatch(r"[0-9a-fA-F]+", digits) else None
        if value is None:
            return [f"const_{digits}"] * width
        return [f"const{(value >> i) & 1}" for i in range(width - 1, -1, -1)]
    if item in widths:
        high, low = widths[item]
        step = -1 if high >= low else 1
        return [f"{item}[{i}]" for i in range(high, low + step, step)]
    return [item]


def bits(text, widths):
    """The nets of a pin connection, most significant bit first."""
    text = " ".join(text.split())
    items = text.strip("{} ").split(",") if text.startswith("{") else [text]
    return [bit for item in items for bit in expand(item, widths)]


def parse(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not module:
        sys.exit(f"FAIL frozen_netlist: no module in {path}")
    # Port declarations: a bus port's bits are named "name[i]".
    inputs = set()
    widths = {}
    for declaration, width, names in re.findall(r"^\s*(input|output|inout|wire)\s+(\[[^\]]+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            if width:
                widths[name] = tuple(int(x) for x in width.strip("[]").split(":"))
            if declaration == "input":
                inputs.update(expand(name, widths))
    cells = {}
    for master, name, body in CELL_RE.findall(text):
        if master in KEYWORDS:
            continue
        pins = {pin: bits(net, widths) for pin, net in PIN_RE.findall(body)}
        cells[name.lstrip("\\").strip()] = (master, pins)
    if not cells:
        sys.exit(f"FAIL frozen_netlist: no cells in {path}")
    return cells, inputs


def is_kit_cell(master):
    return master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL"))


class Netlist:
    def __init__(self, path):
        self.cells, self.inputs = parse(path)
        self.driver = {}
        self.outputs = set()
        for name, (master, pins) in self.cells.items():
            if is_kit_cell(master):
                for pin, nets in pins.items():
                    if pin in OUTPUT_PINS:
                        self.drive(nets, name, pin)
        # A macro's pin whose nets no kit cell and no input port drives is
        # one of its outputs (the lanes and SRAMs drive only kit cells).
        for name, (master, pins) in self.cells.items():
            if not is_kit_cell(master):
                for pin, nets in pins.items():
                    if not any(net in self.driver or net in self.inputs or net.startswith("const") for net in nets):
                        self.outputs.add((name, pin))
                        self.drive(nets, name, pin)

    def drive(self, nets, name, pin):
        for index, net in enumerate(nets):
            self.driver[net] = (name, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]")

    def source(self, net):
        """(driver, inversions): the first cell that is no buffer or
        inverter, or a port or constant, and the inversions on the way."""
        inversions = 0
        for _ in range(1000):
            if net not in self.driver:
                return (net, inversions % 2)
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            if is_buffer(master) or is_inverter(master):
                if is_inverter(master):
                    inversions += 1
                net = pins["A"][0]
                continue
            return (f"{name}/{pin}", inversions % 2)
        return ("<loop>", 0)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: frozen_netlist.py START.v FINAL.v")
    start = Netlist(sys.argv[1])
    final = Netlist(sys.argv[2])
    problems = collections.defaultdict(list)
    kept = collections.Counter()
    resized = collections.Counter()
    scan_swapped = 0
    for name, (master, pins) in start.cells.items():
        if is_buffer(master) or is_inverter(master):
            continue
        if name not in final.cells:
            problems["removed or renamed"].append(f"{name} ({master})")
            continue
        final_master, final_pins = final.cells[name]
        scan_swap = kind(master) == "DFFHQN" and kind(final_master) == "SDFH"
        if kind(master) != kind(final_master) and not scan_swap:
            problems["other function"].append(f"{name}: {master} became {final_master}")
            continue
        if scan_swap:
            scan_swapped += 1
        elif master != final_master:
            resized[kind(master)] += 1
        else:
            kept[kind(master)] += 1
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS or (name, pin) in start.outputs:
                continue
            final_nets = final_pins.get(pin)
            if final_nets is None or len(final_nets) != len(nets):
                problems["pin"].append(f"{name}/{pin}: not connected alike")
                continue
            for index, (net, final_net) in enumerate(zip(nets, final_nets)):
                was = start.source(net)
                now = final.source(final_net)
                if was != now:
                    bit = f"[{len(nets) - 1 - index}]" if len(nets) > 1 else ""
                    problems["input source"].append(f"{name}/{pin}{bit}: {was} became {now}")
    added = collections.Counter()
    for name, (master, pins) in final.cells.items():
        if kind(master) == "SDFH" and name in start.cells:
            for pin in SCAN_PINS:
                if pin not in pins:
                    problems["scan"].append(f"{name}/{pin}: not connected")
                    continue
                source, inversions = final.source(pins[pin][0])
                if pin == "SE" and (source != "scan_en" or inversions):
                    problems["scan"].append(f"{name}/SE: driven from {source}, not scan_en")
                if pin == "SI":
                    driver = source.split("/")[0]
                    from_flop = driver in final.cells and kind(final.cells[driver][0]) == "SDFH"
                    if not from_flop and not source.startswith("scan_in"):
                        problems["scan"].append(f"{name}/SI: driven from {source}, not a scan flop or scan_in")
        if name in start.cells:
            continue
        if is_buffer(master) or is_inverter(master) or master.startswith(PHYSICAL):
            added[kind(master) if not master.startswith(PHYSICAL) else master.split("_")[0]] += 1
        else:
            problems["added cell"].append(f"{name} ({master})")
    compared = sum(kept.values()) + sum(resized.values()) + scan_swapped
    print(f"frozen_netlist: {sys.argv[1]} against {sys.argv[2]}: {compared} cells compared")
    print(f"  kept: {sum(kept.values())}; resized or Vt-swapped: {sum(resized.values())} "
          f"({', '.join(f'{k} {n}' for k, n in resized.most_common(8))}); scan flops swapped in: {scan_swapped}")
    print(f"  added: {', '.join(f'{k} {n}' for k, n in sorted(added.items())) or 'none'}")
    failed = compared == 0
    for label, items in problems.items():
        failed = True
        print(f"  {label}: {len(items)}")
        for item in items[:20]:
            print(f"    {item}")
    print("FAIL frozen_netlist" if failed else "PASS frozen_netlist")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
