#!/usr/bin/env bash
# ------------------------------------------------------------------
# cell_models.sh    Run-time ASAP7 cell models for Icarus
# ------------------------------------------------------------------

# The kit ships models of the RVT cells only. The LVT and SLVT cells have
# the same functions, so their models are the RVT text under the other
# suffix. Every flop and latch output gets 10 ps of delay, because with
# zero-delay clock buffers and gates a flop would otherwise see its
# neighbour's new value at the same edge.

set -euo pipefail

output=${1:?usage: cell_models.sh OUTPUT_FILE}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

sources=(
    asap7sc7p5t_INVBUF_RVT_TT_201020.v
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v
    asap7sc7p5t_AO_RVT_TT_201020.v
    asap7sc7p5t_OA_RVT_TT_201020.v
    asap7sc7p5t_SEQ_RVT_TT_220101.v
    empty.v
)

for source in "${sources[@]}"; do
    [[ -f $kit/$source ]] || { echo "cell_models: missing $kit/$source" >&2; exit 1; }
done

mkdir -p "$(dirname "$output")"
temporary=$output.partial
: > "$temporary"

# Flavours
for flavour in R L SL; do
    for source in "${sources[@]}"; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e 's/^\([[:space:]]*\)buf (\(QN\?\), /\1buf #(0.01) (\2, /' \
            "$kit/$source" >> "$temporary"
    done
done

mv -f "$temporary" "$output"
