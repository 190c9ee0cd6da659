#!/bin/bash
# Stream the final DEF to GDS with the cells' and macros' layouts
set -euo pipefail

block_dir=$BUILD_DIR
platform_dir=$FLOW_HOME/platforms/asap7
objects=$block_dir/klayout
mkdir -p $objects

# Write a technology file whose LEF paths hold from the DEF's folder
cp $platform_dir/lef/asap7_tech_1x_201209.lef $objects/tech.lef
cell_lefs=$(ls $platform_dir/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef)
macro_lefs="$platform_dir/lef/fakeram_256x128.lef $platform_dir/lef/fakeregfile_32x46.lef $platform_dir/lef/fakeregfile_128x64.lef"
for lef in ${STREAM_LEFS:-}; do
  macro_lefs="$macro_lefs $(realpath $lef)"
done
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
  --output $objects/asap7.lyt --lef-files $objects/tech.lef $cell_lefs $macro_lefs \
  --reference-dir $block_dir --map-files

# Merge the cells' layouts into the streamed DEF
# The kit's SRAM macros come as abstracts only, so their cells stay empty.
cell_gds=$(ls $platform_dir/gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds)
GDS_ALLOW_EMPTY='fake(ram|regfile)_.*' klayout -zz -rd design_name=$DESIGN -rd in_def=$block_dir/final.def \
  -rd in_files="$cell_gds ${STREAM_GDS:-}" -rd seal_file="" -rd out_file=$block_dir/final.gds \
  -rd tech_file=$objects/asap7.lyt -rd layer_map="" -r $FLOW_HOME/util/def2stream.py
