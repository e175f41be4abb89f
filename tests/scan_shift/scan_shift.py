"""Scan chains of a dmc gate netlist, traced and then shifted in Icarus."""

import argparse
import os
import re
import subprocess
import sys
import time

CHAINS = 8
HERE = os.path.dirname(os.path.abspath(__file__))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
STDCELL_VERILOG = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
SRAM_VERILOG = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
SRAM_MODELS = ["RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap)_\d+$|sg13g2_antennanp$")
DELAYED_MODELS = {"sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2"}
DRIVEN_PORTS = {"clk_scan", "test_mode", "scan_en", "rst_core_n", "rst_mem_n", "scan_in", "scan_out"}

INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)\s*$")
PORT = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*$")


class Failure(Exception):
    pass


# Netlist
class Netlist:
    def __init__(self, path):
        with open(path) as source:
            self.statements = source.read().split(";")
        self.instances = {}
        self.ports = []
        self.aliases = {}
        modules = 0
        for index, statement in enumerate(self.statements):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] == "module":
                modules += 1
                continue
            if words[0] in ("input", "output", "inout"):
                match = PORT.match(statement)
                if match:
                    direction, msb, lsb, name = match.groups()
                    width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 0
                    self.ports.append((direction, name, width))
                continue
            if words[0] == "assign":
                match = ASSIGN.match(statement)
                if match:
                    self.aliases.setdefault(match.group(2), []).append(match.group(1))
                continue
            if words[0] in ("wire", "endmodule"):
                continue
            match = INSTANCE.match(statement)
            if not match:
                continue
            master, name, body = match.groups()
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.instances[name] = (master, pins, index)
        if modules != 1:
            raise Failure(f"{path} holds {modules} modules, expected exactly one flat module")

        self.index_loads()

    def index_loads(self):
        self.loads = {}
        for name, (master, pins, _) in self.instances.items():
            if "SCD" in pins:
                self.loads.setdefault(pins["SCD"], []).append((name, "SCD"))
            elif (BUFFER.match(master) or INVERTER.match(master)) and "A" in pins:
                self.loads.setdefault(pins["A"], []).append((name, "A"))

    def scan_registers(self):
        return [name for name, (_, pins, _) in self.instances.items() if "SCD" in pins]

    def set_pin(self, name, pin, net):
        master, pins, index = self.instances[name]
        pattern = re.compile(r"\." + pin + r"\(\s*(\\\S+|[^()\s]*)\s*\)")
        statement, count = pattern.subn(f".{pin}({net})", self.statements[index], count=1)
        if count != 1:
            raise Failure(f"{name} has no {pin} pin to change")
        self.statements[index] = statement
        pins[pin] = net
        self.index_loads()

    def write_simulation_copy(self, path):
        # Physical-only cells are dropped, and scan registers take the delayed models.
        statements = []
        for statement in self.statements:
            match = INSTANCE.match(statement)
            words = statement.split(None, 1)
            if match and words[0] not in ("module", "input", "output", "inout", "wire"):
                master = match.group(1)
                if PHYSICAL.match(master):
                    continue
                if "SCD" in dict(PIN.findall(match.group(3))):
                    if master not in DELAYED_MODELS:
                        raise Failure(f"no delayed model for scan register master {master}")
                    statement = statement.replace(master, "scan_shift_" + master[len("sg13g2_"):], 1)
            statements.append(statement)
        with open(path, "w") as output:
            output.write(";".join(statements))


# Chain tracing
# From a net, the search passes buffers and inverters and must reach exactly one scan input
# (SCD) or the chain's own scan output. Buffers that lead only to functional logic end there.
def next_stage(netlist, net, chain):
    reached = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inverted = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        match = re.fullmatch(r"scan_out\[(\d+)\]", current)
        if match:
            reached.append(("port", int(match.group(1)), inverted))
        for alias in netlist.aliases.get(current, []):
            stack.append((alias, inverted))
        for name, pin in netlist.loads.get(current, []):
            master, pins, _ = netlist.instances[name]
            if pin == "SCD":
                reached.append(("register", name, inverted))
            elif BUFFER.match(master) and pins.get("X"):
                stack.append((pins["X"], inverted))
            elif INVERTER.match(master) and pins.get("Y"):
                stack.append((pins["Y"], inverted ^ 1))
    if len(reached) != 1:
        found = ", ".join(f"{kind} {item}" for kind, item, _ in reached) or "nothing"
        raise Failure(f"chain {chain} cannot be traced past net {net}: it reaches {found}")
    kind, item, inverted = reached[0]
    if kind == "port" and item != chain:
        raise Failure(f"chain {chain} ends on scan_out[{item}]")
    return kind, item, inverted


