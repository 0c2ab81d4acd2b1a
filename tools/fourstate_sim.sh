#!/usr/bin/env bash
# Four-state simulation with Poppy
# Usage: tools/fourstate_sim.sh CACHE_DIR TOP FILE.. [+plusarg..]
set -eu
cache=$1
top=$2
shift 2
exec poppy sim --threads 4 --cache "$cache" --top "$top" "$@"
