#!/usr/bin/env python3
"""Class the power of each instance of a layout (instances.tsv of the power step or of sign-off) by what the cell
does: clock tree, clock gates, flops by unit and by clock gate, hold delay cells by the endpoint of their chain,
port cells, logic by unit, spares, macros and physical cells. Fails on an instance that no class takes."""
import argparse
import collections
import csv
import glob
import os
import re
import sys

# names that the flow's own scripts give to the cells they add
CLOCK_TREE = re.compile(r"clkbuf_|macro_clock_root$|(register|control)_clock_delay_\d+$")
SCAN = re.compile(r"scan_enable_(leaf|trunk)_\d+$|scan_in_delay_\d+_\d+$|scan_out_(gate|buffer)_\d+$|scan_lockup_latch$")
SPARE = re.compile(r"spare_\d+_(gate_\d+|flop|tie)$")
PORT_BUFFER = re.compile(r"(input|output)\d+$")
PORT_DELAY = re.compile(r"port_hold\d+$")
HOLD = re.compile(r"hold\d+$")
REPAIR = re.compile(r"(rebuffer|load_slew|remap|max_cap|split|wire)\d+$")
TOP_LOGIC = re.compile(r"_\d+_$")
PHYSICAL = re.compile(r"(TAPCELL|DECAP|FILLER)")
MACRO = re.compile(r"fake(ram|regfile)")
FLOP = re.compile(r"(SDF|DFF|DHL|DLL)")
# cells that pass a clock or a delayed signal on from pin A
PASS_THROUGH = re.compile(r"(BUF|INV|CKINV|HB\d)")

# a hold chain runs on through the buffers that ports and repairs put in its way
CHAIN = re.compile(rf"{HOLD.pattern}|{PORT_DELAY.pattern}|{PORT_BUFFER.pattern}|{REPAIR.pattern}")

HOLD_CAUSES = ["scan inputs", "request queue entries", "fill buffer", "other units", "tag macro", "other macros",
               "output ports", "other logic"]


def read_units(top_rtl):
    # the top module's instance names: "name u_x (" or ") u_x ("
    with open(top_rtl) as file:
        text = file.read()
    units = set(re.findall(r"^\s*(?:\w+|\))\s+(u_\w+)\s*\(", text, re.M))
    if not units:
        sys.exit(f"power classes: no instances in {top_rtl}")
    return units


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        master = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif len(words) >= 2 and words[0] == "PIN" and master:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                    directions[(master, pin)] = words[1]
    if not directions:
        sys.exit("power classes: no pin directions in the LEF files")
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text if text and "'" not in text else None


class Netlist:
    def __init__(self, path, directions):
        with open(path) as file:
            text = file.read()
        self.master = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(dict)
        self.outputs = collections.defaultdict(dict)
        self.output_ports = set()
        for statement in text.split(";"):
            statement = statement.strip()
            words = statement.split(None, 1)
            if not words or words[0] in ("module", "wire", "input", "endmodule", "assign"):
                continue
            if words[0] == "output":
                declaration = re.match(r"output\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", statement)
                high, low, name = declaration.groups()
                if high is None:
                    self.output_ports.add(name)
                else:
                    for bit in range(int(low), int(high) + 1):
                        self.output_ports.add(f"{name}[{bit}]")
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                sys.exit(f"power classes: {path}: cannot read {statement[:80]!r}")
            master, name, pins = instance.groups()
            name = name.lstrip("\\")
            self.master[name] = master
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins, re.S):
                expression = expression.strip()
                bits = expression[1:-1].split(",") if expression.startswith("{") else [expression]
                for bit in bits:
                    net = net_name(bit)
                    if net is None:
                        continue
                    direction = directions.get((master, pin))
                    if direction is None:
                        sys.exit(f"power classes: no direction for pin {pin} of {master} in the LEF files")
                    if direction == "OUTPUT":
                        self.drivers[net] = (name, pin)
                        self.outputs[name][pin] = net
                    else:
                        self.loads[net].append((name, pin))
                        self.inputs[name][pin] = net
        if not self.master:
            sys.exit(f"power classes: no instances in {path}")

    def clock_root(self, name, pin="CLK"):
        # upstream through buffers and inverters to a clock gate's output or a port
        net = self.inputs[name].get(pin)
        for _ in range(64):
            if net is None:
                return "unclocked"
            driver = self.drivers.get(net)
            if driver is None:
                return net
            cell = driver[0]
            if self.master[cell].startswith("ICG"):
                return cell
            if not PASS_THROUGH.match(self.master[cell]) or "A" not in self.inputs[cell]:
                return "other"
            net = self.inputs[cell]["A"]
        return "other"

    def chain_ends(self, name, through):
        # the loads at the far end of a chain of cells that match the pattern
        ends = []
        seen = {name}
        stack = [name]
        while stack:
            cell = stack.pop()
            for net in self.outputs[cell].values():
                if net in self.output_ports:
                    ends.append(("port", net))
                for load, pin in self.loads.get(net, []):
                    if through.match(load) and load not in seen:
                        seen.add(load)
                        stack.append(load)
                    elif not through.match(load):
                        ends.append((load, pin))
        return ends


