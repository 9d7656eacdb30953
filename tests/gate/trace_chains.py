#!/usr/bin/env python3
"""Scan chains of the flat design, traced through the routed netlists."""
import argparse
import sys

import netlist

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
SHIFT_PINS = {"scan_en": 1, "test_mode": 1}

# Gates that pass one input on when every other input holds its non-controlling value, with
# that value and whether they invert
GATES = (("NAND", 1, 1), ("NOR", 0, 1), ("AND", 1, 0), ("OR", 0, 0))


class Trace:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.errors = []

    def module_of(self, path):
        module = self.modules[self.top]
        for instance in path:
            module = self.modules[module.instances[instance][0]]
        return module

    def output_net(self, module, instance, pin):
        bits = module.instances[instance][1].get(pin, [])
        return bits[0] if bits else None

    def shift_value(self, path, net):
        """Value that net holds in shift mode, where it follows scan_en or test_mode alone."""
        module = self.module_of(path)
        if module.port_direction(net) == "input":
            if not path:
                return SHIFT_PINS.get(net)
            parent_path = path[:-1]
            parent = self.module_of(parent_path)
            port = net.split("[")[0]
            offset = module.bits(port).index(net)
            upper = parent.instances[path[-1]][1].get(port, [])
            return self.shift_value(parent_path, upper[offset]) if offset < len(upper) else None
        for instance, pin, _, _ in module.nets.get(net, []):
            cell, pins = module.instances[instance]
            if cell.startswith("TIEHI") and pin == "H":
                return 1
            if cell.startswith("TIELO") and pin == "L":
                return 0
            if pin != "Y" or not pins.get("A"):
                continue
            if cell.startswith(BUFFERS):
                return self.shift_value(path, pins["A"][0])
            if cell.startswith(INVERTERS):
                value = self.shift_value(path, pins["A"][0])
                return None if value is None else 1 - value
        return None

    def gate(self, path, instance, pin):
        """Whether a gate passes pin on in shift mode, and if so its output and inversion."""
        module = self.module_of(path)
        cell, pins = module.instances[instance]
        for prefix, open_value, inverts in GATES:
            if cell.startswith(prefix) and cell[len(prefix)].isdigit():
                others = [bits[0] for name, bits in pins.items() if name not in (pin, "Y") and bits]
                if all(self.shift_value(path, other) == open_value for other in others):
                    return self.output_net(module, instance, "Y"), inverts
                return None
        return None

    def reach(self, path, net, parity, entry, found, seen):
        """Scan ends (SI pins, scan outputs) that net drives through buffers, inverters and open gates."""
        if net is None or (path, net) in seen:
            return
        seen.add((path, net))
        module = self.module_of(path)

        if module.port_direction(net) == "output":
            if not path:
                if net.startswith("scan_out["):
                    found.append(("output", path, net, parity, entry))
            else:
                parent_path = path[:-1]
                parent = self.module_of(parent_path)
                cell, pins = parent.instances[path[-1]]
                port = net.split("[")[0]
                offset = self.modules[cell].bits(port).index(net)
                upper = pins.get(port, [])
                if offset < len(upper):
                    self.reach(parent_path, upper[offset], parity, None, found, seen)

        for instance, pin, offset, _ in module.nets.get(net, []):
            cell = module.instances[instance][0]
            if cell in self.modules:
                child = self.modules[cell]
                port_bit = child.bits(pin)[offset]
                if child.port_direction(port_bit) == "input":
                    self.reach(path + (instance,), port_bit, parity, port_bit, found, seen)
            elif cell.startswith(BUFFERS) and pin == "A":
                self.reach(path, self.output_net(module, instance, "Y"), parity, entry, found, seen)
            elif cell.startswith(INVERTERS) and pin == "A":
                self.reach(path, self.output_net(module, instance, "Y"), parity ^ 1, entry, found, seen)
            elif cell.startswith("SDF") and pin == "SI":
                found.append(("flop", path, instance, parity, entry))
            elif pin != "Y":
                passed = self.gate(path, instance, pin)
                if passed:
                    self.reach(path, passed[0], parity ^ passed[1], entry, found, seen)

    def chain(self, start):
        """Flops of the chain from top input bit start, with the output bit and polarity.

        Each step follows buffers, inverters, open gates and the lane boundary from the last
        net to the one SI pin or scan output that it drives, so length and polarity come from
        the netlists alone. SDFH has QN only, so every flop inverts.
        """
        flops = []
        entries = []
        on_chain = set()
        net, path, parity, entry = start, (), 0, start
        while True:
            found = []
            self.reach(path, net, parity, entry, found, set())
            if len(found) != 1:
                where = "/".join(path + (net,))
                last = "/".join(flops[-1]) if flops else start
                if not found:
                    self.errors.append(f"{start}: chain not traced, {where} after {last} reaches no scan flop or scan_out")
                else:
                    ends = ", ".join("/".join(item[1] + (item[2],)) for item in found[:4])
                    self.errors.append(f"{start}: chain forks at {where} after {last} into {ends}")
                return None
            kind, path, name, parity, entry = found[0]
            if kind == "output":
                return flops, entries, name, parity
            flop = path + (name,)
            if flop in on_chain:
                self.errors.append(f"{start}: chain loops back to {'/'.join(flop)}")
                return None
            on_chain.add(flop)
            flops.append(flop)
            entries.append(entry)
            module = self.module_of(path)
            net = self.output_net(module, name, "QN")
            parity ^= 1
            entry = None

    def all_flops(self, path=()):
        module = self.module_of(path)
        for instance, (cell, _) in module.instances.items():
            if cell in self.modules:
                yield from self.all_flops(path + (instance,))
            elif cell.startswith("SDF"):
                yield path + (instance,)


