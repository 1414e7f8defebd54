#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import Netlist

STITCHED = re.compile(r"scan: chain (\d+) on (\w+), (\d+) flops$")
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_STATE = re.compile(r"^(DFF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


class Walk:
    """A chain followed from its input port to its output port."""

    def __init__(self):
        self.flops = 0
        self.inverters = 0
        self.slices = []
        self.end = None
        self.fault = None
        self.members = set()


def terminals(netlist, net, stop):
    """The scan loads reached from net through buffers and inverters, each
    with the inverters on its way."""
    found = []
    seen = set()
    queue = [(net, 0)]
    while queue:
        net, inverted = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for alias in netlist.aliases.get(net, []):
            queue.append((alias, inverted))
        if stop(net):
            found.append(("port", net, None, inverted))
        for instance, pin, bit in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, None, inverted))
            elif BUFFER.match(cell) and pin == "A":
                queue.append((netlist.net(instance, "Y"), inverted))
            elif INVERTER.match(cell) and pin == "A":
                queue.append((netlist.net(instance, "Y"), inverted + 1))
            elif cell == "rxe_slice" and pin == "scan_in":
                found.append(("slice", instance, bit, inverted))
    return found


def walk_chain(netlist, chain, slice_walks=None):
    walk = Walk()
    net = f"scan_in[{chain}]"
    if net not in netlist.loads and net not in netlist.aliases:
        walk.fault = f"{net} drives nothing"
        return walk
    while True:
        reached = terminals(netlist, net, lambda name: name.startswith("scan_out["))
        if len(reached) != 1:
            where = f"after {walk.flops} flops" if walk.flops else "at its input"
            if not reached:
                walk.fault = f"the chain stops {where} (net {net} reaches no scan input)"
            else:
                names = ", ".join(f"{kind} {name}" for kind, name, _, _ in reached[:4])
                walk.fault = f"the chain forks {where} (net {net} reaches {names})"
            return walk
        kind, name, bit, inverted = reached[0]
        walk.inverters += inverted
        if kind == "port":
            walk.end = name
            return walk
        if kind == "flop":
            if name in walk.members:
                walk.fault = f"the chain loops at flop {name}"
                return walk
            walk.members.add(name)
            walk.flops += 1
            net = netlist.net(name, "QN")
            continue
        inner = slice_walks[bit]
        if inner.fault or inner.end != f"scan_out[{bit}]":
            walk.fault = f"{name} chain {bit} is broken"
            return walk
        walk.flops += inner.flops
        walk.inverters += inner.inverters
        walk.slices.append((name, bit))
        net = netlist.net(name, "scan_out", bit)


def stitched_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            if "scan: chain" not in line:
                continue
            match = STITCHED.search(line.rstrip())
            if match is None:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not lengths:
        raise ValueError(f"{path} reports no stitched chain")
    return lengths


def port_width(netlist, port):
    if port not in netlist.ports:
        raise ValueError(f"{netlist.name} has no port {port}")
    return netlist.ports[port][1]


def check_level(netlist, report, slice_netlist=None, slice_report=None):
    """Rows of (chain, domain, stitched length, walk) and the faults found."""
    faults = []
    stitched = stitched_lengths(report)
    chains = port_width(netlist, "scan_in")
    if port_width(netlist, "scan_out") != chains:
        faults.append("scan_in and scan_out differ in width")
    slice_walks = None
    slices = sum(1 for cell in netlist.cells.values() if cell == "rxe_slice")
    if slice_netlist is not None:
        slice_chains = port_width(slice_netlist, "scan_in")
        slice_walks = [walk_chain(slice_netlist, chain) for chain in range(slice_chains)]
        for chain, (domain, length) in stitched_lengths(slice_report).items():
            for index in range(slices):
                stitched.setdefault(index * slice_chains + chain, (domain, length))
    rows = []
    for chain in range(chains):
        walk = walk_chain(netlist, chain, slice_walks)
        domain, length = stitched.get(chain, ("?", None))
        if length is None:
            faults.append(f"chain {chain}: the stitching report does not list it")
        if walk.fault:
            faults.append(f"chain {chain}: {walk.fault}")
        elif walk.end != f"scan_out[{chain}]":
            faults.append(f"chain {chain}: ends at {walk.end}")
        elif walk.flops != length:
            faults.append(f"chain {chain}: {walk.flops} flops in the netlist, {length} stitched")

        # Chain 4s + k of the top is chain k of slice s.
        if slice_walks is not None and chain < len(slice_walks) * slices and not walk.fault:
            expected = [(f"u_slice_{chain // len(slice_walks)}", chain % len(slice_walks))]
            if walk.slices != expected:
                faults.append(f"chain {chain}: passes {walk.slices}, expected {expected}")
        rows.append((chain, domain, length, walk))

    # FLOPS OFF EVERY CHAIN
    on_chains = sum(walk.flops for _, _, _, walk in rows if not walk.fault)
    flops = sum(1 for cell in netlist.cells.values() if SCAN_FLOP.match(cell))
    if slice_netlist is not None:
        flops += slices * sum(1 for cell in slice_netlist.cells.values() if SCAN_FLOP.match(cell))
    if on_chains != flops and not any(walk.fault for _, _, _, walk in rows):
        faults.append(f"{flops} scan flops in the netlist, {on_chains} on chains")
    for level in [netlist] + ([slice_netlist] if slice_netlist is not None else []):
        plain = sorted(name for name, cell in level.cells.items() if PLAIN_STATE.match(cell))
        if plain:
            faults.append(f"{level.name}: {len(plain)} flops without scan, first {plain[0]}")
    return rows, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="log of the stitching stage")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-report")
    parser.add_argument("--out", required=True, help="chain table for the bench")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        slice_netlist = Netlist(arguments.slice_netlist) if arguments.slice_netlist else None
        rows, faults = check_level(netlist, arguments.report, slice_netlist, arguments.slice_report)
    except (OSError, ValueError) as error:
        print(f"scan_chains: FAIL {error}")
        return 1

    # CHAIN TABLE
    # The length is the stitched one, and the inversion counts every SDFH
    # (output QN) and inverter on the walk, so that a broken link shows in
    # the simulation as well as here.
    with open(arguments.out, "w") as handle:
        for chain, domain, length, walk in rows:
            inverted = (walk.flops + walk.inverters) % 2 if not walk.fault else (length or 0) % 2
            handle.write(f"{chain} {length or 0} {inverted}\n")

    print(f"{'chain':>5} {'domain':<9} {'stitched':>8} {'walked':>6} {'inverters':>9} {'inverted':>8}")
    for chain, domain, length, walk in rows:
        inverted = "-" if walk.fault else (walk.flops + walk.inverters) % 2
        print(f"{chain:>5} {domain:<9} {length or '-':>8} {walk.flops:>6} {walk.inverters:>9} {inverted:>8}")
    for fault in faults:
        print(f"scan_chains: FAIL {fault}")
    if faults:
        return 1
    print(f"scan_chains: PASS {len(rows)} chains, {sum(walk.flops for _, _, _, walk in rows)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
