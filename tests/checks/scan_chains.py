# Scan chain tracer

import argparse
import re
import sys

import netlist as reader

TIE_CELL = re.compile(r"__conb_\d+$")


def through(netlist, net, parity):
    """Follow a net back through buffers and inverters to the cell or port that drives it."""
    while True:
        driver = netlist.driver(net)
        if driver is None:
            return None, parity
        if driver[0] == "port":
            return driver, parity
        name, pin = driver
        master = netlist.master(name)
        if reader.BUFFER.search(master):
            net = netlist.net(name, "A")
        elif reader.INVERTER.search(master):
            parity ^= 1
            net = netlist.net(name, "A")
        else:
            return driver, parity
        if net is None:
            return None, parity


def clock_root(netlist, name):
    """The clock port of a flop or latch, its edge and the clock gates on the way."""
    net = netlist.net(name, "CLK") or netlist.net(name, "GATE_N") or netlist.net(name, "GATE")
    parity = 0
    gates = []
    while net is not None:
        driver, parity = through(netlist, net, parity)
        if driver is None:
            return None, parity, gates
        if driver[0] == "port":
            return driver[1], parity, gates
        master = netlist.master(driver[0])
        if not reader.CLOCK_GATE.search(master):
            return f"{master} {driver[0]}", parity, gates
        gates.append(driver[0])
        net = netlist.net(driver[0], "CLK")
    return None, parity, gates


def trace_chain(netlist, index):
    """Walk one chain back from its scan output; returns the cells from scan input to output."""
    net = netlist.port_net(f"scan_out[{index}]")
    cells = []
    seen = set()
    parity = 0
    while True:
        driver, parity = through(netlist, net, parity)
        if driver is None:
            return None, f"net {net} has no driver after {len(cells)} cells from scan_out[{index}]"
        if driver[0] == "port":
            if driver[1] != f"scan_in[{index}]":
                return None, f"reaches port {driver[1]} after {len(cells)} cells"
            break
        name, pin = driver
        if name in seen:
            return None, f"loops at {name}"
        seen.add(name)
        master = netlist.master(name)
        if reader.SCAN_FLOP.search(master):
            if pin == "Q_N":
                parity ^= 1
            elif pin != "Q":
                return None, f"leaves {name} on pin {pin}"
            cells.append(("flop", name))
            enable = netlist.net(name, "SCE")
            enable_driver, enable_parity = through(netlist, enable, 0) if enable else (None, 0)
            if enable_driver != ("port", "scan_en") or enable_parity:
                return None, f"{name} has its scan enable from {enable_driver}"
            net = netlist.net(name, "SCD")
        elif reader.LATCH.search(master):
            cells.append(("latch", name))
            net = netlist.net(name, "D")
        else:
            return None, f"{master} {name}.{pin} drives the chain after {len(cells)} cells from scan_out[{index}]"
        if net is None:
            return None, f"the scan input of {name} is open, {len(cells)} cells from scan_out[{index}]"
    cells.reverse()
    return (cells, parity), None


