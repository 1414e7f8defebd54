"""Power of a level by group, from the per-instance table that the sign-off
power run writes (instances.tsv: instance, cell, internal, switching,
leakage and total power in watts). Groups: the memory macros, the clock
network (clock buffers and inverters of the tree, the memories' clock
buffers and the clock gates), the other sequential cells, the rest
(combinational), and leakage summed over all. The macros' fixed share for
IR analysis that the sign-off command adds is not in this table.

python3 scripts/power_groups.py INSTANCES.tsv [LABEL]
"""
import csv
import re
import sys

CLOCK = re.compile(r"^(clkbuf_|clkload|clknet|cts_)")


def group(instance, cell):
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith("ICG") or CLOCK.match(instance):
        return "clock"
    if re.match(r"^(SDF|DFF|DHL|DLL)", cell):
        return "sequential"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill"
    return "combinational"


def main():
    path = sys.argv[1]
    label = sys.argv[2] if len(sys.argv) > 2 else path
    sums = {}
    leakage = 0.0
    count = 0
    with open(path) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for field in ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"):
            if field not in rows.fieldnames:
                sys.exit(f"power_groups: no column {field} in {path}")
        for row in rows:
            name = group(row["instance"], row["cell"])
            dynamic = float(row["internal_w"]) + float(row["switching_w"])
            sums[name] = sums.get(name, 0.0) + dynamic
            leakage += float(row["leakage_w"])
            count += 1
    if not count:
        sys.exit(f"power_groups: {path} lists no instance")
    total = sum(sums.values()) + leakage
    print(f"{label}: {count} instances, Liberty power {total * 1e3:.3f} mW")
    for name in ("macro", "clock", "sequential", "combinational", "fill"):
        print(f"  {name:<14} dynamic {sums.get(name, 0.0) * 1e3:8.3f} mW")
    print(f"  {'leakage':<14}         {leakage * 1e3:8.3f} mW")


if __name__ == "__main__":
    main()
