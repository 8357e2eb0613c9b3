#!/usr/bin/env python3
"""Trace the scan chains of a routed netlist and write the shift testbench for them."""

import argparse
import collections
import json
import os
import re
import sys

from check_cells import unloaded_class
from netlist import Unreadable, read_cells, read_verilog

PATTERN_BITS = 64
SHIFT_PERIOD_NS = 40


def read_flow_chains(path):
    """Chains as the scan stitch reports them: index to (clock, flops)."""
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"scan: chain (\d+) on (\S+), (\d+) flops$", line.strip())
            if match:
                chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not chains:
        raise Unreadable(f"{path}: no chain reported")
    return chains


class Level:
    """One module of the netlist with its loads indexed by net."""

    def __init__(self, module, modules, cells):
        self.module = module
        self.modules = modules
        self.cells = cells
        self.loads = collections.defaultdict(list)
        self.drivers = {}
        self.outputs = set(module.port_bits("output"))
        for instance in module.instances:
            pins = self.pin_bits(instance)
            for pin, bit, direction in pins:
                if direction == "input":
                    self.loads[bit].append((instance, pin))
                elif direction == "output":
                    self.drivers[(instance.name, pin)] = bit
        for left, right in module.assigns:
            self.loads[right].append((None, left))

    def pin_bits(self, instance):
        """(pin bit, net, direction) of every connection of an instance."""
        if instance.master in self.cells:
            cell = self.cells[instance.master]
            result = []
            for pin, bits in instance.connections.items():
                if len(bits) != 1:
                    raise Unreadable(f"{instance.name}: pin {pin} of {instance.master} has {len(bits)} bits")
                direction = "input" if pin in cell.inputs else "output" if pin in cell.outputs else None
                if direction is None:
                    raise Unreadable(f"{instance.name}: {instance.master} has no pin {pin}")
                result.append((pin, bits[0], direction))
            return result
        if instance.master in self.modules:
            master = self.modules[instance.master]
            result = []
            for pin, bits in instance.connections.items():
                names = master.bits(pin)
                if len(names) != len(bits):
                    raise Unreadable(f"{instance.name}: pin {pin} has {len(bits)} bits, {instance.master} declares {len(names)}")
                result.extend((name, bit, master.directions.get(pin)) for name, bit in zip(names, bits))
            return result
        return []

    def follow(self, net):
        """Scan endpoints that a net reaches through buffers and inverters,
        each with the number of inversions on the way."""
        found = []
        queue = [(net, 0)]
        seen = {net}
        while queue:
            current, inversions = queue.pop()
            if current in self.outputs:
                found.append(("port", current, inversions))
            for instance, pin in self.loads.get(current, []):
                if instance is None:
                    following = [(pin, inversions)]
                elif instance.master in self.cells:
                    cell = self.cells[instance.master]
                    if cell.scan_flop and pin == "SCD":
                        found.append(("flop", instance, inversions))
                        continue
                    sense = cell.buffer_sense
                    if sense is None:
                        continue
                    output = next(iter(cell.outputs))
                    net_out = self.drivers.get((instance.name, output))
                    following = [(net_out, inversions + sense)] if net_out else []
                elif instance.master in self.modules and pin.startswith("scan_in["):
                    found.append(("partition", (instance, pin), inversions))
                    continue
                else:
                    continue
                for net_out, count in following:
                    if net_out not in seen:
                        seen.add(net_out)
                        queue.append((net_out, count))
        return [entry for entry in found if entry[0] != "port" or entry[1].startswith("scan_out[")]

    def flop_output(self, instance):
        cell = self.cells[instance.master]
        internal = cell.state.args[0]
        for pin, function in cell.outputs.items():
            net = self.drivers.get((instance.name, pin))
            if net is None:
                continue
            function = (function or "").replace(" ", "")
            if function == internal:
                return net, 0
            if function in (cell.state.args[1], f"!{internal}", f"!({internal})"):
                return net, 1
        raise Unreadable(f"{instance.name}: no output of {instance.master} is connected")

    def trace(self, start, partition_chains, members):
        """Length, inversions, end port and partition chains of the chain that
        starts at a net."""
        net = start
        length = 0
        segments = []
        inversions = 0
        while True:
            endpoints = self.follow(net)
            if len(endpoints) != 1:
                names = ", ".join(describe(entry) for entry in endpoints) or "nothing"
                raise Unreadable(f"chain from {start} breaks after {length} flops: {net} reaches {names}")
            kind, target, count = endpoints[0]
            inversions += count
            if kind == "port":
                return length, inversions % 2, target, segments
            if kind == "flop":
                if target.name in members:
                    raise Unreadable(f"chain from {start} passes {target.name} twice")
                members.add(target.name)
                length += 1
                net, count = self.flop_output(target)
                inversions += count
                continue
            instance, pin = target
            index = int(pin[len("scan_in["):-1])
            inner_length, inner_inversions = partition_chains[(instance.master, index)]
            segments.append((instance.master, index))
            length += inner_length
            inversions += inner_inversions
            names = self.modules[instance.master].bits("scan_out")
            net = instance.connections["scan_out"][names.index(f"scan_out[{index}]")]

    def flops(self):
        return [instance for instance in self.module.instances
                if instance.master in self.cells and self.cells[instance.master].flop]

    def spare_flops(self):
        """The spare flops still in reserve, their clock pins on a tie net, which stay out of the chains by design."""
        return [instance for instance in self.flops() if unloaded_class(instance.name, instance.master, None) == "spare"
                and re.match(r"^spare_c[0-9]{2}_tie_[0-9]+$", (instance.connections.get("CLK") or [""])[0] or "")]


