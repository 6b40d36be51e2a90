#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : trace scan chains through a gate-level hierarchy
# ============================================================================
"""Trace every chain from scan_in to scan_out and write its length and inversions."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import BUFFER, INVERTER, SCAN_FLOP, Netlist, NetlistError  # noqa: E402


class Tracer:
    def __init__(self, netlist, top):
        self.netlist = netlist
        self.top = top
        self.index = {}
        self.by_name = {}

    def module_at(self, path):
        module = self.netlist.modules[self.top]
        for name in path:
            instance = self.instances(module)[name]
            module = self.netlist.modules[instance.master]
        return module

    def instances(self, module):
        if module.name not in self.by_name:
            self.by_name[module.name] = {instance.name: instance for instance in module.instances}
        return self.by_name[module.name]

    def tables(self, module):
        if module.name not in self.index:
            loads, pairs = self.netlist.connections(module)
            aliases = {}
            for target, source in pairs:
                aliases.setdefault(source, []).append(target)
            parents = {}
            for instance in module.instances:
                if instance.master in self.netlist.modules:
                    for pin, net in self.netlist.pin_bits(module, instance):
                        parents.setdefault(instance.name, {})[pin] = net
            self.index[module.name] = (loads, aliases, parents, None)
        return self.index[module.name]

    def port_net(self, path, port_bit):
        """The net in the parent module that an instance's port bit connects to."""
        parent = self.module_at(path[:-1])
        return self.tables(parent)[2][path[-1]].get(port_bit)

    # Every SI pin and top scan_out bit reachable from a net over buffers,
    # inverters, assigns and hierarchy, with the inversions on the way.
    def reach(self, path, net):
        found, seen = [], set()
        frontier = [(tuple(path), net, 0)]
        while frontier:
            path, net, inversions = frontier.pop()
            if net is None or (path, net) in seen:
                continue
            seen.add((path, net))
            module = self.module_at(path)
            loads, aliases, _, _ = self.tables(module)
            for target in aliases.get(net, []):
                frontier.append((path, target, inversions))
            if module.ports.get(net.split("[")[0]) == "output":
                if path:
                    frontier.append((path[:-1], self.port_net(path, net), inversions))
                elif net.startswith("scan_out"):
                    found.append(("port", path, net, inversions))
            for instance, pin in loads.get(net, []):
                master = instance.master
                if master in self.netlist.modules:
                    child = self.netlist.modules[master]
                    if child.ports.get(pin.split("[")[0]) == "input":
                        frontier.append((path + (instance.name,), pin, inversions))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", path, instance, inversions))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = instance.pins.get("Y")
                    step = 1 if INVERTER.match(master) else 0
                    frontier.append((path, self.netlist.bits(module, output)[0], inversions + step))
        return found

    def trace(self, chain, limit):
        path, net = (), f"scan_in[{chain}]"
        if self.netlist.modules[self.top].ports.get("scan_in") != "input":
            raise NetlistError(f"{self.top} has no scan_in port")
        length, inversions, visited = 0, 0, set()
        self.order = []
        while True:
            targets = self.reach(path, net)
            if len(targets) != 1:
                where = "/".join(path + (net,))
                names = [describe(target) for target in targets[:4]]
                raise NetlistError(f"chain {chain}: {len(targets)} next stages after {where} {names}")
            kind, path, item, steps = targets[0]
            inversions += steps
            if kind == "port":
                if item != f"scan_out[{chain}]":
                    raise NetlistError(f"chain {chain} leaves on {item}")
                return length, inversions
            key = path + (item.name,)
            if key in visited:
                raise NetlistError(f"chain {chain} loops at {'/'.join(key)}")
            visited.add(key)
            self.order.append("/".join(key))
            length += 1
            inversions += 1
            if length > limit:
                raise NetlistError(f"chain {chain} is longer than {limit} flops")
            module = self.module_at(path)
            net = self.netlist.bits(module, item.pins.get("QN", ""))[0] if item.pins.get("QN") else None
            if net is None:
                raise NetlistError(f"chain {chain}: {'/'.join(key)} has no QN net")


