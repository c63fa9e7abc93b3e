#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# kit_setup.sh     run-time copy of the ASAP7 platform
# ------------------------------------------------------------------------------
#
# Usage: scripts/kit_setup.sh [DEST]      (default build/kit/asap7)
#
# The copy holds only what the flow reads. The withdrawn SRAM shape
# fakeram_256x128 is never copied, and the copy is checked for it at the end.

set -euo pipefail

platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
dest=${1:-build/kit/asap7}
root=$(cd "$(dirname "$0")/.." && pwd)

flavours="L SL"
corners="SS TT FF"
groups="AO INVBUF OA SIMPLE SEQ"
macros="fakeram_256x64 fakeram7_64x256"

die() { echo "kit_setup: $*" >&2; exit 1; }

[ -d "$platform" ] || die "no platform at $platform"

# Fresh folder
rm -rf "$dest"
mkdir -p "$dest"/{lef,lib,gds,verilog,klayout,drc,openroad}

# Technology and cell LEF
cp "$platform/lef/asap7_tech_1x_201209.lef" "$dest/lef/"
for flavour in $flavours; do
    cp "$platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef" "$dest/lef/"
    cp "$platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds" "$dest/gds/"
done

# Cell Liberty, unpacked
for flavour in $flavours; do
    for corner in $corners; do
        for group in $groups; do
            matches=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_*.lib*)
            [ ${#matches[@]} -eq 1 ] && [ -e "${matches[0]}" ] \
                || die "expected one Liberty file for $group $flavour $corner, found ${#matches[@]}"
            source=${matches[0]}
            name=$(basename "$source" .gz)
            case "$source" in
                *.gz) gzip -dc "$source" > "$dest/lib/$name" ;;
                *)    cp "$source" "$dest/lib/$name" ;;
            esac
        done
    done
done

# SRAM views
for macro in $macros; do
    cp "$platform/lef/$macro.lef" "$dest/lef/"
    cp "$platform/lib/NLDM/$macro.lib" "$dest/lib/"
    for model in "$platform/verilog/$macro.v" "$platform/verilog/$macro.sv"; do
        [ -f "$model" ] && cp "$model" "$dest/verilog/"
    done
done

# Extraction and wire values
cp "$platform/rcx_patterns.rules" "$dest/openroad/"
cp "$platform/setRC.tcl" "$dest/openroad/"
cp "$platform/openRoad/make_tracks.tcl" "$dest/openroad/"

# KLayout technology, with the copy's LEF files named in full
cp "$platform/KLayout/asap7.lyp" "$dest/klayout/"
cp "$platform/drc/asap7.lydrc" "$dest/drc/"
dest_abs=$(cd "$dest" && pwd)
lefs="$dest_abs/lef/asap7_tech_1x_201209.lef"
for flavour in $flavours; do lefs="$lefs;$dest_abs/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef"; done
for macro in $macros; do lefs="$lefs;$dest_abs/lef/$macro.lef"; done
sed -e "s|<base-path>.*</base-path>|<base-path>$dest_abs/klayout/</base-path>|" \
    -e "s|<original-base-path>.*</original-base-path>||" \
    -e "s|<lef-files>.*</lef-files>|$(echo "$lefs" | sed 's|\([^;]*\)|<lef-files>\1</lef-files>|g; s|;||g')|" \
    "$platform/KLayout/asap7.lyt" > "$dest/klayout/asap7.lyt"

# Manifest
(cd "$dest" && find . -type f ! -name MANIFEST | sort | xargs sha256sum) > "$dest/MANIFEST"

# Withdrawn shape
python3 "$root/scripts/check_withdrawn.py" --kit "$dest"

echo "kit_setup: $(wc -l < "$dest/MANIFEST") files in $dest"
