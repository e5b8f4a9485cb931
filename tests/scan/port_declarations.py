# Port declarations of a netlist module
import random
import re
import sys

USAGE = """Write SystemVerilog declarations for every port of one module of a gate netlist.

Usage: port_declarations.py NETLIST MODULE OUTPUT.svh [SEED [HELD]]

Inputs become variables, outputs and inouts wires, so that a testbench can
instantiate the module with .* and drive only the ports it cares about.
Without SEED every input starts at 0, with it at a fixed pseudo-random value,
so that no input is unknown in a four-state simulation. With SEED the file
also gets a task randomize_inputs(seed) that gives every input not named in
the comma-separated list HELD a new random value.
"""

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;", re.M)


def main():
    if len(sys.argv) not in (4, 5, 6):
        sys.exit(USAGE)
    netlist, module, output = sys.argv[1:4]
    seed = int(sys.argv[4]) if len(sys.argv) >= 5 else None
    held = set(sys.argv[5].split(",")) if len(sys.argv) == 6 else set()

    # cut out the module's own text
    text = open(netlist).read()
    start = re.search(rf"^\s*module\s+{re.escape(module)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"ports: no module {module} in {netlist}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end if end > 0 else len(text)]

    ports = DECLARATION.findall(body)
    if not ports:
        sys.exit(f"ports: no port declarations in module {module}")

    # one declaration a port
    values = random.Random(seed)
    lines = []
    for direction, msb, lsb, name in ports:
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        vector = f"[{msb}:{lsb}] " if msb else ""
        if direction != "input":
            lines.append(f"wire  {vector}{name};")
            continue
        value = 0 if seed is None else values.getrandbits(width)
        lines.append(f"logic {vector}{name} = {width}'h{value:x};")

    # new values for the free inputs, 32 bits at a time
    if seed is not None:
        lines += ["", "task automatic randomize_inputs(inout int seed);"]
        for direction, msb, lsb, name in ports:
            if direction != "input" or name in held:
                continue
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            if width == 1:
                lines.append(f"  {name} = $random(seed);")
                continue
            low = min(int(msb), int(lsb))
            for base in range(0, width, 32):
                top = min(base + 31, width - 1)
                lines.append(f"  {name}[{low + top}:{low + base}] = $random(seed);")
        lines.append("endtask")
    open(output, "w").write("\n".join(lines) + "\n")
    print(f"ports: {module}, {len(ports)} ports, {sum(1 for p in ports if p[0] == 'input')} inputs")


if __name__ == "__main__":
    main()
