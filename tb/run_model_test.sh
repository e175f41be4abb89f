#!/bin/sh
# Builds and runs the self-test of the testbench's PHY and SDRAM models
set -e
cd "$(dirname "$0")/.."
out=build/tb/model_test
mkdir -p "$out"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --Mdir "$out" --top-module sdram_model_test -o model_test \
  tb/dmc_tb_pkg.sv tb/sdram_model.sv tb/phy_model.sv tb/sdram_model_test.sv > "$out/build.log" 2>&1
"$out/model_test" | tee "$out/run.log"
grep -q "^[0-9]* passed, 0 failed$" "$out/run.log"
