#!/bin/bash
# simulate_bounded.sh THREADS TOP FILE_LIST [PLUSARGS...]: as simulate_list.sh, with the build on at most THREADS threads
threads=$1
top=$2
list=$3
shift 3
exec poppy sim --timescale 1ns/1ps --threads 1 --build-threads "$threads" -f "$list" --top "$top" "$@"
