"""Simulation copy of a dmc final netlist for the mode-switch test."""

import argparse
import os
import re
import sys

# Icarus drops the kit's ifnone edge paths, which are the only clock-to-output arcs of a scan
# register outside shift. The registers are renamed to wrappers whose plain paths take the SDF.
WRAPPED = re.compile(r"^(\s*)sg13g2_(sdfrbp_[12])(\s|$)", re.M)
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
ROOTS = ("u_core_clock", "u_mem_clock")
ESCAPED = re.compile(r"\\(\S+)(?=\s)")
BUS_BIT = re.compile(r"[A-Za-z_]\w*\[\d+\]$")


# Icarus reads every unescaped dot of an SDF name as a level of hierarchy, so the escaped names of
# the flat netlist (u_core_clock.root_mux) are renamed to plain ones in the netlist and the SDF.
def plain_name(name):
    return re.sub(r"[^A-Za-z0-9_]", lambda match: f"_{ord(match.group()):02x}_", name)


def sdf_name(token):
    parts = re.split(r"(?<!\\)\.", token)
    parts = [plain_name(re.sub(r"\\(.)", r"\1", part)) if "\\" in part else part for part in parts]
    return ".".join(parts)


# Icarus finds each end of an INTERCONNECT by a linear search of the whole module, which takes
# hours for 150,000 of them. Only the wires from the scalar ports are kept as they are. Every other
# wire delay is added to the arcs of the cell that drives the net, at its largest over the net's
# sinks, so the sinks of one net lose their small differences but no path loses its wire. Wires to
# and from bus port bits are left out, since Icarus can place no delay on a bit of a bus port.
TRIPLE = re.compile(r"\(([-\d.]+):([-\d.]+):([-\d.]+)\)")
IOPATH = re.compile(r"\(IOPATH\s+(\(\w+\s+)?(\S+?)\)?\s+(\S+)\s+(.*)$")


def delays(text):
    return [tuple(float(value) for value in match.groups()) for match in TRIPLE.finditer(text)]


# A quick run can keep only the clock tree, the root muxes, the registers, latches and SRAMs.
CLOCK_CELLS = re.compile(r"(clkbuf|clkload|delaybuf|clk|u_core_clock|u_mem_clock)")
TIMED_MASTERS = re.compile(r"sg13g2_(sdfrbp|dfrbp|dllrq)_\d+$|RM_IHPSG13_")


def copy_sdf(source_path, output_path, clock_only=False):
    with open(source_path) as source:
        lines = source.readlines()

    wire = {}
    kept = dropped = folded = 0
    for line in lines:
        stripped = line.strip()
        if not stripped.startswith("(INTERCONNECT"):
            continue
        ends = stripped.split()[1:3]
        if any(BUS_BIT.match(end) for end in ends) or "." not in ends[0]:
            continue
        values = delays(stripped)
        rise, fall = (values + values)[:2] if len(values) == 1 else values[:2]
        driver = sdf_name(ends[0])
        old_rise, old_fall = wire.get(driver, ((0.0,) * 3, (0.0,) * 3))
        wire[driver] = (tuple(map(max, old_rise, rise)), tuple(map(max, old_fall, fall)))

    # Icarus stops reading the file at a COND with a single "&", and applies the plain arcs to the
    # conditional paths of a cell anyway. It ignores timing checks. Both are left out.
    instance = ""
    skip_depth = 0
    cells = []
    bus_arcs = set()
    with open(output_path, "w") as output:
        for line in lines:
            stripped = line.strip()
            # A cell is held back until its name is known, and written unless it is left out
            if stripped.startswith("(CELL") or cells:
                cells.append(line)
                if stripped.startswith("(CELLTYPE"):
                    master = stripped.split('"')[1]
                    if WRAPPED.match(master):
                        cells[-1] = line.replace('"sg13g2_', '"modeswitch_')
                if not stripped.startswith("(INSTANCE"):
                    continue
                name = sdf_name(stripped[len("(INSTANCE"):-1].strip())
                if clock_only and name and not CLOCK_CELLS.match(name) and not TIMED_MASTERS.match(master):
                    skip_depth = 1 + sum(part.count("(") - part.count(")") for part in cells) - 1
                    cells = []
                    continue
                line = cells.pop()
                output.writelines(cells)
                cells = []
            if skip_depth > 0 or stripped.startswith(("(COND", "(TIMINGCHECK")):
                skip_depth += line.count("(") - line.count(")")
                if skip_depth < 0:
                    output.write(")" * -skip_depth + "\n")
                    skip_depth = 0
                continue
            # OpenROAD leaves the typical value of the header's triples empty, on which Icarus
            # prints an SDF error, so the minimum stands in for it
            if stripped.startswith(("(VOLTAGE", "(TEMPERATURE")):
                line = re.sub(r"([-\d.]+)::([-\d.]+)", r"\1:\1:\2", line)
            elif stripped.startswith("(INTERCONNECT"):
                ends = stripped.split()[1:3]
                if any(BUS_BIT.match(end) for end in ends):
                    dropped += 1
                    continue
                if "." in ends[0]:
                    folded += 1
                    continue
                kept += 1
                line = line.replace(ends[1], sdf_name(ends[1]), 1)
            elif stripped.startswith("(INSTANCE"):
                instance = sdf_name(stripped[len("(INSTANCE"):-1].strip())
                if instance:
                    line = f"{line[:len(line) - len(line.lstrip())]}(INSTANCE {instance})\n"
            elif stripped.startswith("(IOPATH") and re.search(r"\[\d+\]", stripped):
                # Icarus takes no bit of a bus in an IOPATH. The SRAM's read arcs are one vector
                # path in its model, so the first bit's delays stand for the bus.
                bus_arc = (instance, re.sub(r"\[\d+\]", "", " ".join(stripped.split()[1:3])))
                if bus_arc in bus_arcs:
                    continue
                bus_arcs.add(bus_arc)
                line = re.sub(r"\[\d+\]", "", line)
            elif stripped.startswith("(IOPATH"):
                match = IOPATH.search(stripped)
                extra = wire.get(f"{instance}.{match.group(3)}") if match else None
                if extra:
                    triples = iter(extra)

                    def shifted(found):
                        add = next(triples, (0.0,) * 3)
                        return "(" + ":".join(f"{float(value) + step:.4f}"
                                              for value, step in zip(found.groups(), add)) + ")"

                    line = TRIPLE.sub(shifted, line)
            output.write(line)
    print(f"SDF copy {output_path}: {kept} port wires kept, {folded} wires added to their drivers, "
          f"{dropped} wires of bus port bits left out")


