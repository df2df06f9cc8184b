#!/usr/bin/env python3
"""Write the testbench's view of the scan chains from the chain description.

Every flop gets one bit of flat vectors, chain after chain in shift order,
so the testbench can load, capture and unload all five chains in parallel.
Its pins are read by tasks when needed, since continuous assignments into
vectors this wide slow the simulator down by far.
"""

import argparse
import re
import sys

RESET_SYNCS = ("core", "samp", "spi")


def verilog_name(odb_name):
    """Instance name as write_verilog gives it, escaped where needed."""
    plain = odb_name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("watchers")
    args = parser.parse_args()

    flops = []
    with open(args.chains) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, order, instance, register, clock, edge, reset = line.split()
            flops.append((int(chain), int(order), instance, register.replace("\\", ""), clock, edge, int(reset)))

    chains = sorted({flop[0] for flop in flops})
    if chains != list(range(5)):
        sys.exit("expected chains 0 to 4, found %s" % chains)
    lengths = [0] * 5
    offsets = [0] * 5
    ordered = []
    for chain in chains:
        members = sorted((f for f in flops if f[0] == chain), key=lambda f: f[1])
        if [f[1] for f in members] != list(range(len(members))):
            sys.exit("chain %d has gaps in its order" % chain)
        offsets[chain] = len(ordered)
        lengths[chain] = len(members)
        ordered.extend(members)
    total = len(ordered)

    def mask(predicate):
        bits = "".join("1" if predicate(f) else "0" for f in reversed(ordered))
        return "%d'b%s" % (total, bits)

    sync_index = {}
    for index, flop in enumerate(ordered):
        match = re.search(r"u_(core|samp|spi)_reset\.(sync_meta|sync_q)$", flop[3])
        if match:
            sync_index[(match.group(1), match.group(2))] = index
    missing = [f"u_{unit}_reset.{stage}" for unit in RESET_SYNCS for stage in ("sync_meta", "sync_q")
               if (unit, stage) not in sync_index]
    if missing:
        sys.exit("reset synchronizer flops not in any chain: %s" % ", ".join(missing))

    lines = []
    lines.append("localparam integer TOTAL = %d;" % total)
    lines.append("localparam integer MAX_LENGTH = %d;" % max(lengths))
    lines.append("localparam [32*5-1:0] LENGTHS = {%s};" % ", ".join("32'd%d" % lengths[c] for c in reversed(chains)))
    lines.append("localparam [32*5-1:0] OFFSETS = {%s};" % ", ".join("32'd%d" % offsets[c] for c in reversed(chains)))
    lines.append("localparam [TOTAL-1:0] HAS_RESET = %s;" % mask(lambda f: f[6] == 1))
    lines.append("localparam [TOTAL-1:0] RESET_SYNC = %s;" % mask(lambda f: re.search(r"u_(core|samp|spi)_reset\.sync_", f[3]) is not None))
    lines.append("localparam [TOTAL-1:0] CORE_DOMAIN = %s;" % mask(lambda f: f[4] == "core_clk"))
    lines.append("localparam [TOTAL-1:0] SAMP_DOMAIN = %s;" % mask(lambda f: f[4] == "samp_clk"))
    lines.append("localparam [TOTAL-1:0] SPI_DOMAIN = %s;" % mask(lambda f: f[4] == "spi_sclk"))
    for (unit, stage), index in sorted(sync_index.items()):
        lines.append("localparam integer %s_%s = %d;" % (unit.upper(), stage.upper(), index))
    pins = (("q", "Q"), ("d", "D"), ("clk", "CLK"), ("reset_n", "RESET_B"))
    for task, pin in pins:
        lines.append("task sample_%s(output [TOTAL-1:0] value);" % task)
        lines.append("  begin")
        for index, flop in enumerate(ordered):
            lines.append("    value[%d] = dut.%s.%s;" % (index, verilog_name(flop[2]), pin))
        lines.append("  end")
        lines.append("endtask")
    watchers = []
    for index, flop in enumerate(ordered):
        ref = "dut.%s.RESET_B" % verilog_name(flop[2])
        watchers.append("always @(%s) if (capture_window && %s !== 1'b1) reset_seen[%d] = 1'b1;" % (ref, ref, index))
    lines.append("function [8*64-1:0] flop_name(input integer index);")
    lines.append("  case (index)")
    for index, flop in enumerate(ordered):
        lines.append('    %d: flop_name = "%s";' % (index, flop[3][-64:]))
    lines.append('    default: flop_name = "?";')
    lines.append("  endcase")
    lines.append("endfunction")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.watchers, "w") as handle:
        handle.write("\n".join(watchers) + "\n")
    print("chains %s, %d flops, written to %s" % (" ".join(str(n) for n in lengths), total, args.output))


if __name__ == "__main__":
    sys.exit(main())
