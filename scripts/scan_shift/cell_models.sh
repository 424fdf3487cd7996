# ----------------------------------------------------------------------------
# cell_models.sh: kit cell and SRAM models for gate-level simulation
# ----------------------------------------------------------------------------
# Sourced by the simulation scripts. cell_models FOLDER writes the models
# there and returns non-zero when a kit file is missing.
#
# The kit's cell models are written for RVT, so each file is copied for
# every Vt. The flops switch in zero time, so a flop on a later branch of
# the clock tree or behind a clock gate would take its neighbour's new
# value; their output buffer is given 10 ps to avoid that race. Icarus
# cannot parse the SRAM models' specify blocks, which hold timing only, so
# they are left out.
KIT_VERILOG=${KIT_VERILOG:-/opt/orfs/flow/platforms/asap7/verilog}

cell_models() {
  local folder=$1
  mkdir -p "$folder"
  for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
    local source_file=$KIT_VERILOG/stdcell/asap7sc7p5t_$file.v
    if [ ! -r "$source_file" ]; then
      echo "kit model $source_file not found"
      return 1
    fi
    for vt in R L SL; do
      sed -e 's/buf (QN, int_fwire_IQN);/buf #(0.01) (QN, int_fwire_IQN);/' \
          -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$source_file" > "$folder/${file}_$vt.v"
    done
  done
  if ! grep -q 'buf #(0.01) (QN' "$folder/SEQ_RVT_TT_220101_L.v"; then
    echo "flop models not recognised"
    return 1
  fi

  for memory in fakeram_256x128 fakeram7_256x32; do
    if [ ! -r "$KIT_VERILOG/$memory.v" ]; then
      echo "kit model $memory.v not found"
      return 1
    fi
    sed '/^ *specify/,/^ *endspecify/d' "$KIT_VERILOG/$memory.v" > "$folder/$memory.v"
  done
}
