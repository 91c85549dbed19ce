#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# four_state_sim.sh : run a testbench in the four-state simulator
# ----------------------------------------------------------------------------
# usage: four_state_sim.sh FILE_LIST TOP [PLUSARGS...]
set -u

file_list="$1"
top="$2"
shift 2

# The RTL has no time unit and takes the testbench's, as the sign-off bench
exec poppy sim -f "$file_list" --top "$top" --threads 4 --timescale 1ns/1ps "$@"
