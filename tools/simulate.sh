#!/bin/sh
# four-state run of a file list: simulate FILES.f TOP SEED [PLUSARGS]
files=$1
top=$2
seed=$3
shift 3
exec "${SIM:-poppy}" sim -nospecify --timescale 1ns/1ps --threads "${SIM_THREADS:-4}" -f "$files" --top "$top" --seed "$seed" "$@"
