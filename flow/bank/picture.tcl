# =============================================================================
# picture.tcl
# Bank layout picture from the routed DEF
# =============================================================================

source flow/common/technology.tcl
read_def build/bank/final.def

save_image -resolution 0.05 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  build/bank/bank.png
