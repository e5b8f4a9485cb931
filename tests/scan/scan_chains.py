# Scan chain order from the netlist
import re
import sys

USAGE = """Compare the scan chains of a gate netlist with the scan chain report.

Usage: scan_chains.py REPORT NETLIST CHAINS.txt [CAPTURE.svh]

Traces every chain from scan_in[i] to scan_out[i] through buffers and
inverters, checks that it visits the report's flip-flops in the report's order
with the report's polarity, and traces each flip-flop's clock pin through
buffers and clock gates to an input port, which must be one port for the
whole chain. Writes one line a chain (index, length, 1 when scan_out is
inverted, clock port) for the shift simulation. CAPTURE.svh gets the tasks
with which the simulation samples every flip-flop's pins around a capture
edge, and the polarity from each flip-flop to its scan_out.
"""

SUMMARY = re.compile(r"^# chain (\d+): (\d+) flip-flops, scan_out(?:\[\d+\])? is (.*)$")
ENTRY = re.compile(r"^(\d+) (\d+) (?:(\d+) )?(\S+) (\S+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^;\s]+)\s*$", re.S)


class ChainError(Exception):
    pass


def net_name(text):
    return text.strip().lstrip("\\")


# name of an instance as a hierarchical reference
def reference(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return f"\\{name} "


# read the report: flip-flops by chain and position, and each chain's polarity
def read_report(path):
    chains = {}
    polarity = {}
    counts = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("# chain position"):
            continue
        summary = SUMMARY.match(line)
        if summary:
            chain, count, text = int(summary.group(1)), int(summary.group(2)), summary.group(3)
            if text.startswith("the inverse") or text == "inverted":
                polarity[chain] = 1
            elif text.startswith("a true copy") or text == "true":
                polarity[chain] = 0
            else:
                raise ChainError(f"{path}:{number}: unknown polarity '{text}'")
            counts[chain] = count
            continue
        entry = ENTRY.match(line)
        if not entry:
            raise ChainError(f"{path}:{number}: unparsed line '{line}'")
        chain, position = int(entry.group(1)), int(entry.group(2))
        flops = chains.setdefault(chain, [])
        if position != len(flops):
            raise ChainError(f"{path}:{number}: position {position} out of order in chain {chain}")
        flops.append(entry.group(5).replace("\\", ""))
    if not chains:
        raise ChainError(f"{path}: no chains")
    for chain, flops in chains.items():
        if chain not in polarity:
            raise ChainError(f"{path}: chain {chain} has no summary line")
        if counts[chain] != len(flops):
            raise ChainError(f"{path}: chain {chain} lists {len(flops)} flip-flops, its summary {counts[chain]}")
    return chains, polarity


# read scan flip-flops, buffers and inverters of the netlist
OUTPUTS = {"Y", "QN", "Q", "L", "H", "GCLK", "CON", "SN"}


def read_netlist(path):
    flops = {}
    drivers = {}
    gates = {}
    sources = {}
    text = open(path).read()
    body = text[text.index(");") + 2:]
    inputs = set(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s*)?([A-Za-z_]\w*)\s*;", body, re.M))
    for statement in body.split(";"):
        assign = ASSIGN.match(statement)
        if assign:
            drivers[net_name(assign.group(1))] = (net_name(assign.group(2)), 0)
            sources.setdefault(net_name(assign.group(1)), []).append("assign")
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            continue
        cell, name = instance.group(1), net_name(instance.group(2))
        pins = {pin: net_name(net) for pin, net in PIN.findall(instance.group(3))}
        for pin, net in pins.items():
            if pin in OUTPUTS:
                sources.setdefault(net, []).append(f"{name}/{pin}")
        if cell.startswith("SDFH"):
            flops[name] = pins
        elif re.match(r"(BUF|HB\d)", cell) and "A" in pins and "Y" in pins:
            drivers[pins["Y"]] = (pins["A"], 0)
        elif cell.startswith("INV") and "A" in pins and "Y" in pins:
            drivers[pins["Y"]] = (pins["A"], 1)
        elif cell.startswith("ICG") and "CLK" in pins and "GCLK" in pins:
            gates[pins["GCLK"]] = (pins["CLK"], 0)
    if not flops:
        raise ChainError(f"{path}: no scan flip-flops")
    return flops, drivers, gates, sources, inputs


# follow a net back through buffers and inverters
def source_of(net, drivers):
    inversions = 0
    seen = set()
    while net in drivers:
        if net in seen:
            raise ChainError(f"buffer loop at {net}")
        seen.add(net)
        net, inverted = drivers[net]
        inversions += inverted
    return net, inversions


# Sampling tasks for the capture cycle. Without a clean trace they stay
# empty, and the simulation skips the capture.
def write_capture(path, chains, tails, traced):
    lines = [f"localparam bit CAPTURE_TRACED = 1'b{int(traced)};", "", "task automatic sample_before();"]
    for chain in sorted(chains) if traced else []:
        for position, name in enumerate(chains[chain]):
            pin = f"dut.{reference(name)}"
            lines.append(f"  data[{chain}][{position}] = {pin}.D;")
            lines.append(f"  state[{chain}][{position}] = {pin}.QN;")
            lines.append(f"  clock_before[{chain}][{position}] = {pin}.CLK;")
    lines += ["endtask", "", "task automatic sample_edge();"]
    for chain in sorted(chains) if traced else []:
        for position, name in enumerate(chains[chain]):
            lines.append(f"  clock_edge[{chain}][{position}] = dut.{reference(name)}.CLK;")
    lines += ["endtask", "", "task automatic load_tails();"]
    for chain in sorted(chains) if traced else []:
        for position, parity in enumerate(tails[chain]):
            if parity:
                lines.append(f"  tail[{chain}][{position}] = 1'b1;")
    lines += ["endtask", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(USAGE)
    report, netlist, output = sys.argv[1:4]
    capture = sys.argv[4] if len(sys.argv) == 5 else None
    try:
        chains, polarity = read_report(report)
        flops, drivers, gates, sources, inputs = read_netlist(netlist)
    except (ChainError, OSError, ValueError) as error:
        sys.exit(f"scan: {error}")
    clock_drivers = {**drivers, **gates}

    # walk each chain in report order
    errors = []
    listed = set()
    clocks = {}
    tails = {}
    for chain in sorted(chains):
        previous = f"scan_in[{chain}]"
        inversions = 0
        steps = []
        roots = set()
        for position, name in enumerate(chains[chain]):
            if name not in flops:
                errors.append(f"chain {chain} position {position}: {name} is not a scan flip-flop of the netlist")
                break
            listed.add(name)
            source, inverted = source_of(flops[name].get("SI", ""), drivers)
            if source != previous:
                errors.append(f"chain {chain} position {position}: {name} shifts from {source}, not from {previous}")
                break
            inversions += inverted + 1
            steps.append(inverted + 1)
            previous = flops[name].get("QN", "")

            # The clock must come from a port without inversion, through
            # buffers and clock gates only.
            try:
                root, clock_inversions = source_of(flops[name].get("CLK", ""), clock_drivers)
            except ChainError as error:
                errors.append(f"chain {chain} position {position}: {name} clock: {error}")
                break
            if root not in inputs:
                errors.append(f"chain {chain} position {position}: {name} is clocked from {root}, not from a port")
                break
            if clock_inversions % 2:
                errors.append(f"chain {chain} position {position}: {name} is clocked from the inverse of {root}")
                break
            roots.add(root)
        else:
            if len(roots) != 1:
                errors.append(f"chain {chain}: flip-flops on {len(roots)} clocks: {' '.join(sorted(roots))}")
                continue
            clocks[chain] = roots.pop()
            # A port and a net of the same name are one signal in Verilog.
            port = f"scan_out[{chain}]"
            if len(sources.get(port, [])) > 1:
                errors.append(f"chain {chain}: {port} has {len(sources[port])} drivers: {' '.join(sources[port])}")
                continue
            source, inverted = source_of(port, drivers)
            if source != previous:
                errors.append(f"chain {chain}: scan_out[{chain}] comes from {source}, not from the last flip-flop")
                continue
            inversions += inverted
            if inversions % 2 != polarity[chain]:
                errors.append(f"chain {chain}: {inversions} inversions, the report says "
                              f"{'inverted' if polarity[chain] else 'true'}")
                continue

            # polarity from each flip-flop's output to scan_out
            tail = inverted
            parities = []
            for step in reversed(steps):
                parities.append(tail % 2)
                tail += step
            tails[chain] = parities[::-1]
            print(f"scan: chain {chain}: {len(chains[chain])} flip-flops in report order, "
                  f"{inversions} inversions, scan_out {'inverted' if polarity[chain] else 'true'}, "
                  f"clock {clocks[chain]}")

    # every scan flip-flop on a chain
    unlisted = sorted(set(flops) - listed)
    if unlisted and not errors:
        errors.append(f"{len(unlisted)} scan flip-flops on no chain, first {unlisted[0]}")

    for error in errors:
        print(f"scan: {error}")
    with open(output, "w") as handle:
        for chain in sorted(chains):
            handle.write(f"{chain} {len(chains[chain])} {polarity[chain]} {clocks.get(chain, 'clk')}\n")
    if capture:
        write_capture(capture, chains, tails, not errors)
    if errors:
        sys.exit(f"scan: {len(errors)} chains differ from {report}")


if __name__ == "__main__":
    main()
