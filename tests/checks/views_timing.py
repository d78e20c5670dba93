# Port timing of the models against the flat block

import argparse
import sys

KINDS = ["input setup", "input hold", "output setup", "output hold"]


def read_report(path):
    """Read a port report; returns {port: (direction, setup, hold)} and the count of input-to-output paths."""
    ports = {}
    through = None
    with open(path) as report:
        for line in report:
            fields = line.split()
            if fields[0] == "port":
                name, direction, setup, hold = fields[1:5]
                ports[name] = (direction, setup, hold)
            elif fields[0] == "port_to_port":
                through = int(fields[1])
    if through is None:
        raise SystemExit(f"views_timing: {path} is incomplete")
    return ports, through


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True, help="folder of the flat block's reports")
    parser.add_argument("--model", required=True, help="folder of the models' reports")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--optimistic-ps", type=float, required=True)
    parser.add_argument("--pessimistic-ps", type=float, required=True)
    parser.add_argument("--explained", nargs="*", default=[], help="ports whose difference is reported, not judged")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    failures = []
    lines = ["corner kind largest_ps port"]
    for corner in args.corners:
        block, block_through = read_report(f"{args.block}/{corner}.txt")
        model, model_through = read_report(f"{args.model}/{corner}.txt")
        print(f"views_timing: {corner}: {len(block)} ports of the block, {len(model)} of the model")

        # Match the ports
        if set(block) != set(model):
            missing = sorted(set(block) ^ set(model))
            failures.append(f"{corner}: ports on one side only: {' '.join(missing[:10])}")
            continue

        # Take each slack's difference, model less block
        largest = {kind: (0.0, "-") for kind in KINDS}
        for name, (direction, *block_slacks) in sorted(block.items()):
            model_slacks = model[name][1:]
            for check, block_slack, model_slack in zip(["setup", "hold"], block_slacks, model_slacks):
                kind = f"{direction} {check}"
                if "none" in (block_slack, model_slack):
                    if block_slack != model_slack:
                        failures.append(f"{corner}: {name} {check} slack is {block_slack} flat and {model_slack} in the model")
                    continue
                difference = (float(model_slack) - float(block_slack)) * 1000.0
                if name in args.explained:
                    print(f"views_timing: {corner}: {name} {check} differs by {difference:.1f} ps (explained)")
                    lines.append(f"{corner} {name}_{check} {difference:.1f} {name}")
                    continue
                if abs(difference) > abs(largest[kind][0]):
                    largest[kind] = (difference, name)
                if difference > args.optimistic_ps or difference < -args.pessimistic_ps:
                    failures.append(f"{corner}: {name} {check} slack {model_slack} in the model against {block_slack} flat ({difference:+.1f} ps)")

        # Report the largest difference of each kind
        for kind in KINDS:
            difference, name = largest[kind]
            print(f"views_timing: {corner}: {kind}: largest difference {difference:+.1f} ps at {name}")
            lines.append(f"{corner} {kind.replace(' ', '_')} {difference:.1f} {name}")

        # No data input may reach an output without a register
        print(f"views_timing: {corner}: port to port: {block_through} paths flat, {model_through} in the model")
        lines.append(f"{corner} port_to_port {model_through - block_through} -")
        if block_through or model_through:
            failures.append(f"{corner}: {block_through} input-to-output paths flat and {model_through} in the model")

    with open(args.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    for failure in failures[:20]:
        print(f"views_timing: FAIL {failure}")
    if failures:
        print(f"views_timing: FAIL, {len(failures)} differences")
        sys.exit(1)
    print("views_timing: PASS")


if __name__ == "__main__":
    main()
