#!/usr/bin/env python3
"""Cut the core clock switch and its sources out of a flat netlist and its SDF for the timed switch runs.

    switch_cut.py NETLIST SDF OUT_DIR

The cut is the fan-in, through every input pin except SI, of the combining inverter, the AXI handshake
outputs and every clock net. The clock pins outside it are checked at their nets' drivers. Writes
switch_cut.v, switch_cut.sdf and the testbench include switch_cut.svh in OUT_DIR.
"""

import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import read_netlist  # noqa: E402

MEASURED_CELL = "u_clock_switch.u_combine_inv"
HANDSHAKE_PORTS = [
    "aclk_out", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp[0]", "s_axi_bresp[1]",
    "s_axi_arready", "s_axi_rvalid", "s_axi_rresp[0]", "s_axi_rresp[1]",
]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
CLOCK_PIN = {"SDF": "CLK", "DFF": "CLK", "DLL": "CLK", "DHL": "CLK", "ICG": "CLK", "fakeram": "clk"}
STATE = {"SDF": "QN", "DFF": "QN", "DLL": "Q", "DHL": "Q", "ICG": "enabled"}
NO_ARCS = ("TIEHI", "TIELO", "TAPCELL", "FILLER", "DECAP")
POSITIVE = re.compile(r"^(BUF|HB|ICG|AND|OR|AO\d|OA\d)")
NEGATIVE = re.compile(r"^(INV|CKINV|NAND|NOR|AOI|OAI)")


def kind(master):
    for prefix in CLOCK_PIN:
        if master.startswith(prefix):
            return prefix
    return None


def plain(name):
    """Legal name for Icarus, whose SDF reader splits instance names at every dot and knows no escapes."""
    cleaned = re.sub(r"[^A-Za-z0-9_]", "_", name)
    return cleaned if re.match(r"[A-Za-z_]", cleaned) else "cell_" + cleaned


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def unate(master):
    if POSITIVE.match(master):
        return False
    if NEGATIVE.match(master):
        return True
    raise SystemExit(f"the sense of {master} on a clock path is not known")


# DESIGN

class Design:
    def __init__(self, netlist):
        self.cells = read_netlist(netlist)
        if MEASURED_CELL not in self.cells:
            raise SystemExit(f"{MEASURED_CELL} is not in the netlist")
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def source(self, net):
        """The SDF end that drives a net: a cell output, or a top port as (None, port)."""
        return self.driver.get(net, (None, net))

    def clock_pins(self):
        for name, (master, pins) in self.cells.items():
            cell_kind = kind(master)
            if cell_kind and CLOCK_PIN[cell_kind] in pins:
                yield name, CLOCK_PIN[cell_kind], pins[CLOCK_PIN[cell_kind]][0]

    def cut(self):
        missing = [port for port in HANDSHAKE_PORTS if port not in self.driver]
        if missing:
            raise SystemExit(f"no driver for {', '.join(missing)}")
        work = [MEASURED_CELL] + [self.driver[port][0] for port in HANDSHAKE_PORTS]
        work += [self.driver[net][0] for _, _, net in self.clock_pins() if net in self.driver]
        cone = set()
        while work:
            name = work.pop()
            if name in cone:
                continue
            cone.add(name)
            for pin, nets in self.cells[name][1].items():
                if pin in OUTPUT_PINS or pin == "SI":
                    continue
                work += [self.driver[net][0] for net in nets if net in self.driver]
        return cone


# NETLIST

def write_netlist(path, out_path, cone, names):
    with open(path) as handle:
        text = handle.read()
    header_end = text.index(";", text.index("module")) + 1
    kept = [text[:header_end]]
    for statement in text[header_end:].split(";"):
        words = statement.split()
        if not words or words[0] == "endmodule":
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            kept.append(statement.lstrip() + ";")     # an escaped name keeps its closing space
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise SystemExit(f"cannot read the statement {statement.strip()[:80]}")
        master, written_name, connections = match.groups()
        name = written_name.strip().lstrip("\\")
        if name in cone:
            kept.append(f"{master} {names[name]} ({connections.strip()});")
    kept.append("endmodule")
    Path(out_path).write_text("\n".join(kept) + "\n")


# SDF

def split_pin(path):
    """Split an SDF pin path (instance/pin, or a top port) into unescaped instance and pin names."""
    parts = re.split(r"(?<!\\)/", path)
    if len(parts) == 1:
        return None, unescape(parts[0])
    return unescape(parts[0]), unescape(parts[1])


def late_values(text):
    """The late (max) values of a list of SDF triples, the run's choice (iverilog -T max), None where empty."""
    values = []
    for group in re.findall(r"\(([^()]*)\)", text):
        parts = group.split(":")
        if group.strip() == "":
            values.append(None)
        elif len(parts) == 3 and parts[2]:
            values.append(float(parts[2]))
        else:
            raise SystemExit(f"no late value in ({group})")
    return values * 2 if len(values) == 1 else values


