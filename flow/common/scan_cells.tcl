# ============================================================================
# scan_cells.tcl : scan twins of the kit's flip-flops
# ============================================================================

# Each flip-flop master with the scan flip-flop that replaces it. The twin
# keeps the functional pins and adds SCD (scan data) and SCE (scan enable).
set ::scan_twin [dict create \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1  \
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2]

set ::scan_masters [dict values $::scan_twin]
