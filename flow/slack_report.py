#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from check_crossings import Unparsed, read_delays, read_json, run, stem

# nextpnr gives the I/O registers fixed figures instead of database entries, and so do we.
IO_CLOCK_TO_OUT = 0.5
IO_SETUP = 0.1
IO_OUTPUTS = re.compile(r"RXDATA[0-9]+|INFF")
IO_INPUTS = re.compile(r"TXDATA[0-9]+|TSDATA[0-9]+|CE|LSR")
IO_DELAY_CONTROLS = {"LOADN", "MOVE", "DIRECTION"}

CLOCK_PINS = {("TRELLIS_FF", "CLK"), ("TRELLIS_COMB", "WCK"), ("IOLOGIC", "CLK"), ("DP16KD", "CLKA"),
              ("DP16KD", "CLKB"), ("EHXPLLL", "CLKI"), ("DCCA", "CLKI")}

# Cells that a path may reach without ending in this clock domain, with the reason shown in the summary
OUTSIDE = {"TRELLIS_IO": "pins", "USRMCLK": "pins", "EHXPLLL": "PLL controls", "DCCA": "clock buffers"}

# The read address pins of a distributed RAM sit on the LUT inputs in this order.
READ_ADDRESS = {"A": "RAD3", "B": "RAD1", "C": "RAD2", "D": "RAD0"}

RAM_WRITE = {"WD", "WRE", "WAD0", "WAD1", "WAD2", "WAD3"}

# The write port of a distributed RAM passes each RAMW input to one output.
RAMW_ARCS = {"A0": "WADO3", "A1": "WDO1", "B0": "WADO1", "B1": "WDO3",
             "C0": "WADO2", "C1": "WDO0", "D0": "WADO0", "D1": "WDO2"}


# CELL TIMING
class Timing:
    def __init__(self, path):
        self.path = path
        self.cells = read_json(path, "cell timing")
        self.logic = self.split_logic()
        self.carry = [self.split_carry(0), self.split_carry(1)]
        self.read = {pin: self.delay("SDPRAME", address, "F0") for pin, address in READ_ADDRESS.items()}

    # The slow corner is the last of the three figures. A rise and a fall are merged the way
    # nextpnr merges them, by taking the smaller.
    def delay(self, kind, source, target):
        for arc in self.cells.get(kind, []):
            if arc.get("type") == "IOPath" and arc.get("from_pin") == source and arc.get("to_pin") == target:
                return min(arc["rising"][2], arc["falling"][2]) / 1000.0
        raise Unparsed(f"{self.path} has no delay {kind} {source} -> {target}")

    def setup(self, kind, clock, pin):
        for arc in self.cells.get(kind, []):
            if arc.get("type") == "SetupHold" and arc.get("clock") == ["posedge", clock] and arc.get("pin") == pin:
                return arc["setup"][2] / 1000.0
        raise Unparsed(f"{self.path} has no setup time {kind} {pin} to {clock}")

    # A packed LUT is one half of a slice, so the slice arcs of the first half are used, and the
    # wide multiplexer input from the other half gets what its LUT does not already take.
    def split_logic(self):
        arcs = {}
        for pin in "ABCD":
            arcs[pin, "F"] = self.delay("SLOGICB", pin + "0", "F0")
            arcs[pin, "OFX"] = self.delay("SLOGICB", pin + "0", "OFX0")
        arcs["M", "OFX"] = self.delay("SLOGICB", "M0", "OFX0")
        arcs["F1", "OFX"] = self.delay("SLOGICB", "A1", "OFX0") - self.delay("SLOGICB", "A1", "F1")
        arcs["FXA", "OFX"] = self.delay("SLOGICB", "FXA", "OFX1")
        arcs["FXB", "OFX"] = self.delay("SLOGICB", "FXB", "OFX1")
        return arcs

    # The carry through a slice is counted once, in its first half, and the second half's sum
    # output gets the rest of the slice delay from FCI.
    def split_carry(self, half):
        arcs = {}
        for pin in "ABCD":
            arcs[pin, "F"] = self.delay("SCCU2C", f"{pin}{half}", f"F{half}")
            arcs[pin, "FCO"] = self.delay("SCCU2C", f"{pin}{half}", "FCO")
        through = self.delay("SCCU2C", "FCI", "FCO")
        if half == 0:
            arcs["FCI", "F"] = self.delay("SCCU2C", "FCI", "F0")
            arcs["FCI", "FCO"] = through
        else:
            arcs["FCI", "F"] = self.delay("SCCU2C", "FCI", "F1") - through
            arcs["FCI", "FCO"] = 0.0
        return arcs


