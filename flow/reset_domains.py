#!/usr/bin/env python3
"""Reset-domain crossings in the synthesized ECP5 netlist.

Destinations are counted per reset domain and per RTL module, because state that must agree is
kept in one module. A split between two modules that later compare their copies is not caught.
"""
import argparse
import collections
import json
import re
import sys

# cell classes
FLOP = "TRELLIS_FF"
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "DCCA", "INV", "DELAYG", "$_TBUF_"}
ARITHMETIC = {"MULT18X18D", "ALU54B"}
MEMORY = {"DP16KD", "PDPW16KD", "TRELLIS_DPR16X4"}
CLOCKED = {"IDDRX1F", "ODDRX1F", "EHXPLLL"}
CONSTANT = {"VHI": "1", "VLO": "0"}
FLOP_SETTINGS = {"SRMODE": ("LSR_OVER_CE", "ASYNC"), "REGSET": ("RESET", "SET"), "LSRMUX": ("LSR", "INV"),
                 "CEMUX": ("1", "0", "CE", "INV"), "CLKMUX": ("CLK", "INV"), "LSRMODE": ("LSR",)}
CLOCK_PINS = {"CLK", "CLK0", "CLK1", "CLK2", "CLK3", "CLKA", "CLKB", "CLKW", "CLKR", "WCK", "SCLK"}

# clocks without an edge while a reset event asserts: (clock net, event, reason), per top module
QUIET = {
    "fritillary_top": (
        ("SPI_SCK", "SPI_CS_N",
         "SPI mode 0: SCK is low whenever SPI_CS_N changes, its last rise at least an SCK high time (18 ns) "
         "before SPI_CS_N rises and its first rise at least 20 ns after SPI_CS_N falls "
         "(Interface specification, SPI frame; Budgets, SPI)"),
    ),
}

AUTONAME = re.compile(r"_(TRELLIS_FF|LUT4|CCU2C|PFUMX|L6MUX21|DCCA|INV|MULT18X18D|ALU54B|DP16KD|"
                      r"PDPW16KD|TRELLIS_DPR16X4|DELAYG|IDDRX1F|ODDRX1F)(_|$)")


class NetlistError(Exception):
    pass


def flag(value):
    value = str(value).strip().lower()
    return value not in ("", "false") and not re.fullmatch(r"0+", value)


def parameter(cell, name, default):
    return str(cell["parameters"].get(name, default)).strip()


def port_clock(cell_type, pin):
    """Clock pin that times an input pin of a memory or I/O register."""
    if cell_type == "DP16KD":
        return "CLKA" if re.match(r"(ADA|DIA|CEA|OCEA|WEA|CSA|RSTA)", pin) else "CLKB"
    if cell_type == "PDPW16KD":
        return "CLKR" if re.match(r"(ADR|CER|OCER|CSR|RST)", pin) else "CLKW"
    if cell_type == "TRELLIS_DPR16X4":
        return "WCK"
    return "SCLK"


