"""Traces the scan chains of a netlist and writes the cell models and arguments for its shift simulation.

usage: prepare.py NETLIST OUT_DIR
       prepare.py --models NETLIST OUT_DIR    the cell models alone
"""

import collections
import glob
import os
import re
import sys

CHAINS = 8
KIT_MODELS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v"
CLOCK_TO_OUTPUT_NS = 0.1

# kit cells that pass a scan path on unchanged or inverted
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_(L|SL|R)$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_(L|SL|R)$")


class NetlistError(Exception):
    pass


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+)\s*\(", text, re.M)
    if len(modules) != 1:
        raise NetlistError(f"expected one flat module, found {len(modules)}")
    body = text[text.index(";") + 1:text.rindex("endmodule")]

    instances = {}
    aliases = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if head == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not match:
                raise NetlistError(f"cannot read: {statement[:80]}")
            aliases.append((match.group(2), match.group(1)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise NetlistError(f"cannot read: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)", connections):
            if net:
                pins[pin] = net
        instances[name] = (master, pins)
    return instances, aliases


def trace_chains(instances, aliases):
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("A", "SI"):
                loads[net].append((name, pin))
    forward = collections.defaultdict(list)
    for source, target in aliases:
        forward[source].append(target)

    def reach(net):
        """Scan inputs and nets reached from a net through buffers, inverters and assigns, with the inversion."""
        found = []
        waiting = [(net, 0)]
        seen = set()
        while waiting:
            here, inverted = waiting.pop()
            if here in seen:
                continue
            seen.add(here)
            found.append(("net", here, inverted))
            for target in forward[here]:
                waiting.append((target, inverted))
            for name, pin in loads[here]:
                master, pins = instances[name]
                if pin == "SI":
                    found.append(("flop", name, inverted))
                elif BUFFER.match(master) and "Y" in pins:
                    waiting.append((pins["Y"], inverted))
                elif INVERTER.match(master) and "Y" in pins:
                    waiting.append((pins["Y"], inverted ^ 1))
        return found

    chains = []
    stitched = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        exit_port = f"scan_out[{chain}]"
        order = []
        inversions = 0
        while True:
            found = reach(net)
            flops = [entry for entry in found if entry[0] == "flop"]
            ports = [entry for entry in found if entry[0] == "net" and re.fullmatch(r"scan_out\[\d+\]", entry[1])]
            if len(flops) + len(ports) == 0:
                raise NetlistError(f"chain {chain} stops after {len(order)} flip-flops at net {net}")
            if len(flops) + len(ports) > 1:
                names = [entry[1] for entry in flops + ports]
                raise NetlistError(f"chain {chain} forks after {len(order)} flip-flops at net {net}: {' '.join(names[:4])}")
            kind, name, inverted = (flops + ports)[0]
            inversions += inverted
            if kind == "net":
                if name != exit_port:
                    raise NetlistError(f"chain {chain} from scan_in[{chain}] ends at {name}")
                break
            if name in stitched:
                raise NetlistError(f"chain {chain} runs into {name} a second time")
            stitched.add(name)
            order.append(name)
            master, pins = instances[name]
            if "QN" in pins:
                inversions += 1
                net = pins["QN"]
            elif "Q" in pins:
                net = pins["Q"]
            else:
                raise NetlistError(f"{name} ({master}) drives nothing")
        chains.append((order, inversions % 2))

    # every clocked cell but the clock gates and macros must be on a chain
    sequential = [name for name, (master, pins) in instances.items()
                  if "CLK" in pins and "_ASAP7_75t_" in master and not master.startswith("ICG")]
    left = [name for name in sequential if name not in stitched]
    if left:
        raise NetlistError(f"{len(left)} of {len(sequential)} flip-flops are on no chain, for example {left[0]}")
    return chains


def write_models(instances, out):
    """Kit models renamed for the LVT and SLVT masters, with a small clock-to-output delay on the flip-flops.

    The timing section and its helper gates are dropped, and the delayed copies of the inputs that only
    the timing checks drive become the inputs themselves, which halves the events of a flip-flop.
    The delay keeps the flip-flops behind the zero-delay clock gates and buffers from seeing their
    neighbours' new values in the same edge.
    """
    pattern = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), KIT_MODELS)
    sources = sorted(glob.glob(pattern))
    if not sources:
        raise NetlistError(f"no kit models at {pattern}")
    modules = {}
    primitives = {}
    for source in sources:
        text = open(source).read()
        for block in re.findall(r"^primitive\s.*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(block.split()[1].rstrip("("), block)
        for block in re.findall(r"^module\s.*?^endmodule", text, re.S | re.M):
            modules[block.split()[1].rstrip("(")] = block

    masters = {}
    for master, pins in instances.values():
        masters.setdefault(master, set()).update(pins)
    written = []
    empty = []
    for master in sorted(masters):
        match = re.fullmatch(r"(\w+_ASAP7_75t_)(L|SL|R)", master)
        if not match:
            continue
        kit = match.group(1) + "R"
        if kit not in modules:
            if masters[master]:
                raise NetlistError(f"no model for {master}")
            empty.append(f"module {master};\nendmodule\n")
            continue
        block = modules[kit].replace(kit, master)
        block = re.sub(r"^\s*// Timing.*?endspecify\n", "", block, flags=re.S | re.M)
        block = re.sub(r"^\s*wire\s+delayed_[^;]*;\n", "", block, flags=re.M)
        block = re.sub(r"\bdelayed_(\w+)", r"\1", block)
        if "altos_dff" in block:
            block = re.sub(r"^(\s*)buf\s*\(", rf"\1buf #({CLOCK_TO_OUTPUT_NS}) (", block, flags=re.M)
        written.append(block + "\n")

    with open(os.path.join(out, "cells.v"), "w") as models:
        models.write("`timescale 1ns/10ps\n")
        models.write("\n".join(primitives.values()) + "\n")
        models.write("\n".join(written))
        models.write("\n".join(empty))
    return len(written), len(empty)


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--models":
        netlist, out = sys.argv[2:]
        try:
            instances, _ = read_netlist(netlist)
            models, empty = write_models(instances, out)
        except (OSError, NetlistError) as error:
            print(f"models: {error}")
            sys.exit(1)
        print(f"models: {len(instances)} instances, {models} cell models, {empty} empty")
        return
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    netlist, out = sys.argv[1:]
    try:
        instances, aliases = read_netlist(netlist)
        chains = trace_chains(instances, aliases)
        models, empty = write_models(instances, out)
    except (OSError, NetlistError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        sys.exit(1)

    lengths = [len(order) for order, _ in chains]
    with open(os.path.join(out, "chains.args"), "w") as arguments:
        for chain, (order, inverted) in enumerate(chains):
            arguments.write(f"+length{chain}={len(order)} +inverted{chain}={inverted}\n")
    with open(os.path.join(out, "chains.txt"), "w") as listing:
        for chain, (order, inverted) in enumerate(chains):
            listing.write(f"chain {chain} length {len(order)} inverted {inverted}\n")
            listing.writelines(f"  {name}\n" for name in order)
    for chain, (order, inverted) in enumerate(chains):
        print(f"scan: chain {chain} {len(order)} flip-flops, scan_out {'inverted' if inverted else 'as shifted in'}")
    print(f"scan: {sum(lengths)} flip-flops on {CHAINS} chains, {len(instances)} instances, {models} cell models, {empty} empty")


if __name__ == "__main__":
    main()