def describe(entry):
    kind, target, _ = entry
    if kind == "port":
        return f"port {target}"
    if kind == "flop":
        return f"{target.name}/SCD"
    return f"{target[0].name}/{target[1]}"


def trace_level(name, modules, cells, partition_chains, off_chain=frozenset()):
    """Every chain of one module, keyed by the index of its scan_in bit. The
    registers that a metal-only change built on spare flops may stay off the
    chains, and only those named."""
    level = Level(modules[name], modules, cells)
    chains = {}
    members = set()
    for port in level.module.bits("scan_in"):
        index = int(port[len("scan_in["):-1])
        length, inversions, end, segments = level.trace(port, partition_chains, members)
        if end != f"scan_out[{index}]":
            raise Unreadable(f"chain from {port} ends at {end}")
        chains[index] = (length, inversions, segments)
    spares = {instance.name for instance in level.spare_flops()}
    chained_spares = sorted(member for member in members if member in spares)
    if chained_spares:
        raise Unreadable(f"{name}: the spare flops {', '.join(chained_spares[:3])} are on a chain")
    unchained = sorted(instance.name for instance in level.flops()
                       if instance.name not in members and instance.name not in spares)
    allowed = [flop for flop in unchained if flop in off_chain]
    missing = [flop for flop in unchained if flop not in off_chain]
    if missing:
        raise Unreadable(f"{name}: {len(missing)} of {len(level.flops()) - len(spares)} flops are on no chain, "
                         f"spare flops left out: {', '.join(missing[:3])}")
    if spares:
        print(f"scan: {name}: {len(spares)} spare flops on no chain, as planned")
    if allowed:
        print(f"scan: {name}: {len(allowed)} registers of a metal-only change on no chain: {' '.join(allowed)}")
    return chains


