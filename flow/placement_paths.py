# longest estimated paths of one clock in the placed design, written before
# routing starts (nextpnr --pre-route), after which nextpnr is stopped.
#
# nextpnr prints only the frequency after placement, not the path. this walks
# the placed netlist with the placer's own arc estimate (getNetinfoRouteDelay
# before routing) and fixed cell delays, which are rough: a LUT 0.40 ns, a
# carry step 0.10 ns, a multiplier 4.0 ns, a block RAM read 4.0 ns, a
# flip-flop 0.55 ns. it ranks paths; the figure is not a timing result.
#
#   PATHS_OUT=paths.txt PATHS_CLOCK=CAM_PCLK nextpnr-ecp5 ... --pre-route flow/placement_paths.py

import collections
import os
import sys

sys.setrecursionlimit(200000)

out_path = os.environ.get("PATHS_OUT", "paths.txt")
clock = os.environ.get("PATHS_CLOCK", "CAM_PCLK")
shown = int(os.environ.get("PATHS_SHOWN", "25"))

LUT_NS = 0.40
CARRY_NS = 0.10
MULT_NS = 4.0
RAM_NS = 4.0
FF_NS = 0.55
LUT_INPUTS = ("A", "B", "C", "D", "A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1",
              "FCI", "M", "FXA", "FXB", "M0", "M1", "WAD0", "WAD1", "WAD2", "WAD3",
              "RAD0", "RAD1", "RAD2", "RAD3")

cells = {}
ports = {}
for name, cell in ctx.cells:
    cells[name] = cell
    table = {}
    for item in cell.ports:
        table[item.first] = item.second
    ports[name] = table


def is_input(info):
    return str(info.type).endswith("PORT_IN")


def in_clock(name):
    for pin in ("CLK", "CLKA", "CLKB", "WCK"):
        info = ports[name].get(pin)
        if info is not None and info.net is not None:
            return clock in info.net.name
    return False


def location(name):
    bel = cells[name].bel
    if bel is None:
        return "(?)"
    loc = ctx.getBelLocation(bel)
    return "(%d,%d)" % (loc.x, loc.y)


memo = {}


def arrival_out(name, port):
    key = (name, port)
    if key in memo:
        return memo[key]
    memo[key] = (-1e9, None)
    kind = cells[name].type
    result = (-1e9, None)
    if kind == "TRELLIS_FF":
        if in_clock(name):
            result = (FF_NS, None)
    elif kind == "DP16KD":
        if in_clock(name):
            result = (RAM_NS, None)
    elif kind in ("TRELLIS_COMB", "MULT18X18D", "ALU54B"):
        if kind != "TRELLIS_COMB":
            inputs, delay = [p for p, i in ports[name].items() if is_input(i)], MULT_NS
        elif port == "FCO":
            inputs, delay = ["FCI", "A0", "B0", "A1", "B1"], CARRY_NS
        else:
            inputs, delay = LUT_INPUTS, LUT_NS
        for pin in inputs:
            info = ports[name].get(pin)
            if info is None or info.net is None or info.net.driver.cell is None:
                continue
            time = arrival_in(info.net, name, pin)[0] + delay
            if time > result[0]:
                result = (time, (name, pin))
    memo[key] = result
    return result


def arrival_in(net, name, pin):
    driver = net.driver
    source = arrival_out(driver.cell.name, driver.port)
    if source[0] < -1e8:
        return source
    wire = 0.0
    for user in net.users:
        if user.cell.name == name and user.port == pin:
            wire = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            break
    return (source[0] + wire, (driver.cell.name, driver.port, net.name, wire))


ends = []
for name, cell in cells.items():
    if cell.type not in ("TRELLIS_FF", "DP16KD") or not in_clock(name):
        continue
    for pin, info in ports[name].items():
        if not is_input(info) or info.net is None or pin.startswith("CLK"):
            continue
        if info.net.driver.cell is None:
            continue
        time = arrival_in(info.net, name, pin)
        if time[0] > 0:
            ends.append((time[0], name, pin, time))

ends.sort(key=lambda end: -end[0])
with open(out_path, "w") as report:
    for time, name, pin, step in ends[:shown]:
        report.write("%.2f ns  end %s.%s %s\n" % (time, name, pin, location(name)))
        while step[1] is not None:
            source, port, net_name, wire = step[1]
            report.write("    %6.2f  net %.2f  %s.%s %s  %s\n"
                         % (step[0], wire, source, port, location(source), net_name[:80]))
            before = memo.get((source, port))
            if before is None or before[1] is None:
                break
            cell_name, cell_pin = before[1]
            step = arrival_in(ports[cell_name][cell_pin].net, cell_name, cell_pin)
        report.write("\n")
    histogram = collections.Counter(int(end[0]) for end in ends)
    report.write("endpoints by whole ns: "
                 + " ".join("%d:%d" % (ns, histogram[ns]) for ns in sorted(histogram)) + "\n")

print("placement paths: %d endpoints of %s, written to %s" % (len(ends), clock, out_path))
sys.stdout.flush()
os._exit(0)
