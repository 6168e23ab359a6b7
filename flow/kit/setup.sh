#!/bin/sh
set -eu

out=${1:-build/kit}
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
withdrawn=RM_IHPSG13_1P_1024x64_c2_bm_bist
stack=RM_IHPSG13_2P_256x32_c2_bm_bist
staging=$out/.staging

rm -rf "$staging"
mkdir -p "$staging"
cp -r "$platform"/. "$staging"/
chmod -R u+w "$staging"

# the new memory release withdraws this shape
find "$staging" -name "$withdrawn*" -exec rm -f {} +
rm -f "$staging/sg13g2_update.py"

# buffer macro, from the memory release: the platform's Liberty gives A_DOUT
# a capacitance limit of 6.4e-14 in picofarads, the release's 0.064
buffer=RM_IHPSG13_1P_512x64_c2_bm_bist
cp "$sram/lef/$buffer.lef" "$staging/lef/"
cp "$sram/gds/$buffer.gds" "$staging/gds/"
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C; do
  cp "$sram/lib/${buffer}_$corner.lib" "$staging/lib/"
done

# stack macro of the envelope engine, from the memory release
cp "$sram/lef/$stack.lef" "$staging/lef/"
cp "$sram/gds/$stack.gds" "$staging/gds/"
cp "$sram/verilog/$stack.v" "$staging/verilog/"
cp "$sram/cdl/$stack.cdl" "$staging/cdl/"
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C; do
  cp "$sram/lib/${stack}_$corner.lib" "$staging/lib/"
done

if grep -rl "$withdrawn" "$staging"; then
  echo "kit: the files above still name $withdrawn" >&2
  exit 1
fi

# replace only what the platform holds, so logs and tests beside it stay
for entry in "$platform"/*; do
  rm -rf "$out/$(basename "$entry")"
done
for entry in "$staging"/*; do
  mv "$entry" "$out/"
done
rm -rf "$staging"
echo "kit: built in $out without $withdrawn"
