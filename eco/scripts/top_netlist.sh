set -e

# PATCHED RTL
rm -rf "$BUILD/src"
mkdir -p "$BUILD/src" "$BUILD/synth"
cp -r rtl "$BUILD/src/"
patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d "$BUILD/src" -i "$PWD/eco/rtl.patch"

# SYNTHESIS
# The same script and settings as the frozen top's, with the partition a black box.
TMPDIR=/tmp SYNTH_TOP=icm_quadrant SYNTH_BLACKBOXES=icm_slice SYNTH_FILES="$ECO_TOP_RTL" \
  SYNTH_OUT="$BUILD/synth/1_synth.v" SYNTH_PERIOD_PS="$SYNTH_PERIOD_PS" yosys -c flow/synth/synth.tcl \
  > "$BUILD/synth/1_synth.log"

# The patch changes only modules inside the partition, so the top's netlist must come out byte for byte as the
# frozen one. Only then does the frozen top's database stand for the ECO design.
cmp "$BUILD/synth/1_synth.v" "$ECO_TOP_FROZEN_SYNTH"
cp "$ECO_TOP_FROZEN_SYNTH" "$BUILD/1_synth.v"
echo "eco-top: the top synthesized from the patched RTL equals $ECO_TOP_FROZEN_SYNTH"