class Netlist:
    def __init__(self, design, top):
        modules = design.get("modules")
        if not isinstance(modules, dict) or top not in modules:
            raise NetlistError(f"no module {top}")
        module = modules[top]
        self.cells = module.get("cells", {})
        self.netnames = module.get("netnames", {})
        self.ports = module.get("ports", {})
        self.drivers = {}
        self.instance_files = None
        self.loads = collections.defaultdict(list)

        # drivers and loads of every bit
        for name, port in self.ports.items():
            if port.get("direction") in ("input", "inout"):
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.drivers[bit] = ("port", name)
        for name, cell in self.cells.items():
            kind = cell.get("type")
            known = kind == FLOP or kind in COMBINATIONAL or kind in ARITHMETIC or kind in MEMORY \
                or kind in CLOCKED or kind in CONSTANT
            if not known:
                raise NetlistError(f"cell {name} of unknown type {kind}")
            directions = cell.get("port_directions", {})
            for pin, bits in cell.get("connections", {}).items():
                if pin not in directions:
                    raise NetlistError(f"cell {name} ({kind}) has no direction for pin {pin}")
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions[pin] == "output":
                        if bit in self.drivers and self.drivers[bit][0] != "port":
                            raise NetlistError(f"bit {bit} has two drivers, {self.drivers[bit][0]} and {name}")
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))

        # names of every bit, and the bits of synchronizer registers
        self.aliases = collections.defaultdict(list)
        self.synchronized = set()
        for name, net in self.netnames.items():
            bits = net["bits"]
            offset = net.get("offset", 0)
            if flag(net.get("attributes", {}).get("async_reg", "")):
                self.synchronized.update(b for b in bits if isinstance(b, int))
            for i, bit in enumerate(bits):
                if isinstance(bit, int):
                    self.aliases[bit].append(name if len(bits) == 1 else f"{name}[{offset + i}]")

    def pin(self, cell, name):
        bits = cell["connections"].get(name)
        if bits is None:
            return None
        if len(bits) != 1:
            raise NetlistError(f"pin {name} of a {cell['type']} is {len(bits)} bits wide")
        return bits[0]

    def clean_aliases(self, bit):
        return [a for a in self.aliases.get(bit, []) if not AUTONAME.search(a)]

    def net_name(self, bit):
        if not isinstance(bit, int):
            return f"constant {bit}"
        clean = self.clean_aliases(bit)
        if clean:
            return min(clean, key=lambda a: (a.count("."), len(a), a))
        names = self.aliases.get(bit)
        return min(names, key=len) if names else f"bit {bit}"

    def flop_name(self, name):
        """The register name of a flip-flop, or None where synthesis kept no name for it."""
        cell = self.cells[name]
        clean = self.clean_aliases(self.pin(cell, "Q"))
        match = re.match(r"(.*)_TRELLIS_FF_Q(_\d+)?$", name)
        if match:
            for alias in sorted(clean):
                if alias == match.group(1) or alias.startswith(match.group(1) + "["):
                    return alias
        if clean:
            return max(clean, key=lambda a: (a.count("."), -len(a), a))
        return None

    def flop_label(self, name):
        return f"{self.flop_name(name) or name} ({self.source_line(name)})"

    def domain_name(self, bit):
        clean = self.clean_aliases(bit)
        if not clean:
            return self.net_name(bit)
        depth = min(a.count(".") for a in clean)
        return " = ".join(sorted(a for a in clean if a.count(".") == depth))

    def source_line(self, name):
        src = self.cells[name].get("attributes", {}).get("src", "")
        lines = [part for part in src.split("|") if part and "/share/yosys/" not in part]
        return lines[0] if lines else "no source line"

    def module_of(self, name):
        """Source file of a flip-flop, found by its register name where synthesis kept no source line."""
        line = self.source_line(name)
        if line != "no source line":
            return line.split(":")[0]
        register = self.flop_name(name)
        if not register:
            return None
        instance = register.rpartition(".")[0]
        if self.instance_files is None:
            self.instance_files = collections.defaultdict(collections.Counter)
            for other, cell in self.cells.items():
                kept = self.flop_name(other) if cell["type"] == FLOP else None
                if kept and self.source_line(other) != "no source line":
                    self.instance_files[kept.rpartition(".")[0]][self.source_line(other).split(":")[0]] += 1
        files = self.instance_files.get(instance)
        return files.most_common(1)[0][0] if files else None

    def follow(self, bit):
        """The bit behind any DCCA, with the number of inversions on the way."""
        inverted = 0
        while isinstance(bit, int) and bit in self.drivers:
            cell_name, pin = self.drivers[bit]
            if cell_name == "port":
                break
            cell = self.cells[cell_name]
            if cell["type"] == "DCCA" and pin == "CLKO":
                bit = self.pin(cell, "CLKI")
            elif cell["type"] == "INV" and pin == "Z":
                bit = self.pin(cell, "A")
                inverted ^= 1
            else:
                break
        return bit, inverted


def reset_of(netlist, cell):
    """Asynchronous reset of a flip-flop as (root bit, asserting level), or None."""
    if parameter(cell, "SRMODE", "LSR_OVER_CE") != "ASYNC":
        return None
    lsr = netlist.pin(cell, "LSR")
    if lsr is None or not isinstance(lsr, int):
        return None
    level = 0 if parameter(cell, "LSRMUX", "LSR") == "INV" else 1
    root, inverted = netlist.follow(lsr)
    return root, level ^ inverted


def reset_value(cell):
    return 1 if parameter(cell, "REGSET", "RESET") == "SET" else 0


