#!/usr/bin/env python3

import argparse
import re
import sys

import netlist

PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate\w+)_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATES = re.compile(r"sg13g2_s?lgcp_\d+$")
FLOP_OUTPUTS = {"Q": 0, "Q_N": 1}
PERIOD_NS = 50.0
RESULT = re.compile(r"^SCAN chain (\d+): (\d+) flops, (delivered|FAILED.*)$")


class ChainError(Exception):
    pass


class Level:
    def __init__(self, module, pins):
        self.module = module
        self.pins = pins
        self.nets = netlist.Nets(module)
        self.nets.connect(pins)
        self.instances = {name: (master, connections) for master, name, connections in module.instances}
        self.ports = {}
        for bit in module.port_bits("output"):
            self.ports.setdefault(self.nets.find(bit), []).append(bit)
        self.inputs = {self.nets.find(bit): bit for bit in module.port_bits("input")}
        self.flops = {name for master, name, connections in module.instances if "SCD" in pins[master]}
        self.registers = {name for master, name, connections in module.instances
                          if "CLK" in pins[master] and "Q" in pins[master] and "SCD" not in pins[master]}

    def pin_net(self, instance, pin):
        master, connections = self.instances[instance]
        name, _, index = pin.partition("[")
        bits = connections.get(name, [])
        if not bits:
            return None
        if index:
            msb, lsb = self.pins[master][name][1]
            return self.nets.find(bits[abs(msb - int(index.rstrip("]")))])
        return self.nets.find(bits[0])

    def clock_source(self, net):
        """The input port that clocks a net through buffers and clock
        gates, or None."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net in self.inputs:
                return self.inputs[net]
            drivers = self.nets.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            instance, master, _ = drivers[0]
            if PASS_THROUGH.match(master) or INVERTERS.match(master):
                net = self.pin_net(instance, "A")
            elif CLOCK_GATES.match(master):
                net = self.pin_net(instance, "CLK")
            else:
                return None
        return None


class Tracer:
    def __init__(self, modules, pins):
        self.modules = modules
        self.pins = pins
        self.levels = {}
        self.inner = {}

    def level(self, name):
        if name not in self.levels:
            self.levels[name] = Level(self.modules[name], self.pins)
        return self.levels[name]

    def successors(self, level, sources):
        """Every scan load reached from sources through buffers, inverters
        and delay cells: SCD pins, a partition's scan inputs, scan ports."""
        found = []
        seen = set()
        frontier = list(sources)
        while frontier:
            net, inverted = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for bit in level.ports.get(net, []):
                if bit.startswith("scan_out["):
                    found.append(("port", bit, inverted))
            for instance, master, pin in level.nets.loads.get(net, []):
                if pin == "SCD":
                    found.append(("flop", instance, inverted))
                elif master in self.modules and pin.startswith("scan_in["):
                    found.append(("block", (instance, pin), inverted))
                elif PASS_THROUGH.match(master) or INVERTERS.match(master):
                    output = "Y" if INVERTERS.match(master) else "X"
                    flip = inverted ^ bool(INVERTERS.match(master))
                    frontier.append((level.pin_net(instance, output), flip))
        return found

    def chain(self, module_name, port):
        """Length, inversion, flops, partition chains, end port and clocks
        of the chain from port."""
        level = self.level(module_name)
        net = level.nets.find(port)
        sources = [(net, 0)]
        length = 0
        inverted = 0
        flops = []
        blocks = []
        clocks = set()
        while True:
            found = self.successors(level, sources)
            if not found:
                where = flops[-1] if flops else port
                raise ChainError(f"{module_name}: chain from {port} ends after {length} flops, at {where}")
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:4])
                raise ChainError(f"{module_name}: chain from {port} forks after {length} flops into {names}")
            kind, item, inverted = found[0]
            if kind == "port":
                return length, inverted, flops, blocks, item, clocks
            if kind == "flop":
                if item in flops:
                    raise ChainError(f"{module_name}: chain from {port} loops at {item}")
                flops.append(item)
                length += 1
                clocks.add(level.clock_source(level.pin_net(item, "CLK")))
                sources = [(level.pin_net(item, pin), inverted ^ flip) for pin, flip in FLOP_OUTPUTS.items()
                           if pin in self.pins[level.instances[item][0]]]
                continue
            instance, pin = item
            master = level.instances[instance][0]
            inner_length, inner_inverted, inner_flops, _, end, inner_clocks = self.chain(master, pin)
            for clock in inner_clocks:
                clocks.add(level.clock_source(level.pin_net(instance, clock)) if clock else None)
            blocks.append((instance, pin, inner_length))
            self.inner.setdefault(master, set()).update(inner_flops)
            length += inner_length
            sources = [(level.pin_net(instance, end), inverted ^ inner_inverted)]