def cut_sdf(sdf_path, out_path, design, cone, names):
    """Write the SDF of the cut and return its cell delays, every wire delay and every clock pin check."""
    with open(sdf_path) as handle:
        text = handle.read().rstrip()
    if not text.endswith(")"):
        raise SystemExit(f"{sdf_path} is cut short")
    blocks = re.split(r"\n (?=\(CELL\n)", text[:-1])
    header, cell_blocks = blocks[0], blocks[1:]
    kept_blocks = []
    iopaths = {}
    wires = {}
    checks = defaultdict(dict)
    seen = set()
    for block in cell_blocks:
        celltype = re.search(r'\(CELLTYPE "([^"]+)"\)', block).group(1)
        instance = unescape(re.search(r"\(INSTANCE ?([^)]*)\)", block).group(1).strip())
        lines = block.split("\n")

        if instance == "":
            kept = []
            for line in lines:
                match = re.match(r"\s*\(INTERCONNECT (\S+) (\S+) (.*)\)$", line)
                if not match:
                    kept.append(line)
                    continue
                source, sink = split_pin(match.group(1)), split_pin(match.group(2))
                wires[(source, sink)] = late_values(match.group(3))
                if source[0] is not None and source[0] not in cone:
                    continue
                if sink[0] is None:
                    # Icarus cannot delay one bit of a bus port, and the testbench samples the outputs at the
                    # aclk_out edges, so a delay below a picosecond on the response bits is left out.
                    if sink[1] not in HANDSHAKE_PORTS or "[" in sink[1]:
                        continue
                elif sink[0] not in cone or sink[1] in OUTPUT_PINS or sink[1] == "SI":
                    continue
                if re.search(r"\[\d+\]$", sink[1]) or (source[0] and re.search(r"\[\d+\]$", source[1])):
                    raise SystemExit(f"interconnect to a bus pin is kept: {line.strip()}")
                ends = [f"{names[inst]}/{pin}" if inst else pin for inst, pin in (source, sink)]
                kept.append(f"    (INTERCONNECT {ends[0]} {ends[1]} {match.group(3)})")
            kept_blocks.append("\n".join(kept))
            continue

        if instance not in design.cells:
            raise SystemExit(f"the SDF names {instance}, which the netlist does not have")
        if design.cells[instance][0] != celltype:
            raise SystemExit(f"{instance} is {design.cells[instance][0]} in the netlist and {celltype} in the SDF")
        seen.add(instance)
        delays = []
        bus_paths = defaultdict(set)
        skip_next = False
        section = None
        for line in lines:
            stripped = line.strip()
            if stripped.startswith("(DELAY"):
                section = "delay"
            elif stripped.startswith("(TIMINGCHECK"):
                section = "check"
            if skip_next:
                skip_next = False
                continue
            if section == "delay" and stripped.startswith("(COND"):
                # Icarus ignores a conditional path and cannot parse these conditions, so each arc keeps its
                # unconditional entry, which OpenSTA writes as the worst over the conditions.
                skip_next = not stripped.endswith(")))")
                continue
            match = re.match(r"\(IOPATH (\S+) (\S+) (.*)\)$", stripped)
            if match and instance in cone:
                source, sink, values = match.groups()
                bus = re.fullmatch(r"(\w+)\[\d+\]", sink)
                if bus:
                    bus_paths[(source, bus.group(1))].add(values)
                else:
                    iopaths[(instance, source, sink)] = late_values(values)
                    delays.append(f"    (IOPATH {source} {sink} {values})")
                continue
            match = re.match(r"\((WIDTH|PERIOD) (?:\((posedge|negedge) (\w+)\)|(\w+)) (.*)\)$", stripped)
            if match:
                _, edge, edge_pin, pin, values = match.groups()
                limit = late_values(values)[0]
                checks[(instance, edge_pin or pin)][{"posedge": "high", "negedge": "low", None: "period"}[edge]] = limit
        for (source, bus), values in sorted(bus_paths.items()):
            if len(values) != 1:
                raise SystemExit(f"{instance} has unequal delays from {source} over the bits of {bus}")
            delays.append(f"    (IOPATH {source} {bus} {values.pop()})")
        if delays:
            kept_blocks.append("\n".join([" (CELL", f'  (CELLTYPE "{celltype}")', f"  (INSTANCE {names[instance]})",
                                          "  (DELAY", "   (ABSOLUTE"] + delays + ["   )", "  )", " )"]))

    unseen = sorted(name for name in cone if not design.cells[name][0].startswith(NO_ARCS) and name not in seen)
    if unseen:
        raise SystemExit(f"{len(unseen)} cells of the cut have no SDF entry, the first {unseen[0]}")
    Path(out_path).write_text(header + "\n" + "\n".join(kept_blocks) + "\n)\n")
    return iopaths, wires, checks


