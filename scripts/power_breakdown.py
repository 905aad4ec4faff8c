#!/usr/bin/env python3
"""Group the instance power of scripts/power_report.tcl.

usage: power_breakdown.py REPORT_DIR NETLIST DEF [--clock-limit MW] [--standard-limit MW] [--leakage-limit MW]

REPORT_DIR holds instances_TT.tsv, flops_clock_only.tsv and clock_nets.tsv,
and instances_SS.tsv for the leakage. A combinational cell is counted to the
unit whose registers, macros or ports its outputs reach first.
"""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
MACRO_OUTPUTS = re.compile(r"^(rd_out|r0_rd_out|rd_data)")

UNITS = {
    "u_ingress": "ingress", "u_config": "config", "u_bank": "correlation bank",
    "u_sequencer": "sequencer", "u_noise": "noise", "g_lane": "lanes",
    "u_reduce": "reduction", "u_select": "selection", "u_table": "detection table",
    "u_egress": "egress",
}


def fail(message):
    print(f"POWER BREAKDOWN FAIL: {message}")
    sys.exit(1)


def read_table(path):
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle]
    except OSError as error:
        fail(f"{path}: {error}")


def unit_of_name(name):
    head = re.split(r"[.\[]", name, maxsplit=1)[0]
    return UNITS.get(head, "top")


def read_netlist(path):
    """instance -> (cell, {pin: net}) from a flat Verilog netlist"""
    instances = {}
    text = open(path).read()
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)", body))
        name = name[1:] if name.startswith("\\") else name
        instances[name.strip()] = (cell, {pin: net.strip() for pin, net in pins.items()})
    if not instances:
        fail(f"{path}: no instances read")
    return instances


def clock_wires(path, names):
    """routed length per layer and rule of each named net, from a DEF"""
    lengths = {}
    rules = {}
    net = None
    scale = None
    in_nets = False
    segment = re.compile(r"(?:ROUTED|NEW)\s+(\w+)((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\))+)")
    point = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")
    with open(path) as handle:
        for line in handle:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                net = name if name in names else None
                if net:
                    lengths[net] = collections.Counter()
                    rules[net] = "default"
            if net is None:
                continue
            found = re.search(r"NONDEFAULTRULE\s+(\S+)", stripped)
            if found:
                rules[net] = found.group(1)
            for layer, points in segment.findall(stripped):
                coordinates = point.findall(points)
                last = None
                for x, y in coordinates:
                    x = last[0] if x == "*" else float(x)
                    y = last[1] if y == "*" else float(y)
                    if last is not None:
                        lengths[net][layer] += (abs(x - last[0]) + abs(y - last[1])) / scale
                    last = (x, y)
    if scale is None or not in_nets:
        fail(f"{path}: no units or no nets")
    return lengths, rules


