#!/bin/bash
set -euo pipefail
file_list=$1
top=$2
seed=$3
shift 3

# Four-state run from X, cells at zero delay
exec poppy sim -f "$file_list" --top "$top" --seed "$seed" -nospecify \
  --threads "${SIM_THREADS:-1}" --build-threads "${SIM_BUILD_THREADS:-2}" "$@"
