#!/bin/sh
set -eu

options=""
if [ "$1" = "--gates" ]; then
    # The kit's cell models time nothing but zero-width checks, so paths and checks are left out
    options="-nospecify"
    shift
fi

top=$1
list=$2
shift 2
exec poppy sim -f "$list" --top "$top" --seed 1 --threads 2 --build-threads 2 $options "$@"
