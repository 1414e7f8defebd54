import argparse
import re
import sys


def die(message):
    print(f"check_memory_markers: FAIL, {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        die(f"cannot read {path}: {error}")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", read_text(path), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def def_units(text, path):
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not found:
        die(f"{path} has no UNITS line")
    return int(found.group(1))


def footprints(top_def, slice_def, sizes):
    top_text = read_text(top_def)
    slice_text = read_text(slice_def)
    top_units = def_units(top_text, top_def)
    slice_units = def_units(slice_text, slice_def)
    die_area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", slice_text)
    if not die_area:
        die(f"{slice_def} has no DIEAREA")
    slice_width = (int(die_area.group(3)) - int(die_area.group(1))) / slice_units

    slices = re.findall(r"- (\S+) rxe_slice \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", top_text)
    memories = re.findall(r"- (\S+) (fakeram\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", slice_text)
    if not slices or not memories:
        die(f"found {len(slices)} slices in {top_def} and {len(memories)} memories in {slice_def}")

    boxes = []
    for _, x, y, orientation in slices:
        if orientation not in ("N", "FN"):
            die(f"slice orientation {orientation} is not handled")
        origin_x = int(x) / top_units
        origin_y = int(y) / top_units
        for _, master, memory_x, memory_y, _ in memories:
            if master not in sizes:
                die(f"no LEF size for {master}")
            width, height = sizes[master]
            left = int(memory_x) / slice_units
            if orientation == "FN":
                left = slice_width - left - width
            bottom = origin_y + int(memory_y) / slice_units
            boxes.append((origin_x + left, bottom, origin_x + left + width, bottom + height))
    return len(slices), boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--markers", required=True)
    parser.add_argument("--rule", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    slice_count, boxes = footprints(args.top_def, args.slice_def, lef_sizes(args.lef))

    # MARKERS
    # Each line holds the rule and the two ends of the marked edge.
    inside = 0
    outside = []
    for number, line in enumerate(read_text(args.markers).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            die(f"line {number} of {args.markers} is not a rule and four coordinates")
        if fields[0] != args.rule:
            continue
        try:
            points = [float(value) for value in fields[1:]]
        except ValueError:
            die(f"line {number} of {args.markers} has a coordinate that is not a number")
        ends = [(points[0], points[1]), (points[2], points[3])]
        if all(any(a - 0.01 <= px <= c + 0.01 and b - 0.01 <= py <= d + 0.01 for a, b, c, d in boxes)
               for px, py in ends):
            inside += 1
        else:
            outside.append(ends[0])

    if inside + len(outside) == 0:
        die(f"no marker of {args.rule} in {args.markers}")
    if outside:
        first = ", ".join(f"({x:.3f}, {y:.3f})" for x, y in outside[:3])
        die(f"{len(outside)} of {inside + len(outside)} markers of {args.rule} lie outside the memories, first {first}")
    print(f"check_memory_markers: PASS, all {inside} markers of {args.rule} lie over the "
          f"{len(boxes)} memories of {slice_count} slices")


if __name__ == "__main__":
    main()
