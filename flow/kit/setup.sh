#!/bin/sh
# Run-time copy of the ORFS ihp-sg13g2 platform with the kit's own SRAM views.
# Usage: flow/kit/setup.sh [DEST]   (default build/kit/ihp-sg13g2)
set -eu

dest=${1:-build/kit/ihp-sg13g2}
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram

# The memory release withdrew this shape. Leaving out every view of it makes
# any netlist or macro list that names it fail to read or link.
withdrawn=RM_IHPSG13_1P_1024x64_c2_bm_bist

rm -rf "$dest"
mkdir -p "$dest"
cp -r "$platform"/. "$dest"/

# SRAM views from the installed kit
for view in lef lib gds verilog cdl; do
  rm -f "$dest"/$view/RM_IHPSG13_*
done
for file in "$sram"/lef/RM_IHPSG13_1P_*.lef \
            "$sram"/lib/RM_IHPSG13_1P_*.lib \
            "$sram"/gds/RM_IHPSG13_1P_*.gds \
            "$sram"/verilog/RM_IHPSG13_1P_*.v \
            "$sram"/cdl/RM_IHPSG13_1P_*.cdl; do
  case $(basename "$file") in
    $withdrawn*) continue ;;
  esac
  view=$(basename "$(dirname "$file")")
  cp "$file" "$dest/$view/"
done

# Routing tracks on the cells' grid
# The stock tracks are offset from the 0.48 um site and the 0.42 um row grid,
# which cost the router about a third of its run time.
cat > "$dest"/make_tracks.tcl <<'TCL'
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
TCL

# Global routing capacity
cat > "$dest"/fastroute.tcl <<'TCL'
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
TCL

# Platform settings
# Decap cells placed before detailed routing break rule M1.b, so fill uses
# filler cells only. The scan-ready clock gate sg13g2_slgcp_1 is the one the
# design uses, so it leaves the platform's don't-use list.
sed -i \
  -e 's/^export FILL_CELLS ?= .*/export FILL_CELLS ?= sg13g2_fill_1 sg13g2_fill_2/' \
  -e '/^sg13g2_slgcp_1 \\$/d' \
  "$dest"/config.mk

# Record what the copy was made from
{
  echo "platform $platform"
  echo "sram $sram"
  echo "withdrawn $withdrawn"
} > "$dest"/SOURCE

if ls "$dest"/*/$withdrawn* >/dev/null 2>&1; then
  echo "setup: $withdrawn still present in $dest" >&2
  exit 1
fi
echo "setup: platform in $dest"
