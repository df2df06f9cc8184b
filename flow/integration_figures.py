import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
SUPPLY = 1.2


def fail(message):
    sys.exit(f"integration-figures: {message}")


def read_ports(paths):
    rows = []
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7:
                    fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
                corner, port, check, budget, slack, window, path_name = fields
                rows.append({"corner": corner, "port": port, "check": check,
                             "budget": None if budget == "-" else float(budget),
                             "slack": float(slack), "window": float(window), "path": path_name})
    corners = {row["corner"] for row in rows}
    if corners != set(CORNERS):
        fail(f"port timing covers the corners {sorted(corners)}, not {list(CORNERS)}")
    return rows


def select(rows, corner, ports, check):
    found = [row for row in rows if row["corner"] == corner and ports.match(row["port"]) and row["check"] == check]
    if not found:
        fail(f"no {check} rows for {ports.pattern} at the {corner} corner")
    return found


def worst(rows, key, largest=False):
    row = max(rows, key=lambda item: item[key]) if largest else min(rows, key=lambda item: item[key])
    return f"{row[key]:.3f} {row['port']}"


def budget(rows):
    values = {row["budget"] for row in rows}
    if len(values) != 1:
        fail(f"ports of one group carry different budgets {sorted(values)}")
    return values.pop()


def table(title, header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    text = [title]
    for line in [header] + lines:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    return "\n".join(text) + "\n"


def input_table(rows, title, ports):
    pattern = re.compile(ports)
    lines = []
    for corner in CORNERS:
        setup = select(rows, corner, pattern, "setup")
        hold = select(rows, corner, pattern, "hold")
        lines.append([corner, f"{budget(setup):.3f}", worst(setup, "slack"), worst(setup, "window", True),
                      f"{budget(hold):.3f}", worst(hold, "slack"), worst(hold, "window", True)])
    header = ["corner", "budget_max", "setup_slack", "setup_needed", "budget_min", "hold_slack", "hold_needed"]
    return table(title, header, lines)


def output_table(rows, title, ports):
    pattern = re.compile(ports)
    lines = []
    for corner in CORNERS:
        latest = select(rows, corner, pattern, "latest")
        earliest = select(rows, corner, pattern, "earliest")
        lines.append([corner, worst(earliest, "window"), worst(latest, "window", True),
                      f"{budget(latest):.3f}", worst(latest, "slack"), f"{budget(earliest):.3f}",
                      worst(earliest, "slack")])
    header = ["corner", "earliest", "latest", "budget_max", "setup_slack", "budget_min", "hold_slack"]
    return table(title, header, lines)


def enable_table(rows, title):
    pattern = re.compile(r"spi_cs_n_to_spi_miso$")
    lines = []
    for corner in CORNERS:
        earliest = min(row["window"] for row in select(rows, corner, pattern, "earliest"))
        latest = max(row["window"] for row in select(rows, corner, pattern, "latest"))
        lines.append([corner, f"{earliest:.3f}", f"{latest:.3f}"])
    return table(title, ["corner", "earliest", "latest"], lines)


def chain_table(path, pads):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            chain, order, instance, register, clock, edge, reset = fields
            entry = chains.setdefault(int(chain), {"length": 0, "clocks": set(), "edges": set(), "syncs": []})
            entry["length"] += 1
            entry["clocks"].add(clock)
            entry["edges"].add(edge)
            match = re.search(r"(u_\w+_reset)\.(sync_meta|sync_q)$", register.replace("\\", ""))
            if match:
                entry["syncs"].append(f"{match.group(1)}.{match.group(2)}@{order}")
    if not chains:
        fail(f"{path} holds no chain")
    if not any(entry["syncs"] for entry in chains.values()):
        fail(f"{path} holds no reset synchronizer flop")

    lines = []
    for number in sorted(chains):
        entry = chains[number]
        if len(entry["clocks"]) != 1:
            fail(f"chain {number} mixes the clocks {sorted(entry['clocks'])}")
        ports = []
        for port in (f"scan_in[{number}]", f"scan_out[{number}]"):
            if port not in pads:
                fail(f"no pad carries {port}")
            ports.append(f"{port} {pads[port]}")
        lines.append([number, entry["length"], entry["clocks"].pop(), "/".join(sorted(entry["edges"])),
                      *ports, " ".join(entry["syncs"]) or "-"])
    header = ["chain", "length", "clock", "edge", "input", "output", "reset_synchronizer@position"]
    title = ("scan chains (position counts from scan_in, 0 first; each listed flop must be loaded with 1)")
    return table(title, header, lines)


def read_pads(path):
    pads = {}
    supplies = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            edge, index, pad, signal, cell, direction = fields
            pads[signal] = f"{edge} {index}"
            if direction in ("supply", "ground"):
                supplies.append((signal, edge, int(index), pad, cell))
    if not supplies:
        fail(f"{path} holds no supply pad")
    return pads, supplies


def supply_table(supplies):
    lines = []
    for signal in sorted({item[0] for item in supplies}):
        places = [f"{edge} {index}" for name, edge, index, pad, cell in supplies if name == signal]
        cells = sorted({cell for name, edge, index, pad, cell in supplies if name == signal})
        lines.append([signal, len(places), " ".join(cells), ", ".join(places)])
    return table("supply pads (edge and index as in the pinout)", ["net", "pads", "cell", "places"], lines)


def read_rail(folder, rail):
    path = folder / f"{rail}.voltage.csv"
    if not path.exists():
        fail(f"no {path}")
    worst = (-1.0, "")
    bank = (-1.0, "")
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = SUPPLY - voltage if rail == "VDD" else voltage
            name = row["Instance"].replace("\\", "")
            if drop > worst[0]:
                worst = (drop, name)
            if row["Terminal"].endswith("!") and drop > bank[0]:
                bank = (drop, f"{name}/{row['Terminal']}")
    if worst[0] < 0.0:
        fail(f"{path} holds no node")
    if bank[0] < 0.0:
        fail(f"{path} holds no bank supply pin")
    return worst, bank


def power_table(signoff, limit_pct):
    report = signoff / "report.json"
    if not report.exists():
        fail(f"no {report}")
    figures = json.loads(report.read_text())["figures"]
    for key in ("power_mw", "pad_power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"{report} has no figure {key}")
    core = figures["power_mw"] - figures["pad_power_mw"]
    lines = [
        ["with the pads", f"{figures['power_mw']:.2f}"],
        ["pads", f"{figures['pad_power_mw']:.2f}"],
        ["core and banks", f"{core:.2f}"],
        ["banks alone", f"{figures['macro_power_mw']:.2f}"],
        ["core and banks at 1.25 times", f"{1.25 * core:.2f}"],
    ]
    text = table(f"power at the virus load (mW), sign-off's power run, {report}", ["part", "mw"], lines)

    rails = []
    for rail in ("VDD", "VSS"):
        (drop, at), (bank_drop, bank_at) = read_rail(signoff / "ir", rail)
        pct = 100.0 * drop / SUPPLY
        rails.append([rail, f"{1e3 * drop:.3f}", f"{pct:.3f}", f"{1.25 * pct:.3f}", at,
                      f"{1e3 * bank_drop:.3f}", f"{100.0 * bank_drop / SUPPLY:.3f}", bank_at])
    header = ["rail", "drop_mv", "drop_pct", "pct_at_1.25x", "worst_node", "bank_mv", "bank_pct", "worst_bank_pin"]
    title = (f"static ir drop at the virus load, sign-off's solution {signoff / 'ir'}; limit {limit_pct:g} % "
             f"at the virus power, which is {1.25 * limit_pct:g} % at 1.25 times it")
    return text + "\n" + table(title, header, rails)


def ir_map_table(path):
    path = Path(path)
    log = path.parent / "ir_map.log"
    for file in (path, log):
        if not file.exists():
            fail(f"no {file}")
    lines = path.read_text().splitlines()
    kept = [line for line in lines[1:] if line.strip()]
    if not kept or not any(line.startswith(("PASS", "MISS")) for line in kept):
        fail(f"{path} has no verdict line")
    text = f"ir map per workload (make ir-map), {path}: {lines[0]}\n" + "\n".join(kept) + "\n"

    # the pads' share is printed in the log only
    powers = re.findall(r"^(\w+): ([\d.]+) mW in the core and banks, ([\d.]+) mW in the pads$",
                        log.read_text(), re.MULTILINE)
    if not powers:
        fail(f"{log} has no power line")
    rows = [[workload, core, pads, f"{float(core) + float(pads):.1f}"] for workload, core, pads in powers]
    return text + "\n" + table(f"power per workload (mW), {log}", ["workload", "core_and_banks", "pads", "total"], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("--pads", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--ir-map", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    limits = tomllib.loads(Path(arguments.limits).read_text())
    limit_pct = limits.get("limits", {}).get("ir_drop_pct")
    if limit_pct is None:
        fail(f"{arguments.limits} has no ir_drop_pct")

    rows = read_ports(arguments.ports)
    pads, supplies = read_pads(arguments.pads)
    sections = [
        f"integration figures of run {arguments.run}, generated by flow/integration_figures.py "
        f"(make integration-figures)\n"
        f"database {arguments.database}\n"
        f"parasitics {arguments.parasitics}, one corner a session, mode func, Liberty of flow/corner_views.tcl\n"
        f"times in ns at the pins; setup and hold slack against the constraints as written, windows "
        f"without clock uncertainty\n",
        input_table(rows, "sample bus, samp_d against samp_clk at its pin", r"samp_d\[\d+\]$"),
        output_table(rows, "record bus into its board load, rec_d and rec_valid after rec_clk at its pin",
                     r"(rec_d\[\d+\]|rec_valid)$"),
        input_table(rows, "spi_mosi against spi_sclk at its pin", r"spi_mosi$"),
        input_table(rows, "spi_cs_n against spi_sclk at its pin, register endpoints", r"spi_cs_n$"),
        output_table(rows, "spi_miso after the launching spi_sclk rising edge at its pin", r"spi_miso$"),
        enable_table(rows, "spi_miso pad enable, spi_cs_n at its pin to spi_miso at its pin"),
        chain_table(arguments.chains, pads),
        supply_table(supplies),
        power_table(Path(arguments.signoff), limit_pct),
        ir_map_table(arguments.ir_map),
    ]
    Path(arguments.out).write_text("\n".join(sections))
    print(Path(arguments.out).read_text(), end="")


if __name__ == "__main__":
    main()
