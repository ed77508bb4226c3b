#!/bin/sh
# Verilator run of the RS unit bench from the repository root; the build goes to build/rs
set -e
cd "$(dirname "$0")/../../.."
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wall -Wno-fatal --top-module rs_tb \
    -Mdir build/rs/verilator -f tests/unit/rs/rs.f -o rs_tb > build/rs/verilator_build.log 2>&1 \
    || { cat build/rs/verilator_build.log; exit 1; }
build/rs/verilator/rs_tb "$@"
