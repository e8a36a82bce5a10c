#!/bin/bash
# usage: flow/lib/stream.sh DATABASE GDS
# DATABASE is the block's .odb or .def. BLOCK, KIT_DIR, PDK_ROOT, FLOW_HOME
# and PYTHON_EXE come from the environment, as make sets them.
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 DATABASE GDS" >&2
    exit 1
fi
database=$1
gds=$2
platform=$FLOW_HOME/platforms/sky130hd
libs=$PDK_ROOT/sky130A/libs.ref
[ -f "$database" ] || { echo "stream: missing $database" >&2; exit 1; }

work=$(mktemp -d "$(dirname "$gds")/stream.XXXXXX")
trap 'rm -rf "$work"' EXIT

# DEF of the database
case $database in
    *.odb)
        def=$work/$BLOCK.def
        echo "read_db $database" > "$work/def.tcl"
        echo "write_def $def" >> "$work/def.tcl"
        if ! openroad -exit -no_init "$work/def.tcl" > "$work/def.log" 2>&1 \
            || grep -q "WARNING\|ERROR" "$work/def.log"; then
            cat "$work/def.log" >&2
            exit 1
        fi
        ;;
    *.def)
        def=$database
        ;;
    *)
        echo "stream: $database is neither .odb nor .def" >&2
        exit 1
        ;;
esac

# The LEFs are those that read_physical_views gives the flow. The cells' GDS
# comes from the PDK, because the platform's copy of some cells breaks licon.8a.
lefs=("$platform/lef/sky130_fd_sc_hd.tlef" "$platform/lef/sky130_fd_sc_hd_merged.lef" "$KIT_DIR"/sram/*.lef)
layouts=("$libs/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds")
for lef in "$KIT_DIR"/sram/*.lef; do
    layouts+=("$libs/sky130_sram_macros/gds/$(basename "$lef" .lef).gds")
done
for file in "$platform/sky130hd.lyt" "${lefs[@]}" "${layouts[@]}"; do
    [ -f "$file" ] || { echo "stream: missing $file" >&2; exit 1; }
done

# KLayout reports a via or a macro that it cannot find only as a warning, so
# any line that the script did not print itself stops the stream.
status=0
"$PYTHON_EXE" -u flow/lib/stream.py --def "$def" --top "$BLOCK" --tech "$platform/sky130hd.lyt" \
    --lef "${lefs[@]}" --gds "${layouts[@]}" --out "$work/out.gds" > "$work/log" 2>&1 || status=$?
grep "^stream: " "$work/log" || true
if grep -v "^stream: " "$work/log" > "$work/other"; then
    head -40 "$work/other" >&2
    echo "stream: $(wc -l < "$work/other") lines from KLayout, no GDS written" >&2
    exit 1
fi
if [ $status -ne 0 ] || [ ! -s "$work/out.gds" ]; then
    echo "stream: failed with status $status, no GDS written" >&2
    exit 1
fi
mv "$work/out.gds" "$gds"
echo "stream: $gds"
