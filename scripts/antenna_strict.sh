#!/bin/sh
# Antenna check of a GDS file with a stricter copy of the kit's KLayout
# antenna deck, written at run time into the output folder (nothing of the
# kit is kept in the project). The kit's deck treats a gate as protected
# once any diffusion joins its net on any layer, and then holds it to the
# ratio limit with a diode. The copy instead counts each metal and via
# layer's area unless a diffusion already joins the gate through the layers
# up to that one, and holds every gate to the limit without a diode. A
# driver that only a higher metal joins therefore protects none of the
# lower layers, as the charge on those layers sees no discharge path while
# they are etched.
#
# usage: scripts/antenna_strict.sh GDS TOPCELL OUTDIR [kit|strict] [THREADS]
# Writes OUTDIR/antenna_DECK.drc, .lyrdb, .log and .txt (the parsed items);
# exits 0 only when the deck ran, its report was read and holds no item.

set -u
gds=$1
top=$2
out=$3
deck=${4:-strict}
threads=${5:-4}
rules=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

[ -f "$gds" ] || { echo "antenna_strict: FAIL missing $gds"; exit 1; }
[ -f "$rules/antenna.drc" ] || { echo "antenna_strict: FAIL missing the kit's antenna deck"; exit 1; }
mkdir -p "$out"
# KLayout writes a relative report path beside the input: use full paths
gds=$(realpath "$gds")
out=$(realpath "$out")
copy=$out/antenna_$deck.drc
report=$out/antenna_$deck.lyrdb
rm -f "$report"

# The deck's script_dir points back at the kit, for its rule values
if [ "$deck" = strict ]; then
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$rules'|" "$rules/antenna.drc" > "$copy"
    # Each of the three edits must have taken, or the copy is the kit's deck
    for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})'; do
        grep -qF "$pattern" "$copy" || { echo "antenna_strict: FAIL the kit's deck no longer takes the edit giving $pattern"; exit 1; }
    done
else
    sed -e "s|^ *script_dir = .*|script_dir = '$rules'|" "$rules/antenna.drc" > "$copy"
fi
grep -qF "script_dir = '$rules'" "$copy" || { echo "antenna_strict: FAIL script_dir not set in $copy"; exit 1; }

start=$(date +%s)
klayout -b -r "$copy" -rd input="$gds" -rd topcell="$top" -rd report="$report" \
    -rd threads="$threads" -rd run_mode=deep -rd log="$out/antenna_$deck.klayout.log" \
    > "$out/antenna_$deck.log" 2>&1
status=$?
end=$(date +%s)
if [ $status -ne 0 ] || [ ! -s "$report" ]; then
    tail -5 "$out/antenna_$deck.log"
    echo "antenna_strict: FAIL $deck deck on $gds (exit $status, report $( [ -s "$report" ] && echo written || echo missing))"
    exit 1
fi
python3 "$(dirname "$0")/antenna_report.py" "$report" "$gds" "$deck" $((end - start)) > "$out/antenna_$deck.txt"
status=$?
cat "$out/antenna_$deck.txt"
exit $status