def or_of_inputs(netlist, cell, level):
    """Inputs of a LUT that is at level exactly when one of its inputs is at its own level."""
    table = parameter(cell, "INIT", "")
    if not re.fullmatch(r"[01]{16}", table):
        raise NetlistError(f"LUT4 with INIT {table}")
    pins = [netlist.pin(cell, p) for p in "ABCD"]

    def value(row, k):
        return (row >> k) & 1

    def possible(row):
        return all(str(value(row, k)) == pin if not isinstance(pin, int) else
                   all(value(row, j) == value(row, k) for j in range(4) if pins[j] == pin)
                   for k, pin in enumerate(pins))

    rows = [row for row in range(16) if possible(row)]
    output = {row: int(table[15 - row]) for row in rows}

    # the level of each input that alone drives the output to level
    asserting = {}
    for k, pin in enumerate(pins):
        if isinstance(pin, int) and pin not in asserting:
            levels = [v for v in (0, 1) if all(output[row] == level for row in rows if value(row, k) == v)]
            if len(levels) != 1:
                return None
            asserting[pin] = (k, levels[0])
    if not asserting:
        return None
    for row in rows:
        if (output[row] == level) != any(value(row, k) == v for k, v in asserting.values()):
            return None
    return [(pin, v) for pin, (k, v) in asserting.items()]


