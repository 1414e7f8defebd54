#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"\b(SDFH\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)


def pin_net(body, pin):
    match = re.search(r"\." + pin + r"\(\s*(\\\S+\s|[^)\s]+)\s*\)", body)
    return match.group(1).strip() if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--mode", choices=("tie", "skip"), required=True,
                        help="tie: a scan input tied to 0; skip: a flop left out of its chain")
    parser.add_argument("--index", type=int, default=1000, help="which flop, in netlist order")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()
    flops = list(SCAN_FLOP.finditer(text))
    by_output = {pin_net(flop.group(3), "QN"): flop for flop in flops}

    # CHOICE
    # skip takes the first flop from index on whose scan input is another
    # flop's output, and feeds it from that flop's own scan input.
    chosen = None
    replacement = None
    for flop in flops[arguments.index:]:
        feed = pin_net(flop.group(3), "SI")
        if arguments.mode == "tie":
            chosen, replacement = flop, "1'b0"
            break
        if feed in by_output:
            skipped = by_output[feed]
            chosen, replacement = flop, pin_net(skipped.group(3), "SI")
            print(f"scan_broken_link: {skipped.group(2)} left out of its chain")
            break
    if chosen is None:
        print(f"scan_broken_link: no scan flop to break after index {arguments.index}")
        return 1

    body = chosen.group(3)
    feed = pin_net(body, "SI")
    edited = re.sub(r"\.SI\(\s*" + re.escape(feed) + r"\s*\)", f".SI({replacement})", body, count=1)
    start, end = chosen.span(3)
    with open(arguments.target, "w") as handle:
        handle.write(text[:start] + edited + text[end:])
    print(f"scan_broken_link: {chosen.group(2)} SI {feed} -> {replacement}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
