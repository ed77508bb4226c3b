#!/bin/bash
# simulate_seeded.sh TOP SEED RULES FILE... (RULES empty for a bench without that parameter)
top=$1
seed=$2
rules=$3
shift 3
exec poppy sim --timescale 1ns/1ps --threads 4 --top "$top" --seed "$seed" ${rules:+-G RULES=$rules} "$@"