class Events:
    """Independent events that can assert a reset net."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.active = set()

    def of(self, bit, level, owner=None):
        root, inverted = self.netlist.follow(bit)
        level ^= inverted
        if not isinstance(root, int):
            return frozenset() if root != str(level) else frozenset({f"constant {root}"})
        key = (root, level, owner)
        if key in self.memo:
            return self.memo[key]
        if key in self.active:
            return frozenset()
        self.active.add(key)
        result = self.trace(root, level, owner)
        self.active.discard(key)
        self.memo[key] = result
        return result

    def trace(self, bit, level, owner):
        netlist = self.netlist
        own = frozenset({owner or netlist.net_name(bit)})
        if bit not in netlist.drivers:
            return frozenset({f"undriven {netlist.net_name(bit)}"})
        cell_name, pin = netlist.drivers[bit]
        if cell_name == "port":
            return own
        cell = netlist.cells[cell_name]
        if cell["type"] in CONSTANT:
            return frozenset() if CONSTANT[cell["type"]] != str(level) else own
        # A LUT that is the OR of its inputs, each at its asserting level (wr_rst | !rd_running),
        # asserts with any of them. Any other LUT is an event of its own.
        if cell["type"] == "LUT4":
            inputs = or_of_inputs(netlist, cell, level)
            if inputs is None:
                return own
            return frozenset().union(*(self.of(b, v) for b, v in inputs))
        if cell["type"] != FLOP or pin != "Q":
            return own
        reset = reset_of(netlist, cell)
        if reset is None or reset_value(cell) != level:
            return own

        # a flop that its reset drives to the asserting level: its reset, and its data when the
        # data input can carry the asserting level
        root, reset_level = reset
        result = self.of(root, reset_level)
        data = netlist.pin(cell, "DI")
        if data is not None:
            result |= self.of(data, level, owner=netlist.net_name(bit))
        return result


def combinational_inputs(netlist, name, pin):
    """Input bits on which an output pin of a combinational cell depends."""
    cell = netlist.cells[name]
    directions = cell["port_directions"]
    kind = cell["type"]
    inputs = []
    for other, bits in cell["connections"].items():
        if directions[other] == "output":
            continue
        if kind == "DCCA" and other == "CE":
            continue
        inputs.extend(b for b in bits if isinstance(b, int))
    return inputs


def arithmetic_registered(cell):
    for key, value in cell["parameters"].items():
        if key.startswith("REG_") and str(value).strip() != "NONE":
            return True
    for pin in ("CLK0", "CLK1", "CLK2", "CLK3"):
        bits = cell["connections"].get(pin, [])
        if any(isinstance(b, int) for b in bits):
            return True
    return False


class Cones:
    """Asynchronously reset flip-flops behind each bit, through combinational cells only."""

    def __init__(self, netlist, sources):
        self.netlist = netlist
        self.sources = sources
        self.memo = {}

    def through(self, bit):
        driver = self.netlist.drivers.get(bit)
        if driver is None or driver[0] == "port":
            return None
        cell = self.netlist.cells[driver[0]]
        kind = cell["type"]
        if kind in COMBINATIONAL or (kind in ARITHMETIC and not arithmetic_registered(cell)):
            return combinational_inputs(self.netlist, *driver)
        return None

    def of(self, bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in self.memo:
            return self.memo[bit]
        stack = [(bit, False)]
        pending = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            inputs = self.through(current)
            if inputs is None:
                driver = self.netlist.drivers.get(current)
                flop = driver[0] if driver and driver[1] == "Q" and driver[0] in self.sources else None
                self.memo[current] = frozenset({flop}) if flop else frozenset()
                continue
            if not expanded:
                if current in pending:
                    raise NetlistError(f"combinational loop through {self.netlist.net_name(current)}")
                pending.add(current)
                stack.append((current, True))
                stack.extend((b, False) for b in inputs if b not in self.memo)
                continue
            pending.discard(current)
            result = set()
            for b in inputs:
                result |= self.memo[b]
            self.memo[current] = frozenset(result)
        return self.memo[bit]


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def registers(netlist, flops):
    """Flip-flops as registers with bit counts, those without a kept name by source line."""
    named = collections.Counter()
    unnamed = collections.Counter()
    for flop in flops:
        name = netlist.flop_name(flop)
        if name:
            named[re.sub(r"\[\d+\]$", "", name)] += 1
        else:
            unnamed[netlist.source_line(flop)] += 1
    result = [f"{base} ({number} bits)" if number > 1 else base for base, number in sorted(named.items())]
    for line, number in sorted(unnamed.items()):
        result.append(f"{count(number, 'flip-flop')} without a kept name at {line}")
    return result


def check(design, top, quiet=()):
    netlist = Netlist(design, top)
    flops = {name: cell for name, cell in netlist.cells.items() if cell["type"] == FLOP}
    for name, cell in flops.items():
        for key, values in FLOP_SETTINGS.items():
            if parameter(cell, key, values[0]) not in values:
                raise NetlistError(f"flip-flop {name} has {key} {parameter(cell, key, '')}")

    # reset nets and the events that assert them
    reset = {name: reset_of(netlist, cell) for name, cell in flops.items()}
    reset_count = collections.Counter(r for r in reset.values() if r)
    if not reset_count:
        raise NetlistError("no asynchronous reset nets")
    events = Events(netlist)
    reset_events = {r: events.of(*r) for r in reset_count}

    clock = {}
    for name, cell in flops.items():
        clk = netlist.pin(cell, "CLK")
        clock[name] = netlist.follow(clk)[0] if clk is not None else None

    # A quiet clock declaration that matches no reset of a flop on that clock stops the check,
    # so the table cannot outlive the design.
    clock_names = {bit: netlist.net_name(bit) for bit in set(clock.values())}
    present = {(clock_names[clock[name]], event)
               for name in flops if reset[name] for event in reset_events[reset[name]]}
    quiet_events = collections.defaultdict(set)
    for clock_name, event, _ in quiet:
        if (clock_name, event) not in present:
            raise NetlistError(f"quiet clock {clock_name} for {event} matches no flip-flop")
        quiet_events[clock_name].add(event)

    # paths from each asynchronously reset flop to the flop inputs of its own clock
    sources = {name for name in flops if reset[name]}
    cones = Cones(netlist, sources)
    reached = collections.defaultdict(lambda: collections.defaultdict(set))
    for name, cell in flops.items():
        pins = ["DI"]
        if parameter(cell, "CEMUX", "1") in ("CE", "INV"):
            pins.append("CE")
        if parameter(cell, "SRMODE", "LSR_OVER_CE") != "ASYNC":
            pins.append("LSR")
        found = set()
        for pin in pins:
            bit = netlist.pin(cell, pin)
            if bit is not None:
                found |= cones.of(bit)
        own = reset_events[reset[name]] if reset[name] else frozenset()

        # The first stage of a synchronizer (async_reg) is a capture register of its own, so
        # it never counts toward a split.
        synchronizer = netlist.pin(cell, "Q") in netlist.synchronized

        # A path passes when its clock is declared quiet for every event of the source. The
        # declarations cover rising-edge flops only, because a clock idle low may fall as the
        # reset asserts.
        rising = parameter(cell, "CLKMUX", "CLK") == "CLK"
        quiet_here = quiet_events[clock_names[clock[name]]] if rising else set()

        for source in found:
            if clock[source] != clock[name] or reset_events[reset[source]] <= own:
                continue
            if synchronizer:
                kind = "synchronizers"
            elif reset_events[reset[source]] <= quiet_here:
                kind = "quiet clock"
            else:
                kind = ""
            reached[source][(reset[name], kind, netlist.module_of(name))].add(name)

    # and to memory and I/O register inputs, timed by the clock of their port
    memory_inputs = collections.defaultdict(set)
    for name, cell in netlist.cells.items():
        if cell["type"] not in MEMORY and cell["type"] not in CLOCKED or cell["type"] == "EHXPLLL":
            continue
        directions = cell["port_directions"]
        for pin, bits in cell["connections"].items():
            if directions[pin] == "output" or pin in CLOCK_PINS:
                continue
            clock_bits = cell["connections"].get(port_clock(cell["type"], pin), [])
            if not clock_bits:
                raise NetlistError(f"no clock for pin {pin} of {name}")
            pin_clock = netlist.follow(clock_bits[0])[0]
            for bit in bits:
                for source in cones.of(bit):
                    if clock[source] == pin_clock:
                        memory_inputs[source].add(name)

    return netlist, reset_count, reset_events, reset, clock, reached, memory_inputs


def report(design, top, lines, listing, quiet=()):
    netlist, reset_count, reset_events, reset, clock, reached, memory_inputs = check(design, top, quiet)

    def domain(r):
        if r is None:
            return "no reset"
        return ("" if r[1] else "not ") + netlist.domain_name(r[0])

    lines.append("reset nets")
    for r in sorted(reset_count, key=domain):
        lines.append(f"  {domain(r)}: {count(reset_count[r], 'flip-flop')}, asserted by "
                     f"{', '.join(sorted(reset_events[r]))}")

    # one group per source register, reset domains, module and clock
    failing = collections.defaultdict(lambda: (set(), set()))
    synchronizers = collections.defaultdict(set)
    quiet_paths = collections.defaultdict(lambda: (set(), set()))
    summary = collections.defaultdict(lambda: collections.Counter())
    sources = collections.defaultdict(set)
    failed = collections.defaultdict(set)
    reached_flops = collections.defaultdict(set)
    for source, domains in reached.items():
        # a destination of unknown module counts in every module of its domain
        unknown = collections.defaultdict(set)
        for (target, kind, module), destinations in domains.items():
            if module is None:
                unknown[target, kind] |= destinations
        groups = {}
        for (target, kind, module), destinations in domains.items():
            if module or not any(m for t, k, m in domains if (t, k) == (target, kind)):
                groups[target, kind, module or "an unknown module"] = destinations | unknown[target, kind]

        for (target, kind, module), destinations in groups.items():
            key = (domain(reset[source]), domain(target), netlist.net_name(clock[source]), kind)
            sources[key].add(source)
            reached_flops[key].update(destinations)
            row = summary[key]
            if kind == "synchronizers":
                synchronizers[source].update(destinations)
                continue
            if kind:
                quiet_paths[key][0].add(source)
                quiet_paths[key][1].update(destinations)
                continue
            if target is None:
                continue
            if len(destinations) == 1:
                row["captured"] += 1
                continue
            failed[key].add(source)
            # sources without a kept name are told apart by their source line and destinations
            name = netlist.flop_name(source)
            line = netlist.source_line(source)
            if name:
                label = (re.sub(r"\[\d+\]$", "", name), line)
            else:
                label = ("", line) + tuple(registers(netlist, destinations))
            group = failing[key + (module, label)]
            group[0].add(source)
            group[1].update(destinations)
    memories = collections.defaultdict(set)
    for source, cells in memory_inputs.items():
        key = (domain(reset[source]), "memory", netlist.net_name(clock[source]), "")
        sources[key].add(source)
        memories[key].update(cells)
        summary[key]["sources"] = 0
    for key, row in summary.items():
        row["sources"] = len(sources[key])
        row["failing"] = len(failed[key])
        row["flops"] = len(reached_flops[key])

    failing_flops = len(set().union(*failed.values()))
    lines.append("")
    lines.append(f"failing sources: {count(failing_flops, 'flip-flop')} in {count(len(failing), 'group')}")
    for key in sorted(failing):
        source_domain, target_domain, clk, _, module, (name, line, *_) = key
        group, destinations = failing[key]
        if name:
            what = f"{name} ({line}, {len(group)} bits)" if len(group) > 1 else f"{name} ({line})"
        elif len(group) > 1:
            what = f"{count(len(group), 'flip-flop')} without a kept name at {line}"
        else:
            what = f"{next(iter(group))} ({line})"
        lines.append(f"  {what}, {source_domain} to {target_domain} on {clk}, "
                     f"{count(len(destinations), 'flip-flop')} in {module}")
        for register in registers(netlist, destinations):
            lines.append(f"    {register}")

    lines.append("")
    lines.append("synchronizers (capture registers, not counted)")
    for source in sorted(synchronizers, key=netlist.flop_label):
        lines.append(f"  {netlist.flop_label(source)}, {domain(reset[source])}")
        for register in registers(netlist, synchronizers[source]):
            lines.append(f"    {register}")

    lines.append("")
    lines.append("quiet clocks (declared, passing)")
    for clock_name, event, reason in quiet:
        lines.append(f"  {clock_name} while {event} asserts: {reason}")
    for key in sorted(quiet_paths):
        source_domain, target_domain, clk, _ = key
        paths, destinations = quiet_paths[key]
        lines.append(f"  {source_domain} to {target_domain} on {clk}")
        for register in registers(netlist, paths):
            lines.append(f"    from {register}")
        for register in registers(netlist, destinations):
            lines.append(f"    to {register}")

    lines.append("")
    lines.append("summary")
    for key, row in sorted(summary.items()):
        source_domain, target_domain, clk, kind = key
        if kind:
            lines.append(f"  {source_domain} to {target_domain} on {clk}, {kind}: "
                         f"{count(row['sources'], 'source')}, {count(row['flops'], 'flip-flop')}")
        elif target_domain == "memory":
            lines.append(f"  {source_domain} to memory on {clk}: {count(row['sources'], 'source')}, "
                         f"{count(len(memories[key]), 'memory cell')}")
        elif target_domain == "no reset":
            lines.append(f"  {source_domain} to data registers on {clk}: {count(row['sources'], 'source')}, "
                         f"{count(row['flops'], 'flip-flop')}")
        else:
            lines.append(f"  {source_domain} to {target_domain} on {clk}: {count(row['sources'], 'source')}, "
                         f"{count(row['captured'], 'capture register')}, {row['failing']} failing, "
                         f"{count(row['flops'], 'flip-flop')}")
    lines.append("")
    lines.append(f"reset_domains: {'FAIL' if failing else 'PASS'}, "
                 f"{count(failing_flops, 'failing source flip-flop')}")

    # Destinations without a reset and memory inputs are listed but pass, because their
    # contents are used only under a valid or state bit whose own crossing is checked above.
    listing.append("data registers and memory inputs (listed, not failing)")
    plain = collections.defaultdict(set)
    for source, domains in reached.items():
        for (target, kind, _), destinations in domains.items():
            if target is None and not kind:
                plain[source].update(destinations)
    for source in sorted(set(memory_inputs) | set(plain), key=netlist.flop_label):
        cells = memory_inputs.get(source, set())
        listing.append(f"  {netlist.flop_label(source)}, {domain(reset[source])}, "
                       f"{count(len(plain[source]), 'data flip-flop')}, {count(len(cells), 'memory cell')}")
        for register in registers(netlist, plain[source]):
            listing.append(f"    {register}")
        for memory in sorted(cells):
            listing.append(f"    {memory} ({netlist.cells[memory]['type']})")

    return 1 if failing else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="fritillary_top")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    listing = []
    try:
        with open(args.netlist) as f:
            design = json.load(f)
        status = report(design, args.top, lines, listing, QUIET.get(args.top, ()))
    except (OSError, ValueError, KeyError, TypeError, NetlistError) as error:
        lines.append(f"reset_domains: cannot check {args.netlist}: {type(error).__name__} {error}")
        status = 2
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as f:
            f.write(text + "\n" + "\n".join(listing) + "\n")
        sys.stdout.write(text)
        print(f"data registers and memory inputs are listed in {args.report}")
    else:
        sys.stdout.write(text + "\n" + "\n".join(listing) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