def bit_number(name):
    return int(name[name.index("[") + 1:-1])


def read_stitching(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("chain "):
                words = line.split()
                current = chains.setdefault(words[2], [])
            elif line.startswith("  ") and current is not None:
                # names read from Verilog keep the escapes of their brackets
                current.append(line.strip().replace("\\", ""))
    return chains


def segments(flops, entries):
    """Runs of a chain's flops in one module, each with the port bit it entered by."""
    runs = []
    for flop, entry in zip(flops, entries):
        scope = flop[:-1]
        if not runs or runs[-1][0] != scope or entry is not None:
            runs.append([scope, entry, []])
        runs[-1][2].append(flop[-1])
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", default="rse_top")
    parser.add_argument("--stitching", action="append", default=[], metavar="MODULE=REPORT")
    parser.add_argument("--limit", type=int, default=1000)
    parser.add_argument("--report", required=True)
    parser.add_argument("--package", required=True)
    options = parser.parse_args()

    modules = netlist.read(options.netlist)
    if options.top not in modules:
        sys.exit(f"trace_chains: no module {options.top} in the netlists")
    trace = Trace(modules, options.top)
    top = modules[options.top]
    inputs = top.bits("scan_in") if "scan_in" in top.ports else []
    outputs = top.bits("scan_out") if "scan_out" in top.ports else []
    if not inputs or len(inputs) != len(outputs):
        sys.exit(f"trace_chains: {len(inputs)} scan inputs and {len(outputs)} scan outputs")

    stitching = {}
    for item in options.stitching:
        module, _, path = item.partition("=")
        stitching[module] = read_stitching(path)
    for module in set(modules) - set(stitching):
        if any(cell.startswith("SDF") for cell, _ in modules[module].instances.values()):
            trace.errors.append(f"no stitching report given for {module}")
    stitched = {(module, key): False for module, chains in stitching.items() for key in chains}

    # walk every chain
    results = {}
    for start in sorted(inputs, key=bit_number):
        traced = trace.chain(start)
        if traced:
            results[start] = traced

    # outputs, flops and lengths
    reached = {}
    for start, (flops, _, output, _) in results.items():
        reached.setdefault(output, []).append(start)
    for output in outputs:
        if len(reached.get(output, [])) != 1:
            trace.errors.append(f"{output} is the end of {len(reached.get(output, []))} chains")
    chained = {}
    for start, (flops, _, _, _) in results.items():
        if len(flops) > options.limit:
            trace.errors.append(f"{start}: {len(flops)} flops, over the limit of {options.limit}")
        for flop in flops:
            if flop in chained:
                trace.errors.append(f"{'/'.join(flop)} is on {chained[flop]} and on {start}")
            chained[flop] = start
    every = list(trace.all_flops())
    missing = [flop for flop in every if flop not in chained]
    if missing:
        trace.errors.append(f"{len(missing)} of {len(every)} scan flops on no chain, the first {'/'.join(missing[0])}")

    # against the stitching reports
    matches = {}
    for start, (flops, entries, _, _) in results.items():
        matches[start] = []
        for scope, entry, names in segments(flops, entries):
            module = trace.module_of(scope).name
            reported = stitching.get(module, {}).get(entry)
            where = "/".join(scope + (entry or "?",))
            if reported is None:
                trace.errors.append(f"{start}: {len(names)} flops entered by {where}, no such chain in the stitching of {module}")
            elif reported != names:
                trace.errors.append(f"{start}: {len(names)} flops entered by {where}, the stitching of {module} "
                                    f"lists {len(reported)}{'' if len(reported) != len(names) else ' in another order'}")
            else:
                stitched[(module, entry)] = True
                matches[start].append(f"{'/'.join(scope) or module} {len(names)}")
    for (module, key), seen in stitched.items():
        if not seen:
            trace.errors.append(f"the stitching of {module} has a chain from {key} that no traced chain follows")

    # report and package
    with open(options.report, "w") as handle:
        for start in sorted(results, key=bit_number):
            flops, _, output, parity = results[start]
            handle.write(f"{start} -> {output}: {len(flops)} flops ({', '.join(matches[start])}), "
                         f"{'inverted' if parity else 'not inverted'}\n")
        for error in trace.errors:
            handle.write(f"error: {error}\n")
        handle.write(f"{len(results)} of {len(inputs)} chains traced, {len(chained)} of {len(every)} scan flops, "
                     f"{len(trace.errors)} errors\n")

    if trace.errors:
        for error in trace.errors[:20]:
            print(f"trace_chains: {error}", file=sys.stderr)
        print(f"trace_chains: FAIL, {len(trace.errors)} errors (see {options.report})", file=sys.stderr)
        return 1

    order = sorted(results, key=bit_number)
    with open(options.package, "w") as handle:
        handle.write("// Scan chains traced from the routed netlists\n")
        handle.write("package rse_scan_chains_pkg;\n")
        handle.write(f"  localparam int CHAINS = {len(order)};\n")
        handle.write(f"  localparam int LONGEST = {max(len(results[bit][0]) for bit in order)};\n")
        handle.write("  localparam int CHAIN_OUTPUT [CHAINS] = '{"
                     + ", ".join(str(bit_number(results[bit][2])) for bit in order) + "};\n")
        handle.write("  localparam int CHAIN_LENGTH [CHAINS] = '{"
                     + ", ".join(str(len(results[bit][0])) for bit in order) + "};\n")
        handle.write("  localparam bit CHAIN_INVERTED [CHAINS] = '{"
                     + ", ".join(str(results[bit][3]) for bit in order) + "};\n")
        handle.write("endpackage\n")
    print(f"trace_chains: {len(order)} chains, {len(chained)} scan flops, longest "
          f"{max(len(results[bit][0]) for bit in order)}, all as stitched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