def describe(target):
    kind, path, item, _ = target
    name = item.name if kind == "flop" else item
    return "/".join(path + (name,))


def read_chain_file(path):
    """Each chain's flop count and whether it inverts, from the flow's table."""
    rows = {}
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    if not lines:
        raise NetlistError(f"{path} is empty")
    header = lines[0]
    for column in ("chain", "flops", "inversions"):
        if column not in header:
            raise NetlistError(f"{path}: no column '{column}'")
    for fields in lines[1:]:
        if len(fields) != len(header):
            raise NetlistError(f"{path}: unread line '{' '.join(fields)}'")
        row = dict(zip(header, fields))
        if "parity" in row:
            if row["parity"] not in ("inverted", "true"):
                raise NetlistError(f"{path}: unread parity '{row['parity']}'")
            inverts = row["parity"] == "inverted"
        else:
            inverts = int(row["inversions"]) % 2 == 1
        rows[int(row["chain"])] = (int(row["flops"]), inverts)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True, help="chain count of the level")
    parser.add_argument("--chain-file", required=True, help="the flow's chain table")
    parser.add_argument("--out", required=True)
    parser.add_argument("--order", help="write each chain's flops in shift order")
    parser.add_argument("--slice-chains", type=int, default=0,
                        help="chains 0 to N-1 run through slice instance u_slice<chain/2>, the rest through none")
    args = parser.parse_args()

    try:
        for path in args.netlist:
            if not os.path.isfile(path):
                raise NetlistError(f"missing netlist {path}")
        tracer = Tracer(Netlist(args.netlist), args.top)
        if args.top not in tracer.netlist.modules:
            raise NetlistError(f"no module {args.top}")
        top = tracer.netlist.modules[args.top]
        if len(top.port_bits("scan_in")) != args.chains or len(top.port_bits("scan_out")) != args.chains:
            raise NetlistError(f"{args.top} does not have {args.chains} scan inputs and outputs")

        # The top's table leaves out the chains through the slices, whose
        # polarity is then taken from the trace alone.
        table = read_chain_file(args.chain_file)
        optional = set(range(args.slice_chains))
        if not set(range(args.chains)) - optional <= set(table) <= set(range(args.chains)):
            raise NetlistError(f"{args.chain_file} lists chains {sorted(table)}")

        failed, rows, orders = False, [], []
        for chain in range(args.chains):
            length, inversions = tracer.trace(chain, 10 ** 6)
            inverts = inversions % 2 == 1
            orders.extend(f"{chain} {name}" for name in tracer.order)
            notes = []
            if args.slice_chains:
                places = {name.split("/")[0] for name in tracer.order if "/" in name}
                expected = {f"u_slice{chain // 2}"} if chain < args.slice_chains else set()
                if places != expected:
                    failed = True
                    notes.append(f"runs through {sorted(places) or 'no slice'}, expected {sorted(expected) or 'no slice'}")
            if chain not in table:
                notes.append("not in the chain table")
            elif table[chain] != (length, inverts):
                failed = True
                notes.append(f"MISMATCH: the chain table gives {table[chain][0]} flops, "
                             f"{'inverting' if table[chain][1] else 'true'}")
            print(f"chain {chain:2d}: {length:6d} flops, {inversions - length:4d} inverters, "
                  f"{'inverting' if inverts else 'true'}{'; ' if notes else ''}{'; '.join(notes)}")
            rows.append((chain, length, int(inverts)))
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        for chain, length, inverts in rows:
            handle.write(f"{chain} {length} {inverts}\n")
    if args.order:
        with open(args.order, "w") as handle:
            handle.write("\n".join(orders) + "\n")
    if failed:
        print("scan chains: the chains differ from the chain table or the slice assignment", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
