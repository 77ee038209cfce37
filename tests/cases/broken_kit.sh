#!/bin/bash
# Usage: broken_kit.sh CASE FOLDER. Links the installed kit into FOLDER and replaces one file with a damaged copy.
set -eu
name=$1
folder=$2
kit=$FLOW_HOME/platforms/asap7

rm -rf $folder
mkdir -p $folder
cp -rs $kit/. $folder/

replace() {
    local file=$1
    rm $folder/$file
    cat > $folder/$file
}

case $name in
    missing_layer)
        sed '/^LAYER M5$/,/^END M5$/d' $kit/lef/asap7_tech_1x_201209.lef | replace lef/asap7_tech_1x_201209.lef ;;
    missing_layer_rc)
        grep -v -- '-layer M6 ' $kit/setRC.tcl | replace setRC.tcl ;;
    missing_rule)
        awk '/^Metal /{skip = ($2 == 3)} !skip' $kit/rcx_patterns.rules | replace rcx_patterns.rules ;;
    missing_liberty_cell)
        file=lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz
        zcat $kit/$file | awk '/^  cell \(XNOR2/{skip = 1} skip && /^  }$/{skip = 0; next} !skip' | gzip | replace $file ;;
    missing_lef_cell)
        file=lef/asap7sc7p5t_28_SL_1x_220121a.lef
        sed '/^MACRO AOI22x1_ASAP7_75t_SL$/,/^END AOI22x1_ASAP7_75t_SL$/d' $kit/$file | replace $file ;;
    *)
        echo "broken_kit: no case $name" >&2
        exit 1 ;;
esac