def hold_cause(netlist, name):
    causes = set()
    for load, pin in netlist.chain_ends(name, CHAIN):
        if load == "port":
            causes.add("output ports")
            continue
        master = netlist.master[load]
        if MACRO.match(master):
            causes.add("tag macro" if load.startswith("u_tag_pipe.u_tag_ram.") else "other macros")
        elif FLOP.match(master) and pin == "SI":
            causes.add("scan inputs")
        elif FLOP.match(master) and pin == "D":
            if re.match(r"u_req_queue\.g_entry\[\d+\]\.entry", load):
                causes.add("request queue entries")
            elif load.startswith("u_fill_buffer."):
                causes.add("fill buffer")
            else:
                causes.add("other units")
        else:
            causes.add("other logic")
    if not causes:
        return "no endpoint"
    # a chain that serves several kinds of end is put with the first of them in this order
    return min(causes, key=HOLD_CAUSES.index)


def family(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\.u_cell$", "", name))


def classify(rows, netlist, units):
    classes = collections.OrderedDict()
    flops_by_gate = collections.OrderedDict()
    unclassed = []

    def unit_of(name):
        head = name.split(".")[0]
        if "." in name and head in units:
            return head
        return "top level" if TOP_LOGIC.match(name) else None

    for row in rows:
        name, cell = row["instance"], row["cell"]
        if PHYSICAL.match(cell):
            key = ("physical", "tap, decap and filler")
        elif MACRO.match(cell):
            key = ("macros", cell)
        elif SPARE.match(name):
            used = any(netlist.loads.get(net) for net in netlist.outputs.get(name, {}).values())
            kind = "flops" if name.endswith("_flop") else "ties" if name.endswith("_tie") else "gates"
            key = ("spares", f"{kind}, {'used by Rev B' if used and kind == 'gates' else 'idle'}")
        elif cell.startswith("ICG"):
            key = ("clock gates", unit_of(name) or "top level")
        elif CLOCK_TREE.match(name):
            root = "macro tree" if "macro_clock" in name else netlist.clock_root(name, "A")
            if root not in ("clk", "ctl_clk", "macro tree"):
                root = "behind clock gates" if root in netlist.master else root
            key = ("clock tree", root)
        elif SCAN.match(name):
            key = ("scan cells", re.sub(r"_\d+", "", name))
        elif PORT_DELAY.match(name):
            key = ("port delay cells", "one per input")
        elif PORT_BUFFER.match(name):
            key = ("port buffers", "inputs" if name.startswith("input") else "outputs")
        elif HOLD.match(name):
            if name not in netlist.master:
                unclassed.append(name)
                continue
            key = ("hold delay cells", hold_cause(netlist, name))
        elif REPAIR.match(name):
            if name not in netlist.master:
                unclassed.append(name)
                continue
            fed = collections.Counter("ports" if load == "port" else unit_of(load) or "other cells"
                                      for load, pin in netlist.chain_ends(name, REPAIR))
            key = ("repair buffers", f"feeding {fed.most_common(1)[0][0]}" if fed else "feeding nothing")
        elif FLOP.match(cell) and unit_of(name):
            key = ("flops", unit_of(name))
            if name not in netlist.master:
                unclassed.append(name)
                continue
            root = netlist.clock_root(name)
            gate = family(root) if root in netlist.master else f"{root} (no gate)"
            flops_by_gate.setdefault(gate, []).append(row)
        elif unit_of(name):
            key = ("logic", unit_of(name))
        else:
            unclassed.append(f"{name} ({cell})")
            continue
        classes.setdefault(key, []).append(row)
    return classes, flops_by_gate, unclassed


def power_of(rows):
    return [sum(float(row[column]) for row in rows) * 1e3
            for column in ("internal_w", "switching_w", "leakage_w", "total_w")]


def read_rows(path):
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
    if not rows or not needed <= set(rows[0]):
        sys.exit(f"power classes: {path} lacks the columns {', '.join(sorted(needed))}")
    return rows


def report_value(path, key):
    with open(path) as file:
        found = re.search(rf"^{key} (\S+)$", file.read(), re.M)
    if not found:
        sys.exit(f"power classes: no {key} in {path}")
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("instances", help="instances.tsv of the power step or of sign-off")
    parser.add_argument("netlist", help="the layout's netlist, for the clock gates and the ends of hold chains")
    parser.add_argument("--rtl", default="rtl/l2_slice.sv", help="top RTL, whose instances are the units")
    parser.add_argument("--lef", nargs="*", help="LEF files with the pin directions; the kit's and macros' by default")
    parser.add_argument("--limits", help="sign-off limits whose fixed macro estimates are added as a row")
    parser.add_argument("--window", help="an output folder of the power step with a window, whose share is given")
    args = parser.parse_args()

    lef_files = args.lef or glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                   "platforms/asap7/lef/*.lef"))
    units = read_units(args.rtl)
    netlist = Netlist(args.netlist, read_directions(lef_files))
    rows = read_rows(args.instances)
    classes, flops_by_gate, unclassed = classify(rows, netlist, units)
    if unclassed:
        print(f"power classes: {len(unclassed)} instances fit no class, first {', '.join(unclassed[:5])}")
        sys.exit(1)

    estimates = collections.OrderedDict()
    if args.limits:
        import tomllib
        with open(args.limits, "rb") as file:
            macro_mw = tomllib.load(file)["power"]["macro_mw"]
        for (group, name), members in classes.items():
            if group == "macros":
                if name not in macro_mw:
                    sys.exit(f"power classes: no estimate for {name} in {args.limits}")
                estimates[name] = (len(members), macro_mw[name])

    window = None
    if args.window:
        run_rows = {row["instance"]: row for row in read_rows(os.path.join(args.window, "instances.tsv"))}
        window_rows = {row["instance"]: row for row in read_rows(os.path.join(args.window, "window", "instances.tsv"))}
        run_ns = report_value(os.path.join(args.window, "power.rpt"), "duration_ns")
        window_ns = report_value(os.path.join(args.window, "window", "power.rpt"), "duration_ns")
        missing = [row["instance"] for row in rows if row["instance"] not in run_rows or row["instance"] not in window_rows]
        if missing:
            sys.exit(f"power classes: {len(missing)} instances are not in {args.window}, first {missing[0]}")
        window = (run_rows, window_rows, run_ns, window_ns)

    total = power_of(rows)[3] + sum(count * mw for count, mw in estimates.values())
    header = f"{'class':58} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>6} {'cells':>7}"
    if window:
        header += f" {'window':>9} {'energy':>7}"
    print(f"power by class in mW, of {total:.3f} mW from {args.instances}")
    print(header)

    def line(label, members, count=None):
        internal, switching, leakage, power = power_of(members)
        text = (f"{label[:58]:58} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {power:9.3f} "
                f"{100 * power / total:5.1f}% {count if count is not None else len(members):7d}")
        if window:
            run_rows, window_rows, run_ns, window_ns = window
            run_power = power_of([run_rows[row["instance"]] for row in members])[3]
            window_power = power_of([window_rows[row["instance"]] for row in members])[3]
            share = 100 * window_power * window_ns / (run_power * run_ns) if run_power else 0.0
            text += f" {window_power:9.3f} {share:6.1f}%"
        print(text)

    order = ["clock tree", "clock gates", "flops", "hold delay cells", "port delay cells", "port buffers",
             "repair buffers", "logic", "scan cells", "spares", "macros", "physical"]
    for group in order:
        keys = [key for key in classes if key[0] == group]
        if group == "hold delay cells":
            keys.sort(key=lambda key: HOLD_CAUSES.index(key[1]) if key[1] in HOLD_CAUSES else len(HOLD_CAUSES))
        else:
            keys.sort(key=lambda key: -power_of(classes[key])[3])
        if not keys:
            continue
        members = [row for key in keys for row in classes[key]]
        line(group, members)
        for key in keys:
            line(f"  {key[1]}", classes[key])
        if group == "macros":
            for name, (count, mw) in estimates.items():
                print(f"{'  fixed estimate, ' + name:58} {'':9} {'':9} {'':9} {count * mw:9.3f} "
                      f"{100 * count * mw / total:5.1f}% {count:7d}")

    print()
    print("flops by the clock gate that drives their tree (indices as [*])")
    print(header)
    for gate, members in sorted(flops_by_gate.items(), key=lambda item: -power_of(item[1])[3]):
        line(f"  {gate}", members)

    internal, switching, leakage, power = power_of(rows)
    print()
    print(f"pins against wires: internal {internal:.3f} mW ({100 * internal / total:.1f}%), "
          f"switching {switching:.3f} mW ({100 * switching / total:.1f}%), leakage {leakage:.3f} mW, "
          f"fixed macro estimates {sum(count * mw for count, mw in estimates.values()):.3f} mW")
    if window:
        print(f"window: {window[3]:.1f} of {window[2]:.1f} ns of the step's run; the window column is its power, "
              f"the energy column its share of the run's energy in that class")


if __name__ == "__main__":
    main()
