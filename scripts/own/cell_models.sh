#!/bin/bash
# BANNU-GPM cell simulation models
set -euo pipefail

output=$1
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$(dirname "$output")"

# Check that the kit's models are there
sources=("$kit"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "$kit/empty.v")
for source in "${sources[@]}"; do
  if [ ! -f "$source" ]; then
    echo "cell_models: $source is missing" >&2
    exit 1
  fi
done

# Rename the kit's RVT models for each flavour the flow uses
# Each flop output gets 10 ps of delay. With zero-delay cells a flop behind more clock buffers would
# otherwise sample data that a flop on a shorter branch has already updated in the same time step.
for flavour in L SL; do
  for source in "${sources[@]}"; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
        -e 's/^\tbuf (\(QN\?\), \(int_fwire_IQN\?\));/\tbuf #(0.01) (\1, \2);/' "$source"
  done
done > "$output.tmp"

# Check the result before use
count=$(grep -c '^module' "$output.tmp")
delayed=$(grep -c 'buf #(0.01)' "$output.tmp")
if [ "$count" -lt 300 ] || [ "$delayed" -lt 40 ]; then
  echo "cell_models: only $count modules and $delayed delayed flop outputs in $output" >&2
  exit 1
fi
mv "$output.tmp" "$output"
echo "cell_models: $count modules, $delayed flop outputs delayed, in $output"
