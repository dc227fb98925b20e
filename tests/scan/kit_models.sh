#!/bin/bash
# Kit cell models for every flavor

# The kit ships behavioural models of its RVT cells only. The LVT and SLVT cells behave alike, so each
# file is copied under their suffixes.
set -eu
source_dir=$1
out_dir=$2
mkdir -p "$out_dir"

# copy each model file for each flavor
for file in "$source_dir"/asap7sc7p5t_*_RVT_*.v; do
  for flavor in R L SL; do
    name=$(basename "$file" | sed "s/_RVT_/_${flavor}VT_/")
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavor}/g" "$file" > "$out_dir/$name"
  done
done

count=$(ls "$out_dir"/asap7sc7p5t_*.v | wc -l)
modules=$(cat "$out_dir"/asap7sc7p5t_*.v | grep -c "^module ")
echo "kit_models: $count files, $modules cell models in $out_dir"