# DELAYS FROM THE DCLK PINS

def clock_path(design, port):
    """The single chain of (cell, input pin, output pin) from port to the measured inverter's output."""
    found = []

    def walk(net, path):
        for name, pin in design.loads[net]:
            master, pins = design.cells[name]
            cell_kind = kind(master)
            if cell_kind and not (cell_kind == "ICG" and pin == "CLK"):
                continue
            output = next((out for out in pins if out in OUTPUT_PINS), None)
            step = path + [(name, pin, output)]
            if name == MEASURED_CELL:
                found.append(step)
            elif output and len(step) < 40:
                walk(pins[output][0], step)

    walk(port, [])
    if len(found) != 1:
        raise SystemExit(f"{len(found)} paths from {port} to {MEASURED_CELL}, expected one")
    return found[0]


def path_delays(design, port, iopaths, wires):
    """Delays of a rise and a fall at the port to the same edge at the inverter output, in ps."""
    totals = {}
    for edge in ("rise", "fall"):
        rising = edge == "rise"
        total = 0.0
        source = (None, port)
        for name, pin, output in clock_path(design, port):
            wire = wires.get((source, (name, pin)))
            if wire is None:
                raise SystemExit(f"no interconnect from {source} to {name}/{pin}")
            total += wire[0 if rising else 1]
            if unate(design.cells[name][0]):
                rising = not rising
            cell = iopaths.get((name, pin, output))
            if cell is None:
                raise SystemExit(f"no IOPATH {pin} {output} on {name}")
            total += cell[0 if rising else 1]
            source = (name, output)
        if rising != (edge == "rise"):
            raise SystemExit(f"the path from {port} inverts")
        totals[edge] = total
    return totals


def core_clk_arrivals(design, cone, iopaths, wires):
    """Rise arrivals from the measured inverter's output at the register and macro clock pins of core_clk."""
    arrivals = []
    work = [((MEASURED_CELL, "Y"), 0.0, True)]
    while work:
        source, arrival, rising = work.pop()
        for name, pin in design.loads[design.cells[source[0]][1][source[1]][0]]:
            master = design.cells[name][0]
            cell_kind = kind(master)
            is_sink = cell_kind and cell_kind != "ICG" and pin == CLOCK_PIN[cell_kind]
            is_stage = name in cone and re.match(r"(BUF|HB|INV|CKINV)", master)
            if not (is_sink or is_stage):
                continue
            wire = wires.get((source, (name, pin)))
            if wire is None:
                raise SystemExit(f"no interconnect from {source} to {name}/{pin}")
            if is_sink:
                if rising:
                    arrivals.append(arrival + wire[0])
            else:
                inverts = unate(master)
                delay = iopaths[(name, pin, "Y")][0 if rising != inverts else 1]
                work.append(((name, "Y"), arrival + wire[0 if rising else 1] + delay, rising != inverts))
    if not arrivals:
        raise SystemExit(f"no clock pins found after {MEASURED_CELL}")
    return arrivals


# SETTLING FROM TIME ZERO

def settle_time(design, cone, iopaths, wires):
    """The latest arrival, from the ports, register outputs and ties, all known at time zero, at an input of a
    register, latch, clock gate or macro other than its clock pin and SI, in ps, with that pin."""
    arrivals = {}

    def wire_delay(net, instance, pin):
        return max(wires.get((design.source(net), (instance, pin)), [0.0]))

    def arrival(net, trail):
        if net in arrivals:
            return arrivals[net]
        if net in trail:
            raise SystemExit(f"combinational loop through {net}")
        instance, pin = design.source(net)
        latest = 0.0
        if instance in cone and not kind(design.cells[instance][0]):
            for input_pin, nets in design.cells[instance][1].items():
                arc = iopaths.get((instance, input_pin, pin))
                if input_pin in OUTPUT_PINS or arc is None:
                    continue
                delay = max(value for value in arc if value is not None)
                for input_net in nets:
                    latest = max(latest, arrival(input_net, trail | {net}) + wire_delay(input_net, instance, input_pin)
                                 + delay)
        arrivals[net] = latest
        return latest

    latest = (0.0, "")
    for name in cone:
        master, pins = design.cells[name]
        cell_kind = kind(master)
        if not cell_kind:
            continue
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS or pin in ("SI", CLOCK_PIN[cell_kind]):
                continue
            for net in nets:
                latest = max(latest, (arrival(net, frozenset()) + wire_delay(net, name, pin), f"{name}/{pin}"))
    return latest


