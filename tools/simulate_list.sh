#!/bin/bash
# simulate_list.sh TOP FILE_LIST [PLUSARGS...]
top=$1
list=$2
shift 2
exec poppy sim --timescale 1ns/1ps --threads 1 -f "$list" --top "$top" "$@"
