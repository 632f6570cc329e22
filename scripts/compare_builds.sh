#!/bin/bash
# ----------------------------------------------------------------------------
# compare_builds.sh  Stage-by-stage comparison of two build folders
# ----------------------------------------------------------------------------
# Usage: scripts/compare_builds.sh BUILD_A BUILD_B
# For each revision and stage, says whether the stage's content stamp
# (.hash: its input files and settings) and its outputs are byte-equal
# between the two build folders (cmp). A file that either folder lacks is
# reported as missing, never as equal. Exit status 0 whatever the result:
# this is a comparison for the run records, not a check.
set -u
if [ $# -ne 2 ] || [ ! -d "$1" ] || [ ! -d "$2" ]; then
    echo "usage: compare_builds.sh BUILD_A BUILD_B (two build folders)" >&2
    exit 2
fi
first=$1; second=$2
compare() {
    local left=$1 right=$2
    if [ ! -e "$left" ] || [ ! -e "$right" ]; then
        echo "missing"
    elif cmp -s "$left" "$right"; then
        echo "equal"
    else
        echo "differs at byte $(cmp "$left" "$right" 2>/dev/null | sed -n 's/.* byte \([0-9]*\).*/\1/p')"
    fi
}
printf '%-6s %-18s %-10s %s\n' rev stage stamp outputs
for rev in vxr_a vxr_b; do
    for stage in 1_synth 2_floorplan 3_1_global_place 3_place 4_cts 5_1_global_route 5_2_route 5_3_eco 6_final; do
        outputs=""
        for ext in v odb spef gds; do
            file=$rev/$stage.$ext
            [ -e "$first/$file" ] || [ -e "$second/$file" ] || continue
            outputs+="$stage.$ext $(compare "$first/$file" "$second/$file"); "
        done
        [ -n "$outputs" ] || continue
        printf '%-6s %-18s %-10s %s\n' "$rev" "$stage" "$(compare "$first/$rev/$stage.hash" "$second/$rev/$stage.hash" | cut -d' ' -f1)" "$outputs"
    done
done