def read_report(path):
    """Chains as the stitch step wrote them: clock and flop names in order."""
    chains = {}
    current = None
    reader.require(path)
    with open(path) as report:
        for line in report:
            match = re.match(r"^chain (\d+) (\w+) (\d+) ", line)
            if match:
                current = int(match.group(1))
                chains[current] = {"clock": match.group(2), "length": int(match.group(3)), "flops": []}
            elif line.startswith("  ") and current is not None:
                chains[current]["flops"].append(line.strip().replace("\\", ""))
            elif line.strip():
                reader.fail(f"cannot read report line: {line.strip()[:120]}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            reader.fail(f"report chain {index} lists {len(chain['flops'])} flops for a length of {chain['length']}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--report", required=True, help="chain report of the stitch step")
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--ring-chains", type=int, default=1)
    parser.add_argument("--lengths", required=True, help="plusargs file of chain lengths for the shift bench")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--spares", default="spare_", help="name prefix of spare cells")
    args = parser.parse_args()

    netlist = reader.load(args.netlist, args.liberty)
    report = read_report(args.report)
    print(f"scan_chains: {len(report)} chains in {args.report}")
    failures = []
    if sorted(report) != list(range(args.chains)):
        failures.append(f"the report lists chains {sorted(report)}")

    # Write the lengths from the report, so that the bench can run on a broken netlist too
    with open(args.lengths, "w") as lengths:
        for index in sorted(report):
            lengths.write(f"+scan_length_{index}={report[index]['length']}\n")

    # Trace every chain and compare it with the report
    chained = set()
    rows = []
    for index in range(args.chains):
        expected_clock = "ring_clk" if index >= args.chains - args.ring_chains else "clk"
        result, error = trace_chain(netlist, index)
        if error:
            failures.append(f"chain {index}: {error}")
            print(f"scan_chains: chain {index}: FAIL: {error}")
            continue
        cells, parity = result
        flops = [name for kind, name in cells if kind == "flop"]
        latches = [name for kind, name in cells if kind == "latch"]
        chained.update(flops)

        # Check the clocks along the chain
        gated = 0
        gate_changes = 0
        previous_gates = None
        for name in flops:
            root, edge, gates = clock_root(netlist, name)
            if root != expected_clock or edge:
                failures.append(f"chain {index}: {name} is clocked from {root}, inverted {edge}")
            if gates:
                gated += 1
            if previous_gates is not None and gates != previous_gates:
                gate_changes += 1
            previous_gates = gates

        # Compare with the report
        if index in report:
            listed = report[index]
            if listed["clock"] != expected_clock:
                failures.append(f"chain {index}: report gives clock {listed['clock']}")
            if flops != listed["flops"]:
                first = next((position for position, (traced, written) in enumerate(zip(flops, listed["flops"])) if traced != written), min(len(flops), len(listed["flops"])))
                failures.append(f"chain {index}: netlist order differs from the report at position {first} ({len(flops)} traced, {listed['length']} listed)")
        if parity:
            failures.append(f"chain {index}: inverts between scan_in and scan_out")
        rows.append((index, expected_clock, len(flops), len(latches), gated, gate_changes, parity))
        print(f"scan_chains: chain {index} on {expected_clock}: {len(flops)} flops, {len(latches)} lockup latches, "
              f"{gated} behind clock gates, {gate_changes} changes of clock branch")

    # Every sequential cell but the spares should be on a chain
    unchained = []
    plain = []
    spares = []
    for name, (master, _) in netlist.instances.items():
        sequential = reader.SCAN_FLOP.search(master) or reader.PLAIN_FLOP.search(master) or reader.LATCH.search(master)
        if sequential and name.startswith(args.spares):
            spares.append(name)
        elif reader.SCAN_FLOP.search(master) and name not in chained:
            unchained.append(name)
        elif reader.PLAIN_FLOP.search(master) or (reader.LATCH.search(master)):
            plain.append(f"{master} {name}")

    # A spare flop stays off the chains with every input on a tie cell and its output open
    for name in sorted(spares):
        master, pins = netlist.instances[name]
        if name in chained:
            failures.append(f"spare flop {name} is on a chain")
        for pin in pins:
            if netlist.directions[master].get(pin) == "output":
                if netlist.net(name, pin) is not None:
                    failures.append(f"spare flop {name} drives a net from {pin}")
                continue
            net = netlist.net(name, pin)
            driver = netlist.driver(net) if net is not None else None
            if driver is None or driver[0] == "port" or not TIE_CELL.search(netlist.master(driver[0])):
                failures.append(f"spare flop {name} has {pin} on {driver or 'no driver'}, not on a tie cell")
    if unchained:
        failures.append(f"{len(unchained)} scan flops on no chain, such as {unchained[:3]}")
    if plain:
        failures.append(f"{len(plain)} flops or latches without scan, such as {plain[:3]}")

    with open(args.summary, "w") as summary:
        summary.write("chain clock flops lockup_latches gated_flops branch_changes inverted\n")
        for row in rows:
            summary.write(" ".join(str(value) for value in row) + "\n")
        summary.write(f"chained {len(chained)} unchained {len(unchained)} unscanned {len(plain)} spare {len(spares)}\n")
        for name in sorted(spares):
            summary.write(f"spare {name}\n")
        for failure in failures:
            summary.write(f"FAIL {failure}\n")

    print(f"scan_chains: {len(chained)} flops on chains, {len(unchained)} scan flops off them, {len(plain)} without scan")
    print(f"scan_chains: {len(spares)} spare flops listed apart, checked for tied inputs and an open output")
    if failures:
        for failure in failures:
            print(f"scan_chains: FAIL: {failure}")
        sys.exit(1)
    print("scan_chains: PASS")


if __name__ == "__main__":
    main()
