#!/usr/bin/env python3
"""Write the reset testbench of a netlist: from X, both resets with clocks running, then a run in which the checked outputs must be 0 or 1."""

import argparse
import fnmatch
import os
import sys

from netlist import Unreadable, read_verilog


def memory_paths(module, modules, masters, prefix="dut"):
    """Hierarchical paths of every SRAM below a module."""
    paths = []
    for instance in module.instances:
        name = f"\\{instance.name} " if not instance.name.isidentifier() else instance.name
        if instance.master in masters:
            paths.append(f"{prefix}.{name}")
        elif instance.master in modules:
            paths.extend(memory_paths(modules[instance.master], modules, masters, f"{prefix}.{name}"))
    return paths


def testbench(top, module, clocks, resets, holds, checked, reset_cycles, run_cycles, memories, array):
    main_clock = clocks[0][0]
    lines = ["`timescale 1ns/1ps", "", "module four_state_tb;"]
    connections = []
    for port in module.ports:
        span = ""
        if port in module.ranges:
            high, low = module.ranges[port]
            span = f"[{high}:{low}] "
        kind = "logic" if module.directions[port] == "input" else "wire"
        lines.append(f"  {kind} {span}{port};")
        connections.append(f".{port}({port})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append("")
    lines.append("  int unknown [string];")
    lines.append("  int first_seen [string];")
    lines.append("  int sample_count = 0;")
    lines.append("  int start_unknown;")
    lines.append("")

    # The tables have no reset. They start at zero, so that an unknown
    # output comes from the logic and not from a table's contents.
    if memories:
        lines.append("  initial begin")
        for path in memories:
            lines.append(f"    foreach ({path}.{array}[word]) {path}.{array}[word] = '0;")
        lines.append("  end")
        lines.append("")

    # clocks from X
    for clock, period in clocks:
        lines.append(f"  initial begin")
        lines.append(f"    #1 {clock} = 1'b0;")
        lines.append(f"    forever #({period} / 2.0) {clock} = ~{clock};")
        lines.append(f"  end")
    lines.append("")

    # one sample of every checked bit
    lines.append("  task automatic check_outputs(int cycle);")
    lines.append("    sample_count++;")
    for port in checked:
        for index, bit in enumerate(module.bits(port)):
            select = bit[len(port):]
            lines.append(f"    if ($isunknown({port}{select})) begin")
            lines.append(f"      if (!unknown.exists(\"{bit}\")) first_seen[\"{bit}\"] = cycle;")
            lines.append(f"      unknown[\"{bit}\"]++;")
            lines.append("    end")
    lines.append("  endtask")
    lines.append("")

    lines.append("  initial begin")
    lines.append("    #0.5;")
    lines.append("    start_unknown = $countbits({" + ", ".join(checked) + "}, 1'bx, 1'bz);")
    lines.append("    #0.5;")
    for port in module.ports:
        if module.directions[port] != "input" or port in dict(clocks):
            continue
        value = "1'b0" if port in resets else holds.get(port, "'0")
        lines.append(f"    {port} = {value};")
    lines.append(f"    repeat ({reset_cycles}) @(posedge {main_clock});")
    lines.append(f"    @(negedge {main_clock});")
    lines.append("    check_outputs(-1);")
    for port in resets:
        lines.append(f"    {port} = 1'b1;")
    lines.append(f"    for (int cycle = 0; cycle < {run_cycles}; cycle++) begin")
    lines.append(f"      @(negedge {main_clock});")
    lines.append("      check_outputs(cycle);")
    lines.append("    end")
    lines.append("""    foreach (unknown[name])
      $display("reset: %s is unknown in %0d of %0d samples, first at cycle %0d after release",
               name, unknown[name], sample_count, first_seen[name]);
    $display("reset: %0d of %0d checked bits unknown before the reset", start_unknown, CHECKED_BITS);
    if (start_unknown == 0)
      $display("reset: the run did not start from unknown values");
    if (unknown.num() != 0 || start_unknown == 0)
      $error("RESET FAIL");
    else begin
      $display("reset: %0d checked bits known in all %0d samples", CHECKED_BITS, sample_count);
      $display("RESET PASS");
    end
    $finish;
  end""")
    bits = sum(len(module.bits(port)) for port in checked)
    lines.insert(3, f"  localparam int CHECKED_BITS = {bits};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True, help="PORT=PERIOD_NS, the first is the main clock")
    parser.add_argument("--reset", action="append", required=True, help="active-low reset port")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE for the whole run; other inputs are 0")
    parser.add_argument("--check", action="append", required=True, help="pattern of output ports that must be known")
    parser.add_argument("--memory", action="append", default=[], help="master name of an SRAM")
    parser.add_argument("--memory-array", default="", help="path of the word array inside the SRAM's model")
    parser.add_argument("--reset-cycles", type=int, default=24)
    parser.add_argument("--run-cycles", type=int, default=300)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        modules = read_verilog(arguments.netlist)
        if arguments.top not in modules:
            raise Unreadable(f"no module {arguments.top} in {', '.join(arguments.netlist)}")
        module = modules[arguments.top]
        clocks = []
        for entry in arguments.clock:
            port, _, period = entry.partition("=")
            clocks.append((port, float(period)))
        holds = {}
        for entry in arguments.hold:
            port, _, value = entry.partition("=")
            holds[port] = f"1'b{value}" if value in ("0", "1") else value
        for port in [name for name, _ in clocks] + arguments.reset + list(holds):
            if module.directions.get(port) != "input":
                raise Unreadable(f"{arguments.top} has no input {port}")
        outputs = [port for port in module.ports if module.directions[port] == "output"]
        checked = []
        for pattern in arguments.check:
            matches = [port for port in outputs if fnmatch.fnmatchcase(port, pattern)]
            if not matches:
                raise Unreadable(f"no output of {arguments.top} matches {pattern}")
            checked.extend(port for port in matches if port not in checked)
        memories = memory_paths(module, modules, set(arguments.memory))
        if arguments.memory and not memories:
            raise Unreadable(f"no SRAM of {', '.join(arguments.memory)} below {arguments.top}")
    except (OSError, Unreadable, ValueError) as error:
        print(f"reset: {error}", file=sys.stderr)
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "four_state_tb.sv"), "w") as handle:
        handle.write("// Generated by scripts/four_state.py\n")
        handle.write(testbench(arguments.top, module, clocks, arguments.reset, holds, checked,
                               arguments.reset_cycles, arguments.run_cycles, memories, arguments.memory_array))
    print(f"reset: {arguments.top}, {len(memories)} SRAMs filled with zeros, checking {', '.join(checked)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
