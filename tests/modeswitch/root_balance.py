#!/usr/bin/env python3
"""Duty-cycle distortion of candidate root mux paths, timed alone in OpenSTA at each corner."""
import argparse
import os
import subprocess
import sys

# Clock pin, side pin, its non-controlling value, output pin
PINS = {
    "and2": ("A", "B", 1, "X"),
    "or2": ("A", "B", 0, "X"),
    "mux2": ("A0", "S", 0, "X"),
    "nand2": ("A", "B", 1, "Y"),
    "nor2": ("A", "B", 0, "Y"),
    "inv": ("A", None, None, "Y"),
}

# The path from the fast source pin to the root, one cell a stage, in functional mode
VARIANTS = {
    "and2 or2 mux2 (as built)": ["and2_2", "or2_2", "mux2_2"],
    "nand2 x4": ["nand2_2"] * 4,
    "nand2_1 x3, nand2_2": ["nand2_1"] * 3 + ["nand2_2"],
    "nand2 nand2 mux2": ["nand2_2", "nand2_2", "mux2_2"],
    "nand2 x4, inv_2, inv_4": ["nand2_2"] * 4 + ["inv_2", "inv_4"],
    "nand2_1 x4, inv_1, inv_4": ["nand2_1"] * 4 + ["inv_1", "inv_4"],
    "nand2 nor2 nand2 nor2": ["nand2_2", "nor2_2", "nand2_2", "nor2_2"],
}

# Source pin slew (rise, fall) as the routed r15 block sees it behind the chip's buf_4, in ns
CORNERS = {
    "slow": ("slow_1p08V_125C", 0.123, 0.103),
    "typ": ("typ_1p20V_25C", 0.080, 0.070),
    "fast": ("fast_1p32V_m40C", 0.060, 0.050),
}

INNER_LOAD_PF = 0.0015


def netlist(name, stages):
    wires = [f"  wire n{index};" for index in range(len(stages) - 1)]
    cells = []
    for index, master in enumerate(stages):
        clock_pin, side_pin, side_value, out_pin = PINS[master.rsplit("_", 1)[0]]
        source = "ck" if index == 0 else f"n{index - 1}"
        target = "o" if index == len(stages) - 1 else f"n{index}"
        pins = f".{clock_pin}({source}), .{out_pin}({target})"
        if side_pin:
            pins += f", .{side_pin}(1'b{side_value})"
        cells.append(f"  sg13g2_{master} stage{index} ({pins});")
    return "\n".join([f"module {name} (input ck, output o);", *wires, *cells, "endmodule", ""])


def arrivals(folder, name, liberty, slew_rise, slew_fall, load):
    script = f"""read_liberty {liberty}
read_verilog {folder}/{name}.v
link_design {name}
create_clock -name source -period 10
set_input_delay 0 -clock source [all_inputs]
set_input_transition -rise {slew_rise} [get_ports ck]
set_input_transition -fall {slew_fall} [get_ports ck]
set_load {load} [get_ports o]
foreach net [get_nets n*] {{ set_load {INNER_LOAD_PF} $net }}
foreach edge {{rise fall}} {{
  set ends [find_timing_paths -unconstrained -${{edge}}_from [get_ports ck] -to [get_ports o]]
  puts "ARRIVAL $edge [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]"
}}
"""
    path = f"{folder}/{name}.tcl"
    with open(path, "w") as stream:
        stream.write(script)
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", path],
                            capture_output=True, text=True, check=False)
    found = {}
    for line in result.stdout.splitlines():
        if line.startswith("ARRIVAL"):
            _, edge, value = line.split()
            found[edge] = float(value)
    if set(found) != {"rise", "fall"}:
        sys.exit(f"root_balance: no arrivals for {name} at {liberty}\n{result.stdout}{result.stderr}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="build folder for the netlists and scripts")
    parser.add_argument("--load", type=float, nargs="+", default=[0.094, 0.065],
                        help="root net loads in pF (r15: core 0.094, memory 0.065)")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib")

    print("Fall minus rise delay from the source pin to the root, in ps (positive: low pulses shrink)")
    print(f"{'path':28s} {'load pF':>8s} " + " ".join(f"{corner:>7s}" for corner in CORNERS))
    for number, (label, stages) in enumerate(VARIANTS.items()):
        name = f"root{number}"
        with open(f"{args.out}/{name}.v", "w") as stream:
            stream.write(netlist(name, stages))
        for load in args.load:
            columns = []
            for corner, (suffix, slew_rise, slew_fall) in CORNERS.items():
                liberty = f"{lib_dir}/sg13g2_stdcell_{suffix}.lib"
                found = arrivals(args.out, name, liberty, slew_rise, slew_fall, load)
                columns.append(f"{(found['fall'] - found['rise']) * 1000:+7.1f}")
            print(f"{label:28s} {load:8.3f} " + " ".join(columns))


if __name__ == "__main__":
    main()
