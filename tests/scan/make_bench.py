#!/usr/bin/env python3
# Scan shift bench for a stitched netlist

import argparse
import re
import sys
from pathlib import Path

BENCH = """\
// Scan shift bench for {top}, written by tests/scan/make_bench.py

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};

{declarations}
  logic [CHAINS-1:0] pattern [CYCLES];
  int errors [CHAINS];
  int compared [CHAINS];
  int first_known [CHAINS];

  {top} dut (
{connections}
  );

  // Toggle every chain clock at the shift period
{clocks}
  // Draw each chain's pattern from one xorshift generator
  initial begin
    logic [31:0] state;
    state = 32'h2545f491;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[cycle][chain] = state[7];
      end
    end
  end

  // Shift in at each falling edge, and check the word that left on the rising edge before it
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      compared[chain] = 0;
      first_known[chain] = -1;
    end
{tie_offs}
    scan_in = pattern[0];
    $display("scan: {top}, %0d chains, %0d shift cycles", CHAINS, CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge {first_clock});
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = cycle;
        if (cycle < LENGTH[chain] - 1) continue;

        // The chain inverts once a flop, since the scan flops have only QN
        expected = pattern[cycle - LENGTH[chain] + 1][chain] ^ LENGTH[chain][0];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= 5)
            $display("scan: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
        end
      end
      if (cycle + 1 < CYCLES) scan_in = pattern[cycle + 1];
      if (cycle % 1000 == 999) $display("scan: %0d cycles shifted", cycle + 1);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      // From an unknown start, a chain of the right length shows its first known bit exactly then
      if (first_known[chain] != LENGTH[chain] - 1) errors[chain]++;
      $display("scan: chain %0d length %0d, first known output at cycle %0d, %0d bits compared, %0d errors",
               chain, LENGTH[chain], first_known[chain], compared[chain], errors[chain]);
      if (errors[chain] > 0 || compared[chain] < {minimum}) $error("scan: chain %0d failed", chain);
    end
    $finish;
  end

endmodule
"""


def read_ports(path, top):
    text = Path(path).read_text()
    start = re.search(rf"^module {re.escape(top)}\b", text, flags=re.M)
    if not start:
        sys.exit(f"make_bench: no module {top} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, flags=re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports.append((direction, width, name))
    if not ports:
        sys.exit(f"make_bench: no ports read from {top} in {path}")
    return ports


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 7 or not words[0].isdigit() or not words[2].isdigit():
            sys.exit(f"make_bench: cannot read chain line '{line}' in {path}")
        chains.append({"chain": int(words[0]), "clock": words[1], "length": int(words[2]),
                       "scan_in": words[3], "scan_out": words[4]})
    if not chains:
        sys.exit(f"make_bench: no chains in {path}")
    if [c["chain"] for c in chains] != list(range(len(chains))):
        sys.exit(f"make_bench: chains in {path} are not numbered 0 to {len(chains) - 1}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--extra", type=int, default=200, help="cycles shifted beyond the longest chain")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.top)
    chains = read_chains(args.chains)
    widths = {name: width for _, width, name in ports}
    clocks = sorted({c["clock"] for c in chains})

    # Check the netlist's scan ports against the report
    for chain in chains:
        if chain["scan_in"] != f"scan_in[{chain['chain']}]" or chain["scan_out"] != f"scan_out[{chain['chain']}]":
            sys.exit(f"make_bench: chain {chain['chain']} uses {chain['scan_in']} and {chain['scan_out']}")
    for name in ("scan_in", "scan_out", "scan_en", *clocks):
        if name not in widths:
            sys.exit(f"make_bench: {args.top} has no port {name}")
    if widths["scan_in"] != len(chains) or widths["scan_out"] != len(chains):
        sys.exit(f"make_bench: {len(chains)} chains but scan_in is {widths['scan_in']} bits wide")

    # Hold the test inputs at shift and every other input low
    declarations, connections, tie_offs = [], [], []
    for direction, width, name in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  logic {vector}{name};")
        connections.append(f"    .{name}({name})")
        if direction == "input" and name not in clocks and name != "scan_in":
            value = 1 if name in ("scan_en", "scan_mode") else 0
            tie_offs.append(f"    {name} = '{value};")

    # Run all clocks in phase at 10 ns, as the shift constraints have them
    clock_lines = [f"  initial begin\n    {c} = 1'b0;\n    forever #5 {c} = ~{c};\n  end\n" for c in clocks]

    longest = max(c["length"] for c in chains)
    bench = BENCH.format(
        top=args.top,
        chains=len(chains),
        cycles=longest + args.extra,
        lengths=", ".join(str(c["length"]) for c in chains),
        declarations="\n".join(declarations),
        connections=",\n".join(connections),
        clocks="\n".join(clock_lines),
        tie_offs="\n".join(tie_offs),
        first_clock=clocks[0],
        minimum=args.extra,
    )
    Path(args.out).write_text(bench)
    print(f"make_bench: {args.top}, {len(chains)} chains of "
          + ", ".join(f"{c['length']} on {c['clock']}" for c in chains)
          + f", {longest + args.extra} cycles, into {args.out}")


if __name__ == "__main__":
    main()