def trace(arguments):
    modules = netlist.read(arguments.netlist)
    top = modules[arguments.top]
    for port in arguments.clock + [setting.partition("=")[0] for setting in arguments.set] + ["scan_in"]:
        if top.direction.get(port) != "input":
            print(f"ERROR {arguments.top} has no input {port}")
            return 1
    pins = netlist.pin_directions(arguments.models)
    for name, module in modules.items():
        pins[name] = netlist.module_pins(module)
    tracer = Tracer(modules, pins)
    level = tracer.level(arguments.top)

    errors = []
    chains = []
    covered = set()
    used_blocks = []
    for bit in sorted(top.bits("scan_in"), key=lambda bit: int(bit[8:-1])):
        index = int(bit[8:-1])
        try:
            length, inverted, flops, blocks, end, clocks = tracer.chain(arguments.top, bit)
        except ChainError as error:
            errors.append(str(error))
            continue
        if end != f"scan_out[{index}]":
            errors.append(f"chain {index} starts at {bit} and ends at {end}")
            continue
        if None in clocks:
            errors.append(f"chain {index} holds a flop whose clock was not traced to a port")
        elif len(clocks) != 1:
            errors.append(f"chain {index} mixes the clocks {', '.join(sorted(clocks))}")
        covered.update(flops)
        used_blocks.extend((instance, pin) for instance, pin, _ in blocks)
        parts = ", ".join(f"{instance} {pin} {count}" for instance, pin, count in blocks)
        clock = ", ".join(sorted(str(clock) for clock in clocks))
        chains.append((index, length, inverted, parts, clock))

    # FLOPS OFF THE CHAINS
    off = sorted(level.flops - covered)
    if off:
        errors.append(f"{arguments.top}: {len(off)} scan flops on no complete chain, first {off[0]}")
    for name in tracer.inner:
        inner = tracer.level(name)
        off = sorted(inner.flops - tracer.inner[name])
        if off:
            errors.append(f"{name}: {len(off)} scan flops on no complete chain, first {off[0]}")
    for name in [arguments.top] + sorted(tracer.inner):
        registers = sorted(tracer.level(name).registers)
        if registers:
            errors.append(f"{name}: {len(registers)} registers without scan, first {registers[0]}")
    if len(set(used_blocks)) != len(used_blocks):
        errors.append("a partition chain is used by two top chains")

    with open(arguments.chains, "w") as handle:
        for index, length, inverted, parts, clock in chains:
            line = f"chain {index}: {length} flops on {clock}"
            if inverted:
                line += ", inverted"
            if parts:
                line += f" ({parts})"
            handle.write(line + "\n")
            print(line)
    for error in errors:
        print(f"ERROR {error}")
    if errors or not chains:
        print(f"scan trace failed: {len(errors)} errors")
        return 1

    write_bench(arguments, top, chains)
    with open(arguments.files, "w") as handle:
        handle.write("\n".join(arguments.models + arguments.netlist + [arguments.bench]) + "\n")
    print(f"{len(chains)} chains traced, {sum(c[1] for c in chains)} flops")
    return 0


def port_value(name, arguments):
    for setting in arguments.set:
        port, _, value = setting.partition("=")
        if port == name:
            return f"'{value}" if value in ("0", "1") else value
    return "'0"