def group_of(name, cell, clock_driver):
    if cell.startswith("fake"):
        return "macros"
    if cell.startswith("ICG"):
        return "clock gates and their nets"
    if name.startswith("clkload"):
        return "clock dummy loads"
    if clock_driver:
        return "clock buffers and their nets"
    if re.match(r"(SDF|DFF)", cell):
        return "flip-flops"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith("scan_en_buffer"):
        return "scan-enable tree"
    if re.match(r"(place|rebuffer|wire|split|load_slew|input|output)\d*", name):
        return "repair and placement buffers"
    if re.match(r"(TAPCELL|PHY_EDGE|FILLER|ECO1_FILLER|DECAP)", name) or cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical cells"
    return "data-path cells"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report_dir")
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("--clock-limit", type=float)
    parser.add_argument("--standard-limit", type=float)
    parser.add_argument("--leakage-limit", type=float)
    args = parser.parse_args()

    rows = read_table(f"{args.report_dir}/instances_TT.tsv")
    leak_rows = read_table(f"{args.report_dir}/instances_SS.tsv")
    clock_only = {row["instance"]: float(row["internal_w"]) for row in read_table(f"{args.report_dir}/flops_clock_only.tsv")}
    clock_nets = read_table(f"{args.report_dir}/clock_nets.tsv")
    if not rows or not leak_rows or not clock_only or not clock_nets:
        fail("an empty table")
    netlist = read_netlist(args.netlist)

    # net -> loads, for the forward search
    loads = collections.defaultdict(list)
    drives = {}
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (cell.startswith("fake") and MACRO_OUTPUTS.match(pin)):
                drives.setdefault(name, []).append(net)
            else:
                loads[net].append(name)

    def endpoint_unit(name):
        cell = netlist[name][0]
        if re.match(r"(SDF|DFF)", cell) or cell.startswith(("fake", "ICG")):
            return unit_of_name(name)
        return None

    unit_cache = {}

    def unit_of(start):
        # iterative depth-first search, each cell's unit the commonest of its loads'
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in unit_cache:
                continue
            fixed = endpoint_unit(name)
            if fixed:
                unit_cache[name] = fixed
                continue
            following = [load for net in drives.get(name, []) for load in loads.get(net, [])]
            if not expanded:
                stack.append((name, True))
                for load in following:
                    if load not in unit_cache:
                        stack.append((load, False))
                continue
            counts = collections.Counter()
            for load in following:
                counts[unit_cache.get(load) or endpoint_unit(load) or "ports"] += 1
            unit_cache[name] = counts.most_common(1)[0][0] if counts else "ports"
        return unit_cache[start]

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0])
    flop_clock = 0.0
    total = 0.0
    macros = 0.0
    for row in rows:
        name, cell = row["instance"], row["cell"]
        power = float(row["internal_w"]) + float(row["switching_w"]) + float(row["leakage_w"])
        total += power
        group = group_of(name, cell, row["clock_driver"] == "1")
        entry = groups[group]
        entry[0] += 1
        entry[1] += float(row["internal_w"])
        entry[2] += float(row["switching_w"])
        entry[3] += float(row["leakage_w"])
        if group == "macros":
            macros += power
        if group == "flip-flops":
            flop_clock += clock_only.get(name, 0.0)
        if group in ("data-path cells", "flip-flops", "hold buffers", "repair and placement buffers"):
            if name not in netlist:
                fail(f"{name} is not in the netlist")
            unit = units[(group if group != "data-path cells" else "data", unit_of(name))]
            unit[0] += 1
            unit[1] += power

    standard = total - macros
    print(f"total {total * 1e3:.3f} mW, macros {macros * 1e3:.3f} mW, standard cells {standard * 1e3:.3f} mW (TT)")
    print()
    print(f"{'group':34s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s}")
    order = ["clock buffers and their nets", "clock dummy loads", "clock gates and their nets", "flip-flops",
             "hold buffers", "repair and placement buffers", "scan-enable tree", "data-path cells", "physical cells"]
    for group in order + sorted(set(groups) - set(order) - {"macros"}):
        count, internal, switching, leakage = groups.get(group, [0, 0.0, 0.0, 0.0])
        print(f"{group:34s} {count:6d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} {leakage * 1e3:8.4f} "
              f"{(internal + switching + leakage) * 1e3:9.3f}")

    clock_groups = ["clock buffers and their nets", "clock dummy loads", "clock gates and their nets"]
    clock_network = sum(sum(groups[group][1:]) for group in clock_groups if group in groups)
    print()
    print(f"clock network (buffers, dummy loads and gates, with the nets that they drive): {clock_network * 1e3:.3f} mW")
    print(f"sink clock pins, internal power of the flip-flops with only the clock toggling: {flop_clock * 1e3:.3f} mW")

    pin_cap = sum(float(net["pin_ff"]) for net in clock_nets)
    wire_cap = sum(float(net["wire_ff"]) for net in clock_nets)
    print(f"clock nets: {len(clock_nets)}, pin capacitance {pin_cap / 1e3:.3f} pF, wire capacitance {wire_cap / 1e3:.3f} pF")
    lengths, net_rules = clock_wires(args.def_file, {net["net"] for net in clock_nets})
    missing = [net["net"] for net in clock_nets if net["net"] not in lengths]
    if missing:
        fail(f"{len(missing)} clock nets not in the DEF, {missing[0]} first")
    layers = collections.Counter()
    rules = collections.Counter()
    rule_length = collections.Counter()
    for net, by_layer in lengths.items():
        layers.update(by_layer)
        rules[net_rules[net]] += 1
        rule_length[net_rules[net]] += sum(by_layer.values())
    print("clock wire by layer: " + ", ".join(f"{layer} {layers[layer]:.0f} um" for layer in sorted(layers)) +
          f", total {sum(layers.values()):.0f} um")
    print("clock nets by rule: " + ", ".join(f"{rule} {rules[rule]} nets {rule_length[rule]:.0f} um" for rule in sorted(rules)))
    cells = collections.Counter(row["cell"] for row in rows if row["clock_driver"] == "1")
    print("clock drivers: " + ", ".join(f"{cell} {count}" for cell, count in sorted(cells.items())))

    print()
    print(f"{'unit':20s} {'data cells':>10s} {'mW':>7s} {'flops':>6s} {'mW':>7s} {'hold':>5s} {'mW':>6s} {'repair':>6s} {'mW':>6s}")
    for unit in sorted({unit for _, unit in units}):
        data = units.get(("data", unit), [0, 0.0])
        flops = units.get(("flip-flops", unit), [0, 0.0])
        hold = units.get(("hold buffers", unit), [0, 0.0])
        repair = units.get(("repair and placement buffers", unit), [0, 0.0])
        print(f"{unit:20s} {data[0]:10d} {data[1] * 1e3:7.3f} {flops[0]:6d} {flops[1] * 1e3:7.3f} "
              f"{hold[0]:5d} {hold[1] * 1e3:6.3f} {repair[0]:6d} {repair[1] * 1e3:6.3f}")

    leakage = collections.Counter()
    for row in leak_rows:
        if not row["cell"].startswith("fake"):
            leakage["standard"] += float(row["leakage_w"])
    tt_leakage = sum(float(row["leakage_w"]) for row in rows if not row["cell"].startswith("fake"))
    print()
    print(f"standard-cell leakage: {leakage['standard'] * 1e3:.4f} mW at SS, {tt_leakage * 1e3:.4f} mW at TT")

    # leakage at SS by group and by threshold voltage (the cell name's suffix)
    leak_groups = collections.defaultdict(lambda: [0, 0.0])
    leak_flavours = collections.defaultdict(lambda: [0, 0.0])
    for row in leak_rows:
        if row["cell"].startswith("fake"):
            continue
        value = float(row["leakage_w"])
        group = group_of(row["instance"], row["cell"], row["clock_driver"] == "1")
        entry = leak_groups[group]
        entry[0] += 1
        entry[1] += value
        match = re.search(r"_(L|SL|R)$", row["cell"])
        flavour = {"L": "LVT", "SL": "SLVT", "R": "RVT"}[match.group(1)] if match else "other"
        if group == "physical cells":
            flavour += " physical cells"
        entry = leak_flavours[flavour]
        entry[0] += 1
        entry[1] += value
    print(f"{'leakage at SS by group':34s} {'cells':>6s} {'mW':>8s}")
    for group in sorted(leak_groups):
        print(f"{group:34s} {leak_groups[group][0]:6d} {leak_groups[group][1] * 1e3:8.4f}")
    print(f"{'leakage at SS by threshold voltage':34s} {'cells':>6s} {'mW':>8s}")
    for flavour in sorted(leak_flavours):
        print(f"{flavour:34s} {leak_flavours[flavour][0]:6d} {leak_flavours[flavour][1] * 1e3:8.4f}")

    failures = []
    if args.clock_limit is not None and clock_network * 1e3 > args.clock_limit:
        failures.append(f"clock network {clock_network * 1e3:.3f} mW above {args.clock_limit} mW")
    if args.standard_limit is not None and standard * 1e3 > args.standard_limit:
        failures.append(f"standard cells {standard * 1e3:.3f} mW above {args.standard_limit} mW")
    if args.leakage_limit is not None and leakage["standard"] * 1e3 > args.leakage_limit:
        failures.append(f"leakage at SS {leakage['standard'] * 1e3:.4f} mW above {args.leakage_limit} mW")
    for failure in failures:
        print(f"POWER FAIL: {failure}")
    if not failures:
        print("POWER PASS" if any(limit is not None for limit in (args.clock_limit, args.standard_limit, args.leakage_limit))
              else "POWER REPORT ONLY")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
