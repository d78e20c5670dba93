# Faulty netlist copies

import argparse
import re
import sys

import netlist as reader
from scan_chains import read_report, through


def instance_span(text, name):
    """Start and end of an instance statement, found by its name."""
    pattern = r"^\s*[\w$]+\s+\\?" + re.escape(name) + r"\s*\("
    matches = list(re.finditer(pattern, text, flags=re.M))
    if len(matches) != 1:
        reader.fail(f"instance {name} found {len(matches)} times")
    start = matches[0].start()
    return start, text.index(";", start)


def replace_pin(text, name, pin, connection):
    """Connect a pin of an instance anew; returns the text and the old connection."""
    start, end = instance_span(text, name)
    statement = text[start:end]
    found = re.findall(r"\." + pin + r"\(((?:[^()]|\([^()]*\))*)\)", statement)
    if len(found) != 1:
        reader.fail(f"pin {pin} of {name} found {len(found)} times")
    changed = re.sub(r"\." + pin + r"\((?:[^()]|\([^()]*\))*\)", lambda match: f".{pin}({connection})", statement)
    return text[:start] + changed + text[end:], found[0]


def cut_scan(text, report_path, chain):
    """Leave the scan input of the middle flop of a chain open."""
    chains = read_report(report_path)
    if chain not in chains:
        reader.fail(f"chain {chain} not in {report_path}")
    flops = chains[chain]["flops"]
    victim = flops[len(flops) // 2]
    print(f"netlist_fault: opening SCD of {victim}, flop {len(flops) // 2} of chain {chain}")
    return replace_pin(text, victim, "SCD", "")[0]


def gate_feed(text, netlist, bit):
    """Put an AND gate with rst_n ahead of the second feed-through stage of one bit."""
    driver, _ = through(netlist, netlist.port_net(f"feed_out[{bit}]"), 0)
    if driver is None or driver[0] == "port":
        reader.fail(f"feed_out[{bit}] is not driven by a cell")
    flop = driver[0]
    print(f"netlist_fault: gating D of {flop} with rst_n")
    text, source = replace_pin(text, flop, "D", "check_fault_data")
    end = text.rindex("endmodule")
    gate = (" wire check_fault_data;\n"
            f" sky130_fd_sc_hd__and2_1 check_fault_gate (.A({source}),\n"
            "    .B(rst_n),\n    .X(check_fault_data));\n")
    return text[:end] + gate + text[end:]


def live_spare(text, netlist):
    """Join the data input of the first spare flop to the reset port."""
    spares = sorted(name for name, (master, _) in netlist.instances.items()
                    if name.startswith("spare_") and reader.SCAN_FLOP.search(master))
    if not spares:
        reader.fail("the netlist has no spare flop")
    print(f"netlist_fault: joining D of {spares[0]} to rst_n")
    return replace_pin(text, spares[0], "D", "rst_n")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--liberty", nargs="+")
    parser.add_argument("--report", help="chain report of the stitch step")
    parser.add_argument("--cut-scan", type=int, metavar="CHAIN")
    parser.add_argument("--gate-feed", type=int, metavar="BIT")
    parser.add_argument("--live-spare", action="store_true")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if args.cut_scan is not None:
        if not args.report:
            reader.fail("--cut-scan needs --report")
        text = cut_scan(text, args.report, args.cut_scan)
    elif args.gate_feed is not None:
        if not args.liberty:
            reader.fail("--gate-feed needs --liberty")
        text = gate_feed(text, reader.load(args.netlist, args.liberty), args.gate_feed)
    elif args.live_spare:
        if not args.liberty:
            reader.fail("--live-spare needs --liberty")
        text = live_spare(text, reader.load(args.netlist, args.liberty))
    else:
        reader.fail("no fault named")
    with open(args.output, "w") as target:
        target.write(text)
    print(f"netlist_fault: wrote {args.output}")


if __name__ == "__main__":
    sys.exit(main())
