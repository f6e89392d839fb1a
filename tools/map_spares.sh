#!/usr/bin/env bash
# Map a patch onto the spare cells' kinds
set -euo pipefail

logic=$1
out=$2
shift 2
kinds=" $* "

# Bar every RVT cell but the spare kinds
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
dont_use=()
for group in INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz; do
    file=$lib_dir/asap7sc7p5t_$group
    libs+=(--lib "$file")
    for cell in $(zcat "$file" | sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\} *).*/\1/p'); do
        [[ $kinds == *" ${cell%_ASAP7_75t_R} "* ]] || dont_use+=(--dont-use "$cell")
    done
done
[[ ${#dont_use[@]} -gt 0 ]] || { echo "map_spares: no cell read from the Liberty files" >&2; exit 1; }

mkdir -p "$(dirname "$out")"
gatesyn --top metal_patch "${libs[@]}" "${dont_use[@]}" --threads 1 -o "$out" "$logic" > "$out.log" 2>&1 \
    || { tail -n 20 "$out.log"; exit 1; }
grep -h 'FLOW-040' "$out.log" || true
