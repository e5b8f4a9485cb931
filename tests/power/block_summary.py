# Standard-cell power of the whole block and of each level
import json
import os
import sys

from power_summary import blocks, read_netlist

USAGE = """Usage: block_summary.py WORK LIMIT LEVEL:INSTANCE...

LEVEL is a folder of WORK (top, north, east) that holds netlist.v and, for
each workload and INSTANCE, the files {workload}.{INSTANCE}.annotation.txt,
.power.json and .instances.json. Prints the standard-cell power (total minus
macros) of each instance, of the slices together and of the whole block, the
split by cell group, the largest consumers, and the block's virus-to-sustained
ratio against LIMIT. Exits 1 when that ratio is under LIMIT and 2 when a
figure is missing or cannot be read.
"""

WORKLOADS = ("sustained", "virus")
GROUPS = ("Clock", "Sequential", "Combinational")
COVERAGE = 0.95


def fail(message):
    print(f"power: FAIL: {message}")
    sys.exit(2)


def read_json(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"no report {path}")
    try:
        # The report leaves the backslashes of escaped instance names bare.
        return json.loads(open(path).read().replace("\\", "\\\\"))
    except json.JSONDecodeError as error:
        fail(f"cannot read {path}: {error}")


# share of pins that took their activity from the dump
def coverage(path):
    if not os.path.isfile(path):
        fail(f"no annotation report {path}")
    counts = {}
    for line in open(path).read().splitlines():
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
        elif words:
            fail(f"cannot read the line '{line}' of {path}")
    if not counts:
        fail(f"no annotation counts in {path}")
    return counts.get("vcd", 0), sum(counts.values())


# standard-cell power of one instance, split into groups and leakage
def cells(report):
    for key in GROUPS + ("Macro", "Total"):
        if key not in report:
            fail(f"no {key} group in a power report")
    figures = {group: report[group]["internal"] + report[group]["switching"] for group in GROUPS}
    figures["Leakage"] = sum(report[group]["leakage"] for group in GROUPS)
    figures["total"] = report["Total"]["total"] - report["Macro"]["total"]
    if figures["total"] <= 0.0:
        fail("a report shows no standard-cell power")
    return figures


def add(into, figures):
    for key, value in figures.items():
        into[key] = into.get(key, 0.0) + value


def main():
    if len(sys.argv) < 4:
        sys.exit(USAGE)
    work, limit = sys.argv[1], float(sys.argv[2])
    levels = [argument.split(":", 1) for argument in sys.argv[3:]]
    if any(len(level) != 2 for level in levels):
        sys.exit(USAGE)

    # power of every instance
    power = {workload: {} for workload in WORKLOADS}
    consumers = {workload: {"top": {}, "slices": {}} for workload in WORKLOADS}
    netlists = {}
    for level, instance in levels:
        folder = f"{work}/{level}"
        if level not in netlists:
            if not os.path.isfile(f"{folder}/netlist.v"):
                fail(f"no netlist {folder}/netlist.v")
            netlists[level] = read_netlist(f"{folder}/netlist.v")
        for workload in WORKLOADS:
            annotated, pins = coverage(f"{folder}/{workload}.{instance}.annotation.txt")
            if pins == 0 or annotated < COVERAGE * pins:
                fail(f"{workload} activity of {instance} covers {annotated} of {pins} pins, under {COVERAGE:.0%}")
            report = read_json(f"{folder}/{workload}.{instance}.power.json")
            power[workload][instance] = cells(report)
            kind = "top" if level == "top" else "slices"
            totals = blocks(folder, f"{workload}.{instance}", netlists[level])
            for name, values in totals.items():
                consumers[workload][kind].setdefault(name, [0.0, 0.0, 0.0])
                for k in range(3):
                    consumers[workload][kind][name][k] += values[k]
        print(f"power: {instance} ({level}) activity on {annotated} of {pins} pins")

    # each instance, the slices together and the block
    instances = [instance for _, instance in levels]
    slices = [instance for level, instance in levels if level != "top"]
    rows = [(instance, [power[w][instance] for w in WORKLOADS]) for instance in instances]
    totals = {"slices": [{}, {}], "block": [{}, {}]}
    for index, workload in enumerate(WORKLOADS):
        for instance in instances:
            add(totals["block"][index], power[workload][instance])
            if instance in slices:
                add(totals["slices"][index], power[workload][instance])
    rows += [("slices", totals["slices"]), ("block", totals["block"])]
    print(f"power: {'level':12s} {'sustained mW':>12s} {'virus mW':>10s} {'ratio':>7s}")
    for name, (sustained, virus) in rows:
        print(f"power: {name:12s} {sustained['total'] * 1e3:12.3f} {virus['total'] * 1e3:10.3f}"
              f" {virus['total'] / sustained['total']:7.3f}")

    # split by cell group
    for name in ("top", "slices", "block"):
        pair = [power[w]["top"] for w in WORKLOADS] if name == "top" else totals[name]
        print(f"power: {name} by cell group, sustained mW, virus mW, ratio")
        for group in GROUPS + ("Leakage",):
            sustained, virus = pair[0][group], pair[1][group]
            ratio = virus / sustained if sustained > 0.0 else 0.0
            print(f"power:   {group:14s} {sustained * 1e3:9.3f} {virus * 1e3:9.3f} {ratio:7.3f}")

    # largest consumers of the top and of the eight slices together
    for kind in ("top", "slices"):
        names = set(consumers["sustained"][kind]) | set(consumers["virus"][kind])
        largest = sorted(names, key=lambda name: -max(sum(consumers[w][kind].get(name, [0.0])) for w in WORKLOADS))
        print(f"power: {kind}, fed register or net, sustained mW (int / sw), virus mW (int / sw)")
        for name in largest[:15]:
            row = []
            for workload in WORKLOADS:
                internal, switching, leakage = consumers[workload][kind].get(name, [0.0, 0.0, 0.0])
                row.append(f"{(internal + switching + leakage) * 1e3:8.3f} ({internal * 1e3:7.3f} / {switching * 1e3:7.3f})")
            print(f"power:   {name:44s} {row[0]}   {row[1]}")

    # the block's ratio
    ratio = totals["block"][1]["total"] / totals["block"][0]["total"]
    verdict = "PASS" if ratio >= limit else "FAIL"
    print(f"power: virus / sustained standard-cell power of the block = {ratio:.3f}, limit {limit}")
    print(f"POWER RATIO {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