def testbench(top, module, chains, clocks, holds):
    """A testbench that shifts a pattern through the chains of each clock in turn."""
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;"]
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        high, low = module.ranges.get(port, (0, 0))
        span = f"[{high}:{low}] " if port in module.ranges else ""
        if direction == "input":
            lines.append(f"  logic {span}{port};")
        else:
            lines.append(f"  wire {span}{port};")
        connections.append(f".{port}({port})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append("")
    indexes = sorted(chains)
    count = len(indexes)
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int PATTERN = {PATTERN_BITS};")
    lines.append(f"  int port_index [CHAINS] = '{{{', '.join(str(index) for index in indexes)}}};")
    lines.append(f"  int chain_length [CHAINS] = '{{{', '.join(str(chains[index][0]) for index in indexes)}}};")
    lines.append(f"  bit inverted [CHAINS] = '{{{', '.join(str(chains[index][1]) for index in indexes)}}};")
    lines.append(f"  string chain_clock [CHAINS] = '{{{', '.join(chr(34) + clocks[index] + chr(34) for index in indexes)}}};")
    lines.append("  bit pattern [CHAINS][PATTERN];")
    lines.append("  int errors = 0;")
    lines.append("")
    lines.append("  // The scan inputs change a quarter period ahead of the edge.")
    lines.append("  task automatic pulse(string clock);")
    lines.append(f"    #{SHIFT_PERIOD_NS // 4};")
    for clock in sorted(set(clocks.values())):
        lines.append(f"    if (clock == \"{clock}\") {clock} = 1'b1;")
    lines.append(f"    #{SHIFT_PERIOD_NS // 2};")
    for clock in sorted(set(clocks.values())):
        lines.append(f"    {clock} = 1'b0;")
    lines.append(f"    #{SHIFT_PERIOD_NS // 4};")
    lines.append("  endtask")
    lines.append("")
    lines.append("""  // shift every chain of one clock together
  task automatic shift(string clock);
    int longest = 0;
    int arrived [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_clock[chain] == clock && chain_length[chain] > longest)
        longest = chain_length[chain];
    for (int chain = 0; chain < CHAINS; chain++)
      arrived[chain] = 0;
    for (int count = 1; count <= longest + PATTERN; count++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (chain_clock[chain] == clock)
          scan_in[port_index[chain]] = count <= PATTERN ? pattern[chain][count - 1] : 1'b0;
      pulse(clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        logic seen;
        if (chain_clock[chain] != clock)
          continue;
        bit_index = count - chain_length[chain];
        seen = scan_out[port_index[chain]];
        if (bit_index < 0) begin
          if (seen !== 1'bx) begin
            if (errors < 20)
              $display("scan: chain %0d: scan_out[%0d] is %b after %0d edges, before the pattern can arrive",
                       chain, port_index[chain], seen, count);
            errors++;
          end
        end else if (bit_index < PATTERN) begin
          if (seen !== (pattern[chain][bit_index] ^ inverted[chain])) begin
            if (errors < 20)
              $display("scan: chain %0d: scan_out[%0d] is %b after %0d edges, pattern bit %0d is %b",
                       chain, port_index[chain], seen, count, bit_index, pattern[chain][bit_index]);
            errors++;
          end else
            arrived[chain]++;
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_clock[chain] == clock)
        $display("scan: chain %0d (scan_in[%0d] to scan_out[%0d], %s): %0d flops, %0d of %0d pattern bits arrived in order",
                 chain, port_index[chain], port_index[chain], clock, chain_length[chain], arrived[chain], PATTERN);
  endtask

  initial begin
    bit [31:0] state;
    state = 32'h1;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int index = 0; index < PATTERN; index++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain][index] = state[0];
      end
    #1;""")
    for port in module.ports:
        if module.directions[port] == "input":
            value = holds.get(port, "'0")
            lines.append(f"    {port} = {value};")
    lines.append("""    #1;""")
    for clock in sorted(set(clocks.values())):
        lines.append(f"    shift(\"{clock}\");")
    lines.append("""    if (errors != 0) begin
      $display("scan: %0d mismatches", errors);
      $error("SCAN FAIL");
    end else
      $display("SCAN PASS");
    $finish;
  end
endmodule""")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist of the level, then of its partitions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", required=True, help="Liberty of the standard cells")
    parser.add_argument("--flow-log", action="append", required=True,
                        help="MODULE=LOG: the scan stitch's log of a level")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during the shift")
    parser.add_argument("--out", required=True, help="folder of the testbench")
    parser.add_argument("--off-chain", action="append", default=[],
                        help="MODULE=PATCH: a metal-only change whose spare flops that it clocks stay off the chains")
    arguments = parser.parse_args()

    try:
        cells = read_cells(arguments.lib)
        modules = read_verilog(arguments.netlist)
        if arguments.top not in modules:
            raise Unreadable(f"no module {arguments.top} in {', '.join(arguments.netlist)}")
        flow = {}
        for entry in arguments.flow_log:
            name, _, path = entry.partition("=")
            flow[name] = read_flow_chains(path)
        off_chain = {}
        for entry in arguments.off_chain:
            name, _, path = entry.partition("=")
            with open(path) as stream:
                for line in stream:
                    words = line.split("#", 1)[0].split()
                    if len(words) == 4 and words[0] == "connect" and words[2] == "CLK":
                        off_chain.setdefault(name, set()).add(words[1])

        if arguments.top not in flow:
            raise Unreadable(f"no scan stitch log given for {arguments.top}")

        # partitions first, then the level
        partition_chains = {}
        partitions = sorted({instance.master for instance in modules[arguments.top].instances
                             if instance.master in modules})
        for name in partitions:
            if name not in flow:
                raise Unreadable(f"no scan stitch log given for the partition {name}")
            for index, (length, inversions, _) in trace_level(name, modules, cells, {},
                                                              off_chain.get(name, frozenset())).items():
                partition_chains[(name, index)] = (length, inversions)
        chains = trace_level(arguments.top, modules, cells, partition_chains, off_chain.get(arguments.top, frozenset()))

        # the chain table against the flow's reports
        clocks = {}
        mismatches = []
        for index, (length, inversions, segments) in sorted(chains.items()):
            parts = [(arguments.top, index)] if index in flow[arguments.top] else []
            parts += segments
            if not parts:
                raise Unreadable(f"chain {index} is in no scan stitch log")
            expected = sum(flow[name][inner][1] for name, inner in parts)
            chain_clocks = {flow[name][inner][0] for name, inner in parts}
            if len(chain_clocks) != 1:
                raise Unreadable(f"chain {index} runs on {', '.join(sorted(chain_clocks))}")
            clocks[index] = chain_clocks.pop()
            if length != expected:
                mismatches.append(f"chain {index}: {length} flops in the netlist, {expected} in the stitch logs")
        if mismatches:
            raise Unreadable("; ".join(mismatches))
    except (OSError, Unreadable, KeyError, ValueError) as error:
        print(f"scan: {error}", file=sys.stderr)
        return 1

    holds = {}
    for entry in arguments.hold:
        port, _, value = entry.partition("=")
        holds[port] = f"1'b{value}" if value in ("0", "1") else value
    for clock in set(clocks.values()):
        holds[clock] = "1'b0"
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "scan_shift_tb.sv"), "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py\n")
        handle.write(testbench(arguments.top, modules[arguments.top], chains, clocks, holds))
    with open(os.path.join(arguments.out, "chains.json"), "w") as handle:
        json.dump({str(index): {"flops": length, "inverted": inversions, "clock": clocks[index]}
                   for index, (length, inversions, _) in sorted(chains.items())}, handle, indent=1)
    for index, (length, inversions, _) in sorted(chains.items()):
        print(f"scan: chain {index} on {clocks[index]}: {length} flops{', inverted' if inversions else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