# NETLIST
class Design:
    def __init__(self, path, clock_name):
        module = read_json(path, "netlist").get("modules", {})
        if len(module) != 1:
            raise Unparsed(f"{path}: expected one flattened module, found {len(module)}")
        module = next(iter(module.values()))
        self.cells = module.get("cells")
        if not self.cells:
            raise Unparsed(f"{path} has no cells")
        nets = module.get("netnames", {})
        if clock_name not in nets:
            raise Unparsed(f"{path} has no net named {clock_name}")
        self.clock = nets[clock_name]["bits"][0]

        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell.get("connections", {}).items():
                direction = cell.get("port_directions", {}).get(port)
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        if bit in self.driver:
                            raise Unparsed(f"net {bit} has two drivers")
                        self.driver[bit] = (name, port)
                    elif direction == "input":
                        self.sinks[bit].append((name, port))
        self.arcs_routed = {self.driver[bit] + sink for bit, sinks in self.sinks.items()
                            if bit in self.driver for sink in sinks}

    def bit(self, name, port):
        bits = self.cells[name]["connections"].get(port) or []
        return bits[0] if bits and isinstance(bits[0], int) else None

    def parameter(self, name, key, default=None):
        return self.cells[name]["parameters"].get(key, default)

    def location(self, name):
        bel = self.cells[name].get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X([0-9]+)/Y([0-9]+)/", bel)
        if not match:
            raise Unparsed(f"{name} has no placement")
        return int(match.group(1)), int(match.group(2))

    def mode(self, name):
        return self.parameter(name, "MODE")

    # In the 36-bit pseudo dual-port mode nextpnr puts the read side, with the upper read address
    # bits, on CLKB and every other input on CLKA.
    def ram_clock(self, name, port):
        if int(self.parameter(name, "DATA_WIDTH_A", "0"), 2) == 36:
            read = (self.cells[name]["port_directions"][port] == "output"
                    or port in ("OCEB", "CEB") or re.fullmatch(r"ADB([5-9]|1[0-3])", port))
            return "CLKB" if read else "CLKA"
        return "CLK" + re.search(r"([AB])[0-9]*$", port).group(1)

    def ram_timing(self, name):
        return (f"DP16KD:REGMODE_A={self.parameter(name, 'REGMODE_A', 'NOREG')},"
                f"REGMODE_B={self.parameter(name, 'REGMODE_B', 'NOREG')}")

    def inverted(self, name, mux):
        if self.parameter(name, mux, "") == "INV":
            raise Unparsed(f"{name} is clocked on the falling edge ({mux} INV), which this report does not time")


