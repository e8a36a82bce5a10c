#!/bin/bash
# usage: flow/becard_vtp/views.sh
# BLOCK, KIT_DIR, OUT_DIR and THREADS come from the environment as for the
# flow's stages, with SPEF_SLOW and SPEF_FAST, the final database's
# extraction at each corner. FINAL_DB names another database than
# OUT_DIR/6_final.odb. The views are written to OUT_DIR/views.
set -euo pipefail

for variable in BLOCK KIT_DIR OUT_DIR THREADS SPEF_SLOW SPEF_FAST; do
    [ -n "${!variable:-}" ] || { echo "views: $variable is not set" >&2; exit 1; }
done
final_db=${FINAL_DB:-$OUT_DIR/6_final.odb}
for file in "$final_db" "$SPEF_SLOW" "$SPEF_FAST"; do
    [ -f "$file" ] || { echo "views: missing $file" >&2; exit 1; }
done
views=$OUT_DIR/views
logs=$OUT_DIR/logs
mkdir -p "$logs"
rm -rf "$views"

# no views are left from a failed run
finished=0
trap '[ $finished -eq 1 ] || rm -rf "$views"' EXIT

run() {
    local log=$1
    shift
    if ! "$@" > "$log" 2>&1; then
        tail -20 "$log" >&2
        echo "views: failed, see $log" >&2
        exit 1
    fi
    grep "^views: " "$log"
}

openroad=(openroad -exit -no_init -threads "$THREADS")

# abstract and netlists
run "$logs/views.log" "${openroad[@]}" "flow/$BLOCK/views.tcl"

# constraints, a session for each mode
for sdc in "constraints/${BLOCK}_"*.sdc; do
    mode=$(basename "$sdc" .sdc)
    mode=${mode#"${BLOCK}_"}
    run "$logs/views_$mode.log" env MODE="$mode" "${openroad[@]}" "flow/$BLOCK/views_sdc.tcl"
done

# timing models and parasitics, a session for each corner
corners=$(tclsh <<EOF
source flow/$BLOCK/config.tcl
dict for {corner library} \$corner_libs {
    puts "\$corner [string map [list \$std_prefix {} .lib {}] \$library]"
}
EOF
)
while read -r corner pvt; do
    run "$logs/views_$corner.log" env CORNER="$corner" "${openroad[@]}" "flow/$BLOCK/views_lib.tcl"
    declare "library_$corner=$views/${BLOCK}_$pvt.lib"
done <<< "$corners"

# Clock-to-output of every registered output, as the first point of each
# rising-edge arc's cell_rise table. A fast model that is not faster than
# the slow one was written with the slow corner loaded.
clock_to_output() {
    awk '/^ *pin\("/ { split($0, part, "\""); pin = part[2] }
         /timing_type : rising_edge;/ { arc = 1 }
         arc && /values\("/ { split($0, part, "\""); split(part[2], value, ","); print pin, value[1]; arc = 0 }' "$1"
}
paste <(clock_to_output "$library_slow") <(clock_to_output "$library_fast") > "$logs/views_clock_to_output.txt"
arcs=$(wc -l < "$logs/views_clock_to_output.txt")
if [ "$arcs" -eq 0 ]; then
    echo "views: no clock-to-output arcs in $library_slow and $library_fast" >&2
    exit 1
fi
if awk '$1 != $3 || $4 >= $2 { print; bad = 1 } END { exit !bad }' "$logs/views_clock_to_output.txt" >&2; then
    echo "views: the fast model is not faster than the slow one on the arcs above" >&2
    exit 1
fi
echo "views: $arcs clock-to-output arcs, each faster in $(basename "$library_fast") than in $(basename "$library_slow")"
finished=1
