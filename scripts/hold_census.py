#!/usr/bin/env python3
# ==============================================================================
# hold_census.py: hold buffer and unit-pair tables from census runs
# ==============================================================================

import argparse
import collections
import statistics
import sys


def fail(message):
    sys.exit(f"hold_census: FAIL {message}")


def read_lines(path):
    try:
        with open(path) as handle:
            return [line.rstrip("\n") for line in handle]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_buffers(path, columns=10):
    rows = {}
    for number, line in enumerate(read_lines(path), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != columns:
            fail(f"{path}:{number}: {len(fields)} fields, expected {columns}")
        rows[fields[0]] = fields
    if not rows:
        fail(f"{path} lists no hold buffer")
    return rows


def read_pairs(path):
    rows = {}
    for number, line in enumerate(read_lines(path), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 9 or fields[0] not in ("setup", "hold"):
            fail(f"{path}:{number}: not a unit-pair line")
        rows[(fields[0], fields[1], fields[2])] = fields
    if not any(key[0] == "setup" for key in rows) or not any(key[0] == "hold" for key in rows):
        fail(f"{path} lacks its setup or hold section")
    return rows


def number(text):
    return None if text == "-" else float(text)


def mean(values):
    values = [value for value in values if value is not None]
    return f"{statistics.mean(values):.1f}" if values else "-"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=LIST",
                        help="hold buffer names of a stage's database, in stage order")
    parser.add_argument("--slow", required=True, help="census output prefix at SS")
    parser.add_argument("--fast", required=True, help="census output prefix at FF")
    arguments = parser.parse_args()

    first_stage = {}
    stage_names = []
    for entry in arguments.stage:
        if "=" not in entry:
            fail(f"--stage {entry} is not NAME=LIST")
        name, path = entry.split("=", 1)
        stage_names.append(name)
        for buffer in read_lines(path):
            if buffer and buffer not in first_stage:
                first_stage[buffer] = name

    slow = read_buffers(arguments.slow + ".buffers")
    fast = read_buffers(arguments.fast + ".buffers")
    if set(slow) != set(fast):
        fail("the SS and FF runs list different hold buffers")
    missing = [buffer for buffer in slow if buffer not in first_stage]
    if missing:
        fail(f"{len(missing)} hold buffers in no stage list, {missing[0]} first")

    # Hold buffers by class, key and stage
    groups = collections.defaultdict(list)
    for buffer, fields in fast.items():
        groups[(fields[1], fields[2].replace("|", " "))].append(buffer)
    stage_counts = collections.Counter(first_stage[buffer] for buffer in slow)
    class_counts = collections.Counter(fields[1] for fields in fast.values())

    rows = []
    for (kind, key), buffers in sorted(groups.items(), key=lambda item: (-len(item[1]), item[0])):
        per_stage = collections.Counter(first_stage[buffer] for buffer in buffers)
        crossing = sum(1 for buffer in buffers
                       if "port" not in fast[buffer][6:8] and fast[buffer][6] != fast[buffer][7])
        rows.append([kind, key, len(buffers)] + [per_stage.get(name, 0) for name in stage_names] + [
            crossing,
            mean(number(slow[buffer][4]) for buffer in buffers), mean(number(slow[buffer][5]) for buffer in buffers),
            mean(number(fast[buffer][4]) for buffer in buffers), mean(number(fast[buffer][5]) for buffer in buffers)])
    header = ["class", "endpoint group", "buffers"] + stage_names + [
        "other root", "launch SS", "capture SS", "launch FF", "capture FF"]
    print(f"Hold buffers: {len(slow)}; by stage " +
          ", ".join(f"{name} {stage_counts.get(name, 0)}" for name in stage_names) +
          "; by class " + ", ".join(f"{kind} {count}" for kind, count in class_counts.most_common()))
    print()
    print(table(header, rows))
    print()

    # Worst setup at SS and hold at FF by unit pair
    setup = read_pairs(arguments.slow + ".pairs")
    hold = read_pairs(arguments.fast + ".pairs")
    pairs = sorted({key[1:] for key in setup if key[0] == "setup"} | {key[1:] for key in hold if key[0] == "hold"})
    rows = []
    for pair in pairs:
        cells = list(pair)
        for check, source in (("setup", setup), ("hold", hold)):
            fields = source.get((check,) + pair)
            if fields is None:
                cells += ["-", "-", "-"]
                continue
            launch, capture = number(fields[5]), number(fields[6])
            skew = f"{capture - launch:+.1f}" if launch is not None and capture is not None else "-"
            cells += [fields[3], fields[4], skew]
        rows.append(cells)
    print(table(["launch unit", "capture unit", "setup paths", "setup SS", "skew SS",
                 "hold paths", "hold FF", "skew FF"], rows))
    print()
    print(macro_table(setup, hold))


def macro_clock_pin(group):
    """Clock pin of a macro pin group such as u_merge:fakeregfile_128x64/raddr_in."""
    master, pin = group.split(":", 1)[1].split("/", 1)
    if master.startswith("fakeregfile"):
        return "rclk" if pin.startswith("r") else "wclk"
    return "clk"


def macro_table(slow, fast):
    """Worst setup and hold slack at SS and FF of each macro pin group, inputs
    and outputs, each with the group's clock pin arrival on that path as the
    check takes it. A dash: no path of the group is among the four worst of
    any endpoint in that run."""
    worst = {}
    for corner, source in (("SS", slow), ("FF", fast)):
        for (check, launch, capture), fields in source.items():
            for group, role in ((capture, "in"), (launch, "out")):
                if ":" not in group:
                    continue
                key = (group, role, check, corner)
                if key not in worst or float(fields[4]) < float(worst[key][4]):
                    worst[key] = fields
    if not worst:
        fail("the unit-pair runs name no macro pin")
    rows = []
    for group, role in sorted({key[:2] for key in worst}):
        cells = [group.replace(":", " "), macro_clock_pin(group), role]
        for check, corner in (("setup", "SS"), ("setup", "FF"), ("hold", "SS"), ("hold", "FF")):
            fields = worst.get((group, role, check, corner))
            if fields is None:
                cells.append("-")
                continue
            arrival = fields[6] if role == "in" else fields[5]
            cells.append(f"{fields[4]} ({arrival})")
        rows.append(cells)
    return table(["macro pin group", "clock", "dir", "setup SS (clock)", "setup FF (clock)",
                  "hold SS (clock)", "hold FF (clock)"], rows)


if __name__ == "__main__":
    main()