def write_bench(arguments, top, chains):
    count = len(top.bits("scan_in"))
    lengths = {chain[0]: chain[1] for chain in chains}
    inversions = {chain[0]: chain[2] for chain in chains}
    longest = max(lengths.values())
    connections = []
    for port in top.ports:
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif port in arguments.clock:
            value = "clock"
        elif top.direction[port] == "input":
            value = port_value(port, arguments)
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    newline = "\n"
    length_cases = newline.join(f"      {c}: return {lengths[c]};" for c in range(count))
    inversion_bits = "".join(str(inversions[c]) for c in reversed(range(count)))
    text = f"""`timescale 1ns / 1ps
module scan_flush;
  localparam int CHAINS = {count};
  localparam logic [CHAINS-1:0] INVERT = {count}'b{inversion_bits};
  localparam int LONGEST = {longest};
  localparam int BLOCK = LONGEST + 8;
  localparam int PATTERN = 2 * BLOCK + 64;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic pattern [PATTERN];
  int mismatches [CHAINS];
  int first [CHAINS];
  logic [15:0] lfsr;

  initial forever #({PERIOD_NS / 2}) clock = ~clock;

  function automatic int length(int chain);
    case (chain)
{length_cases}
      default: return 0;
    endcase
  endfunction

  {arguments.top} dut (
{("," + newline).join(connections)}
  );

  // PATTERN
  // An alternating block and a walking one, each longer than the longest
  // chain, then a pseudo-random tail.
  initial begin
    lfsr = 16'hace1;
    for (int t = 0; t < PATTERN; t++) begin
      if (t < BLOCK) begin
        pattern[t] = t[0] == 1'b0;
      end else if (t < 2 * BLOCK) begin
        pattern[t] = t == BLOCK + 8;
      end else begin
        pattern[t] = lfsr[0];
        lfsr = {{lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]}};
      end
    end
  end

  // SHIFT AND COMPARE
  // Before edge k the output holds the bit shifted in at edge k - length.
  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      mismatches[c] = 0;
      first[c] = -1;
    end
    #1;
    for (int k = 0; k < PATTERN + LONGEST; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= length(c) && k < PATTERN + length(c)) begin
          if (scan_out[c] !== (pattern[k - length(c)] ^ INVERT[c])) begin
            if (mismatches[c] == 0) first[c] = k;
            mismatches[c]++;
          end
        end
        scan_in[c] = k < PATTERN ? pattern[k] : 1'b0;
      end
      @(negedge clock);
    end

    // REPORT
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0)
        $display("SCAN chain %0d: %0d flops, delivered", c, length(c));
      else
        $display("SCAN chain %0d: %0d flops, FAILED %0d of %0d bits, first at shift %0d",
                 c, length(c), mismatches[c], PATTERN, first[c]);
    end
    for (int c = 0; c < CHAINS; c++)
      if (mismatches[c] != 0) $error("scan chain %0d failed", c);
    $display("SCAN done after %0d shifts", PATTERN + LONGEST);
    $finish;
  end
endmodule
"""
    with open(arguments.bench, "w") as handle:
        handle.write(text)


def judge(arguments):
    expected = {}
    with open(arguments.chains) as handle:
        for line in handle:
            match = re.match(r"chain (\d+): (\d+) flops", line)
            if not match:
                print(f"ERROR unreadable chain line: {line.strip()}")
                return 1
            expected[int(match.group(1))] = int(match.group(2))
    seen = {}
    done = False
    with open(arguments.log, errors="replace") as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("SCAN done"):
                done = True
            match = RESULT.match(line)
            if match:
                seen[int(match.group(1))] = (int(match.group(2)), match.group(3))
    failures = 0
    for index in sorted(expected):
        if index not in seen:
            print(f"chain {index}: no result in the log")
            failures += 1
            continue
        length, outcome = seen[index]
        print(f"chain {index}: {length} flops, {outcome}")
        if length != expected[index] or outcome != "delivered":
            failures += 1
    if not done:
        print("the simulation did not reach its end")
        failures += 1
    if not expected:
        print("no chains to judge")
        failures += 1
    passed = sum(1 for index in expected if seen.get(index) == (expected[index], "delivered"))
    print(f"{passed} passed, {failures} failed" if done else "scan flush failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("trace", help="trace the chains, write the testbench and file list")
    command.add_argument("--top", required=True)
    command.add_argument("--netlist", action="append", required=True, help="top netlist first")
    command.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    command.add_argument("--clock", action="append", default=[], help="clock port, shifted at 50 ns")
    command.add_argument("--set", action="append", default=[], help="PORT=VALUE held during shift")
    command.add_argument("--chains", required=True)
    command.add_argument("--bench", required=True)
    command.add_argument("--files", required=True)
    command = commands.add_parser("judge", help="read the simulation log back")
    command.add_argument("--chains", required=True)
    command.add_argument("--log", required=True)
    arguments = parser.parse_args()
    try:
        return trace(arguments) if arguments.command == "trace" else judge(arguments)
    except (netlist.NetlistError, OSError) as error:
        print(f"ERROR {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