# CLOCK NET CHECKS

def net_checks(design, wires, checks):
    """Limits of each clock net at its driver: per pin, a rise interconnect delay r and a fall delay f turn a
    high pulse on the net into one f - r longer at the pin, and a low pulse into one r - f longer."""
    limits = {}
    for (instance, pin), pin_limits in checks.items():
        net = design.cells[instance][1][pin][0]
        source = design.source(net)
        wire = wires.get((source, (instance, pin)))
        if wire is None:
            raise SystemExit(f"no interconnect from {source} to the checked pin {instance}/{pin}")
        rise, fall = wire
        moved = {"high": pin_limits.get("high", 0.0) - (fall - rise),
                 "low": pin_limits.get("low", 0.0) - (rise - fall),
                 "period": pin_limits.get("period", 0.0)}
        entry = limits.setdefault(net, {"source": source, "pins": 0, "high": 0.0, "low": 0.0, "period": 0.0})
        entry["pins"] += 1
        for key, value in moved.items():
            entry[key] = max(entry[key], value)
    return limits


# TESTBENCH INCLUDE

def write_include(path, design, cone, names, limits, delays, arrivals, settle):
    lines = []
    for port, edges in delays.items():
        lines.append(f"localparam real {port.upper()}_RISE_DELAY = {edges['rise']:.3f};")
        lines.append(f"localparam real {port.upper()}_FALL_DELAY = {edges['fall']:.3f};")
    lines.append(f"localparam real CORE_CLK_MEAN_ARRIVAL = {sum(arrivals) / len(arrivals):.3f};")
    lines.append(f"localparam real SETTLE_TIME = {settle:.3f};")
    lines.append(f"localparam int CHECKED_PINS = {sum(entry['pins'] for entry in limits.values())};")
    lines.append(f"localparam int CHECKED_NETS = {len(limits)};")
    lines += ["", "task automatic power_up(inout int seed);"]
    for name in sorted(cone):
        cell_kind = kind(design.cells[name][0])
        if cell_kind in STATE:
            lines.append(f"  dut.{names[name]}.{STATE[cell_kind]} = $random(seed);")
    lines += ["endtask", ""]
    for index, (net, entry) in enumerate(sorted(limits.items())):
        instance, pin = entry["source"]
        signal = f"dut.{names[instance]}.{pin}" if instance else f"dut.{pin}"
        lines.append(f'pulse_check #(.NAME("{net}, {entry["pins"]} pins"), .HIGH({entry["high"]:.3f}), '
                     f'.LOW({entry["low"]:.3f}), .PERIOD({entry["period"]:.3f})) check_{index} '
                     f"(.pin({signal}), .armed(pulses_armed));")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    netlist, sdf, out_dir = sys.argv[1:]
    Path(out_dir).mkdir(parents=True, exist_ok=True)
    design = Design(netlist)
    cone = design.cut()

    names = {name: plain(name) for name in cone}
    nets = set(design.driver) | set(design.loads)
    if len(set(names.values())) != len(names) or set(names.values()) & nets:
        raise SystemExit("renamed instances collide")

    write_netlist(netlist, f"{out_dir}/switch_cut.v", cone, names)
    iopaths, wires, checks = cut_sdf(sdf, f"{out_dir}/switch_cut.sdf", design, cone, names)
    delays = {port: path_delays(design, port, iopaths, wires) for port in ("dclk_a", "dclk_b")}
    arrivals = core_clk_arrivals(design, cone, iopaths, wires)
    limits = net_checks(design, wires, checks)
    settle, settle_pin = settle_time(design, cone, iopaths, wires)
    write_include(f"{out_dir}/switch_cut.svh", design, cone, names, limits, delays, arrivals, settle)

    clocked = [name for name in design.cells if kind(design.cells[name][0])]
    print(f"CUT {len(cone)} of {len(design.cells)} cells, {sum(name in cone for name in clocked)} of "
          f"{len(clocked)} registers, latches, clock gates and macros")
    print(f"CUT {len(checks)} clock pins with width or period checks on {len(limits)} nets")
    for port, edges in delays.items():
        print(f"CUT {port} to {MEASURED_CELL}/Y: rise {edges['rise']:.3f} ps, fall {edges['fall']:.3f} ps")
    print(f"CUT core_clk rise at {len(arrivals)} clock pins: {min(arrivals):.1f} to {max(arrivals):.1f} ps, "
          f"mean {sum(arrivals) / len(arrivals):.1f} ps after {MEASURED_CELL}/Y")
    print(f"CUT register inputs settle {settle:.1f} ps after time zero, the last at {settle_pin}")


if __name__ == "__main__":
    main()
