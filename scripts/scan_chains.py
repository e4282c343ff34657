#!/usr/bin/env python3
"""Scan chain map of a netlist"""

import argparse
import re
import sys

CHAINS = 8
CLOCKS = ["clk_det"] * 7 + ["clk_cfg"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


class ChainError(Exception):
    pass


def parse(text):
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master == "module":
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances[name] = {"master": master, "pins": pins, "span": match.span(3)}
        for pin, net in pins.items():
            if net and pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    if not instances:
        raise ChainError("no cell instances found")
    return instances, drivers


def is_scan_flop(instance):
    return instance["master"].startswith("SDFH")


# Follow a clock pin back through buffers, inverters and clock gates
def clock_port(instances, drivers, net):
    for _ in range(64):
        if net in ("clk_det", "clk_cfg"):
            return net
        if net not in drivers:
            return "undriven net " + net
        name, _pin = drivers[net]
        master = instances[name]["master"]
        if master.startswith("ICG"):
            net = instances[name]["pins"]["CLK"]
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = instances[name]["pins"]["A"]
        else:
            return "cell " + master
    return "a path deeper than 64 cells"


# Walk one chain back from its scan_out to its scan_in
def trace(instances, drivers, index):
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    seen = set()
    while net != f"scan_in[{index}]":
        if net.startswith("scan_in["):
            raise ChainError(f"chain {index} leads back to {net}, not scan_in[{index}]")
        if net in seen:
            raise ChainError(f"chain {index} loops at net {net}")
        seen.add(net)
        if not net:
            raise ChainError(f"chain {index} is cut at the SI pin of {flops[-1]}, {len(flops)} flops from its end")
        if net not in drivers:
            raise ChainError(f"chain {index} is broken {len(flops)} flops from its end: net {net} has no driver")
        name, _pin = drivers[net]
        instance = instances[name]
        master = instance["master"]
        if is_scan_flop(instance):
            flops.append(name)
            inversions += 1
            net = instance["pins"].get("SI", "")
        elif re.match(r"(BUF|HB)", master):
            net = instance["pins"]["A"]
        elif master.startswith("INV"):
            inversions += 1
            net = instance["pins"]["A"]
        else:
            raise ChainError(f"chain {index} reaches {master} {name} after {len(flops)} flops")
    if not flops:
        raise ChainError(f"chain {index} holds no scan flop")
    flops.reverse()
    return flops, inversions % 2


# Plant a fault in the netlist text
def damage(text, instances, kind):
    flops = sorted(name for name, instance in instances.items() if is_scan_flop(instance))
    if len(flops) < 2:
        raise ChainError("too few scan flops to damage")
    first, second = instances[flops[0]], instances[flops[len(flops) // 2]]
    if kind == "swap":
        edits = [(first, "SI", second["pins"]["SI"]), (second, "SI", first["pins"]["SI"])]
    elif kind == "cut":
        edits = [(first, "SI", "")]
    else:
        edits = [(first, "SE", "1'b0")]
    for instance, pin, net in sorted(edits, key=lambda edit: -edit[0]["span"][0]):
        start, end = instance["span"]
        body = re.sub(r"\.%s\([^()]*\)" % pin, lambda _: f".{pin}({net})", text[start:end], count=1)
        text = text[:start] + body + text[end:]
    print(f"scan_chains: damaged ({kind}) at {flops[0]}" + (f" and {flops[len(flops) // 2]}" if kind == "swap" else ""))
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--damage", choices=["swap", "cut", "hold"])
    parser.add_argument("--write", help="write the damaged netlist here and stop")
    parser.add_argument("--sim-netlist", help="copy for simulation, every cell in its RVT flavour")
    parser.add_argument("--plusargs", help="chain lengths and polarities for the testbench")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
        print(f"scan_chains: reading {args.netlist}")
        instances, drivers = parse(text)
        if args.damage:
            text = damage(text, instances, args.damage)
            if args.write:
                with open(args.write, "w") as handle:
                    handle.write(text)
                print(f"scan_chains: wrote {args.write}")
                return 0
            instances, drivers = parse(text)

        # Trace every chain
        plusargs = []
        on_chains = set()
        for index in range(CHAINS):
            flops, inverting = trace(instances, drivers, index)
            clocks = {clock_port(instances, drivers, instances[flop]["pins"].get("CLK", "")) for flop in flops}
            if clocks != {CLOCKS[index]}:
                raise ChainError(f"chain {index} is clocked by {', '.join(sorted(clocks))}, not {CLOCKS[index]}")
            if "stage1_q" in flops[-1]:
                raise ChainError(f"chain {index} ends on synchronizer first stage {flops[-1]}")
            repeated = on_chains.intersection(flops)
            if repeated:
                raise ChainError(f"chain {index} shares flop {sorted(repeated)[0]} with another chain")
            on_chains.update(flops)
            polarity = "inverting" if inverting else "non-inverting"
            print(f"scan_chains: chain {index}: {len(flops)} flops on {CLOCKS[index]}, {polarity}, "
                  f"first {flops[0]}, last {flops[-1]}")
            plusargs += [f"+length{index}={len(flops)}", f"+invert{index}={inverting}"]

        # Every scan flop must sit on a chain
        scan_flops = {name for name, instance in instances.items() if is_scan_flop(instance)}
        missing = sorted(scan_flops - on_chains)
        if missing:
            raise ChainError(f"{len(missing)} of {len(scan_flops)} scan flops are on no chain, first {missing[0]}")
        print(f"scan_chains: all {len(scan_flops)} scan flops on {CHAINS} chains")
    except (OSError, ChainError, KeyError) as error:
        print(f"scan_chains: FAIL {error}")
        return 1

    # Write the simulation inputs
    # The kit ships behavioural models of its RVT cells only, and a flavour
    # changes timing, not function, so every cell is simulated as RVT. Scan
    # flops go through the testbench's wrapper, which updates their output late.
    if args.sim_netlist:
        text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text)
        text = re.sub(r"^(\s*)SDFHx(\d)_ASAP7_75t_R\s", r"\1delayed_scan_flop #(\2) ", text, flags=re.M)
        with open(args.sim_netlist, "w") as handle:
            handle.write(text)
    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write(" ".join(plusargs) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