# The fault removes the interlock of both root muxes: every pin that reads a gate latch, other
# than the clock AND of its own gate, reads a closed latch instead.
def remove_interlock(statements):
    tied = 0
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire"):
            continue
        name = match.group(2)
        for root in ROOTS:
            for side in ("fast", "safe"):
                net = f"\\{root}.{side}_gate.enable_latched "
                if net not in statement or name.startswith(f"\\{root}.{side}_gate."):
                    continue
                pins = re.findall(r"\.(\w+)\(" + re.escape(net) + r"\)", statement)
                statement = statement.replace(f"({net})", "(1'b0)")
                statements[index] = statement
                tied += len(pins)
                print(f"fault no_interlock: {name.strip()} pins {', '.join(pins)} read 0 for {root}.{side}")
    if tied != 4:
        raise SystemExit(f"no_interlock: expected 4 interlock pins, found {tied}")


# The power-up counter of the scheduler, loaded through the D pins of its registers. A register
# that resets to 1 holds its bit inverted and gives the count on Q_N.
def write_init_task(statements, path):
    bits = {}
    for statement in statements:
        match = INSTANCE.match(statement)
        if not match:
            continue
        name = re.fullmatch(r"\\u_sched\.init_count\[(\d+)\]", match.group(2))
        if not name:
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)", match.group(3)))
        inverted = "init_count" in pins.get("Q_N", "")
        bits[int(name.group(1))] = (plain_name(match.group(2)[1:]), inverted)
    if sorted(bits) != list(range(14)):
        raise SystemExit(f"power-up counter: found bits {sorted(bits)} in the netlist, expected 0 to 13")
    with open(path, "w") as output:
        output.write("// Written by tests/modeswitch/netlist_copy.py\n")
        output.write("task load_init_count(input logic [13:0] value, input realtime hold);\n")
        for bit, (register, inverted) in sorted(bits.items()):
            output.write(f"  force dut.{register}.D = {'!' if inverted else ''}value[{bit}];\n")
        output.write("  #(hold);\n")
        for bit, (register, _) in sorted(bits.items()):
            output.write(f"  release dut.{register}.D;\n")
        output.write("endtask\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", choices=["no_interlock"])
    parser.add_argument("--sdf", nargs=2, action="append", default=[], metavar=("SOURCE", "COPY"))
    parser.add_argument("--clock-only", action="store_true")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if text.count("\nmodule ") + text.startswith("module ") != 1:
        print(f"FAIL {args.netlist} is not one flat module")
        return 1
    text, wrapped = WRAPPED.subn(r"\1modeswitch_\2\3", text)
    statements = text.split(";")
    if args.fault == "no_interlock":
        remove_interlock(statements)
    write_init_task(statements, os.path.join(os.path.dirname(args.out), "netlist_init.svh"))
    text = ESCAPED.sub(lambda match: plain_name(match.group(1)), ";".join(statements))
    with open(args.out, "w") as output:
        output.write(f"// Written by tests/modeswitch/netlist_copy.py from {args.netlist}\n")
        output.write(text)
    print(f"netlist copy: {wrapped} scan registers wrapped")
    for source, copy in args.sdf:
        copy_sdf(source, copy, args.clock_only)
    return 0


if __name__ == "__main__":
    sys.exit(main())
