#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import glob
import os
import re
import sys

from netlist import NetlistError, read_liberty, read_netlists

MAX_HOPS = 200
SHOWN_ERRORS = 5


def say(text):
    print(f"[trace] {text}", flush=True)


def display(net):
    return net.lstrip("\\")


def port_index(bit, name):
    if bit == name:
        return 0
    match = re.fullmatch(rf"{name}\[(\d+)\]", bit)
    return int(match.group(1)) if match else None


def is_scan_enable(result):
    return result[0] == "port" and result[1] == "scan_en" and result[2] % 2 == 0


def source_name(source):
    if source[0] == "flop":
        return source[1]
    if source[0] == "in":
        return f"scan_in[{source[1]}]"
    return f"{source[1]}/scan_out[{source[2]}]"


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.parity = 0
        self.domains = set()
        self.first = None
        self.last = None
        self.end = None
        self.gated = False


class ModuleTrace:
    """Connectivity of one module and the chains through it"""

    def __init__(self, module, cells, subtraces):
        self.module = module
        self.cells = cells
        self.subtraces = subtraces
        self.errors = []
        self.driver = {}
        self.instances = {}
        self.scan_flops = []
        self.other_flops = []
        self.latches = []
        self.chains = {}
        self.scan_in_bits = {}
        self.scan_out_bits = {}
        self.loads = {}
        self.scan_in_loads = None
        self.build()

    def error(self, text, kind="netlist"):
        self.errors.append((kind, text))

    def pin_direction(self, instance, pin):
        if instance.cell in self.subtraces:
            return self.subtraces[instance.cell].module.ports.get(pin)
        cell = self.cells[instance.cell]
        direction = cell.directions.get(pin)
        if direction is None:
            base = re.sub(r"\[\d+\]$", "", pin)
            direction = cell.directions.get(base)
        return direction

    def pin_bits(self, instance, pin, bits):
        """Names of the single-bit pins behind one connection"""
        if len(bits) == 1 and instance.cell not in self.subtraces:
            return [pin]
        if instance.cell in self.subtraces:
            names = self.subtraces[instance.cell].module.expand_name(pin)
        else:
            names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
        if len(names) != len(bits):
            self.error(f"pin {pin} of {instance.name} has {len(bits)} bits connected, the cell has {len(names)}")
            return [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
        return names

    def add_load(self, net, load):
        if not net.startswith("1'b"):
            self.loads.setdefault(net, []).append(load)

    def set_driver(self, net, source):
        if net.startswith("1'b"):
            return
        if net in self.driver:
            self.error(f"net {display(net)} has more than one driver")
            return
        self.driver[net] = source

    def build(self):
        module = self.module
        for name, direction in module.ports.items():
            if direction == "input":
                for bit in module.expand_name(name):
                    self.set_driver(bit, ("port", bit))
            elif direction == "output":
                for bit in module.expand_name(name):
                    self.add_load(bit, ("port", bit))
        for left, right in module.assigns:
            self.set_driver(left, ("alias", right))
            self.add_load(right, ("alias", left))

        unknown = set()
        for instance in module.instances:
            if not instance.pins:
                continue
            if instance.cell not in self.cells and instance.cell not in self.subtraces:
                unknown.add(instance.cell)
                continue
            self.instances[instance.name] = instance
            instance.bits = {}
            for pin, bits in instance.pins.items():
                direction = self.pin_direction(instance, pin)
                if direction is None:
                    self.error(f"cell {instance.cell} has no pin {pin} ({instance.name})")
                    continue
                for name, net in zip(self.pin_bits(instance, pin, bits), bits):
                    instance.bits[name] = net
                    if direction == "output":
                        self.set_driver(net, ("inst", instance, name))
                    else:
                        self.add_load(net, (instance, name))

            if instance.cell in self.subtraces:
                continue
            cell = self.cells[instance.cell]
            if cell.sequential and "SI" in cell.directions and "SE" in cell.directions:
                self.scan_flops.append(instance)
            elif cell.sequential and cell.clocked_on is not None:
                self.other_flops.append(instance)
            elif cell.sequential and not cell.clock_gate and instance.cell in self.cells:
                self.latches.append(instance)
        for cell in sorted(unknown):
            self.error(f"no Liberty view or netlist module for cell {cell}")

    def trace_back(self, net, through_gates=False):
        """Follow a net back through buffers and inverters to what drives it"""
        inversions = 0
        for _ in range(MAX_HOPS):
            if net is None:
                return ("open", None, inversions)
            if net.startswith("1'b"):
                return ("constant", net, inversions)
            source = self.driver.get(net)
            if source is None:
                return ("undriven", net, inversions)
            if source[0] == "alias":
                net = source[1]
                continue
            if source[0] == "port":
                return ("port", source[1], inversions)
            instance, pin = source[1], source[2]
            cell = self.cells.get(instance.cell)
            kind = cell.buffer_kind() if cell else None
            if kind is not None:
                inversions += kind == "inverter"
                net = instance.bits.get(cell.inputs()[0])
                continue
            if through_gates and cell is not None and cell.clock_gate:
                clock_pins = [name for name in cell.inputs() if name in ("CLK", "CK", "GCK")]
                net = instance.bits.get(clock_pins[0]) if clock_pins else None
                continue
            return ("pin", (instance, pin), inversions)
        return ("loop", net, inversions)

    def describe(self, result):
        kind, what, _ = result
        if kind == "open":
            return "nothing (pin open)"
        if kind == "constant":
            return f"constant {what}"
        if kind == "undriven":
            return f"undriven net {display(what)}"
        if kind == "port":
            return f"port {what}"
        if kind == "loop":
            return "a buffer loop"
        instance, pin = what
        return f"{instance.name}/{pin} ({instance.cell})"

    def chain_source(self, result, scan_in):
        """The chain element behind a traced net, or None"""
        if result[0] == "port" and result[1] in scan_in:
            return ("in", scan_in[result[1]])
        if result[0] == "pin":
            instance, pin = result[1]
            if instance in self.scan_flops and pin == "QN":
                return ("flop", instance.name)
            if instance.cell in self.subtraces:
                index = self.subtraces[instance.cell].scan_out_bits.get(pin)
                if index is not None:
                    return ("sub_out", instance.name, index)
        return None

    def output_gate(self, index, result, scan_in):
        """Step back through the AND that holds scan_out[index] at 0 outside shift"""
        instance = result[1][0]
        cell = self.cells.get(instance.cell)
        pins = cell.and_inputs() if cell is not None else None
        if pins is None:
            return result, None
        traced = [self.trace_back(instance.bits.get(pin)) for pin in pins]

        # Tell the enable from the chain's data by what each input reaches
        enabled = [is_scan_enable(item) for item in traced]
        if enabled.count(True) == 1:
            data = enabled.index(False)
        else:
            sources = [self.chain_source(item, scan_in) is not None for item in traced]
            data = sources.index(True) if sources.count(True) == 1 else 0
        enable = traced[1 - data]
        if not enabled[1 - data]:
            inverted = " inverted" if enable[0] == "port" and enable[2] % 2 else ""
            self.error(f"scan_out[{index}] gate {instance.name} is enabled by {self.describe(enable)}{inverted}, "
                       f"not by scan_en", "scan enable")
        kind, what, inversions = traced[data]
        return (kind, what, inversions + result[2]), instance

    def clock_domain(self, instance, pin):
        result = self.trace_back(instance.bits.get(pin), through_gates=True)
        if result[0] != "port":
            return f"?{self.describe(result)}"
        cell = self.cells.get(instance.cell)
        falling = cell is not None and (cell.clocked_on or "").replace(" ", "").startswith("!")
        return result[1] if (result[2] + falling) % 2 == 0 else f"{result[1]} inverted"

    def trace(self):
        module = self.module
        scan_in = {}
        scan_out = {}
        for name, direction in module.ports.items():
            for bit in module.expand_name(name):
                if name == "scan_in" and direction == "input":
                    scan_in[bit] = port_index(bit, "scan_in")
                if name == "scan_out" and direction == "output":
                    scan_out[bit] = port_index(bit, "scan_out")
        if not scan_in or not scan_out:
            self.error(f"{module.name} has no scan_in or no scan_out port")
            return

        # Collect every place a chain can enter: SI pins, sub-block inputs, scan_out bits
        sinks = []
        for flop in self.scan_flops:
            sinks.append((("flop", flop.name), flop.bits.get("SI"), f"SI of {flop.name}"))
        for instance in self.instances.values():
            if instance.cell in self.subtraces:
                for bit, index in self.subtraces[instance.cell].scan_in_bits.items():
                    sinks.append((("sub_in", instance.name, index), instance.bits.get(bit),
                                  f"{instance.name}/scan_in[{index}]"))
        for bit, index in scan_out.items():
            sinks.append((("out", index), bit, f"port scan_out[{index}]"))

        # Find the source of each sink
        # A scan_out bit may come through one AND with scan_en, a link never.
        successor = {}
        gated_ends = set()
        for sink, net, label in sinks:
            result = self.trace_back(net)
            if sink[0] == "out" and result[0] == "pin":
                result, gate = self.output_gate(sink[1], result, scan_in)
                if gate is not None:
                    gated_ends.add(sink[1])
                    label = f"{label} through {gate.name}"
            source = self.chain_source(result, scan_in)
            if source is None:
                self.error(f"{label} is driven by {self.describe(result)}", "broken link")
                continue
            if source in successor:
                self.error(f"{label} and {successor[source][2]} both follow {source_name(source)}", "chain fork")
                continue
            successor[source] = (sink, result[2], label)

        # Walk each chain from its scan_in port
        on_chain = set()
        for bit, index in sorted(scan_in.items(), key=lambda item: item[1]):
            chain = Chain(index)
            source = ("in", index)
            seen = set()
            inner_gated = False
            while True:
                if source not in successor:
                    self.error(f"chain {index} is open after {chain.length} flops, "
                               f"nothing follows {source_name(source)}", "open chain")
                    break
                sink, inversions, label = successor[source]
                chain.parity ^= inversions % 2
                if sink[0] == "out":
                    chain.end = sink[1]
                    chain.gated = sink[1] in gated_ends or inner_gated
                    break
                if sink in seen:
                    self.error(f"chain {index} loops back to {label}", "chain loop")
                    break
                seen.add(sink)
                if sink[0] == "flop":
                    flop = self.instances[sink[1]]
                    chain.length += 1
                    chain.parity ^= 1
                    chain.first = chain.first or flop.name
                    chain.last = flop.name
                    chain.domains.add(self.clock_domain(flop, "CLK"))
                    on_chain.add(flop.name)
                    inner_gated = False
                    source = sink
                else:
                    instance = self.instances[sink[1]]
                    subtrace = self.subtraces[instance.cell]
                    inner = subtrace.chains.get(sink[2])
                    if inner is None or inner.end is None:
                        self.error(f"chain {index} enters {instance.name} on scan_in[{sink[2]}], "
                                   f"which has no complete chain", "open chain")
                        break
                    chain.length += inner.length
                    chain.parity ^= inner.parity
                    chain.first = chain.first or f"{instance.name}/{inner.first}"
                    chain.last = f"{instance.name}/{inner.last}"
                    for domain in inner.domains:
                        chain.domains.add(self.clock_domain(instance, domain.split()[0]) +
                                          (" inverted" if domain.endswith("inverted") else ""))
                    inner_gated = inner.gated
                    source = ("sub_out", instance.name, inner.end)
            self.chains[index] = chain

        # Every scan flop on a chain, enabled by scan_en
        for flop in self.scan_flops:
            if flop.name not in on_chain:
                self.error(f"flop {flop.name} is on no chain", "flop on no chain")
        for flop in self.other_flops:
            self.error(f"flop {flop.name} ({flop.cell}) has no scan input", "flop on no chain")
        enables = [(flop, "SE") for flop in self.scan_flops]
        enables += [(instance, "scan_en") for instance in self.instances.values() if instance.cell in self.subtraces]
        for instance, pin in enables:
            result = self.trace_back(instance.bits.get(pin))
            if not is_scan_enable(result):
                self.error(f"{pin} of {instance.name} is driven by {self.describe(result)}, not by scan_en", "scan enable")

        self.check_scan_in_loads(scan_in)
        self.scan_in_bits = {bit: index for bit, index in scan_in.items()}
        self.scan_out_bits = {bit: index for bit, index in scan_out.items()}

    def check_scan_in_loads(self, scan_in):
        """Every load of a scan_in port is a scan input

        Through buffers and inverters, a scan_in port may reach only the SI
        pins of scan flops whose next state ignores SI while SE is 0 (SE
        comes from scan_en, checked above) and the scan inputs of sub-blocks,
        whose own trace checks them in turn. With scan_en at 0, nothing then
        samples a scan_in port.
        """
        scan_flops = {flop.name for flop in self.scan_flops}
        ignores_si = {}
        counts = {"ports": 0, "SI": 0, "sub": 0, "buffers": 0}
        for bit, index in sorted(scan_in.items(), key=lambda item: item[1]):
            counts["ports"] += 1
            label = f"scan_in[{index}]"
            stack = [bit]
            seen = set()
            while stack:
                net = stack.pop()
                if net is None or net in seen:
                    continue
                seen.add(net)
                for load in self.loads.get(net, []):
                    if load[0] == "alias":
                        stack.append(load[1])
                        continue
                    if load[0] == "port":
                        self.error(f"{label} reaches output port {display(load[1])}", "scan input load")
                        continue
                    instance, pin = load
                    if instance.cell in self.subtraces:
                        if pin in self.subtraces[instance.cell].scan_in_bits:
                            counts["sub"] += 1
                        else:
                            self.error(f"{label} reaches {instance.name}/{pin}, which is no scan input",
                                       "scan input load")
                        continue
                    cell = self.cells[instance.cell]
                    if cell.buffer_kind() is not None:
                        counts["buffers"] += 1
                        stack.append(instance.bits.get(cell.outputs()[0]))
                        continue
                    if instance.name in scan_flops and pin == "SI":
                        if cell.name not in ignores_si:
                            try:
                                ignores_si[cell.name] = cell.samples_without("SI", {"SE": 0})
                            except NetlistError as error:
                                self.error(str(error), "scan input load")
                                ignores_si[cell.name] = True
                        if not ignores_si[cell.name]:
                            self.error(f"{label} reaches {instance.name}/SI ({cell.name}), whose next state "
                                       f"reads SI while SE is 0", "scan input load")
                        counts["SI"] += 1
                        continue
                    self.error(f"{label} reaches {instance.name}/{pin} ({instance.cell}), which is no scan input",
                               "scan input load")
        self.scan_in_loads = counts


def trace_module(name, modules, cells, done):
    if name in done:
        return done[name]
    module = modules[name]
    subtraces = {}
    for instance in module.instances:
        if instance.cell in modules and instance.cell not in subtraces:
            subtraces[instance.cell] = trace_module(instance.cell, modules, cells, done)
    trace = ModuleTrace(module, cells, subtraces)
    trace.trace()
    done[name] = trace
    return trace


def report(trace, limit, chains_path, sources):
    module = trace.module.name
    say(f"{module}: {len(trace.scan_flops)} scan flops, {len(trace.other_flops)} other flops, "
        f"{len(trace.latches)} latches, {len(trace.chains)} chains")
    say(f"{'chain':>5}  {'length':>6}  {'inverts':>7}  {'gated':>5}  {'domain':<16}  first and last flop")
    for index, chain in sorted(trace.chains.items()):
        domains = ", ".join(sorted(chain.domains)) or "-"
        length = chain.length if chain.end is not None else "open"
        gated = "yes" if chain.gated else "no"
        say(f"{index:>5}  {length:>6}  {'yes' if chain.parity else 'no':>7}  {gated:>5}  {domains:<16}  "
            f"{chain.first or '-'} .. {chain.last or '-'}")

    for index, chain in sorted(trace.chains.items()):
        if chain.end is None:
            continue
        if chain.end != index:
            trace.error(f"chain {index} ends at scan_out[{chain.end}]", "chain end")
        if chain.length == 0:
            trace.error(f"chain {index} holds no flop", "chain length")
        if chain.length > limit:
            trace.error(f"chain {index} holds {chain.length} flops, over the limit of {limit}", "chain length")
        if len(chain.domains) != 1 or any(domain.startswith("?") or " " in domain for domain in chain.domains):
            trace.error(f"chain {index} is clocked by {', '.join(sorted(chain.domains))}, not by one clock port", "clock")
    for instance in trace.latches:
        say(f"note: latch {instance.name} ({instance.cell}) is not a flop and is not traced")

    if trace.errors:
        kinds = {}
        for kind, text in trace.errors:
            kinds.setdefault(kind, []).append(text)
        for kind, texts in kinds.items():
            say(f"error: {len(texts)} x {kind}")
            for text in texts[:SHOWN_ERRORS]:
                say(f"  {text}")
            if len(texts) > SHOWN_ERRORS:
                say(f"  and {len(texts) - SHOWN_ERRORS} more")
        return False

    lengths = [chain.length for chain in trace.chains.values()]
    gated = sum(chain.gated for chain in trace.chains.values())
    say(f"{module}: {len(lengths)} chains, {sum(lengths)} flops, longest {max(lengths)} (limit {limit}), "
        f"{gated} ending in a scan_en gate")
    loads = trace.scan_in_loads
    say(f"{module}: scan inputs reach only scan inputs: {loads['ports']} scan_in ports reach {loads['SI']} SI pins "
        f"of scan flops that ignore SI while SE is 0 and {loads['sub']} sub-block scan inputs, "
        f"through {loads['buffers']} buffers and inverters")
    if chains_path:
        os.makedirs(os.path.dirname(os.path.abspath(chains_path)), exist_ok=True)
        with open(chains_path, "w") as handle:
            handle.write(f"# generated by tb/scan_shift/trace_chains.py from {' '.join(sources)}\n")
            handle.write("# port length inverts clock gated\n")
            for index, chain in sorted(trace.chains.items()):
                handle.write(f"{index} {chain.length} {chain.parity} {next(iter(chain.domains))} {int(chain.gated)}\n")
        say(f"chains written to {chains_path}")
    return True


def trace_design(top, netlists, liberty_patterns, limit, chains_path=None):
    """Trace every chain of top, print the chains and return whether all pass and the trace"""
    liberty = []
    for pattern in liberty_patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            raise NetlistError(f"no Liberty file matches {pattern}")
        liberty += found
    say(f"reading {len(liberty)} Liberty files")
    cells = read_liberty(liberty)
    say(f"reading {', '.join(netlists)}")
    modules = read_netlists(netlists)
    if top not in modules:
        raise NetlistError(f"module {top} is in none of the netlists")

    done = {}
    trace = trace_module(top, modules, cells, done)
    passed = True
    for name, subtrace in done.items():
        if name != top:
            passed &= report(subtrace, limit, None, netlists)
    passed &= report(trace, limit, chains_path, netlists)
    return passed, modules, cells, trace


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module to trace")
    parser.add_argument("--netlist", action="extend", nargs="+", required=True, help="netlist files")
    parser.add_argument("--liberty", action="extend", nargs="+", required=True, help="Liberty files or globs")
    parser.add_argument("--limit", type=int, required=True, help="longest chain allowed")
    parser.add_argument("--chains", help="chain list written for the testbench")
    args = parser.parse_args()

    try:
        passed, _, _, _ = trace_design(args.top, args.netlist, args.liberty, args.limit, args.chains)
    except NetlistError as error:
        print(f"TRACE FAIL {args.top}: {error}")
        return 1
    if not passed:
        print(f"TRACE FAIL {args.top}: the chains are broken or out of limits")
        return 1
    print(f"TRACE PASS {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
