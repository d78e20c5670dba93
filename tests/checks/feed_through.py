# Feed-through structure check

import argparse
import re
import sys

import netlist as reader
from scan_chains import clock_root, through

PLAIN_STAGE = re.compile(r"__s?dfxtp_\d+$")


def buffered(netlist, net):
    """Follow a net back through buffers and inverters; returns the driver and the counts of each."""
    buffers = 0
    inverters = 0
    while net is not None:
        driver = netlist.driver(net)
        if driver is None or driver[0] == "port":
            return driver, buffers, inverters
        name, pin = driver
        master = netlist.master(name)
        if reader.BUFFER.search(master):
            buffers += 1
        elif reader.INVERTER.search(master):
            inverters += 1
        else:
            return driver, buffers, inverters
        net = netlist.net(name, "A")
    return None, buffers, inverters


def stage(netlist, driver, bit, position):
    """Check that a driver is a plain flop on clk; returns its name or an error."""
    if driver is None:
        return None, f"an undriven net ahead of feed_out[{bit}] at stage {position}"
    if driver[0] == "port":
        return None, f"port {driver[1]} reaches feed_out[{bit}] with {position - 1} stages"
    name, pin = driver
    master = netlist.master(name)
    if not PLAIN_STAGE.search(master) or pin != "Q":
        return None, f"{master} {name}.{pin} at stage {position} of feed_out[{bit}]"
    root, inverted, gates = clock_root(netlist, name)
    if root != "clk" or inverted or gates:
        return None, f"{name} is clocked from {root} (inverted {inverted}, {len(gates)} clock gates)"
    if master.startswith("sky130_fd_sc_hd__sdf"):
        enable = netlist.net(name, "SCE")
        enable_driver, enable_inverted = through(netlist, enable, 0) if enable else (None, 0)
        if enable_driver != ("port", "scan_en") or enable_inverted:
            return None, f"{name} selects its scan input by {enable_driver}, not by scan_en"
    return name, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=128)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    netlist = reader.load(args.netlist, args.liberty)
    failures = []
    used = {}
    buffers = {"in": [], "middle": [], "out": []}
    inverters = {"in": [], "middle": [], "out": []}

    # Accept inverters only in pairs, since repair builds buffers from them.
    def segment(net, bit, name):
        driver, buffer_count, inverter_count = buffered(netlist, net)
        buffers[name].append(buffer_count)
        inverters[name].append(inverter_count)
        if inverter_count % 2:
            failures.append(f"feed bit {bit} inverts {inverter_count} times on its {name} segment")
        return driver

    # Walk each bit back from feed_out to feed_in
    passed = 0
    for bit in range(args.width):
        earlier = len(failures)
        driver = segment(netlist.port_net(f"feed_out[{bit}]"), bit, "out")
        second, error = stage(netlist, driver, bit, 2)
        if error:
            failures.append(error)
            continue
        driver = segment(netlist.net(second, "D"), bit, "middle")
        first, error = stage(netlist, driver, bit, 1)
        if error:
            failures.append(error)
            continue
        driver = segment(netlist.net(first, "D"), bit, "in")
        if driver != ("port", f"feed_in[{bit}]"):
            failures.append(f"feed_out[{bit}] comes from {driver} through two flops, not from feed_in[{bit}]")
            continue
        for name in (first, second):
            if name in used:
                failures.append(f"{name} serves feed bits {used[name]} and {bit}")
            used[name] = bit
        if len(failures) == earlier:
            passed += 1

    with open(args.summary, "w") as summary:
        summary.write(f"bits {args.width} passed {passed} flops {len(used)}\n")
        for kind, table in (("buffers", buffers), ("inverters", inverters)):
            for name, counts in table.items():
                if counts:
                    summary.write(f"{kind} {name} min {min(counts)} max {max(counts)} total {sum(counts)}\n")
        for failure in failures:
            summary.write(f"FAIL {failure}\n")

    for kind, table in (("buffers", buffers), ("inverters", inverters)):
        for name, counts in table.items():
            if counts:
                print(f"feed_through: {kind} on the {name} segment: {min(counts)} to {max(counts)} a bit, {sum(counts)} in all")
    print(f"feed_through: {passed} of {args.width} bits pass through exactly two flops on clk")
    if failures:
        for failure in failures[:20]:
            print(f"feed_through: FAIL: {failure}")
        sys.exit(1)
    print("feed_through: PASS")


if __name__ == "__main__":
    main()