def trace_chains(netlist):
    chains = []
    used = {}
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        registers = []
        inversions = 0
        while True:
            kind, item, inverted = next_stage(netlist, net, chain)
            inversions ^= inverted
            if kind == "port":
                break
            if item in used:
                raise Failure(f"chain {chain} reaches {item} again, which is already on chain {used[item]}")
            used[item] = chain
            registers.append(item)
            net = netlist.instances[item][1].get("Q", "")
            if not net:
                raise Failure(f"chain {chain} stops at {item}, whose Q is open")
        chains.append((registers, inversions))

    missing = [name for name in netlist.scan_registers() if name not in used]
    if missing:
        raise Failure(f"{len(missing)} scan registers are on no chain, for example {missing[0]}")
    return chains


# Faults for the self-test
# tie_scd cuts a chain in the middle, which the trace must find. tie_sce keeps the chain whole
# but makes one register capture D in shift, which only the simulation can find.
def inject_fault(netlist, chains, fault, chain):
    registers = chains[chain][0]
    victim = registers[len(registers) // 2]
    if fault == "tie_scd":
        netlist.set_pin(victim, "SCD", "1'b0")
    elif fault == "tie_sce":
        netlist.set_pin(victim, "SCE", "1'b0")
    print(f"fault {fault}: register {len(registers) // 2} of chain {chain}, {victim}")


# Simulation
def write_includes(netlist, chains, build):
    with open(os.path.join(build, "scan_shift_ports.svh"), "w") as ports:
        for direction, name, width in netlist.ports:
            if direction == "input" and name not in DRIVEN_PORTS:
                ports.write(f"    .{name} ({max(width, 1)}'d0),\n")
    with open(os.path.join(build, "scan_shift_chains.svh"), "w") as lengths:
        for chain, (registers, inversions) in enumerate(chains):
            lengths.write(f"    length[{chain}] = {len(registers)};\n")
            lengths.write(f"    invert[{chain}] = {inversions};\n")


def run(command, log_path):
    start = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    return status, time.time() - start


def simulate(netlist, chains, build, seed):
    write_includes(netlist, chains, build)
    netlist_copy = os.path.join(build, "netlist_sim.v")
    netlist.write_simulation_copy(netlist_copy)

    program = os.path.join(build, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-I", build, "-o", program,
                       "-s", "scan_shift_tb",
                       os.path.join(HERE, "scan_shift_tb.sv"), os.path.join(HERE, "scan_cells.v"),
                       os.path.join(STDCELL_VERILOG, "sg13g2_udp.v"),
                       os.path.join(STDCELL_VERILOG, "sg13g2_stdcell.v")]
    compile_command += [os.path.join(SRAM_VERILOG, model) for model in SRAM_MODELS]
    compile_command.append(netlist_copy)
    status, seconds = run(compile_command, os.path.join(build, "compile.log"))
    if status != 0:
        with open(os.path.join(build, "compile.log")) as log:
            lines = [line for line in log if "sorry: ifnone" not in line]
        sys.stdout.write("".join(lines[-20:]))
        raise Failure(f"Icarus compile failed, see {build}/compile.log")
    print(f"compile: {seconds:.0f} s")

    log_path = os.path.join(build, "shift.log")
    status, seconds = run(["vvp", "-n", program, f"+seed={seed}"], log_path)
    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith(("chain ", "FAIL", "PASS")):
            print(line)
    print(f"shift: {seconds:.0f} s")
    if status != 0 or not any(line.startswith("PASS") for line in lines):
        raise Failure(f"scan shift failed, see {log_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", choices=["tie_scd", "tie_sce"])
    parser.add_argument("--fault-chain", type=int, default=3)
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    try:
        if not os.path.isfile(args.netlist):
            raise Failure(f"netlist {args.netlist} not found")
        start = time.time()
        netlist = Netlist(args.netlist)
        chains = trace_chains(netlist)
        if args.fault:
            inject_fault(netlist, chains, args.fault, args.fault_chain)
            chains = trace_chains(netlist)
        for chain, (registers, inversions) in enumerate(chains):
            print(f"trace: chain {chain}, {len(registers)} registers, "
              f"{'inverting' if inversions else 'non-inverting'}, "
                  f"{registers[0]} to {registers[-1]}")
        print(f"trace: {sum(len(registers) for registers, _ in chains)} registers in {CHAINS} chains, "
              f"{time.time() - start:.0f} s")
        simulate(netlist, chains, args.build, args.seed)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1
    print("PASS scan-shift")
    return 0


if __name__ == "__main__":
    sys.exit(main())
