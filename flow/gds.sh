#!/usr/bin/env bash
# Usage: FLOW_BUILD=DIR flow/gds.sh, from the project root, after the finish stage or an ECO round wrote
# DIR/6_final.def. The SLVT views are listed for the 1.0 GHz revision, whose rounds may use SLVT cells.
set -euo pipefail
platform=$FLOW_HOME/platforms/asap7
build=$FLOW_BUILD

# TECHNOLOGY FILE
# KLayout finds the LEFs named in the .lyt relative to the DEF's folder, so the file is written for that
# folder. Streamed from anywhere else, the GDS loses its vias with only a warning.
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" \
    --output "$build/klayout.lyt" \
    --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
        "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
        "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
        "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
        "$platform/lef/fakeram_256x64.lef" \
        "$platform/lef/fakeregfile_128x64.lef" \
    --reference-dir "$build"
# The keep-out's placement blockage would otherwise land on a layer number that KLayout picks itself.
sed -i 's|<produce-placement-blockages>true<|<produce-placement-blockages>false<|' "$build/klayout.lyt"

# STREAM
# Standard cells come from the kit's GDS and stay instances. The SRAM macros have no layout in the kit and
# stay empty cells, which sign-off takes as black boxes.
GDS_ALLOW_EMPTY='fakeram_256x64|fakeregfile_128x64' klayout -zz \
    -rd design_name=bigfork_ipf \
    -rd in_def="$build/6_final.def" \
    -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
    -rd seal_file= \
    -rd out_file="$build/6_final.gds" \
    -rd tech_file="$build/klayout.lyt" \
    -rd layer_map= \
    -r "$FLOW_HOME/util/def2stream.py"
