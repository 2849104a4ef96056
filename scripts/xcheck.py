#!/usr/bin/env python3

import argparse
import fnmatch
import json
import re
import sys

import netlist

RESULT = re.compile(r"^XCHECK (\S+): (known|UNKNOWN.*)$")


def bench(arguments):
    modules = netlist.read(arguments.netlist)
    top = modules[arguments.top]
    with open(arguments.design) as handle:
        design = json.load(handle)
    clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"] if clock["port"] in top.ports}
    resets = [reset["port"] for reset in [design["reset"]] + design.get("more_resets", [])
              if reset["port"] in top.ports]
    if any(reset["active"] != "low" for reset in [design["reset"]] + design.get("more_resets", [])):
        print("ERROR only active-low resets are held")
        return 1
    if not clocks or not resets:
        print(f"ERROR {arguments.top} has no clock or no reset of the design")
        return 1
    core = design["clocks"][0]["port"]
    settings = {}
    for item in arguments.set:
        port, _, value = item.partition("=")
        settings[port] = f"'{value}" if value in ("0", "1") else value
    for port in list(clocks) + resets + list(settings):
        if top.direction.get(port) != "input":
            print(f"ERROR {arguments.top} has no input {port}")
            return 1

    controls = []
    for port in top.ports:
        if top.direction[port] != "output" or port in arguments.ignore:
            continue
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.control):
            controls.append(port)
    outputs = [port for port in top.ports if top.direction[port] == "output"]
    unchecked = [port for port in outputs if port not in controls]
    missing = [pattern for pattern in arguments.control
               if not any(fnmatch.fnmatchcase(port, pattern) for port in outputs)]
    if missing:
        print(f"ERROR no output matches {', '.join(missing)}")
        return 1

    fastest = min(float(period) for period in clocks.values())
    declarations = [f"  logic {port} = 1'b0;" for port in clocks]
    declarations += [f"  wire [{len(top.bits(port)) - 1}:0] {port};" for port in outputs]
    generators = []
    for port, period in clocks.items():
        half = float(period) / 2
        generators.append(f"""  initial begin
    #({fastest / 2});
    forever begin
      {port} = 1'b1;
      #({half});
      {port} = 1'b0;
      #({half});
    end
  end""")
    connections = []
    for port in top.ports:
        if port in clocks or top.direction[port] == "output":
            value = port
        elif port in resets:
            value = "reset_n"
        else:
            value = settings.get(port, "'0")
        connections.append(f"    .{port}({value})")
    samples = []
    reports = []
    for index, port in enumerate(controls):
        samples.append(f"""      if ($isunknown({port})) begin
        if (unknown[{index}] == 0) first[{index}] = cycle;
        unknown[{index}]++;
      end""")
        reports.append(f"""    if (unknown[{index}] == 0)
      $display("XCHECK {port}: known");
    else
      $display("XCHECK {port}: UNKNOWN in %0d of %0d cycles, first at cycle %0d, now %b",
               unknown[{index}], CYCLES, first[{index}], {port});""")
    newline = "\n"
    text = f"""`timescale 1ns / 1ps
module xcheck;
  localparam int RESET_CYCLES = {arguments.reset_cycles};
  localparam int SETTLE = {arguments.settle};
  localparam int CYCLES = {arguments.cycles};
  localparam int CONTROLS = {len(controls)};

{newline.join(declarations)}
  logic reset_n = 1'b0;
  logic checking = 1'b0;
  int cycle = 0;
  int failed = 0;
  int unknown [CONTROLS];
  int first [CONTROLS];

  // CLOCKS
  // Every clock rises first at half the fastest period, so the rising
  // edges of a divided clock fall on rising edges of the core clock.
{newline.join(generators)}

  {arguments.top} dut (
{("," + newline).join(connections)}
  );

  // SAMPLE
  always @(negedge {core}) begin
    if (checking) begin
{newline.join(samples)}
    end
  end

  // RESET, RELEASE AND REPORT
  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      unknown[i] = 0;
      first[i] = -1;
    end
    repeat (RESET_CYCLES) @(negedge {core});
    reset_n = 1'b1;
    repeat (SETTLE) @(posedge {core});
    checking = 1'b1;
    for (cycle = 0; cycle < CYCLES; cycle++)
      @(posedge {core});
    checking = 1'b0;
{newline.join(reports)}
    for (int i = 0; i < CONTROLS; i++)
      if (unknown[i] != 0) failed++;
    if (failed != 0) $error("%0d control outputs unknown after reset", failed);
    $display("XCHECK done after %0d cycles of {core}", CYCLES);
    $finish;
  end
endmodule
"""
    with open(arguments.bench, "w") as handle:
        handle.write(text)
    with open(arguments.files, "w") as handle:
        handle.write("\n".join(arguments.models + arguments.netlist + [arguments.bench]) + "\n")
    with open(arguments.controls, "w") as handle:
        handle.write("".join(f"{port}\n" for port in controls))
    print(f"checked: {' '.join(controls)}")
    print(f"not checked: {' '.join(unchecked)}")
    return 0


def judge(arguments):
    with open(arguments.controls) as handle:
        expected = [line.strip() for line in handle if line.strip()]
    seen = {}
    done = False
    with open(arguments.log, errors="replace") as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("XCHECK done"):
                done = True
            match = RESULT.match(line)
            if match:
                seen[match.group(1)] = match.group(2)
    failures = 0
    for port in expected:
        outcome = seen.get(port, "no result in the log")
        print(f"{port}: {outcome}")
        if outcome != "known":
            failures += 1
    if not expected:
        print("no control outputs")
        failures += 1
    if not done:
        print("the simulation did not reach its end")
        failures += 1
    passed = sum(1 for port in expected if seen.get(port) == "known")
    print(f"{passed} passed, {failures} failed" if done else "reset check failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="no control output unknown after reset")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("bench", help="write the testbench and file list")
    command.add_argument("--top", required=True)
    command.add_argument("--netlist", action="append", required=True, help="top netlist first")
    command.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    command.add_argument("--design", required=True, help="design.json, for clocks and resets")
    command.add_argument("--set", action="append", default=[], help="PORT=VALUE, others are 0")
    command.add_argument("--control", action="append", required=True, help="output port pattern")
    command.add_argument("--ignore", action="append", default=[], help="output never checked")
    command.add_argument("--reset-cycles", type=int, default=16)
    command.add_argument("--settle", type=int, default=8)
    command.add_argument("--cycles", type=int, default=512)
    command.add_argument("--bench", required=True)
    command.add_argument("--files", required=True)
    command.add_argument("--controls", required=True)
    command = commands.add_parser("judge", help="read the simulation log back")
    command.add_argument("--controls", required=True)
    command.add_argument("--log", required=True)
    arguments = parser.parse_args()
    try:
        return bench(arguments) if arguments.command == "bench" else judge(arguments)
    except (netlist.NetlistError, OSError, ValueError, KeyError) as error:
        print(f"ERROR {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