# TIMING GRAPH
class Analysis:
    def __init__(self, design, delays, timing, excluded, resets=False):
        self.design = design
        self.delays = delays
        self.timing = timing
        self.excluded = excluded
        self.resets = resets
        self.arrival = {}            # net bit: (time, driving cell, input pin or kind of start)
        self.outside = collections.Counter()
        self.ends = []

    def clocked(self, name, pin):
        return self.design.bit(name, pin) == self.design.clock

    def starts(self):
        design, timing = self.design, self.timing
        for name, port in design.sinks.get(design.clock, []):
            kind = design.cells[name]["type"]
            if (kind, port) not in CLOCK_PINS:
                raise Unparsed(f"the clock reaches {name}.{port} of cell type {kind}, which is not understood")
            if kind == "TRELLIS_COMB" and design.mode(name) != "DPRAM":
                raise Unparsed(f"the clock reaches {name}.{port} of a TRELLIS_COMB in mode {design.mode(name)}")
        for name, cell in design.cells.items():
            if name in self.excluded:
                continue
            kind = cell["type"]
            found = []
            if kind == "TRELLIS_FF" and self.clocked(name, "CLK"):
                design.inverted(name, "CLKMUX")
                found.append(("Q", timing.delay("SLOGICB", "CLK", "Q0"), "clk-to-q"))
            elif kind == "TRELLIS_COMB" and design.mode(name) == "DPRAM" and self.clocked(name, "WCK"):
                design.inverted(name, "WCKMUX")
                found.append(("F", timing.delay("SDPRAME", "WCK", "F0"), "write-to-read"))
            elif kind == "DP16KD":
                for port, bits in cell["connections"].items():
                    if not bits or cell["port_directions"][port] != "output":
                        continue
                    clock = design.ram_clock(name, port)
                    if self.clocked(name, clock):
                        design.inverted(name, clock + "MUX")
                        half = "CLK" + port[2]
                        found.append((port, timing.delay(design.ram_timing(name), half, port), "clk-to-q"))
            elif kind == "IOLOGIC" and self.clocked(name, "CLK"):
                for port, bits in cell["connections"].items():
                    if bits and IO_OUTPUTS.fullmatch(port):
                        found.append((port, IO_CLOCK_TO_OUT, "clk-to-q"))
            for port, delay, label in found:
                bit = design.bit(name, port)
                if bit is not None:
                    self.arrival[bit] = (delay, name, label)

    # A combinational cell gives its arcs as (input, output, delay), and any other cell gives None.
    def arcs(self, name):
        design, timing = self.design, self.timing
        cell = design.cells[name]
        kind, mode = cell["type"], design.mode(name)
        if kind == "TRELLIS_COMB":
            if mode in (None, "LOGIC"):
                table = timing.logic
            elif mode == "CCU2":
                half = re.search(r"\.K([01])$", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
                if not half:
                    raise Unparsed(f"carry cell {name} is not placed in a slice half")
                table = timing.carry[int(half.group(1))]
            elif mode == "DPRAM":
                return [(pin, "F", delay) for pin, delay in timing.read.items()]
            elif mode == "RAMW_BLOCK":
                return []
            else:
                raise Unparsed(f"{name} is a TRELLIS_COMB in mode {mode}, which is not understood")
            return [(source, target, delay) for (source, target), delay in table.items()]
        if kind == "TRELLIS_RAMW":
            return [(source, target, 0.0) for source, target in RAMW_ARCS.items()]
        return None

    # An input that a path of this clock reaches is an end point, a combinational input, or an
    # input that leaves the domain and is counted. Any other input stops the report.
    def end_setup(self, name, port):
        design, timing = self.design, self.timing
        cell = design.cells[name]
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            if port == "CLK":
                raise Unparsed(f"data of this clock reaches the clock pin of {name}")
            if port not in ("DI", "M", "CE", "LSR"):
                raise Unparsed(f"{name}.{port} is not understood")
            if not self.clocked(name, "CLK"):
                return "other clock domains"
            if port == "LSR" and not self.resets and design.parameter(name, "SRMODE", "LSR_OVER_CE") == "ASYNC":
                return "asynchronous resets"
            return timing.setup("SLOGICB", "CLK", {"DI": "DI0", "M": "M0"}.get(port, port))
        if kind == "TRELLIS_COMB" and design.mode(name) == "DPRAM" and port in RAM_WRITE:
            if not self.clocked(name, "WCK"):
                return "other clock domains"
            return timing.setup("SDPRAME", "WCK", "WD0" if port == "WD" else port)
        if kind == "DP16KD":
            if port in ("CLKA", "CLKB"):
                raise Unparsed(f"data of this clock reaches the clock pin {name}.{port}")
            if not self.clocked(name, design.ram_clock(name, port)):
                return "other clock domains"
            return timing.setup(design.ram_timing(name), "CLK" + re.search(r"([AB])[0-9]*$", port).group(1), port)
        if kind == "IOLOGIC":
            if port in IO_DELAY_CONTROLS:
                return "delay controls"
            if not IO_INPUTS.fullmatch(port):
                raise Unparsed(f"{name}.{port} is not understood")
            return IO_SETUP if self.clocked(name, "CLK") else "other clock domains"
        if kind in OUTSIDE:
            return OUTSIDE[kind]
        raise Unparsed(f"{name}.{port} of cell type {kind} is not understood")

    def route(self, bit, name, port):
        return self.delays[self.design.driver[bit] + (name, port)]

    def propagate(self):
        design = self.design
        self.starts()
        if not self.arrival:
            raise Unparsed("no register is clocked by the clock net")

        combinational = {name: self.arcs(name) for name in design.cells if name not in self.excluded}
        combinational = {name: arcs for name, arcs in combinational.items() if arcs is not None}
        waiting = dict.fromkeys(combinational, 0)
        feeds = collections.defaultdict(list)
        for name, arcs in combinational.items():
            for port in {source for source, _, _ in arcs}:
                driver = design.driver.get(design.bit(name, port))
                if driver and driver[0] in combinational:
                    waiting[name] += 1
                    feeds[driver[0]].append(name)
        ready = [name for name, count in waiting.items() if count == 0]
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            for source, target, delay in combinational[name]:
                bit, out = design.bit(name, source), design.bit(name, target)
                if bit is None or out is None or bit not in self.arrival:
                    continue
                time = self.arrival[bit][0] + self.route(bit, name, source) + delay
                if out not in self.arrival or time > self.arrival[out][0]:
                    self.arrival[out] = (time, name, source)
            for after in feeds[name]:
                waiting[after] -= 1
                if waiting[after] == 0:
                    ready.append(after)
        if done != len(combinational):
            raise Unparsed(f"{len(combinational) - done} cells sit on combinational loops")

        for bit, (time, _, _) in self.arrival.items():
            for name, port in design.sinks.get(bit, []):
                if name in self.excluded:
                    continue
                if name in combinational and port in {source for source, _, _ in combinational[name]}:
                    continue
                setup = self.end_setup(name, port)
                if isinstance(setup, str):
                    self.outside[setup] += 1
                    continue
                self.ends.append({"cell": name, "port": port, "setup": setup,
                                  "arrival": time + self.route(bit, name, port) + setup})

    # The path is walked back from the end point, one net and one cell at a time.
    def path(self, end):
        design = self.design
        steps = [("setup", end["setup"], end["cell"], end["port"], None)]
        name, port = end["cell"], end["port"]
        while True:
            bit = design.bit(name, port)
            time, driver, source = self.arrival[bit]
            out = design.driver[bit][1]
            steps.append(("routing", self.route(bit, name, port), name, port, None))
            if source in ("clk-to-q", "write-to-read"):
                steps.append((source, time, driver, out, None))
                break
            feed = design.bit(driver, source)
            before = self.arrival[feed][0] + self.route(feed, driver, source)
            steps.append(("logic", time - before, driver, out, source))
            name, port = driver, source
        return steps[::-1]


# REPORT
def unit(name):
    return ".".join(name.split(".")[:-1][:2]) or name


def print_path(design, steps):
    total = 0.0
    print(f"    {'type':<13} {'incr':>6} {'total':>7}  {'x,y':<8} pin")
    for kind, delay, name, port, _ in steps:
        total += delay
        where = "{},{}".format(*design.location(name))
        print(f"    {kind:<13} {delay:6.3f} {total:7.3f}  {where:<8} {name}.{port}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed JSON written by nextpnr --write")
    parser.add_argument("--delays", required=True, help="net_delays.tsv written by flow/net_delays.py")
    parser.add_argument("--cells", required=True, help="Trellis cell timing of the speed grade")
    parser.add_argument("--clock", required=True, help="global clock net, such as $glbnet$pipe_clk")
    parser.add_argument("--period", required=True, type=float, help="clock period in ns")
    parser.add_argument("--count", type=int, default=40, help="end points listed")
    parser.add_argument("--detail", type=int, default=3, help="paths printed in full")
    parser.add_argument("--by-cell", action="store_true", help="list end cells instead of register stems")
    parser.add_argument("--exclude", help="regular expression of cells that no listed path may pass")
    # nextpnr times the reset input of a flop with an asynchronous reset as it times a data
    # input, so its estimate after placement can be set by the reset fan-out.
    parser.add_argument("--resets", action="store_true", help="time asynchronous reset inputs as nextpnr does")
    parser.add_argument("--compare", help="nextpnr report.json whose critical path of this clock must match")
    parser.add_argument("--tolerance", type=float, default=0.2, help="allowed difference from nextpnr in ns")
    args = parser.parse_args()
    if args.compare and args.exclude:
        raise Unparsed("a comparison with nextpnr needs the whole graph, without --exclude")

    timing = Timing(args.cells)
    design = Design(args.netlist, args.clock)
    delays = read_delays(args.delays, design)
    excluded = set()
    if args.exclude:
        pattern = re.compile(args.exclude)
        excluded = {name for name in design.cells if pattern.search(name)}
        if not excluded:
            raise Unparsed(f"no cell matches the exclusion {args.exclude}")
    analysis = Analysis(design, delays, timing, excluded, args.resets)
    analysis.propagate()
    if not analysis.ends:
        raise Unparsed(f"no path of {args.clock} ends at a register of the same clock")

    # WORST END POINTS
    worst = {}
    for end in analysis.ends:
        key = end["cell"] if args.by_cell else stem(end["cell"])
        group = worst.setdefault(key, {"end": end, "cells": set(), "failing": set()})
        group["cells"].add(end["cell"])
        if end["arrival"] > args.period:
            group["failing"].add(end["cell"])
        if end["arrival"] > group["end"]["arrival"]:
            group["end"] = end
    ranked = sorted(worst.values(), key=lambda group: -group["end"]["arrival"])
    failing = sum(len(group["failing"]) for group in ranked)
    print(f"clock {args.clock}, period {args.period:.3f} ns, {len(analysis.ends)} timed end pins on "
          f"{len({end['cell'] for end in analysis.ends})} cells, {failing} cells with negative slack")
    if excluded:
        print(f"{len(excluded)} cells matching {args.exclude} are cut from every path")
    print("inputs left out of the domain: " + (", ".join(f"{reason} {count}" for reason, count in
                                                         sorted(analysis.outside.items())) or "none"))
    print()
    print(f"{'slack':>7} {'arrival':>7} {'levels':>6} {'bits':>5}  end point <- start point")
    listed = ranked[:args.count]
    for group in listed:
        end = group["end"]
        steps = analysis.path(end)
        group["steps"] = steps
        # A carry chain counts as one logic level, where it is entered.
        levels = sum(kind == "logic" and source != "FCI" for kind, _, _, _, source in steps)
        bits = f"{len(group['failing'])}/{len(group['cells'])}"
        print(f"{args.period - end['arrival']:7.3f} {end['arrival']:7.3f} {levels:6d} {bits:>5}  "
              f"{end['cell']}.{end['port']} <- {steps[0][2]}")

    # BY UNIT
    print()
    units = collections.defaultdict(list)
    for group in listed:
        units[unit(group["end"]["cell"])].append(args.period - group["end"]["arrival"])
    print(f"{'unit':<28} {'listed':>6} {'worst':>7}")
    for name, slacks in sorted(units.items(), key=lambda item: min(item[1])):
        print(f"{name:<28} {len(slacks):6d} {min(slacks):7.3f}")

    # PATHS IN FULL
    for number, group in enumerate(listed[:args.detail], 1):
        end = group["end"]
        print()
        print(f"path {number}: slack {args.period - end['arrival']:.3f} ns")
        print_path(design, group["steps"])

    # AGAINST NEXTPNR
    if args.compare:
        report = read_json(args.compare, "nextpnr report")
        edge = f"posedge {args.clock}"
        paths = [path for path in report.get("critical_paths", [])
                 if path.get("from") == edge and path.get("to") == edge]
        if len(paths) != 1 or not paths[0].get("path"):
            raise Unparsed(f"{args.compare} has no critical path of {args.clock}")
        steps = paths[0]["path"]
        start, finish, pin = steps[0]["from"]["cell"], steps[-1]["to"]["cell"], steps[-1]["to"]["port"]
        total = sum(step["delay"] for step in steps)
        same = [end for end in analysis.ends if (end["cell"], end["port"]) == (finish, pin)]
        if not same:
            raise Unparsed(f"the end point {finish}.{pin} of nextpnr is not timed here")
        same = max(same, key=lambda end: end["arrival"])
        found = analysis.path(same)[0][2]
        worst = ranked[0]["end"]
        print()
        print(f"nextpnr critical path: {total:.3f} ns, {start} -> {finish}.{pin}")
        print(f"same end point here:   {same['arrival']:.3f} ns, {found}, {same['arrival'] - total:+.3f} ns")
        print(f"worst end point here:  {worst['arrival']:.3f} ns, {worst['cell']}.{worst['port']}")

        # Bits of one register often tie, so nextpnr's end point passes when no other is later.
        late = worst["arrival"] > total + args.tolerance
        if found != start or abs(same["arrival"] - total) > args.tolerance or late:
            print(f"FAIL: nextpnr's critical path is not the worst here within {args.tolerance} ns, "
                  f"or it starts elsewhere")
            return 1
        print("compare: pass")
    return 0


if __name__ == "__main__":
    run(main, "slack_report")
