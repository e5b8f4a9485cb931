# Standard-cell power of both workloads and their ratio
import json
import re
import sys

USAGE = """Usage: power_summary.py WORK LIMIT

Reads WORK/netlist.v and WORK/{sustained,virus}.power.log, .power.json and
.instances.json, prints the standard-cell power of each workload (total minus
macros), the largest consumers by the register or named net that their cells
feed, and the virus-to-sustained ratio against LIMIT.
Exits 1 when the ratio is under LIMIT and 2 when a figure is missing.
"""

WORKLOADS = ("sustained", "virus")
COVERAGE = 0.95
OUTPUTS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN", "rd_out", "rdata_out"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)


def fail(message):
    print(f"power: FAIL: {message}")
    sys.exit(2)


# share of pins that took their activity from the dump
def coverage(log):
    counts = {}
    lines = iter(open(log).read().splitlines())
    for line in lines:
        if line.startswith("Annotated "):
            break
    for line in lines:
        match = re.match(r"^(\w+)\s+(\d+)$", line.strip())
        if not match:
            break
        counts[match.group(1)] = int(match.group(2))
    return counts.get("vcd", 0), sum(counts.values())


# read drivers and loads from the simulated netlist
def read_netlist(path):
    text = open(path).read()
    kinds, driven, loads = {}, {}, {}
    for match in INSTANCE.finditer(text):
        kind, name, body = match.group(1), plain(match.group(2)), match.group(3)
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        kinds[name] = kind
        for pin, nets in CONNECTION.findall(body):
            for net in nets.strip().strip("{}").split(","):
                net = plain(net)
                if pin in OUTPUTS:
                    driven.setdefault(name, net)
                else:
                    loads.setdefault(net, []).append(name)
    return kinds, driven, loads


def plain(name):
    return name.strip().replace("\\", "")


def label(name):
    parts = [re.sub(r"\[.*|\$.*", "", part) for part in name.split(".")]
    return ".".join(parts[:3])


# name an instance after itself, or after the first named net or cell that it feeds
def owner(name, driven, loads):
    if "." in name:
        return label(name)
    visited = {name}
    frontier = [name]
    for _ in range(30):
        following = []
        for instance in frontier:
            net = driven.get(instance, "")
            if "." in net:
                return label(net)
            if net and not loads.get(net) and not re.match(r"^(_\d+_|net\d+)$", net):
                return "port " + re.sub(r"\[.*", "", net)
            for load in loads.get(net, []):
                if "." in load:
                    return label(load)
                if load not in visited:
                    visited.add(load)
                    following.append(load)
        frontier = following
    return "(unresolved)"


def blocks(work, workload, netlist):
    kinds, driven, loads = netlist
    totals = {}
    # The report leaves the backslashes of escaped instance names bare.
    text = open(f"{work}/{workload}.instances.json").read().replace("\\", "\\\\")
    for entry in json.loads(text):
        name = plain(entry["name"])
        if kinds.get(name, "").startswith(("fakeram", "fakeregfile", "rlq_slice")):
            continue
        block = owner(name, driven, loads)
        totals.setdefault(block, [0.0, 0.0, 0.0])
        totals[block][0] += entry["internal"]
        totals[block][1] += entry["switching"]
        totals[block][2] += entry["leakage"]
    return totals


def main():
    if len(sys.argv) != 3:
        sys.exit(USAGE)
    work, limit = sys.argv[1], float(sys.argv[2])

    # standard-cell power of each workload
    figures = {}
    per_block = {}
    netlist = read_netlist(f"{work}/netlist.v")
    for workload in WORKLOADS:
        annotated, pins = coverage(f"{work}/{workload}.power.log")
        if pins == 0 or annotated < COVERAGE * pins:
            fail(f"{workload} activity covers {annotated} of {pins} pins, under {COVERAGE:.0%}")
        report = json.load(open(f"{work}/{workload}.power.json"))
        design, macro = report["Total"], report["Macro"]
        cells = {kind: design[kind] - macro[kind] for kind in ("internal", "switching", "leakage", "total")}
        if cells["total"] <= 0.0 or cells["switching"] <= 0.0:
            fail(f"{workload} shows no standard-cell switching")
        figures[workload] = cells
        per_block[workload] = blocks(work, workload, netlist)
        print(f"power: {workload} activity on {annotated} of {pins} pins, macros {macro['total'] * 1e3:.3f} mW")

    # largest consumers side by side
    names = set(per_block["sustained"]) | set(per_block["virus"])
    largest = sorted(names, key=lambda block: -max(sum(per_block[workload].get(block, [0.0])) for workload in WORKLOADS))
    print(f"power: {'fed register or net':44s} {'sustained mW (int / sw)':28s} virus mW (int / sw)")
    for block in largest[:15]:
        row = []
        for workload in WORKLOADS:
            internal, switching, leakage = per_block[workload].get(block, [0.0, 0.0, 0.0])
            row.append(f"{(internal + switching + leakage) * 1e3:7.3f} ({internal * 1e3:6.3f} / {switching * 1e3:6.3f})")
        print(f"power: {block:44s} {row[0]}   {row[1]}")

    # both figures and the ratio
    print("power: workload   cells mW  internal  switching  leakage")
    for workload in WORKLOADS:
        cells = figures[workload]
        print(f"power: {workload:9s} {cells['total'] * 1e3:8.3f}  {cells['internal'] * 1e3:8.3f}"
              f"  {cells['switching'] * 1e3:9.3f}  {cells['leakage'] * 1e3:7.4f}")
    ratio = figures["virus"]["total"] / figures["sustained"]["total"]
    verdict = "PASS" if ratio >= limit else "FAIL"
    print(f"power: virus / sustained standard-cell power = {ratio:.3f}, limit {limit}")
    print(f"POWER RATIO {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
