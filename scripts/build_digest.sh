#!/bin/sh
# Build digest
#
# Prints a SHA-256 line for each stage result of both levels, so that two builds can be compared
# file by file. SPEF is hashed without its *DATE line. GDS is left out, because its structures
# carry the date of the run that wrote them; its netlist and DEF stand for it.
set -eu

build=${1:-build}
status=0

# Hash one file, or report it missing
digest() {
    if [ -f "$1" ]; then
        case "$1" in
            *.spef) sum=$(grep -v '^\*DATE' "$1" | sha256sum | cut -d' ' -f1) ;;
            *) sum=$(sha256sum "$1" | cut -d' ' -f1) ;;
        esac
        echo "$sum  $1"
    else
        echo "missing  $1" >&2
        status=1
    fi
}

# List each level's results in stage order
for level in ashlar_port ashlar_ipt; do
    dir=$build/$level
    echo "build digest: $level" >&2
    for stage in synth.v floorplan.odb pdn.odb place.odb place.v; do
        digest "$dir/$stage"
    done
    for file in "$dir"/*.odb "$dir"/*.def "$dir"/*.spef "$dir"/views/*; do
        case "$file" in
            *floorplan.odb|*pdn.odb|*place.odb|*.gds|*\**) ;;
            *) digest "$file" ;;
        esac
    done
done

exit $status
